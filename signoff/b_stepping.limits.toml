# the b stepping's bars, from the specification's B-stepping section: 10 ps of hold uncertainty
# and a signal transition limit of 100 ps. every b configuration includes this file ahead of its
# level's locked limits, so that its clock entries are the first that match and bind; the locked
# entries of the a stepping (5 ps) follow them. tests/faults/b_stepping_*.patch show both bars bound.
[timing]
max_slew_ns = 0.1

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.01, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.035]
