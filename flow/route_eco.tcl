# BICHIR-DFE repair ECO on the routed database
#
# The parasitics extracted from the routed wires show slew and hold misses
# that the estimate before routing missed. In run m1 the stage's first pass
# estimated hold at +8.1 ps, and its extracted database read -14.4 ps at FF,
# with net58735 at 0.340 ns of slew at SS. This stage repairs such misses on
# the extracted parasitics, with every cell of the routed database locked
# except the new and resized ones, and routes the changed nets again. The
# tree is balanced at the clock tree stage (flow/cts.tcl); this stage only
# bounds the routed tree's slew, first, so that the repairs after it see the
# clock arrivals that its edits give.

source flow/setup.tcl
source flow/parasitics.tcl
set input [expr {[info exists ::env(ROUTE_ECO_INPUT)] ? $::env(ROUTE_ECO_INPUT) : "$build_dir/6_3_route.odb"}]
set output [expr {[info exists ::env(ROUTE_ECO_OUTPUT)] ? $::env(ROUTE_ECO_OUTPUT) : "$build_dir/6_4_reroute.odb"}]
set report_dir [file dirname $output]/reports
file mkdir $report_dir
open_stage $input {slow fast}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1

set spef [file rootname $input].spef
if {![file exists $spef]} {
  error "route_eco: no parasitics $spef; run flow/extract.tcl on $input first"
}
# Placement parasitics first, which set up the estimator for the nets that
# this stage changes, then the extracted parasitics over every routed net,
# for each corner, then the constraints, as the sign-off reads them
# (flow/parasitics.tcl)
set_wire_estimate
estimate_parasitics -placement
read_extracted $spef {slow fast}
read_constraints
source flow/test_controls.tcl
set_cell_rules

set report [open $report_dir/route_eco.rpt w]
puts $report "Repair ECO on [file tail $input], parasitics of [file tail $spef]"
proc note {line} {
  puts $line
  puts $::report $line
  flush $::report
}

