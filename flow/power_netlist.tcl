# BICHIR-DFE netlist of a stage for the power runs

set stage [expr {[info exists ::env(POWER_STAGE)] ? $::env(POWER_STAGE) : "6_final"}]
set power_dir [expr {[info exists ::env(POWER_DIR)] ? $::env(POWER_DIR) : "build/power/$stage"}]
file mkdir $power_dir
read_db build/flow/$stage.odb

# Leave out the taps, fill and decaps, which have no signal pins
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $power_dir/netlist.v
puts "power netlist: $stage in $power_dir/netlist.v"
