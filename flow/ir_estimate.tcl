# BICHIR-DFE static IR estimate

source flow/setup.tcl
source scripts/bump_sources.tcl
set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "5_place"}]
set out_dir build/pdn/ir_$stage
file mkdir $out_dir
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

# Use sign-off's resistances (ir_grid.tcl). No Liberty is read, so that each
# instance draws exactly the power given here.
source flow/ir_grid.tcl

# Power-virus estimate at 1.25 times, 55 mW of cells unless a later estimate is given
set scale 1.25
set virus_cells_mw [expr {[info exists ::env(IR_CELLS_MW)] ? $::env(IR_CELLS_MW) : 55.0}]
set cells_mw [expr {$virus_cells_mw * $scale}]
set sram_mw [expr {3.0 * $scale}]

# Sort the instances
set srams {}
set cells {}
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
  } elseif {![$master isEndCap] && ![$master isFiller] && ![string match TAPCELL* [$master getName]]} {
    lappend cells $inst
    incr placed [$inst isPlaced]
  }
}
puts "ir estimate: $stage holds [llength $srams] SRAMs and [llength $cells] cells, $placed placed"

# A floorplan's cells are not placed yet and draw nothing. The few that stand
# off the rows (tie cells) are taken out, since no rail reaches them.
if {$placed < [llength $cells] / 2} {
  foreach inst $cells {
    $inst setPlacementStatus NONE
  }
  set cells {}
}

# Weigh the placed cells by their own power at a high activity, from ir_power.tcl
if {[llength $cells]} {
  set stream [open $out_dir/cell_power.tsv]
  gets $stream header
  gets $stream
  set powers [dict create]
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] name watts
    dict set powers $name $watts
  }
  close $stream
  set weights [lmap inst $cells { dict get $powers [$inst getName] }]
  set map "each placed cell's own power ([string trimleft $header {# }])"

# Before placement, fill the free rows and weigh the fill by its area
} else {
  set fill {}
  foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx4 DECAPx1 FILLERxp5} {
      lappend fill ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill
  connect_supplies
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      lappend cells $inst
    }
  }
  set weights [lmap inst $cells { expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]} }]
  set map "spread evenly over every free row site"
}

# Scale the cells to the estimate and give each SRAM its share
set weight_sum 0.0
foreach weight $weights {
  set weight_sum [expr {$weight_sum + $weight}]
}
foreach inst $cells weight $weights {
  psm::set_inst_power $inst [sta::cmd_scene] [expr {$cells_mw * 1e-3 * $weight / $weight_sum}]
}
foreach inst $srams {
  psm::set_inst_power $inst [sta::cmd_scene] [expr {$sram_mw * 1e-3}]
}
if {[string match "each placed*" $map]} {
  append map [format ", %.1f mW before scaling" [expr {$weight_sum * 1e3}]]
}
set map [format "cells %.2f mW, %s; %d SRAMs at %.2f mW each" $cells_mw $map [llength $srams] $sram_mw]
puts "ir estimate: $map"

set sram_names [dict create]
foreach inst $srams {
  dict set sram_names [$inst getName] 1
}

# Solve one rail and return its worst drop in mV, its place, and the worst at an SRAM
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
proc solve_rail {net_name sources stem} {
  set supply [expr {$net_name eq "VDD" ? 0.7 : 0.0}]
  analyze_power_grid -net $net_name -vsrc $sources/$net_name.vsrc -voltage_file $stem.voltage.csv
  set stream [open $stem.voltage.csv]
  gets $stream
  set worst 0.0
  set worst_sram 0.0
  set place ""
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst pin layer x y volts
    set drop [expr {1e3 * abs($supply - $volts)}]
    if {$drop > $worst} {
      set worst $drop
      set place [format "%s (%.1f, %.1f)" $inst $x $y]
    }
    if {[dict exists $::sram_names $inst]} {
      set worst_sram [expr {max($worst_sram, $drop)}]
    }
  }
  close $stream
  return [list $worst $place $worst_sram]
}

# Solve at the bumps of the integration notes
# Each rail is solved again with M9 and M8, then M9 to M5, made ideal, and the
# differences split its worst drop by layer group.
set limit_mv 16.8
set nominal $out_dir/bumps
puts "ir estimate: [write_bump_sources $nominal 0.0 0.0]"
set report [open $out_dir/ir_estimate.txt w]
puts $report "stage: $stage\nmap: $map\nlimit: $limit_mv mV per rail (80% of 21 mV)"
set failed 0
foreach net_name {VDD VSS} {
  ideal_layers {}
  lassign [solve_rail $net_name $nominal $out_dir/$net_name] total place sram
  ideal_layers {M8 M9 V8}
  set below_m8 [lindex [solve_rail $net_name $nominal $out_dir/$net_name.below_m8] 0]
  ideal_layers {M5 M6 M7 M8 M9 V5 V6 V7 V8}
  set below_m5 [lindex [solve_rail $net_name $nominal $out_dir/$net_name.below_m5] 0]
  set verdict [expr {$total <= $limit_mv ? "pass" : "FAIL"}]
  set line [format "%s %.2f mV %s at %s; M9 and M8 %.2f mV, M7 to M5 %.2f mV, rails and vias %.2f mV; worst SRAM %.2f mV" \
    $net_name $total $verdict $place [expr {$total - $below_m8}] [expr {$below_m8 - $below_m5}] $below_m5 $sram]
  puts "ir estimate: $line"
  puts $report $line
  incr failed [expr {$verdict ne "pass"}]
}

# Shift the bump array by up to 25 um each way
ideal_layers {}
set step [expr {[info exists ::env(IR_SHIFT_STEP)] ? $::env(IR_SHIFT_STEP) : 12.5}]
set worst_shift {0.0 "none"}
for {set shift_x -25.0} {$shift_x <= 25.0} {set shift_x [expr {$shift_x + $step}]} {
  for {set shift_y -25.0} {$shift_y <= 25.0} {set shift_y [expr {$shift_y + $step}]} {
    set sources $out_dir/shift_${shift_x}_${shift_y}
    set bumps [write_bump_sources $sources $shift_x $shift_y]
    foreach net_name {VDD VSS} {
      set drop [lindex [solve_rail $net_name $sources $sources/$net_name] 0]
      set line [format "shift (%+.1f, %+.1f) um: %s %.2f mV (%s)" $shift_x $shift_y $net_name $drop $bumps]
      puts "ir estimate: $line"
      puts $report $line
      if {$drop > [lindex $worst_shift 0]} {
        set worst_shift [list $drop $line]
      }
    }
  }
}
puts $report "worst shift: [lindex $worst_shift 1]"
puts "ir estimate: worst shift: [lindex $worst_shift 1]"
close $report

if {$failed} {
  error "ir estimate: a rail is over $limit_mv mV"
}
