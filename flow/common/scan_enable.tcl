# SCAN ENABLE
# Sign-off holds scan_en by case analysis in each mode, but the flow frees it, so that its tree to every
# SE pin is buffered and shift paths are repaired too. The input delays here only give it a reference;
# each level's own scan_enable.tcl then bounds it to the 8 ns of the shift clock.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 450 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
