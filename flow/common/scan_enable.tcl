# SCAN ENABLE
# Sign-off holds scan_en by case analysis in each mode, but the flow frees it and gives it the
# functional input budget, so that its tree to every SE pin is buffered and shift paths are repaired too.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 450 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
