# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name rp_clk -period 5000 [get_ports rp_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the reset synchronizers and the SRAM enables work
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have only a typical view, so their delays carry a wider margin
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set port_clock [at_mean_arrival rp_clk]

# Bitstream input
set bs_inputs [get_ports {bs_valid bs_data[*] bs_lane[*] bs_sub[*]}]
set bs_outputs [get_ports {bs_ready bs_room[*]}]
set_input_delay {*}$core_clock -max 500 $bs_inputs
set_input_delay {*}$core_clock -min 0 $bs_inputs
set_output_delay {*}$core_clock -max 500 $bs_outputs
set_output_delay {*}$core_clock -min 0 $bs_outputs

# Parameter-map writes
set pm_inputs [get_ports {pm_valid pm_lane[*] pm_addr[*] pm_data[*]}]
set_input_delay {*}$core_clock -max 555 $pm_inputs
set_input_delay {*}$core_clock -min 0 $pm_inputs
set_output_delay {*}$core_clock -max 555 [get_ports pm_ready]
set_output_delay {*}$core_clock -min 0 [get_ports pm_ready]

# Latent output
set lat_outputs [get_ports {lat_valid lat_data[*] lat_lane[*] lat_addr[*] lat_last}]
set_input_delay {*}$core_clock -max 445 [get_ports lat_ready]
set_input_delay {*}$core_clock -min 0 [get_ports lat_ready]
set_output_delay {*}$core_clock -max 445 $lat_outputs
set_output_delay {*}$core_clock -min 0 $lat_outputs

# Register port
set rp_inputs [get_ports {rp_req rp_write rp_addr[*] rp_wdata[*]}]
set rp_outputs [get_ports {rp_ack rp_rdata[*]}]
set_input_delay {*}$port_clock -max 2500 $rp_inputs
set_input_delay {*}$port_clock -min 0 $rp_inputs
set_output_delay {*}$port_clock -max 2500 $rp_outputs
set_output_delay {*}$port_clock -min 0 $rp_outputs

# Scan ports
# The chains are stitched after placement, one clock domain each, so every
# scan port takes the clock of the flops it meets. Only the last flop of each
# chain reaches a port in this mode, and the ports get the bitstream's budget.
set port_flops {}
foreach flop [all_registers -clock rp_clk -cells] {
  lappend port_flops [get_full_name $flop]
}
foreach port [get_ports {scan_in[*]}] {
  set reference $core_clock
  foreach flop [get_fanout -from $port -flat -only_cells -endpoints_only] {
    if {[get_full_name $flop] in $port_flops} { set reference $port_clock }
  }
  set_input_delay {*}$reference -max 500 $port
  set_input_delay {*}$reference -min 0 $port
}
foreach port [get_ports {scan_out[*]}] {
  set reference $core_clock
  foreach flop [get_fanin -to $port -flat -only_cells -startpoints_only] {
    if {[get_full_name $flop] in $port_flops} { set reference $port_clock }
  }
  set_output_delay {*}$reference -max 500 $port
  set_output_delay {*}$reference -min 0 $port
}

# ASYNCHRONOUS INPUTS
# The reset pins have no budget. A delay of zero on their own clock only
# gives the bounds below a start, so that every endpoint is constrained.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock rp_clk [get_ports rp_rst_n]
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