# Record every instance's master and location, to find the nets to route again
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Placement (Steiner) parasitics for a net whose pins changed. The timing
# graph drops a net's extracted parasitics when its pins change, and a net
# without parasitics counts only its pins (run e2: one net read 8.8 fF
# without them against 34.0 fF extracted, and a hold slack of +8.2 ps here
# became -17.7 ps at FF in the sign-off).
proc estimate_net {net} {
  foreach iterm [$net getITerms] {
    est::estimate_parasitic_net [get_nets -of_objects [sta_pin $iterm]]
    return 1
  }
  return 0
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The timing graph's pin of a database pin; get_pins takes the database's
# escaped names as they are
proc sta_pin {iterm} {
  set pin [get_pins -quiet [pin_name $iterm]]
  if {$pin eq ""} {
    error "route_eco: no timing pin for [pin_name $iterm]"
  }
  return $pin
}

note "before the ECO, extracted parasitics: setup WNS [worst_slack max] ps at SS, hold WNS [worst_slack min] ps at FF or SS"

# From here on the global router tracks every changed net. The fill goes,
# so that the new cells find room; it comes back after routing.
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2
global_route -start_incremental

# Clock slew repair on the extracted parasitics
# The clock tree stage bounds every clock pin at 54 ps at SS on the
# placement estimate, and run n3's routed tree still read up to 83.7 ps at
# SS. Two causes show on its extraction: the wire of nets that run 130 to
# 210 um, at the top of the tree and on a few leaves whose far register
# sits away from the rest, adds 25 to 60 ps between driver and load, and a
# few delay buffers and clock gate copies drive their loads at 60 to 74 ps
# at their own output. A clock net with a pin (driver output or load) over
# the bound at SS is repaired by the first of these that applies:
#   - where the wire adds more than 15 ps, or the driver is the strongest
#     of its family, the half of its loads nearest the farthest one moves
#     onto a copy of the driver at their centre (NAME_ecoN, fed like the
#     driver), so that the long wire is halved and the moved loads keep
#     their depth in the tree;
#   - otherwise its driver steps up one drive in its own family and flavour
#     (the extracted wire stays on the net), two where it is 10 ps over.
# The bound is 57 ps on a net's extraction, which a resize keeps, and 50 ps
# on a split net, which is judged on its placement estimate until it is
# routed and extracted. A net that feeds clock buffers, above the leaves,
# is held on its extraction to the 60 ps limit itself: an edit there moves
# the arrivals of every register beneath it, and in run n6 the second
# pass's splits of two such nets at 57.0 and 59.0 ps spread the clk
# arrivals from 60.6 to 75.3 ps at SS and took setup from 0.0 to -18.8 ps,
# which neither that pass's repair nor the threshold swaps won back (-9.5
# ps). Clock pins between 50 and 57 ps on extraction are
# left alone: sizing up each of run n3's 149 such drivers in a trial moved
# the clock arrivals enough to take setup from -4.5 to -38.4 ps. The
# second pass of this stage judges the first pass's repairs extracted.
source flow/clock_leaves.tcl
set clock_slew_bound 57.0
set clock_estimate_bound 50.0
set clock_tree_bound 60.0
set estimated_clock_nets [dict create]
set clock_ladders {
  BUF {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  ICG {ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
}

# Whether a clock net feeds a clock buffer: a net of the tree above the
# leaves, whose edits move the arrivals of every register beneath it
proc drives_clock_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Worst slew of a clock net's driver output and of its loads
proc clock_net_slews {net driver} {
  set driver_slew [get_property [sta_pin $driver] slew_max]
  set load [net_slew $net]
  return [list $driver_slew [expr {max($driver_slew, $load)}]]
}

# Move the half of a net's loads nearest its farthest load onto a copy of
# the net's driver, fed from the driver's own inputs and placed at their
# centre. The copy keeps the far loads at their siblings' depth, where a
# buffer behind the driver put them a whole stage later (run n5, on the
# clock tree: 397.6 ps at SS against a spread of 105.3 ps). The copy's input
# nets gain a load, so they are judged on their estimate as well. The copy
# takes the first free name NAME_ecoN from the given index on, since a
# second pass may split the same driver again.
proc split_far_loads {net driver index} {
  global block dbu
  set inst [$driver getInst]
  lassign [$driver getAvgXY] found dx dy
  set sinks [net_sinks $net $dbu]
  set far [lindex [lsort -real -decreasing -index 0 [lmap sink $sinks {
    list [expr {abs([lindex $sink 1] * $dbu - $dx) + abs([lindex $sink 2] * $dbu - $dy)}] $sink
  }]] 0 1]
  lassign $far - fx fy
  set near_far [lsort -real -index 0 [lmap sink $sinks {
    list [expr {abs([lindex $sink 1] - $fx) + abs([lindex $sink 2] - $fy)}] $sink
  }]]
  set count [expr {([llength $sinks] + 1) / 2}]
  set group [lmap item [lrange $near_far 0 [expr {$count - 1}]] {lindex $item 1}]
  set master [$inst getMaster]
  while {[$block findInst "[$inst getName]_eco$index"] ne "NULL"
      || [$block findNet "[$net getName]_eco$index"] ne "NULL"} {
    incr index
  }
  set name "[$inst getName]_eco$index"
  set copy [odb::dbInst_create $block $master $name]
  # The driver stays, so the split net, which loses loads, has no changed
  # cell: it is listed here to be estimated and routed again
  global split_driver_nets
  dict set split_driver_nets [$net getName] 1
  set changed [list $net]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      lappend changed [$iterm getNet]
    }
  }
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] addInst $copy
  }
  set out_pin [[$driver getMTerm] getName]
  attach_group $block $copy $out_pin $group "[$net getName]_eco$index"
  set new_net [[$copy findITerm $out_pin] getNet]
  $new_net setSigType [$net getSigType]
  lassign [group_centre $group $dbu] x y
  place_leaf $copy [list [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]]
  global estimated_clock_nets
  lappend changed $new_net
  foreach item $changed {
    estimate_net $item
    if {[$item getSigType] eq "CLOCK"} {
      dict set estimated_clock_nets [$item getName] 1
    }
  }
  return "[llength $group] of [llength $sinks] loads onto $name ([$master getName])"
}

