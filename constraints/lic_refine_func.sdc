# ----------------------------------------------------------------------------
# lic_refine_func.sdc   Functional mode constraints
# ----------------------------------------------------------------------------
# Times in ps and loads in fF, as the ASAP7 libraries give them.

# ---- Core clock -------------------------------------------------------------
create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---- APB clock --------------------------------------------------------------
create_clock -name pclk -period 4000 [get_ports pclk]
set_clock_uncertainty -setup 120 [get_clocks pclk]
set_clock_uncertainty -hold  8   [get_clocks pclk]

# ---- Mode -------------------------------------------------------------------
# Scan shift and the reset-synchronizer bypass are off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ---- Clock domain crossings -------------------------------------------------
# The APB bridge uses a four-phase request and acknowledge. Each level crosses
# through lic_sync, and the address, data and response stay stable until the
# level has been seen on the other side. Only the wire delay of each crossing
# is bounded, to one core period.
set_max_delay 800 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]   ;# synchronized crossing, no hold relation
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]   ;# synchronized crossing, no hold relation

# ---- Resets -----------------------------------------------------------------
# Both resets assert asynchronously into lic_reset_sync and leave it through two
# flip-flops, so only their wire delay is bounded.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]   ;# asynchronous reset inputs, caught by synchronizers

# ---- Port drivers and loads -------------------------------------------------
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# ---- Port budgets -----------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival pclk]

# Reference fill, west edge
set ref_in  [get_ports {ref_valid ref_data[*]}]
set ref_out [get_ports ref_ready]
set_input_delay  {*}$core_clock -max 440 $ref_in
set_input_delay  {*}$core_clock -min 0   $ref_in
set_output_delay {*}$core_clock -max 440 $ref_out
set_output_delay {*}$core_clock -min 0   $ref_out

# Current block and job descriptor, north edge
set cur_in  [get_ports {cur_valid cur_data[*] job_valid job_data[*]}]
set cur_out [get_ports {cur_ready job_ready}]
set_input_delay  {*}$core_clock -max 355 $cur_in
set_input_delay  {*}$core_clock -min 0   $cur_in
set_output_delay {*}$core_clock -max 355 $cur_out
set_output_delay {*}$core_clock -min 0   $cur_out

# Result, east edge
set res_in  [get_ports res_ready]
set res_out [get_ports {res_valid res_data[*]}]
set_input_delay  {*}$core_clock -max 400 $res_in
set_input_delay  {*}$core_clock -min 0   $res_in
set_output_delay {*}$core_clock -max 400 $res_out
set_output_delay {*}$core_clock -min 0   $res_out

# APB configuration, south edge
set apb_in  [get_ports {psel penable pwrite paddr[*] pwdata[*] pstrb[*] pprot[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]
set_input_delay  {*}$apb_clock -max 1600 $apb_in
set_input_delay  {*}$apb_clock -min 0    $apb_in
set_output_delay {*}$apb_clock -max 1600 $apb_out
set_output_delay {*}$apb_clock -min 0    $apb_out

# Scan, south edge, chains 0 to 18 on clk and chain 19 on pclk
set scan_core_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay  {*}$core_clock -max 400 $scan_core_in
set_input_delay  {*}$core_clock -min 0   $scan_core_in
set_output_delay {*}$core_clock -max 400 $scan_core_out
set_output_delay {*}$core_clock -min 0   $scan_core_out
set_input_delay  {*}$apb_clock  -max 400 [get_ports {scan_in[19]}]
set_input_delay  {*}$apb_clock  -min 0   [get_ports {scan_in[19]}]
set_output_delay {*}$apb_clock  -max 400 [get_ports {scan_out[19]}]
set_output_delay {*}$apb_clock  -min 0   [get_ports {scan_out[19]}]

# ---- Derates ----------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05
# The SRAMs have a typical view only, so their arcs take twice the cell derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram*]
# Their setup and hold checks are made 10% more demanding in the same way. The
# hold check takes the early factor, so both factors are above one here.
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram*]
set_timing_derate -cell_check -late  1.10 [get_lib_cells */fakeram*]
