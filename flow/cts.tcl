# BICHIR-DFE clock tree and the timing repair after it

source flow/setup.tcl
open_stage $build_dir/5_place.odb
read_constraints
source flow/test_controls.tcl
set_cell_rules
set block [ord::get_db_block]

# The tree builder puts macros on a tree of their own, clocked well before
# the registers. The SRAM clock pins leave their net for the build and join
# the nearest leaf of the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^(clk|rclk|wclk)$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "cts: [$inst getName]/[[$iterm getMTerm] getName] has no clock net"
    }
    lappend sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins held off the tree build"

# Build the tree from LVT buffers, as the flops are LVT, with the clock wires
# estimated on M5 (setup.tcl). Dummy loads are left out, because the tree
# builder looks for them among masters that the database lacks (CTS-0118).
# With level balancing alone, register clock arrivals at SS spread from 382
# to 484 ps (1st to 99th percentile) on this placement. Clusters of 16 sinks
# within 30 um narrowed that to 371..460 ps.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_max_diameter 30 \
  -sink_clustering_size 16 \
  -balance_levels \
  -dont_use_dummy_load \
  -repair_clock_nets

# Hang each SRAM clock pin on the nearest leaf buffer that drives
# registers of its own clock. The builder gives the registers that the clock
# port drives directly a net of their own (NAME_regs), whose leaves are
# balanced with the gated branches; the leaves of NAME itself drive the clock
# gates and come 200 ps earlier.
proc nearest_leaf_net {block clock_name x y} {
  set best_net ""
  set best_distance 1e30
  foreach inst [$block getInsts] {
    if {![regexp "^clkbuf_leaf_\[0-9\]+_${clock_name}_regs\$" [$inst getName]]} {
      continue
    }
    set location [$inst getLocation]
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_net [[$inst findITerm Y] getNet]
    }
  }
  if {$best_net eq ""} {
    error "cts: no leaf buffer of $clock_name"
  }
  return [list $best_net $best_distance]
}

set dbu [$block getDbUnitsPerMicron]
foreach entry $sram_clock_pins {
  lassign $entry iterm clock_name
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "cts: no location for an SRAM clock pin"
  }
  lassign [nearest_leaf_net $block $clock_name $x $y] net distance
  $iterm connect $net
  puts [format "cts: %s/%s on %s, %.1f um from its buffer" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] [expr {$distance / double($dbu)}]]
}

# Legalise the tree's buffers
detailed_placement
estimate_parasitics -placement
write_db $build_dir/6_0_tree.odb

# Source the constraints again with the tree built, so that both clocks are
# propagated, then repair setup and hold at both corners
set ::clock_tree_built 1
read_constraints
source flow/test_controls.tcl
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15 -setup_margin 0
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
