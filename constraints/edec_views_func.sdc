# CLOCKS
# The views are written after the clock tree, so the clocks are propagated.
# Uncertainty, driving cells, loads and port budgets are left out, because
# write_timing_model would count them into every arc, and the integrating
# level applies its own.
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name rp_clk -period 5000 [get_ports rp_clk]
set_propagated_clock [all_clocks]

# TEST CONTROLS
# Scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the reset synchronizers and the SRAM enables work
set_case_analysis 0 [get_ports test_mode]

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
# The core reset pin is asynchronous and is bounded by one clk period to its synchronizer
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer samples the core reset pin at any time, so it has no hold check
set_false_path -hold -from [get_ports rst_n]
# The register-port reset pin is asynchronous and is bounded by one rp_clk period to its synchronizer
set_max_delay 5000 -ignore_clock_latency -from [get_ports rp_rst_n]
# The synchronizer samples the register-port reset pin at any time, so it has no hold check
set_false_path -hold -from [get_ports rp_rst_n]

# CLOCK CROSSINGS
# The register port's toggle handshake, its held data and the reset crossings reach clk through synchronizers, bounded by one clk period
set_max_delay 1111 -ignore_clock_latency -from [get_clocks rp_clk] -to [get_clocks clk]
# The acknowledge, read data and core reset reach rp_clk through synchronizers, bounded by one rp_clk period
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rp_clk]
# The clocks are asynchronous, so a hold check from rp_clk to clk has no meaning
set_false_path -hold -from [get_clocks rp_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check from clk to rp_clk has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks rp_clk]
