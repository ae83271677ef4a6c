# ----------------------------------------------------------------------
# butterwort_mc_common.sdc  port budgets, exceptions and derates
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Budgets and bounds (ps)
# ----------------------------------------------------------------------

set noc_budget        500
set dfi_budget        625
set apb_budget        4000
set crossing_bound    1250
set apb_reset_bound   5000

set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The block's timing models are written without the input driver, which the top adds.
if {![info exists ::env(UNDRIVEN_INPUTS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_arrival  [at_mean_arrival clk]
set pclk_arrival [at_mean_arrival pclk]

# ----------------------------------------------------------------------
# clk
# ----------------------------------------------------------------------

# NoC request
set noc_request_in  [get_ports {noc_req_valid noc_req_write noc_req_addr[*] noc_req_tag[*]}]
set noc_request_out [get_ports {noc_req_ready}]
set_input_delay  {*}$clk_arrival -max $noc_budget $noc_request_in
set_input_delay  {*}$clk_arrival -min 0           $noc_request_in
set_output_delay {*}$clk_arrival -max $noc_budget $noc_request_out
set_output_delay {*}$clk_arrival -min 0           $noc_request_out

# NoC write data
set noc_write_in  [get_ports {noc_wdata_valid noc_wdata_last noc_wdata_data[*] noc_wdata_strb[*]}]
set noc_write_out [get_ports {noc_wdata_ready}]
set_input_delay  {*}$clk_arrival -max $noc_budget $noc_write_in
set_input_delay  {*}$clk_arrival -min 0           $noc_write_in
set_output_delay {*}$clk_arrival -max $noc_budget $noc_write_out
set_output_delay {*}$clk_arrival -min 0           $noc_write_out

# NoC write acknowledge
set noc_ack_in  [get_ports {noc_wack_ready}]
set noc_ack_out [get_ports {noc_wack_valid noc_wack_tag[*]}]
set_input_delay  {*}$clk_arrival -max $noc_budget $noc_ack_in
set_input_delay  {*}$clk_arrival -min 0           $noc_ack_in
set_output_delay {*}$clk_arrival -max $noc_budget $noc_ack_out
set_output_delay {*}$clk_arrival -min 0           $noc_ack_out

# NoC read response
set noc_response_in  [get_ports {noc_rsp_ready}]
set noc_response_out [get_ports {noc_rsp_valid noc_rsp_last noc_rsp_tag[*] noc_rsp_data[*]}]
set_input_delay  {*}$clk_arrival -max $noc_budget $noc_response_in
set_input_delay  {*}$clk_arrival -min 0           $noc_response_in
set_output_delay {*}$clk_arrival -max $noc_budget $noc_response_out
set_output_delay {*}$clk_arrival -min 0           $noc_response_out

# DFI commands
set dfi_command_out [get_ports {dfi_row_* dfi_col_*}]
set_output_delay {*}$clk_arrival -max $dfi_budget $dfi_command_out
set_output_delay {*}$clk_arrival -min 0           $dfi_command_out

# DFI write data
set dfi_write_out [get_ports {dfi_wrdata_en dfi_wrdata[*] dfi_wrdata_mask[*]}]
set_output_delay {*}$clk_arrival -max $dfi_budget $dfi_write_out
set_output_delay {*}$clk_arrival -min 0           $dfi_write_out

# DFI read data
set dfi_read_in [get_ports {dfi_rddata_valid dfi_rddata[*]}]
set_input_delay  {*}$clk_arrival -max $dfi_budget $dfi_read_in
set_input_delay  {*}$clk_arrival -min 0           $dfi_read_in

# Scan chains 0 to 7
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                             scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                              scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set scan_enable   [get_ports {scan_en}]
set_input_delay  {*}$clk_arrival -max $scan_budget $core_scan_in
set_input_delay  {*}$clk_arrival -min 0            $core_scan_in
set_input_delay  {*}$clk_arrival -max $scan_enable_budget $scan_enable
set_input_delay  {*}$clk_arrival -min 0                   $scan_enable
set_output_delay {*}$clk_arrival -max $scan_budget $core_scan_out
set_output_delay {*}$clk_arrival -min 0            $core_scan_out

# Asynchronous inputs
set core_async [get_ports {rst_n dfi_init_complete}]
set_input_delay {*}$clk_arrival 0 $core_async

# The core reset asserts without a clock and is released through its synchronizer, so its paths
# carry a bound of one core cycle in place of a clocked check.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n}] $crossing_bound
# Hold has no meaning for an asynchronous reset.
set_false_path -hold -from [get_ports {rst_n}]

# The PHY's initialization status is a level that a two-flop synchronizer samples.
set_max_delay -ignore_clock_latency -from [get_ports {dfi_init_complete}] $crossing_bound
# Hold has no meaning for an asynchronous level.
set_false_path -hold -from [get_ports {dfi_init_complete}]

# ----------------------------------------------------------------------
# pclk
# ----------------------------------------------------------------------

# APB
set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$pclk_arrival -max $apb_budget $apb_in
set_input_delay  {*}$pclk_arrival -min 0           $apb_in
set_output_delay {*}$pclk_arrival -max $apb_budget $apb_out
set_output_delay {*}$pclk_arrival -min 0           $apb_out

# Scan chain 8
set_input_delay  {*}$pclk_arrival -max $scan_budget [get_ports {scan_in[8]}]
set_input_delay  {*}$pclk_arrival -min 0            [get_ports {scan_in[8]}]
set_output_delay {*}$pclk_arrival -max $scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$pclk_arrival -min 0            [get_ports {scan_out[8]}]

# Asynchronous inputs
set_input_delay {*}$pclk_arrival 0 [get_ports {presetn}]

# The APB reset asserts without a clock and reaches only the asynchronous clears of the two
# release flops in its synchronizer, whose cleared output a flop without clear takes at the next
# pclk edge. Half an APB cycle to the clears leaves the other half for that output to reach the
# flop, so a fall at the port is taken at most one pclk edge later than with no delay.
set_max_delay -ignore_clock_latency -from [get_ports {presetn}] $apb_reset_bound
# Hold has no meaning for an asynchronous reset.
set_false_path -hold -from [get_ports {presetn}]

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

# Every clk to pclk path ends in a synchronizer or in a register that the four-phase handshake
# holds stable, so it is bounded to one core cycle instead of a clocked check.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $crossing_bound
# The handshake leaves the receiving register stable at its capture, so hold does not apply.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# The parameter set and the update request reach clk through the same handshake.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $crossing_bound
# The handshake leaves the receiving register stable at its capture, so hold does not apply.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ----------------------------------------------------------------------
# Transition limits
# ----------------------------------------------------------------------

set_max_transition 75 [current_design]
set_max_transition -clock_path 45 [all_clocks]

# ----------------------------------------------------------------------
# Derates by corner
# ----------------------------------------------------------------------

# The flow loads no corner name and takes the slow corner's derates.
set corner SS
if {[info exists ::env(SIGNOFF_CORNER)]} {
    set corner $::env(SIGNOFF_CORNER)
}

# The kit's table is read from the project root, where the flow and sign-off both run.
set kit_dir build/kit
if {[info exists ::env(KIT_DIR)]} {
    set kit_dir $::env(KIT_DIR)
}
source $kit_dir/derates.tcl
if {![dict exists $kit_derates $corner]} {
    error "no derates for corner $corner"
}
lassign [dict get $kit_derates $corner] late early macro_late macro_early

set_timing_derate -late  $late  -cell_delay
set_timing_derate -late  $late  -net_delay
set_timing_derate -early $early -cell_delay
set_timing_derate -early $early -net_delay

# The register files have a typical view only, so their derates are wider.
set register_files [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late  $macro_late  -cell_delay $register_files
set_timing_derate -early $macro_early -cell_delay $register_files
