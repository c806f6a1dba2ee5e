# BICHIR-DFE threshold-swap ECO on the routed database
#
# The kit draws each standard cell alike in its three threshold flavours:
# the same outline, pins and metal, with only the implant layers apart. A
# flavour swap therefore moves no wire, and the routed database stays routed;
# only the GDS is streamed again.
#
#   setup     cells on paths that miss setup at the slow corner move to a
#             faster flavour: RVT to LVT, then LVT to SLVT while the SLVT
#             share of the standard cells stays under its cap
#   hold      cells on paths that miss hold at the fast corner, and that have
#             setup slack to spare, move to a slower flavour
#
# Timing is read with parasitics extracted from the routed wires by the kit's
# rules (flow/extract.tcl), the same extraction as the hand-off views.

source flow/setup.tcl
source flow/parasitics.tcl
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build_dir/6_3_route.odb"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$build_dir/6_final.odb"}]
set report_dir $build_dir/reports
file mkdir $report_dir
open_stage $input {slow fast}
set block [ord::get_db_block]
set ::clock_tree_built 1

# The SLVT cap of the requirements, with a margin of a few cells
set slvt_cap 34.9
# Path margins in ps, and the share of a cell's delay that one flavour step
# is taken to change when choosing how many cells a path needs
set setup_margin 3.0
set hold_margin 3.0
set step_gain 0.15
set max_paths 20000
set max_rounds 5

# Parasitics extracted from the routed wires in a session of their own
# (flow/extract.tcl), since extraction in this session would reorder the
# wires written below. The swaps move no wire, so the same parasitics serve
# the output, and the own checks of the output stage (skew, power) read them.
# They are read for each corner and before the constraints, as the sign-off
# reads them (flow/parasitics.tcl).
set spef [file rootname $input].spef
if {![file exists $spef]} {
  error "eco: no parasitics $spef; run flow/extract.tcl first"
}
read_extracted $spef {slow fast}
read_constraints
source flow/test_controls.tcl
file copy -force $spef [file rootname $output].spef

# Cells that no swap may touch: macros, taps, fill, and the drivers of the
# clock tree's nets (its buffers and gates); the registers it clocks may swap
set frozen [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set frozen [[$iterm getInst] getName] 1
    }
  }
}
puts "eco: [dict size $frozen] clock tree drivers left alone"
if {[dict size $frozen] == 0} {
  error "eco: no net is marked as a clock net, so the clock tree cannot be told apart"
}
# Cells are handled as timing-graph instances and mapped to the database
proc db_inst {cell} {
  return [sta::sta_to_db_inst $cell]
}

proc master_name {cell} {
  return [[[db_inst $cell] getMaster] getName]
}

proc swappable {cell} {
  global frozen
  set inst [db_inst $cell]
  if {$inst eq "NULL" || [dict exists $frozen [$inst getName]]} {
    return 0
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^(ICG|DECAP|FILLER|TAPCELL)} $master]} {
    return 0
  }
  return [regexp {_ASAP7_75t_(L|R|SL)$} $master]
}

proc flavour_of {cell} {
  regexp {_ASAP7_75t_(L|R|SL)$} [master_name $cell] -> flavour
  return $flavour
}

# Swap a cell to another flavour; returns 1 if the kit has that cell
proc swap_flavour {cell flavour} {
  regsub {_ASAP7_75t_(L|R|SL)$} [master_name $cell] "_ASAP7_75t_$flavour" target
  if {[get_lib_cells -quiet */$target] eq ""} {
    return 0
  }
  replace_cell $cell $target
  return 1
}

# Standard cells and SLVT cells, counted as the layout check counts them
proc flavour_counts {} {
  global block
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isFiller]
        || [regexp {^(DECAP|FILLER)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

# Output pins of the swappable cells on a path, with their arc delays
proc path_cells {path} {
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && $previous ne ""} {
      set cell [get_cells -of_objects $pin]
      if {[swappable $cell]} {
        lappend cells [list $cell [expr {$arrival - $previous}] $pin]
      }
    }
    set previous $arrival
  }
  return $cells
}

