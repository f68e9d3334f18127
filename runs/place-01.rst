place-01: first placement
=========================

The netlist of synth-01 went through floorplan, scan replacement, macro and pin placement, the grid,
timing-driven global placement, scan stitching, electrical repair and legalization in about 5 s of
layout time. The placement check passed at 52.9% utilization.

At the slow corner, with placement parasitics, ideal clocks, 5% derates and 0.26 ns of uncertainty,
setup met with 0.487 ns to spare. The worst path ran from the kernel word register to a partial
product of the complex multiplier::

    u_fft_engine.u_kernel_port.kernel_word[31]$_DFF_P_/Q   0.135 pF  slew 0.859  0.863  0.863
    ... 33 logic levels of 0.08 to 0.47 ns ...
    u_fft_engine.u_butterfly.u_complex_multiplier.partial_high[1][22]$_DFF_P_/D        7.397
    slack (MET)                                                                          0.487

The kernel word register drives 0.135 pF of wire to the multiplier, which costs 0.86 ns at its output.
Hold at the fast corner read -0.416 ns with ideal clocks and no hold repair, which the clock tree stage
takes up.

The figures of cells and area after placement were not kept for this run.
