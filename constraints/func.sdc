# BICHIR-DFE functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Clock slew
# The specification's clock-pin slew limit is 60 ps, which sign-off judges
# at TT. The limit holds at every pin of both trees at every corner, so that
# the tree is built and checked for SS.
set_max_transition -clock_path 60 [all_clocks]

# Propagate both clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the test controls at their functional values. The flow sets
# ::test_controls_free before reading this file, so that the scan enable
# tree and the shift paths are timed and repaired there as well.
if {![info exists ::test_controls_free]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The scan enable switches only in shift mode, where it has 6 ns after its
  # input delay, so the flow holds its setup to six core periods.
  set_multicycle_path 6 -setup -from [get_ports scan_en]
  set_multicycle_path 5 -hold -from [get_ports scan_en]
}

# Variation on cells and wires
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the cell derate.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Outside drivers and loads. The hand-off timing views are written without
# the driver, because write_timing_model would count it into every arc.
if {![info exists ::without_input_driver]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_load 10 [get_ports txo_*]

set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Samples from the demultiplexer
set_input_delay {*}$core -max 400 [get_ports smp_*]
set_input_delay {*}$core -min 0 [get_ports smp_*]

# Soft outputs
set_output_delay {*}$core -max 450 [get_ports soft_*]
set_output_delay {*}$core -min 0 [get_ports soft_*]

# Transmit bus
set_input_delay {*}$core -max 550 [get_ports txi_*]
set_input_delay {*}$core -min 0 [get_ports txi_*]
set_output_delay {*}$core -max 550 [get_ports txo_*]
set_output_delay {*}$core -min 0 [get_ports txo_*]

# APB3
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 2000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 2000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan ports. Chain 0 starts on the 203 pclk registers and crosses to clk
# behind its lockup latch, so only scan_in[0] belongs to pclk.
set_input_delay {*}$apb -max 500 [get_ports {scan_in[0]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[0]}]
set core_scan_inputs [get_ports {scan_en test_mode}]
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain > 0} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  }
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 500 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 500 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# Resets are asserted asynchronously and released through a synchronizer in
# each domain, so their ports keep a bound of one core period and no hold check.
set_input_delay {*}$core -max 400 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$apb -max 400 [get_ports presetn]
set_input_delay {*}$apb -min 0 [get_ports presetn]
set resets [get_ports {rst_n presetn}]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Every transfer between clk and pclk passes a two-flop synchronizer or is
# held stable behind one, so the crossings keep a bound of one core period
# and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
