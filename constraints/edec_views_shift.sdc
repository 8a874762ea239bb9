# CLOCKS
# The views are written after the clock tree, so the clocks are propagated.
# Uncertainty, driving cells, loads and port budgets are left out, because
# write_timing_model would count them into every arc, and the integrating
# level applies its own.
# Both clocks shift at the tester rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name rp_clk -period 10000 [get_ports rp_clk]
set_propagated_clock [all_clocks]

# TEST CONTROLS
# Every flop shifts, and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers and holds the SRAMs disabled
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have only a typical view, so their delays carry a wider margin
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# ASYNCHRONOUS INPUTS
# The core reset pin is asynchronous, and in test mode it reaches every core flop directly, bounded by one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# The tester moves the core reset pin only while the clocks are stopped, so it has no hold check
set_false_path -hold -from [get_ports rst_n]
# The register-port reset pin is asynchronous, and in test mode it reaches every register-port flop directly, bounded by one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_ports rp_rst_n]
# The tester moves the register-port reset pin only while the clocks are stopped, so it has no hold check
set_false_path -hold -from [get_ports rp_rst_n]

# CLOCK CROSSINGS
# The register port's toggle handshake, its held data and the reset crossings reach clk through synchronizers, bounded by one clk period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks rp_clk] -to [get_clocks clk]
# The acknowledge, read data and core reset reach rp_clk through synchronizers, bounded by one rp_clk period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rp_clk]
# The clocks are asynchronous, so a hold check from rp_clk to clk has no meaning
set_false_path -hold -from [get_clocks rp_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check from clk to rp_clk has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks rp_clk]