set split_driver_nets [dict create]
set clock_splits 0
set clock_resized 0
set clock_left {}
for {set round 1} {$round <= 4} {incr round} {
  set repaired 0
  set worst 0.0
  set clock_left {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|ICG|INV|HB)} $cell]} {
      continue
    }
    lassign [clock_net_slews $net $driver] driver_slew slew
    set worst [expr {max($worst, $slew)}]
    set name [$net getName]
    if {[dict exists $estimated_clock_nets $name]} {
      set bound $clock_estimate_bound
    } elseif {[drives_clock_buffer $net]} {
      set bound $clock_tree_bound
    } else {
      set bound $clock_slew_bound
    }
    if {$slew <= $bound} {
      continue
    }
    set family [expr {[string match ICG* $cell] ? "ICG" : "BUF"}]
    set ladder [dict get $clock_ladders $family]
    set step [lsearch $ladder $cell]
    set loads [llength [net_sinks $net $dbu]]
    if {($slew - $driver_slew > 15.0 || $step == [llength $ladder] - 1) && $loads >= 2 && [regexp {^BUF|^ICG} $cell]} {
      note [format "clock round %d: %s %.1f ps (driver %.1f ps), %s" $round $name $slew $driver_slew \
        [split_far_loads $net $driver $clock_splits]]
      incr clock_splits
      incr repaired
      continue
    }
    if {$step < 0 || $step == [llength $ladder] - 1} {
      lappend clock_left [format "%s %.1f ps (%s)" $name $slew $cell]
      continue
    }
    # Step up within the flavour: an RVT cell takes the RVT twin of the
    # next LVT drive where the kit has one
    set inst [$driver getInst]
    regexp {_ASAP7_75t_(L|R|SL)$} $cell -> flavour
    set steps [expr {$slew > $bound + 10.0 ? 2 : 1}]
    set bigger $cell
    while {$steps > 0 && $step < [llength $ladder] - 1} {
      incr step
      set next [lindex $ladder $step]
      if {$flavour eq "R" && [$db findMaster [regsub {_L$} $next _R]] ne "NULL"} {
        set next [regsub {_L$} $next _R]
      }
      if {$next ne $bigger} {
        set bigger $next
        incr steps -1
      }
    }
    if {$bigger eq $cell} {
      lappend clock_left [format "%s %.1f ps (%s)" $name $slew $cell]
      continue
    }
    replace_cell [$inst getName] $bigger
    note [format "clock round %d: %s %.1f ps (driver %.1f ps), %s %s to %s" $round $name $slew $driver_slew \
      [$inst getName] $cell $bigger]
    incr clock_resized
    incr repaired
  }
  note [format "clock round %d: worst clock pin slew %.1f ps at SS before the round, %d nets repaired" $round $worst $repaired]
  if {$repaired == 0} {
    break
  }
}
foreach item $clock_left {
  note "clock slew over the bound at the top of its ladder: $item"
}
note "clock slew repair: $clock_splits nets split, $clock_resized drivers sized up, [llength $clock_left] left over the bound"

