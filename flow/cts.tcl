# BICHIR-DFE clock tree and the timing repair after it

source flow/setup.tcl
source flow/clock_leaves.tcl
source flow/scan_order.tcl
open_stage $build_dir/5_place.odb
read_constraints
source flow/test_controls.tcl
set_cell_rules
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every register and SRAM clock pin hangs on a leaf driver, a copy of its
# clock gate or a buffer, placed at the centre of at most 24 sinks within
# 20 um. The tree builder then balances the leaf drivers' inputs only, so
# that the gates are clocked with their registers (doc/plan.rst, Clocking).
set leaf_sinks 24
set leaf_span 20.0
set leaves {}

# Split each clock gate into one gate per cluster of its registers
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set groups [merge_small [split_sinks [net_sinks $gated_net $dbu] $leaf_sinks $leaf_span] \
    4 [expr {2.5 * $leaf_span}]]
  set index 0
  foreach group $groups {
    set master [leaf_master ICG%s_ASAP7_75t_L [llength $group]]
    if {$index == 0} {
      $gate swapMaster $master
      set leaf $gate
    } else {
      set leaf [odb::dbInst_create $block $master "[$gate getName]_leaf$index"]
      foreach pin {CLK ENA SE} {
        [$leaf findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      attach_group $block $leaf GCLK $group "[$gated_net getName]_leaf$index"
      if {[$gate getGroup] ne "NULL"} {
        [$gate getGroup] addInst $leaf
      }
      incr copies
    }
    place_leaf $leaf [group_centre $group $dbu]
    lappend leaves [list $leaf GCLK]
    incr index
  }
}
puts "cts: [llength $gates] clock gates, $copies copies added"

# Drive the ungated registers and each SRAM clock pin through leaf buffers
foreach port {clk pclk} {
  set root [[$block findBTerm $port] getNet]
  set registers {}
  set macros {}
  foreach sink [net_sinks $root $dbu] {
    set inst [[lindex $sink 0] getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list $sink]
    } else {
      lappend registers $sink
    }
  }
  set groups [merge_small [split_sinks $registers $leaf_sinks $leaf_span] 4 [expr {2.5 * $leaf_span}]]
  set index 0
  foreach group [concat $groups $macros] {
    set leaf [odb::dbInst_create $block [leaf_master BUF%s_ASAP7_75t_L [llength $group]] "clkleaf_${index}_$port"]
    [$leaf findITerm A] connect $root
    # Name the net apart from its driver: a SPEF reader takes the net's nodes
    # (NAME:N) for pins of an instance NAME and drops them.
    attach_group $block $leaf Y $group "clkleaf_${index}_${port}_net"
    set first [[lindex $group 0 0] getInst]
    if {[$first getGroup] ne "NULL"} {
      [$first getGroup] addInst $leaf
    }
    place_leaf $leaf [group_centre $group $dbu]
    lappend leaves [list $leaf Y]
    incr index
  }
  puts "cts: $port drives [llength $registers] registers and [llength $macros] SRAM clock pins through $index leaf buffers"
}

# With SCAN_ORDER=leaf, order the scan chains by leaf, so that few shift hops
# cross between leaves and need hold buffers, and buffer the hops over 10 um
# (doc/plan.rst, Modes and scan). Connected straight, the new far hops of
# trial t6 loaded functional nets and cost 7 ps of setup after the tree. The
# default keeps the chains of the scan stage, as release 1.0 was built.
if {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) eq "leaf"} {
  order_chains_by_leaf $block $dbu 10.0
} elseif {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) ne "location"} {
  error "cts: SCAN_ORDER is $::env(SCAN_ORDER), not location or leaf"
}
connect_supplies
detailed_placement

# Build the trees from the ports to the leaf drivers only
# LVT buffers as for the flops, clock wires estimated on M5 (setup.tcl), and
# no dummy loads, which the builder looks for among masters that the
# database lacks (CTS-0118).
clock_tree_synthesis \
  -clk_nets {clk pclk} \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 30 \
  -dont_use_dummy_load \
  -repair_clock_nets
detailed_placement

# Hold every clock pin to 54 ps at SS on the estimate, 10% under the 60 ps
# limit, for the routed detours of the leaf and tree nets (doc/plan.rst,
# Clocking). The tree builder sizes for the kit's 320 ps, and its last level
# gave 56 to 75 ps on nets of 8 to 20 buffers over 110 to 130 um.
set ::clock_tree_built 1
read_constraints
source flow/test_controls.tcl
set leaf_slew_limit 54.0
repair_tree_slew $block $dbu $leaf_slew_limit 4
detailed_placement

