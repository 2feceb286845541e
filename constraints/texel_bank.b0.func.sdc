# CLOCK
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The data RAMs have a typical view only, so their arcs carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# MODE
# Functional mode: scan shift is off.
set_case_analysis 0 [get_ports scan_en]

# DESIGN RULES
set_max_transition 150 [current_design]
set_max_transition 100 -clock_path [get_clocks clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Lookups, credits, fills and reset from the top's registers across the channel
set_input_delay {*}$outside -max 450 [get_ports {lk_valid lk_used lk_invalidate lk_set* lk_tag* res_credit miss_credit fill_* rst_n scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {lk_valid lk_used lk_invalidate lk_set* lk_tag* res_credit miss_credit fill_* rst_n scan_in*}]

# Read commands from the head control in the east column
set_input_delay {*}$outside -max 500 [get_ports rd_*]
set_input_delay {*}$outside -min 0 [get_ports rd_*]

# Results, misses and credits to the top's queues
set_output_delay {*}$outside -max 450 [get_ports {lk_credit res_valid res_used res_hit res_line* miss_valid miss_tag* miss_line* scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {lk_credit res_valid res_used res_hit res_line* miss_valid miss_tag* miss_line* scan_out*}]

# Pending vector to the issue decision in the east column
set_output_delay {*}$outside -max 550 [get_ports pending*]
set_output_delay {*}$outside -min 0 [get_ports pending*]

# Texels to the east column, about 510 um away
set_output_delay {*}$outside -max 500 [get_ports texel*]
set_output_delay {*}$outside -min 0 [get_ports texel*]
