# BICHIR-DFE scan insertion

source flow/setup.tcl
source flow/scan_order.tcl
open_stage $build_dir/3_pdn.odb
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

# Replace each flip-flop by its scan twin
# SDFH has the pins of DFFHQN plus SI and SE, and only the inverted output,
# so every chain inverts its data at each stage.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size flavour]} continue
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set group [$inst getGroup]
  $inst rename ${name}_unscanned
  set twin [odb::dbInst_create $block $scan_master $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan: $swapped flip-flops replaced by scan flip-flops"

# Refuse sequential cells that have no place in a chain
# Reset synchronizer flops have an asynchronous reset and no scan twin, so
# they stay off the chains.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  if {[regexp {^(SDFH|DFFASRHQN|ICG)} [$master getName]]} continue
  error "scan: [$inst getName] ([$master getName]) can't join a chain"
}

# Place the cells roughly, so that the chains can follow their positions
global_placement -density 0.65 -pad_left 1 -pad_right 1

# Sort the scan flops of each clock
proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}
set apb_flops [scan_flops pclk]
set core_flops [scan_flops clk]
set total [expr {[llength $apb_flops] + [llength $core_flops]}]
puts "scan: [llength $apb_flops] pclk and [llength $core_flops] clk scan flip-flops"

# Split into 16 chains that differ by one flop at most
# The pclk flops lead the first chain, which carries on into clk flops behind
# a lockup latch. The clk flops are cut into bands from south to north, each
# band a chain.
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set apb_order [west_loop [placed $apb_flops]]
set core_by_height [lsort -command {apply {{a b} {
  expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}}} $core_flops]
set chains {}
set apb_next 0
set core_next 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set apb_part [lrange $apb_order $apb_next [expr {$apb_next + $length - 1}]]
  incr apb_next [llength $apb_part]
  set core_length [expr {$length - [llength $apb_part]}]
  set core_part [west_loop [placed [lrange $core_by_height $core_next [expr {$core_next + $core_length - 1}]]]]
  incr core_next $core_length
  lappend chains [list $apb_part $core_part]
}

# Connect a port to its net, creating one for a port that drives nothing
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Stitch the chains
set enable [port_net scan_en]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $chains $chain] apb_part core_part
  set members [concat $apb_part $core_part]
  while {[first_stage [lindex $members end]]} {
    set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
  }
  set previous [port_net "scan_in\[$chain\]"]
  set previous_flop ""
  foreach flop $members {
    if {[llength $apb_part] && [llength $core_part] && $flop eq [lindex $core_part 0]} {
      # Hold the last pclk bit for half a cycle, so that the first clk flop
      # takes it without a hold race between the two trees
      set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
      [$lockup findITerm D] connect $previous
      [$lockup findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      lassign [$previous_flop getLocation] x y
      $lockup setLocation $x $y
      $lockup setPlacementStatus PLACED
      set previous [output_net $lockup Q]
      puts "scan: chain $chain crosses from pclk to clk through [$lockup getName]"
    }
    [$flop findITerm SI] connect $previous
    [$flop findITerm SE] connect $enable
    set previous [output_net $flop QN]
    set previous_flop $flop
  }

  # Drive the scan output from the chain's last flop instead of its tie cell
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    $port disconnect
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $port connect $previous
  lappend lengths [llength $members]
}
puts "scan: chain lengths $lengths"

# Trace every chain from its scan input to its scan output
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set lockups 0
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master [[$iterm getInst] getMaster]
      if {$pin eq "SI" || ($pin eq "D" && [$master getName] eq [$lockup_master getName])} {
        set next $iterm
      }
    }
    if {$next eq ""} break
    set inst [$next getInst]
    if {[[$next getMTerm] getName] eq "SI"} {
      incr flops
      set net [[$inst findITerm QN] getNet]
    } else {
      incr lockups
      set net [[$inst findITerm Q] getNet]
    }
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {[$port getNet] ne $net || $flops != [lindex $lengths $chain]} {
    error "scan: chain $chain traces $flops flops and does not reach its output"
  }
  if {$lockups} {
    puts "scan: chain $chain traced, $flops flops and $lockups lockup latch"
  }
}
puts "scan: all $chain_count chains traced"

connect_supplies
report_cell_mix scan
write_db $build_dir/4_scan.odb
