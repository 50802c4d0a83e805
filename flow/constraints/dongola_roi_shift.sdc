# ==========================================================================
# dongola_roi_shift.sdc : Dongola-ROI scan shift mode, ps and fF
# ==========================================================================

source /opt/signoff/sdc.tcl

# ==========================================================================
# clocks
# ==========================================================================

# The tester gives both clocks at 10 ns from one source, so in this mode
# they are timed together. No chain passes from one clock to the other.
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  10 [get_clocks {clk pclk}]

# Scan shift runs in test mode: clock gates open, reset synchronisers
# bypassed. scan_en stays free, so that both shift and capture are timed.
set_case_analysis 1 [get_ports test_mode]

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
# clk interfaces, 40% of the period outside each way
# ==========================================================================

set core [at_mean_arrival clk]

# scan enable, and chains 0 to 6 on clk flops
set core_scan_in  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core -max 4000 $core_scan_in
set_input_delay  {*}$core -min 0    $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0    $core_scan_out

# The reset synchroniser is bypassed, so the core reset is a plain input.
set_input_delay  {*}$core -max 4000 [get_ports rst_n]
set_input_delay  {*}$core -min 0    [get_ports rst_n]

# functional ports, which capture cycles still see
set_input_delay  {*}$core -max 4000 [get_ports {pix_* out_ready*}]
set_input_delay  {*}$core -min 0    [get_ports {pix_* out_ready*}]
set_output_delay {*}$core -max 4000 [get_ports {out_data* out_valid* out_last* row_hold}]
set_output_delay {*}$core -min 0    [get_ports {out_data* out_valid* out_last* row_hold}]

# ==========================================================================
# pclk interface
# ==========================================================================

set bus [at_mean_arrival pclk]

# The APB reset synchroniser is bypassed too.
set_input_delay  {*}$bus -max 4000 [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay  {*}$bus -min 0    [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$bus -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$bus -min 0    [get_ports {apb_prdata* apb_pready apb_pslverr}]

# scan chain 7, on the APB flops alone
set_input_delay  {*}$bus -max 4000 [get_ports {scan_in[7]}]
set_input_delay  {*}$bus -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$bus -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$bus -min 0    [get_ports {scan_out[7]}]
