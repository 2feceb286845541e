source $::env(FLOW_DIR)/common/scan_enable.tcl

# scan_en changes only in shift mode, where its input has 8 ns at the 10 ns shift clock. Its net
# reaches 5,500 SE pins across the die, and under the functional budget its buffer tree was the worst
# path of every stage (-660 ps) and took the placer's and the repair's effort. The top flow holds it
# to the shift budget instead.
set_max_delay 8000 -from [get_ports scan_en]