# Split the nets whose slew on the extracted parasitics, at either corner,
# comes within a margin of the limit. repair_design judges a net by its own
# Steiner estimate, which put net58735 (66 pins, 55.6 um across) under the
# limit while its extracted slew read 0.340 ns at SS and 0.328 ns at FF.
# The margin covers what comes after this stage: a net split by the second
# pass is judged only on its estimate, and the threshold swaps of the final
# stage raise a load's pin capacitance (OA21x2 A2 at FF: 0.65 fF in RVT,
# 0.71 fF in SLVT). The half of the loads farthest from the driver moves
# onto a copy of the driver where that is a buffer or inverter with two
# loads or more (split_far_loads), which keeps them at the same depth: in
# run n7, net37953 (a BUFx10 with 54 loads, 35 by 36 um) read 326.9 ps at
# FF with +2.0 ps of setup through its driver at SS, where a buffer stage
# costs more than that. Any other driver gets a buffer, placed by
# legalising: where the wire adds more than 15 ps to the driver's own output
# slew, for the far half of the loads at their centroid, and otherwise, for
# a driver too weak for its wire, for every load beside the driver.
set slew_limit 320.0
set slew_split_bound [expr {$slew_limit - 16.0}]
set split_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
  }
  if {$worst > $slew_split_bound} {
    dict set split_nets [$net getName] [list $net $worst]
  }
}
note [format "slew split: %d nets over %.0f ps at SS or FF on the extracted parasitics" [dict size $split_nets] $slew_split_bound]
set slew_split_buffer BUFx12_ASAP7_75t_R
set master [$db findMaster $slew_split_buffer]
set slew_splits 0
set slew_copies 0
dict for {name item} $split_nets {
  lassign $item net worst
  set driver [driver_of $net]
  if {$driver eq ""} {
    error "route_eco: slew of [format %.1f $worst] ps on $name, which has no output driver"
  }
  set driver_cell [[[$driver getInst] getMaster] getName]
  if {[regexp {^(BUF|INV|HB)} $driver_cell] && [llength [net_sinks $net $dbu]] >= 2} {
    note [format "slew split %s %.1f ps: %s" $name $worst [split_far_loads $net $driver $slew_copies]]
    incr slew_copies
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
  }
  set loads [lsort -real -index 0 $loads]
  set driver_slew [get_property [sta_pin $driver] slew_max]
  if {$worst - $driver_slew > 15.0} {
    # The wire makes the slew: the far half of the loads behind a buffer
    # at their centroid
    set far [lrange $loads [expr {[llength $loads] / 2}] end]
    set sx 0
    set sy 0
    foreach load $far {
      set sx [expr {$sx + [lindex $load 2]}]
      set sy [expr {$sy + [lindex $load 3]}]
    }
    set x [expr {$sx / [llength $far]}]
    set y [expr {$sy / [llength $far]}]
  } else {
    # The driver is too weak for its wire: every load behind a buffer
    # beside the driver. In run n8's first pass a buffer at the one load of
    # _011008_ (an AOI21x1 at 314.6 ps on its own output, 81 um from its
    # load) raised the load's slew from 317.1 to 330.2 ps, the worse of
    # SS and FF.
    set far $loads
    set x $dx
    set y $dy
  }
  while {[$block findInst "slewbuf_$slew_splits"] ne "NULL" || [$block findNet "slewbuf_${slew_splits}_net"] ne "NULL"} {
    incr slew_splits
  }
  set inst [odb::dbInst_create $block $master "slewbuf_$slew_splits"]
  set new_net [odb::dbNet_create $block "slewbuf_${slew_splits}_net"]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new_net
  foreach load $far {
    set iterm [lindex $load 1]
    $iterm disconnect
    $iterm connect $new_net
  }
  $inst setLocation [expr {round($x) - [$master getWidth] / 2}] [expr {round($y) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  note [format "slew split %s %.1f ps (driver %.1f ps): %d of %d loads behind slewbuf_%d at (%.2f, %.2f) um" \
    $name $worst $driver_slew [llength $far] [llength $loads] $slew_splits [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr slew_splits
}
note "slew splits: [dict size $split_nets] nets, $slew_copies onto copies of the driver"

# A master change that only swaps the threshold flavour keeps the cell's
# outline, pins and metal, so its wires stay
proc same_footprint {master other} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master "" base
  regsub {_ASAP7_75t_(L|R|SL)$} $other "" other_base
  return [expr {$base eq $other_base}]
}

# The nets on cells that are new, moved or resized, and the count of those
# cells
proc changed_nets {} {
  global block before split_driver_nets
  set nets $split_driver_nets
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location
      if {[same_footprint $master [[$inst getMaster] getName]] && $location eq [$inst getLocation]} {
        continue
      }
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] 1
      }
    }
  }
  return [list $changed $nets]
}

# Worst hold slack into each SRAM's inputs
proc sram_hold {} {
  global block
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [sta_pin $iterm]
      }
    }
    set paths [find_timing_paths -path_delay min -through $inputs]
    if {[llength $paths] > 0} {
      note [format "hold into %s: %.1f ps" [$inst getName] [get_property [lindex $paths 0] slack]]
    }
  }
}

# Placement parasitics on every changed net that still has pins
proc estimate_changed {} {
  global block
  lassign [changed_nets] changed nets
  set estimated 0
  dict for {name value} $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [estimate_net $net]} {
      incr estimated
    }
  }
  return $estimated
}

