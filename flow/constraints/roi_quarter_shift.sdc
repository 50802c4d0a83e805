# ==========================================================================
# roi_quarter_shift.sdc : roi_quarter scan shift mode, ps and fF
# ==========================================================================

source /opt/signoff/sdc.tcl

# ==========================================================================
# clk
# ==========================================================================

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# Scan shift runs in test mode: clock gates open, reset path bypassed.
# scan_en stays free, so that both shift and capture are timed.
set_case_analysis 1 [get_ports test_mode]

# ==========================================================================
# variation
# ==========================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The banks have one typical view only, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ==========================================================================
# ports
# ==========================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

# Clock pins are held to 60 ps at TT, and the tree is built at SS to 70 ps.
# On the first tree a clock pin's slew at SS was 1.40 times its slew at TT
# (median of 2,733 pins), so 70 ps at SS is about 50 ps at TT. An edge set
# by a long wire keeps its slew at every corner (137.8 ps at SS and 133.6 ps
# at TT on five pins), so the tree also keeps its leaf wires short.
set_max_transition 70 -clock_path [all_clocks]

# The tester and the top launch every input, and capture every output, on
# clk, with 40% of the 10 ns period each way.
set outside [at_mean_arrival clk]

# scan enable
set_input_delay {*}$outside -max 4000 [get_ports scan_en]
set_input_delay {*}$outside -min 20   [get_ports scan_en]

# scan chains
set_input_delay  {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay  {*}$outside -min 20   [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]

# functional ports, which capture cycles still see
set_input_delay  {*}$outside -max 4000 [get_ports {rst_n pix_* win_* req_*}]
set_input_delay  {*}$outside -min 20   [get_ports {rst_n pix_* win_* req_*}]
set_output_delay {*}$outside -max 4000 [get_ports rd_*]
set_output_delay {*}$outside -min 0    [get_ports rd_*]
