# Test control budgets for the flow

# The flow leaves scan_en and test_mode free, so that their trees are
# repaired. They also reach pclk registers, where the one-period bound on
# crossings from clk would otherwise apply instead of the six-period budget
# of shift mode. Sign-off holds both by case analysis in func and times them
# at 10 ns in shift, so this bound exists only in the flow.
set_max_delay 6000 -from [get_ports {scan_en test_mode}]
