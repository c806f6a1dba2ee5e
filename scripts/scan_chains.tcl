# Scan chains and netlist for the shift simulation

set odb_file $::env(SCAN_ODB)
set out_dir $::env(SCAN_DIR)
if {![file exists $odb_file]} {
  error "scan chains: no database $odb_file"
}
read_db $odb_file
set block [ord::get_db_block]
puts "scan chains: $odb_file"

# Find the next chain elements behind a net
# The search goes on through buffers and inverters that repair may have put
# into a shift path, and counts them and the inversions on the way.
proc next_in_chain {start_net} {
  set front [list [list $start_net 0 0]]
  set seen [dict create]
  set found {}
  while {[llength $front]} {
    lassign [lindex $front 0] net inverted cells
    set front [lrange $front 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out\\\[*" [$bterm getName]]} {
        lappend found [list port $bterm $inverted $cells]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inverted $cells]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst $inverted $cells]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set flip [regexp {^(INV|CKINV)} $master]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend front [list [$out getNet] [expr {$inverted ^ $flip}] [expr {$cells + 1}]]
          }
        }
      }
    }
  }
  return $found
}

# Count the scan flops, which must all be on a chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

# Count the chains by their input ports
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  error "scan chains: the database has no scan_in port"
}

# Trace every chain and note its length, latches and inversion
set table [open $out_dir/scan_chains.txt w]
set report [open $out_dir/scan_chains.rpt w]
set broken 0
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set latches 0
  set inverted 0
  set buffers 0
  set ended ""
  puts $report "chain $chain"
  while {$ended eq ""} {
    if {$net eq "NULL"} {
      set ended "stops after $flops flops"
      break
    }
    set next [next_in_chain $net]
    if {[llength $next] != 1} {
      set ended "has [llength $next] successors after $flops flops"
      break
    }
    lassign [lindex $next 0] kind object flip cells
    set inverted [expr {$inverted ^ $flip}]
    incr buffers $cells
    if {$kind eq "port"} {
      set ended [$object getName]
    } elseif {$kind eq "flop"} {
      incr flops
      set inverted [expr {!$inverted}]
      puts $report "  $flops [$object getName]"
      set net [[$object findITerm QN] getNet]
    } else {
      incr latches
      puts $report "  latch [$object getName]"
      set net [[$object findITerm Q] getNet]
    }
  }
  if {$ended ne "scan_out\[$chain\]"} {
    puts "scan chains: chain $chain $ended"
    incr broken
    continue
  }
  incr chained $flops
  puts $table "$chain $flops $inverted $latches"
  puts "scan chains: chain $chain has $flops flops, $latches lockup [expr {$latches == 1 ? "latch" : "latches"}] and $buffers buffers or inverters, [expr {$inverted ? "inverts" : "does not invert"}]"
}
close $table
close $report
if {$broken} {
  error "scan chains: $broken chains do not reach their scan output"
}
if {$chained != $scan_flops} {
  error "scan chains: $chained of $scan_flops scan flops are on a chain"
}
puts "scan chains: $chain_count chains hold all $scan_flops scan flops"

# Write the netlist without the physical-only cells
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/bichir_dfe.v
puts "scan chains: netlist $out_dir/bichir_dfe.v"