proc report_state {label} {
  lassign [flavour_counts] cells slvt
  set line [format "eco %-10s setup WNS %s ps, hold WNS %s ps, SLVT %d of %d cells (%.2f%%)" \
    $label [worst_slack max] [worst_slack min] $slvt $cells [expr {100.0 * $slvt / $cells}]]
  puts $line
  puts $::report $line
  flush $::report
  report_tns -digits 1
}

set report [open $report_dir/eco_[file tail [file rootname $output]].rpt w]
puts $report "Threshold-swap ECO on [file tail $input], parasitics extracted with the kit's rules"
report_state start

# Setup rounds
for {set round 1} {$round <= $max_rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count $max_paths \
    -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
  if {[llength $paths] == 0} {
    break
  }
  lassign [flavour_counts] cells slvt
  set budget [expr {int($cells * $slvt_cap / 100.0) - $slvt}]
  set chosen [dict create]
  set to_lvt 0
  set to_slvt 0
  foreach path $paths {
    set need [expr {$setup_margin - [get_property $path slack]}]
    set gain 0.0
    # Cells already chosen for this round count for every path through them
    set candidates {}
    foreach cell [path_cells $path] {
      lassign $cell object delay
      set name [get_full_name $object]
      if {[dict exists $chosen $name]} {
        set gain [expr {$gain + $step_gain * $delay}]
      } else {
        lappend candidates $cell
      }
    }
    foreach cell [lsort -real -decreasing -index 1 $candidates] {
      if {$gain >= $need} {
        break
      }
      lassign $cell object delay
      set name [get_full_name $object]
      set flavour [flavour_of $object]
      if {$flavour eq "R"} {
        dict set chosen $name [list $object L]
        incr to_lvt
      } elseif {$flavour eq "L" && $budget > 0} {
        dict set chosen $name [list $object SL]
        incr budget -1
        incr to_slvt
      } else {
        continue
      }
      set gain [expr {$gain + $step_gain * $delay}]
    }
  }
  if {[dict size $chosen] == 0} {
    puts $report "setup round $round: [llength $paths] failing endpoints, no cell left to swap"
    break
  }
  dict for {name choice} $chosen {
    swap_flavour {*}$choice
  }
  puts $report "setup round $round: [llength $paths] failing endpoints, $to_lvt cells RVT to LVT, $to_slvt LVT to SLVT"
  report_state "setup $round"
}

write_db [file rootname $output]_setup.odb

# Hold: slow the cells of each missing path that have setup slack to spare.
# Every choice is made before the first swap, since a swap invalidates the
# paths found before it.
set paths [find_timing_paths -path_delay min -group_path_count $max_paths \
  -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
# Read every path before any slack query, which would update the timing
# and invalidate the paths not yet read
set hold_plan {}
foreach path $paths {
  lappend hold_plan [list [expr {$hold_margin - [get_property $path slack]}] \
    [lsort -real -decreasing -index 1 [path_cells $path]]]
}
set chosen [dict create]
foreach entry $hold_plan {
  lassign $entry need cells
  set gain 0.0
  foreach cell $cells {
    if {$gain >= $need} {
      break
    }
    lassign $cell object delay pin
    set name [get_full_name $object]
    if {[dict exists $chosen $name]} {
      set gain [expr {$gain + $step_gain * $delay}]
      continue
    }
    # A slower flavour adds about a third of the cell's slow-corner delay
    if {[get_property $pin slack_max] < 3.0 * $delay + $setup_margin} {
      continue
    }
    set slower [dict get {SL L L R R ""} [flavour_of $object]]
    if {$slower ne ""} {
      dict set chosen $name [list $object $slower]
      set gain [expr {$gain + $step_gain * $delay}]
    }
  }
}
set slowed 0
dict for {name choice} $chosen {
  incr slowed [swap_flavour {*}$choice]
}
puts $report "hold: [llength $paths] failing endpoints, $slowed cells moved to a slower flavour"
report_state hold

# Final figures at each corner
foreach kind {max min} {
  puts $report [format "worst %s path:" [dict get {max setup min hold} $kind]]
  set paths [find_timing_paths -path_delay $kind -group_path_count 1]
  foreach path $paths {
    puts $report [format "  %s -> %s slack %.1f ps" \
      [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
close $report

report_cell_mix eco
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# The swaps change no wire: stop if a net lost its routing
if {![design_is_routed]} {
  error "eco: the design has unrouted nets after the swaps"
}
write_db $output
