# Damietta-TLR functional mode, in ps and fF
source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 914 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# The flow sources this file again once the clock tree is built, and the
# port budgets below then count from the propagated clocks.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode
# Scan shift and test mode are off in functional operation, so the scan
# enable and test mode pins are held at 0 here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports {rx_ready tx_valid tx_sof tx_data[*] tx_sector_kind[*] tx_flit_seq[*]}]
set_load 10 [get_ports {ahb_rdata[*] ahb_readyout ahb_resp}]
set_load 10 [get_ports {scan_out[*]}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view, so they carry twice the
# derate of the other cells at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# core clock ports: ingress, egress and reset
set core [at_mean_arrival clk]
set core_inputs [get_ports {rx_valid rx_sof rx_data[*] rx_sector_kind[*] rx_flit_seq[*] tx_credit rst_n}]
set core_outputs [get_ports {rx_ready tx_valid tx_sof tx_data[*] tx_sector_kind[*] tx_flit_seq[*]}]
set_input_delay {*}$core -max 366 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 457 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# fabric clock ports: AHB-Lite and reset
set fabric [at_mean_arrival hclk]
set fabric_inputs [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_burst[*] ahb_prot[*] ahb_wdata[*] ahb_ready hresetn}]
set fabric_outputs [get_ports {ahb_rdata[*] ahb_readyout ahb_resp}]
set_input_delay {*}$fabric -max 1100 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 1100 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# scan ports
# They carry nothing in this mode. Chains 0 to 14 run on clk and chain 15 on
# hclk, and each port takes the functional budget of its chain's clock so
# that every chain end stays timed.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 366 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 457 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 1100 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 1100 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# crossings between clk and hclk
# Every path between the domains enters a two-flop synchronizer or is the
# held address and data of a request that one qualifies. The held word is
# stable for two destination cycles before its request is seen, so one core
# period bounds the data against its qualifier, and hold is not checked
# because the clocks are asynchronous.
set_max_delay -ignore_clock_latency 914 -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 914 -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
