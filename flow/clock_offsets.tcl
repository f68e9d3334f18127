# Aim offsets of the clock tree stage, in ns: the extracted layout's miss of release 1.4's mean arrival at
# the s_axis registers (clk) and the register port's (cfg_clk), as scripts/clock_offsets.py measures it on
# the routed layout. A build that misses by more writes its own into the layout folder.
set estimate_offsets {cfg_clk 0.0000 clk 0.0000}
