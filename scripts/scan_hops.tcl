# Shift hops of a stage's database, by default the tree database before hold
# repair: for each scan flop, the chain element ahead of it (through repair
# buffers), the leaf driver of both, their clock arrivals (min and max over
# the corners, placement parasitics), the hold slack at its scan input and the
# distance between the two. Writes one line a hop to $OUT.
# Usage: FLOW_BUILD=... STAGE=6_0_tree OUT=hops.txt openroad -exit scripts/scan_hops.tcl
source flow/setup.tcl
if {![info exists ::env(OUT)]} {
  error "scan hops: set OUT to the table to write"
}
open_stage $build_dir/[expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_0_tree"}].odb
set ::clock_tree_built 1
read_constraints
source flow/test_controls.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(OUT) w]
puts $out "receiver sender rleaf sleaf r_arr_fast s_arr_fast r_arr_slow s_arr_slow si_hold_slack dist_um rx ry nbuf"
set n 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set si [$inst findITerm SI]
  set net [$si getNet]
  if {$net eq "NULL"} continue
  set drv [$net getFirstOutput]
  set nbuf 0
  while {$drv ne "NULL" && [regexp {^(BUF|HB)} [[[$drv getInst] getMaster] getName]]} {
    incr nbuf
    set drv [[[$drv getInst] findITerm A] getNet]
    set drv [$drv getFirstOutput]
  }
  if {$drv eq "NULL"} { set sender PORT; set sleaf PORT; set sa_f 0; set sa_s 0; set sx 0; set sy 0
  } else {
    set sinst [$drv getInst]
    set sender [$sinst getName]
    set ck [$sinst findITerm CLK]
    if {$ck eq "NULL"} { set sleaf [[$sinst getMaster] getName] ; set sa_f 0; set sa_s 0 } else {
      set sleaf [[[[$ck getNet] getFirstOutput] getInst] getName]
      set p [get_pins $sender/CLK]
      set sa_f [get_property $p arrival_min_rise]; set sa_s [get_property $p arrival_max_rise]
    }
    lassign [$sinst getLocation] sx sy
  }
  set rleaf [[[[[$inst findITerm CLK] getNet] getFirstOutput] getInst] getName]
  set p [get_pins [$inst getName]/CLK]
  set ra_f [get_property $p arrival_min_rise]; set ra_s [get_property $p arrival_max_rise]
  set sl [get_property [get_pins [$inst getName]/SI] slack_min]
  lassign [$inst getLocation] rx ry
  set d [expr {(abs($rx-$sx)+abs($ry-$sy))/$dbu}]
  puts $out "[$inst getName] $sender $rleaf $sleaf $ra_f $sa_f $ra_s $sa_s $sl $d [expr {$rx/$dbu}] [expr {$ry/$dbu}] $nbuf"
  incr n
}
close $out
puts "scan hops: $n"
