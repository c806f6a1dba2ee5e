# BICHIR-DFE abstract, netlists and constraints

source flow/setup.tcl
set views_dir [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/views"}]
puts "views: $build_dir/6_final.odb to $views_dir"
open_stage $build_dir/6_final.odb slow
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set block [ord::get_db_block]

# Find the masters without a timing view: taps, fill and decap
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[sta::find_liberty_cell [$master getName]] eq "NULL"} {
      lappend physical_masters [$master getName]
    }
  }
}

# Write the netlist for timing and simulation, and one with supplies and
# every physical cell for LVS
write_verilog -remove_cells $physical_masters $views_dir/bichir_dfe.v
write_verilog -include_pwr_gnd $views_dir/bichir_dfe_lvs.v

# Write the functional constraints with the tree built
write_sdc -no_timestamp $views_dir/bichir_dfe.sdc

# Write the abstract, with every layer that the block uses blocked over its area
write_abstract_lef -bloat_occupied_layers $views_dir/bichir_dfe.lef

# Check each view for the block and its ports
proc file_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}
set port_count [llength [$block getBTerms]]
set lef [file_text $views_dir/bichir_dfe.lef]
set lef_pins [regexp -all -line {^\s*PIN\s} $lef]
if {![regexp -line {^MACRO bichir_dfe$} $lef] || $lef_pins != $port_count} {
  error "views: bichir_dfe.lef has $lef_pins pins for $port_count ports"
}
foreach netlist {bichir_dfe.v bichir_dfe_lvs.v} {
  if {![regexp -line {^module bichir_dfe\s*\(} [file_text $views_dir/$netlist]]} {
    error "views: $netlist has no module bichir_dfe"
  }
}
if {![regexp -line {^create_clock -name clk .*\[get_ports \{clk\}\]$} [file_text $views_dir/bichir_dfe.sdc]]} {
  error "views: bichir_dfe.sdc has no clock on clk"
}
puts [format "views: bichir_dfe.lef with %d pins, netlists without %d physical masters and with them, bichir_dfe.sdc" \
  $lef_pins [llength $physical_masters]]
