# Functional mode (times in ps, loads in fF)

# Core clock period
# The 800 MHz grade reads this file alone. The 1 GHz grade's constraints set the
# period first and then read this file, so both grades share every other line.
if {![info exists core_period]} {
  set core_period 1250
}

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Scan shift and test mode are both off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode off keeps both reset synchronizers in the reset path.
set_case_analysis 0 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Memories, with the scoreboard banks of either depth
set memories [get_lib_cells {*/fakeram7_64x256 */fakeregfile_* */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Drivers and loads at the boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set apb_edge [at_mean_arrival apb_clk]

# Core link budgets
# Each link keeps its share of the core period, since the rasterizer and the shader
# array run on the same clock: 500, 625, 625 and 560 ps of 1250.
set quad_budget [expr {0.40 * $core_period}]
set warp_budget [expr {0.50 * $core_period}]
set cmpl_budget [expr {0.50 * $core_period}]
set grant_budget [expr {0.448 * $core_period}]

# West quad input
set quad_in [get_ports {quad_valid* quad_data*}]
set_input_delay {*}$core_edge -max $quad_budget $quad_in
set_input_delay {*}$core_edge -min 0 $quad_in
set_output_delay {*}$core_edge -max $quad_budget [get_ports quad_ready]
set_output_delay {*}$core_edge -min 0 [get_ports quad_ready]

# East warp output
set warp_out [get_ports {warp_valid warp_data* warp_id* warp_last warp_qvalid* warp_wait*}]
set_output_delay {*}$core_edge -max $warp_budget $warp_out
set_output_delay {*}$core_edge -min 0 $warp_out
set_input_delay {*}$core_edge -max $warp_budget [get_ports warp_ready]
set_input_delay {*}$core_edge -min 0 [get_ports warp_ready]

# East completion input
set cmpl_in [get_ports {cmpl_valid cmpl_id*}]
set_input_delay {*}$core_edge -max $cmpl_budget $cmpl_in
set_input_delay {*}$core_edge -min 0 $cmpl_in
set_output_delay {*}$core_edge -max $cmpl_budget [get_ports cmpl_credit]
set_output_delay {*}$core_edge -min 0 [get_ports cmpl_credit]

# East grant output
set grant_out [get_ports {grant_valid grant_id*}]
set_output_delay {*}$core_edge -max $grant_budget $grant_out
set_output_delay {*}$core_edge -min 0 $grant_out
set_input_delay {*}$core_edge -max $grant_budget [get_ports grant_ready]
set_input_delay {*}$core_edge -min 0 [get_ports grant_ready]

# APB target
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 4000 $apb_in
set_input_delay {*}$apb_edge -min 0 $apb_in
set_output_delay {*}$apb_edge -max 4000 $apb_out
set_output_delay {*}$apb_edge -min 0 $apb_out

# APB and core crossing
# The clocks are asynchronous. Every signal between them enters a two-flop synchronizer or is held
# by the request and acknowledge handshake until it has been sampled, so it is bounded to one core
# period and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Resets
# Each reset pin is sampled by the two-flop synchronizer of its own clock and also gates the handshake
# outputs directly, so it is bounded to one period of its own clock without a hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# Scan inputs
# The chains carry no data in this mode, and scan_mode holds the scan outputs at 0. The scan inputs
# are still timed against their chain's clock, so the layout flow pads their hold paths for shifting.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core_edge -max 625 $scan_core_in
set_input_delay {*}$core_edge -min 0 $scan_core_in
set_input_delay {*}$apb_edge -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[15]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core_edge -max 625 $scan_core_out
set_output_delay {*}$core_edge -min 0 $scan_core_out
set_output_delay {*}$apb_edge -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[15]}]
