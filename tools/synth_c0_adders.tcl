# stepping C0 with adders of majority and XOR cells: synthesis settings read over A0's, ahead of the design

# C0's data transition limit, the value that its layout constraints patch in, read after A0's constraints
proc stepping_constraints {} {
  set_max_transition 90 [current_design]
}

# layout estimate
# Signal wire is taken as C0's placement estimates it, A0's scaled by the median extracted ratio of 1.083.
# Placement buffers most flop outputs and the inverters behind them, so pin load is priced at 1, not 0.25,
# which sends fewer signals out in both phases.
set_layout_estimate -wire_capacitance [expr {1.73323E-01 * 1.083}] -figures {pin_price 1}

# adder cells
# The full adder drives weakly: at SS it takes 109 ps of transition into 2.9 fF, where MAJx2 and XOR2x2 take
# 30 ps. A carry into the next adder (1.4 to 1.8 fF of input and its wire) is thus near C0's 90 ps, and
# placement buffered nearly every adder output, so adders are built of MAJ and XOR cells.
set_dont_use {FAx1_ASAP7_75t_*}