# Size each core leaf driver so that its sinks meet the median register arrival
estimate_parasitics -placement
set core_leaves {}
foreach leaf $leaves {
  lassign $leaf inst output
  set input [get_pins [$inst getName]/[expr {$output eq "Y" ? "A" : "CLK"}]]
  if {"clk" in [lmap clock [get_property $input clocks] {get_name $clock}]} {
    lappend core_leaves $leaf
  }
}
set arrivals [lsort -real [lmap pin [all_registers -clock clk -clock_pins] {get_property $pin arrival_max_rise}]]
set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts [format "cts: median register arrival %.1f ps, %d core leaf drivers" $target [llength $core_leaves]]

# Keep the leaves' slew within the bound. Weak leaves that balanced early
# clusters read 130 to 185 ps of slew at SS on run n1's extraction.
tune_leaves $core_leaves $target 4.0 4 $leaf_slew_limit

# Delay the clusters that arrive early at their weakest allowed drive
foreach pass {1 2} {
  set added [delay_leaves $block $core_leaves $target 15.0]
  puts "cts: delay pass $pass, $added buffers ahead of early leaves"
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
  tune_leaves $core_leaves $target 4.0 3 $leaf_slew_limit
}

# Hold the pclk leaves to the same slew
set pclk_leaves {}
foreach leaf $leaves {
  if {$leaf ni $core_leaves} {
    lappend pclk_leaves $leaf
  }
}
tune_leaves $pclk_leaves 0.0 1e9 4 $leaf_slew_limit

# Halve each cluster that stays over the bound at its strongest drive, where
# a long wire of a merged cluster sets the slew
set halved 0
foreach leaf $leaves {
  lassign $leaf inst output
  if {[leaf_slew $inst $output] > $leaf_slew_limit && [llength [net_sinks [[$inst findITerm $output] getNet] $dbu]] >= 4} {
    set copy [split_leaf $block $dbu $leaf]
    lappend leaves $copy
    if {$leaf in $core_leaves} {
      lappend core_leaves $copy
    } else {
      lappend pclk_leaves $copy
    }
    incr halved
  }
}
puts "cts: $halved leaf clusters halved"

# Bound the tree again under the resized leaves
repair_tree_slew $block $dbu $leaf_slew_limit 3

# Size once more on the legal placement, which moves the resized leaves,
# against the median that the tree now gives
detailed_placement
estimate_parasitics -placement
set arrivals [lsort -real [lmap pin [all_registers -clock clk -clock_pins] {get_property $pin arrival_max_rise}]]
set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts [format "cts: median register arrival %.1f ps" $target]
tune_leaves $core_leaves $target 4.0 2 $leaf_slew_limit
tune_leaves $pclk_leaves 0.0 1e9 2 $leaf_slew_limit
repair_tree_slew $block $dbu $leaf_slew_limit 2
detailed_placement
estimate_parasitics -placement
write_db $build_dir/6_0_tree.odb

# Report the worst clock slew of the tree and of the leaves
set tree_slew 0.0
set leaf_slew 0.0
foreach port {clk pclk} {
  set tree_slew [expr {max($tree_slew, [net_slew [[$block findBTerm $port] getNet]])}]
}
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|clkdelay)_} [$inst getName]]} {
    set tree_slew [expr {max($tree_slew, [leaf_slew $inst Y])}]
  }
}
foreach leaf $leaves {
  set leaf_slew [expr {max($leaf_slew, [leaf_slew {*}$leaf])}]
}
puts [format "cts: worst clock slew at SS on the estimate, %.1f ps on the tree, %.1f ps at the leaves, bound %.0f ps" \
  $tree_slew $leaf_slew $leaf_slew_limit]

# Report the spread over every core clock sink, SRAM clock pins included
set sinks [all_registers -clock clk -clock_pins]
foreach sram $sram_masters {
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name==$sram"] -filter "direction==input"] {
    if {[regexp {/(clk|rclk|wclk)$} [get_full_name $pin]]} {
      lappend sinks $pin
    }
  }
}
set arrivals [lsort -real [lmap pin $sinks {get_property $pin arrival_max_rise}]]
puts [format "cts: core clock arrivals at SS over %d sinks from %.1f to %.1f ps, spread %.1f ps" \
  [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]

# Repair setup and hold at both corners with the clocks propagated
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 20 -repair_tns 100
# Repair hold to the route ECO's 8 ps. A scan hop from one flop's QN to the
# next one's SI has 11 to 15 ps of slack at FF, and with 15 ps, 3,255 of run
# n1's 5,492 hold buffers drove an SI pin directly.
repair_timing -hold -hold_margin 8 -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
estimate_parasitics -placement

report_cell_mix cts
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

write_db $build_dir/6_1_cts.odb
