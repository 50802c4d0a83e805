# ==========================================================================
# dongola_roi_func.sdc : Dongola-ROI functional mode, ps and fF
# ==========================================================================

source /opt/signoff/sdc.tcl

# ==========================================================================
# clocks
# ==========================================================================

create_clock -name clk  -period 1000  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  10 [get_clocks {clk pclk}]

# Functional mode: no shift, and clock gates and reset synchronisers in their
# functional state.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ==========================================================================
# variation
# ==========================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The stream buffers and banks have one typical view only, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ==========================================================================
# electrical
# ==========================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Clock pins are held to 60 ps at TT. The trees are built at SS to 70 ps,
# which the first trees' ratio of SS to TT slew keeps under 60 ps at TT.
set_max_transition 70 -clock_path [all_clocks]

# ==========================================================================
# clk interfaces
# ==========================================================================

set core [at_mean_arrival clk]

# pixel buses and row framing from the column back end
set_input_delay {*}$core -max 400 [get_ports pix_*]
set_input_delay {*}$core -min 0   [get_ports pix_*]

# output streams to the link layer
set_input_delay  {*}$core -max 500 [get_ports out_ready*]
set_input_delay  {*}$core -min 0   [get_ports out_ready*]
set_output_delay {*}$core -max 450 [get_ports {out_data* out_valid* out_last*}]
set_output_delay {*}$core -min 0   [get_ports {out_data* out_valid* out_last*}]

# row hold to the timing generator
set_output_delay {*}$core -max 550 [get_ports row_hold]
set_output_delay {*}$core -min 0   [get_ports row_hold]

# scan chains 0 to 6, on clk flops
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# Scan ports carry no functional data, and a gate holds scan_out low outside
# test mode. The budgets stay for a capture at speed.
set_input_delay  {*}$core -max 500 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max 300 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out

# ==========================================================================
# pclk interface
# ==========================================================================

set bus [at_mean_arrival pclk]

# APB, 4 ns each way
set_input_delay  {*}$bus -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay  {*}$bus -min 0    [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$bus -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$bus -min 0    [get_ports {apb_prdata* apb_pready apb_pslverr}]

# scan chain 7, on the APB flops alone
set_input_delay  {*}$bus -max 4000 [get_ports {scan_in[7]}]
set_input_delay  {*}$bus -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$bus -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$bus -min 0    [get_ports {scan_out[7]}]

# ==========================================================================
# resets
# ==========================================================================

# Both resets are asserted asynchronously and released through the reset
# synchroniser of their own domain, so they are bounded, not timed to a clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ==========================================================================
# clock-domain crossings, pclk and clk asynchronous
# ==========================================================================

# The commit request is a level that two flops synchronise into clk. Its
# delay is bounded to one clk period so that the synchroniser keeps its
# resolution time.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_apb/commit_req*] -to [get_clocks clk]
set_false_path -hold -from [get_cells u_apb/commit_req*] -to [get_clocks clk]

# The commit acknowledge is a level that two flops synchronise into pclk.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_scheduler/u_commit/commit_ack*] -to [get_clocks pclk]
set_false_path -hold -from [get_cells u_scheduler/u_commit/commit_ack*] -to [get_clocks pclk]

# The counters cross in Gray code. Outside a core reset one bit of a word
# changes at a time; in a core reset the word is cleared in one step, two clk
# cycles after the core reset flag rises, and the pclk side loads 0 instead
# of the word while the synchronised flag is high. The bound keeps the bits
# of a word within one clk period of each other, and the flag within one clk
# period, so that it is taken no later than the first bit of the cleared word.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_crossing/gray_c* u_crossing/clear_flag_c*}] -to [get_clocks pclk]
set_false_path -hold -from [get_cells {u_crossing/gray_c* u_crossing/clear_flag_c*}] -to [get_clocks pclk]

# The staged table is held still from the last APB write until the commit
# acknowledge, and the core copies it at least two clk cycles after the
# synchronised request rises, so it may take two clk periods. Synthesis
# names most of its registers after the stage_table port.
set_max_delay 2000 -ignore_clock_latency -from [get_cells {u_apb/g_entry* u_apb/stage_table*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_apb/g_entry* u_apb/stage_table*}] -to [get_clocks clk]
