# ==========================================================================
# roi_quarter_func.sdc : roi_quarter functional mode, ps and fF
# ==========================================================================

source /opt/signoff/sdc.tcl

# ==========================================================================
# clk
# ==========================================================================

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# Functional mode: no shift, and clock gates and the reset path in their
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

# The banks have one typical view only, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ==========================================================================
# ports
# ==========================================================================

# Every port faces a station register of the top, in the band below.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

# Clock pins are held to 60 ps at TT, and the tree is built at SS to 70 ps.
# On the first tree a clock pin's slew at SS was 1.40 times its slew at TT
# (median of 2,733 pins), so 70 ps at SS is about 50 ps at TT. An edge set
# by a long wire keeps its slew at every corner (137.8 ps at SS and 133.6 ps
# at TT on five pins), so the tree also keeps its leaf wires short.
set_max_transition 70 -clock_path [all_clocks]

# Each side of a boundary path keeps its share of the cycle: the top 500 ps
# from its station register to the pin, the quarter 470 ps from the pin to
# its port register, less 30 ps of uncertainty.
set outside [at_mean_arrival clk]

# pixel slice and row framing
set_input_delay {*}$outside -max 500 [get_ports {pix_data* pix_row_start pix_bank* pix_frame_start}]
set_input_delay {*}$outside -min 20  [get_ports {pix_data* pix_row_start pix_bank* pix_frame_start}]

# window lists
set_input_delay {*}$outside -max 500 [get_ports {win_op* win_target win_first* win_last*}]
set_input_delay {*}$outside -min 20  [get_ports {win_op* win_target win_first* win_last*}]

# read requests
set_input_delay {*}$outside -max 500 [get_ports req_*]
set_input_delay {*}$outside -min 20  [get_ports req_*]

# registered reset
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 20  [get_ports rst_n]

# read data
set_output_delay {*}$outside -max 500 [get_ports rd_*]
set_output_delay {*}$outside -min 0   [get_ports rd_*]

# scan chains
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min 20  [get_ports scan_in*]

# A scan output leaves through its lockup latch on the falling edge, so the
# top's next scan flop keeps 300 ps of the half cycle that follows.
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
