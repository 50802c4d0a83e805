# ==========================================================================
# unmatched.sdc : a constraint that names no port of the quarter
# ==========================================================================

create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk -max 500 [get_ports pix_date*]
