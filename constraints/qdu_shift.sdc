# Scan shift mode (times in ps, loads in fF)

# Clocks
# The tester shifts both domains at 100 MHz from independent clocks.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Shift enable high selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode high bypasses both reset synchronizers, so the reset pins act directly.
set_case_analysis 1 [get_ports scan_mode]
# The tester holds both resets inactive while it shifts.
set_case_analysis 1 [get_ports core_rst_n]
# The APB reset is held inactive alike.
set_case_analysis 1 [get_ports apb_rst_n]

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

# Chain 15 holds the APB domain's flops and chains 0 to 14 the core domain's.
set core_in [get_ports {core_rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
    scan_in[14] quad_valid* quad_data* warp_ready cmpl_valid cmpl_id* grant_ready}]
set core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
    quad_ready warp_valid warp_data* warp_id* warp_last warp_qvalid* warp_wait* cmpl_credit grant_valid grant_id*}]
set apb_in [get_ports {apb_rst_n scan_in[15] apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*
    apb_pprot*}]
set apb_out [get_ports {scan_out[15] apb_prdata* apb_pready apb_pslverr}]

# Core domain ports
set_input_delay {*}$core_edge -max 3000 $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_output_delay {*}$core_edge -max 3000 $core_out
set_output_delay {*}$core_edge -min 0 $core_out

# APB domain ports
set_input_delay {*}$apb_edge -max 3000 $apb_in
set_input_delay {*}$apb_edge -min 0 $apb_in
set_output_delay {*}$apb_edge -max 3000 $apb_out
set_output_delay {*}$apb_edge -min 0 $apb_out

# APB and core crossing
# The shift clocks are independent, and the functional paths between the domains still end on flops
# whose data pins are timed in every mode. Each is bounded to one shift period without a hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
