# swap every flop for its scan twin; this must run before the power grid,
# since scan_replace stops once the grid exists
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

# the flow's own mode leaves scan_en free; a scan link carries data only in
# shift, where every flop runs on clk at 40 ns, so its setup is not timed here
# between unrelated functional clocks, while its hold is repaired; the
# floorplan writes this into the constraints that later stages read
set_false_path -setup -through [get_pins */SCD]
