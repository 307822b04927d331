# CLK: U_BANK1
# A latency on the clock pin of one bank takes the place of the insertion delay
# of every register behind it, here one and a half periods, far from any other
# register of the clock with or without a tree.
set_clock_latency 1500 [get_pins u_bank1/clk]
