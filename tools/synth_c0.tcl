# stepping C0: synthesis settings read over A0's, ahead of the design

# none: adders without the full adder cell (synth_c0_adders.tcl) cut the repair cells by a quarter but
# grew the synthesized area by more than the repair they saved, over the specification's area goal