# Legalise with every cell of the routed database held in place, except the
# new ones and those whose master changed
proc legalise {} {
  global block before
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      continue
    }
    if {![same_footprint [lindex [dict get $before $name] 0] [[$inst getMaster] getName]]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

legalise
global_route -end_incremental -congestion_report_file $report_dir/congestion_route_eco.rpt
note "after the slew splits, before the changed nets are estimated: setup WNS [worst_slack max] ps at SS, hold WNS [worst_slack min] ps at FF or SS"
# Placement parasitics on every net, which also clears the estimator's list
# of edited nets (the repairs refuse to start while it holds any, EST-0104),
# then the extracted ones on the routed nets, then placement parasitics
# again on the changed nets, whose extracted ones no longer fit their pins
estimate_parasitics -placement
read_extracted $spef {slow fast}
note "placement parasitics on [estimate_changed] changed nets, extracted on the others"
note "after the slew splits: setup WNS [worst_slack max] ps at SS, hold WNS [worst_slack min] ps at FF or SS"
sram_hold
report_clock_skew -digits 1

# Repair slew, capacitance and hold on the extracted parasitics. SLVT cells
# are barred, so that the repairs keep to the SLVT share that the threshold
# swaps left.
set_dont_use {*_ASAP7_75t_SL}
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
note "after repair_design: setup WNS [worst_slack max] ps, hold WNS [worst_slack min] ps"
# Repair setup by sizing and threshold swaps only. Rebuffering stopped the
# stage (RSZ-0074, a tree from global routes that found 1 of 3 pins), and a
# pin swap rewires a cell whose wires this stage keeps.
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 3 -sequence "sizeup,vt_swap"
note "after setup repair: setup WNS [worst_slack max] ps, hold WNS [worst_slack min] ps"
repair_timing -hold -hold_margin 8 -setup_margin 0
note "after hold repair: setup WNS [worst_slack max] ps, hold WNS [worst_slack min] ps"
legalise
global_route -end_incremental -congestion_report_file $report_dir/congestion_route_eco_repair.rpt
connect_supplies
note "placement parasitics on [estimate_changed] changed nets after legalising"
note "repaired: setup WNS [worst_slack max] ps at SS, hold WNS [worst_slack min] ps at FF or SS"
sram_hold
report_tns -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# Remove the wires of every net whose pins changed or moved, so that the
# detailed router routes those nets again and keeps every other wire
lassign [changed_nets] changed reroute

# The wires of every net that meets one of its pins on a line of the global
# routing grid go too. The detailed router's workers are cut along those
# lines, and a worker that repairs such a net finds the pin through the
# wire on its edge while the pin's access points lie in the next worker,
# and stops with DRT-1231 (run m1: the D pin of a tap word register, whose
# untouched wire met it at x = 60.990 um, gcell line 107, with its access
# point at 61.101 um). Routed again from the start, the net reaches the pin
# at an access point.
proc grid_line_nets {} {
  global block
  set grid [$block getGCellGrid]
  set xs [dict create]
  set ys [dict create]
  foreach x [$grid getGridX] {
    dict set xs $x 1
  }
  foreach y [$grid getGridY] {
    dict set ys $y 1
  }
  set found {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set boxes {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set hit 0
    while {!$hit} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
        continue
      }
      lassign [$decoder getPoint] x y
      if {![dict exists $xs $x] && ![dict exists $ys $y]} {
        continue
      }
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set hit 1
          break
        }
      }
    }
    if {$hit} {
      lappend found [$net getName]
    }
  }
  return $found
}
set grid_nets [grid_line_nets]
foreach name $grid_nets {
  dict set reroute $name 1
}
note "[llength $grid_nets] nets meet a pin on a global routing grid line and are routed again"
set destroyed 0
dict for {name value} $reroute {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
note "$changed cells new, resized or moved; [dict size $reroute] nets to route again, $destroyed of them had wires"

if {[info exists ::env(ROUTE_ECO_STOP)] && $::env(ROUTE_ECO_STOP) eq "grt"} {
  write_db [file rootname $output]_grt.odb
  close $report
  exit
}

detailed_route \
  -output_drc $report_dir/route_eco_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1
if {![design_is_routed]} {
  error "route_eco: the design has unrouted nets"
}

# Fill again, decap first, in every flavour (the repairs' bar on SLVT cells
# does not hold for fill)
unset_dont_use {*_ASAP7_75t_SL}
set_cell_rules
place_fill
check_placement -verbose
connect_supplies
report_cell_mix route_eco
close $report
write_db $output
