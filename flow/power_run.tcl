# BICHIR-DFE power of one bench run

source flow/setup.tcl
set stage [expr {[info exists ::env(POWER_STAGE)] ? $::env(POWER_STAGE) : "6_final"}]
set run $::env(POWER_RUN)
set power_dir [expr {[info exists ::env(POWER_DIR)] ? $::env(POWER_DIR) : "build/power/$stage"}]
set activity_dir [expr {[info exists ::env(POWER_ACTIVITY)] ? $::env(POWER_ACTIVITY) : "$power_dir/activity"}]
set out_dir $power_dir/$run
file mkdir $out_dir
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

# Read the typical corner, where sign-off measures power, and the SRAM copies
# without internal power (make sram-liberty)
foreach lib [glob $kit_dir/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_*.lib*] {
  read_liberty $lib
}
foreach sram $sram_masters {
  if {![file exists build/lib/$sram.lib]} {
    error "power: build/lib/$sram.lib is missing, run make sram-liberty"
  }
  read_liberty build/lib/$sram.lib
}

# Time the functional mode, with propagated clocks once the tree is built
set ::clock_tree_built [expr {[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf_*]] > 0}]
read_sdc constraints/func.sdc
puts "power: $stage, run $run, clock tree [expr {$::clock_tree_built ? "built" : "not built"}]"

# Use extracted parasitics where the stage has them, else estimate them from placement
set spef [lsort [glob -nocomplain $build_dir/${stage}*.spef]]
if {[llength $spef]} {
  read_spef [lindex $spef 0]
  set parasitics "extracted, [lindex $spef 0]"
} else {
  source $kit_dir/setRC.tcl
  source flow/pdn_rc.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement (no ${stage}*.spef)"
}
puts "power: parasitics $parasitics"

# Read the run's activity, simulated on this stage's netlist
set saif $out_dir/activity.saif
puts [exec python3 scripts/activity_saif.py $activity_dir/$run.saif $activity_dir/$run.window $saif]
read_saif -scope bichir_dfe_tb/dut $saif

# Count the annotated pins, which sign-off wants at 95% at least
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  error "power: unread activity annotation report"
}
set coverage [expr {100.0 * $annotated / ($annotated + $unannotated)}]
puts [format "power: %.2f%% of the pins carry simulated activity" $coverage]
if {$coverage < 95.0} {
  error "power: only [format %.2f $coverage]% of the pins are annotated"
}

# Sum each instance's power, cells apart from macros
set table [open $out_dir/instance_power.tsv w]
puts $table "instance\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set sums [dict create]
foreach group {cells macros} {
  foreach part {internal switching leakage total} {
    dict set sums $group $part 0.0
  }
}
foreach sta_inst [sta::network_leaf_instances] {
  set inst [sta::sta_to_db_inst $sta_inst]
  lassign [sta::instance_power $sta_inst [sta::cmd_scene]] internal switching leakage total
  puts $table [format "%s\t%.6e\t%.6e\t%.6e\t%.6e" [$inst getName] $internal $switching $leakage $total]
  set group [expr {[[$inst getMaster] isBlock] ? "macros" : "cells"}]
  foreach part {internal switching leakage total} value [list $internal $switching $leakage $total] {
    dict set sums $group $part [expr {[dict get $sums $group $part] + $value}]
  }
}
close $table

# Write the summary that the comparison reads
set summary [open $out_dir/power.txt w]
puts $summary [format "stage %s\nrun %s\nparasitics %s\nannotated_pct %.2f" $stage $run $parasitics $coverage]
foreach group {cells macros} {
  foreach part {internal switching leakage total} {
    puts $summary [format "%s_%s_mw %.4f" $group $part [expr {[dict get $sums $group $part] * 1e3}]]
  }
}
close $summary
puts [format "power: %s cells %.2f mW (internal %.2f, switching %.2f, leakage %.3f), macros %.3f mW before the 3 mW each" $run \
  [expr {[dict get $sums cells total] * 1e3}] [expr {[dict get $sums cells internal] * 1e3}] \
  [expr {[dict get $sums cells switching] * 1e3}] [expr {[dict get $sums cells leakage] * 1e3}] \
  [expr {[dict get $sums macros total] * 1e3}]]
report_power -digits 4 > $out_dir/report_power.txt
report_power -digits 4
