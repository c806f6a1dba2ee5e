# BICHIR-DFE scan shift mode

source /opt/signoff/sdc.tcl

# Tester clocks, both at 100 MHz and in phase
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock slew
# The specification's clock-pin slew limit is 60 ps, which sign-off judges
# at TT. The limit holds at every pin of both trees at every corner.
set_max_transition -clock_path 60 [all_clocks]

# Propagate both clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Open every clock gate and select the scan inputs of every flip-flop
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Variation on cells and wires
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the cell derate.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports txo_*]

set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Ports on clk
set core_inputs [get_ports {smp_* txi_* scan_in[*]}]
set core_outputs [get_ports {soft_* txo_* scan_out[*]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Ports on pclk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Resets are asserted asynchronously and released through a synchronizer in
# each domain, so their ports keep a bound of one shift period and no hold check.
set_input_delay {*}$core -max 4000 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$apb -max 4000 [get_ports presetn]
set_input_delay {*}$apb -min 0 [get_ports presetn]
set resets [get_ports {rst_n presetn}]
set_max_delay 10000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# The tester drives both clocks in phase. Paths between them keep a bound of
# one shift period but no hold check, because the functional crossings carry
# no shift data, and the one shift path from pclk to clk leaves the lockup
# latch on the falling edge of pclk, half a period clear of hold.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
