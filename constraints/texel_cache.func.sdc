# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 5 [get_clocks {clk ring_clk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The FIFO RAMs have a typical view only, so their arcs carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# MODE
# Functional mode: scan shift is off.
set_case_analysis 0 [get_ports scan_en]

# DESIGN RULES
set_max_transition 200 [current_design]
set_max_transition 100 -clock_path [get_clocks {clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Requests, west
set_input_delay {*}$core -max 380 [get_ports {req_valid req_line_valid* req_line_addr* req_texel_slot* req_texel_word* req_sideband*}]
set_input_delay {*}$core -min 0 [get_ports {req_valid req_line_valid* req_line_addr* req_texel_slot* req_texel_word* req_sideband*}]
set_output_delay {*}$core -max 380 [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# Texels, east
set_input_delay {*}$core -max 425 [get_ports tex_ready]
set_input_delay {*}$core -min 0 [get_ports tex_ready]
set_output_delay {*}$core -max 425 [get_ports {tex_valid tex_data* tex_sideband*}]
set_output_delay {*}$core -min 0 [get_ports {tex_valid tex_data* tex_sideband*}]

# L2 requests and fills, north
set_input_delay {*}$core -max 500 [get_ports {l2req_ready fill_valid fill_line_id* fill_data*}]
set_input_delay {*}$core -min 0 [get_ports {l2req_ready fill_valid fill_line_id* fill_data*}]
set_output_delay {*}$core -max 500 [get_ports {l2req_valid l2req_addr* l2req_line_id*}]
set_output_delay {*}$core -min 0 [get_ports {l2req_valid l2req_addr* l2req_line_id*}]

# Core reset and scan ports, south
# Chains 0 to 60 hold core-clock flops. Chain 61 holds the ring node's flops and goes with the ring ports.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 61} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
# rst_n is bounded by its maximum delay below, which ignores clock latency, so its input delay is
# given from the ideal clock. From the mean arrival (about 550 ps at SS) it left 16 ps of the 943.
set_input_delay -clock clk -max 380 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay {*}$core -max 380 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 380 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# Register ring, south, on ring_clk
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_rst_n scan_in[61]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[61]}]
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# RESETS
# rst_n is asynchronous at the port and enters a two-stage synchroniser, so it is bounded to one core period and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous at the port and enters a two-stage synchroniser, so it is bounded to one ring period and has no hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK CROSSINGS
# ring_clk and clk are asynchronous. Every crossing is a two-stage synchroniser or data held stable
# until its synchronised request arrives, so each direction is bounded to one core period and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The same bound from the core domain back to the ring node.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
