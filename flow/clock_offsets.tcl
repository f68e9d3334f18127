# Aim offsets of the clock tree stage, in ns: the extracted layout's miss of release 1.3's mean arrival at
# the port registers, as scripts/clock_offsets.py measured it on the routed layout of run timing-02. A
# build that misses by more writes its own into the layout folder.
set estimate_offsets {cfg_clk 0.0000 clk -0.0127}
