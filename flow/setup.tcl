# Libraries, corners and constraints for every stage

set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set sram_masters {fakeregfile_128x64 fakeram7_128x64 fakeregfile_64x64}
set flavours {L R SL}

# Open the stage's database, or read the kit's views for the netlist, with
# the Liberty of the given corners
proc open_stage {input {corners {slow fast}}} {
  global kit_dir sram_masters flavours
  if {[file extension $input] eq ".odb"} {
    read_db $input
  } else {
    read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour $flavours {
      read_lef $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach sram $sram_masters {
      read_lef $kit_dir/lef/$sram.lef
    }
  }

  # Read each corner's views
  define_corners {*}$corners
  foreach corner $corners {
    read_process_views [dict get {slow SS typical TT fast FF} $corner] -corner $corner
  }

  if {[file extension $input] ne ".odb"} {
    read_verilog $input
    link_design bichir_dfe
  }
}

# Read the views of every flavour at one process corner (SS, TT or FF), and
# the macros' typical view, with read_liberty's further arguments
proc read_process_views {process args} {
  global kit_dir sram_masters flavours
  foreach flavour $flavours {
    foreach group {AO OA SIMPLE} {
      read_liberty {*}$args $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${process}_nldm_211120.lib.gz
    }
    read_liberty {*}$args $kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}VT_${process}_nldm_220122.lib.gz
    read_liberty {*}$args $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${process}_nldm_220123.lib
  }
  foreach sram $sram_masters {
    read_liberty {*}$args $kit_dir/lib/NLDM/$sram.lib
  }
}

# Read the functional constraints with the test controls free, so that the
# scan enable tree and the shift paths are repaired in the same session
proc read_constraints {} {
  set ::test_controls_free 1
  read_sdc constraints/func.sdc
  set_wire_estimate
}

# Wire RC of the placement estimate, fitted to the extraction of release
# 1.0's routed database (runs/rc_correlation.rst). The signal resistance,
# 1.35 times the kit's, makes the endpoints within the 20 ps repair margin
# read their extracted slack on average: routed nets with many loads run
# longer from driver to load than their Steiner trees. The clock capacitance
# makes the mean clock arrival match, where the kit's M5 value read the long
# nets at the top of the tree heavier than routed.
proc set_wire_estimate {} {
  global kit_dir
  source $kit_dir/setRC.tcl
  set_wire_rc -signal -resistance 0.043494 -capacitance 0.18002
  set_wire_rc -clock -resistance 0.0193005 -capacitance 0.14136
}

# Keep out the kit's barred cells, the flop without a scan twin and the
# clock cells that only the RTL may place
proc set_cell_rules {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
}

# Tie the supply pins of new cells to the grid
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Fill the empty sites, decap first. Each threshold flavour has its own
# implant, so fillers of every flavour are offered to match their neighbours.
proc place_fill {} {
  set fillers {}
  foreach flavour {L R SL} {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${master}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fillers
}

# Worst slack of setup (max) or hold (min) in ps, or "none"
proc worst_slack {kind} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Report cell count, area, flip-flops and threshold flavours
proc report_cell_mix {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set flops 0
  set area 0.0
  set macro_area 0.0
  set tap_area 0.0
  set flavour_count [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $master_area}]
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $master_area}]
      continue
    }
    incr cells
    set area [expr {$area + $master_area}]
    if {[regexp {^(SDFH|DFF)} [$master getName]]} {
      incr flops
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr flavour_count $flavour
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
  puts [format "%s: %d cells, %d flip-flops, cell area %.0f um2, taps %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $stage $cells $flops $area $tap_area $macro_area [expr {100.0 * ($area + $tap_area + $macro_area) / $core_area}]]
  puts [format "%s: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% of cells" $stage \
    [expr {100.0 * [dict get $flavour_count L] / $cells}] \
    [expr {100.0 * [dict get $flavour_count R] / $cells}] \
    [expr {100.0 * [dict get $flavour_count SL] / $cells}]]
}
