# the derivative's second revision at 138.24 MHz: the core clock's entry binds ahead of the derivative's, and every
# other limit, budget and goal is the derivative's; setup uncertainty 3% of the period, hold 50 ps
kind = "block"
kit = "ihp-sg13g2"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.233
uncertainty_ns = [0.05, 0.217]
