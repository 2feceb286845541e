kind = "block"
kit = "asap7"
cells = 52000                      # twice the 26,000-cell estimate

[timing]
max_slew_ns = 0.150                # data nets, revision B0; clock nets are held to 0.100 by the SDC

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.030]    # hold raised from A0's 0.005

[power]
macro_mw.fakeram7_64x256 = 5.0

[limits]
ir_drop_pct = 1.0                  # the bank's share of the 3% static drop; the top has 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# B0 is an ECO on A0: buffers, sizes and flavours may change, and nothing else
[frozen]
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
