synth-01: first synthesis
=========================

The first synthesis of the complete RTL, at ``COEF_WIDTH`` 16, gave 18,472 cells, eight of them macros,
and 2,925 registers. The standard cells take 294,118 um2 and the macros 587,764 um2. By the synthesis
estimate of the layout the clock was met with 0.09 ns to spare.

That is well under the plan's estimate of 31,000 cells. Trial syntheses of the same RTL at the other
legal widths gave 17,805 cells (``COEF_WIDTH`` 14) and 20,130 cells (18), so no width brings the design
near 31,000. The choice of width is left to the specification.

Scan replacement adds 14.5 um2 a flop, 42,400 um2 in all, so the cells after replacement and the macros
need a core of 1,745,000 um2 at 53%. That is a box of about 1,960 x 1,225 um, below the 1,239.84 um
floor that the floorplan had taken from the west column with a wide strip for ``stream_out``. At that
floor the utilization would have been 51.6%. The floor was lowered to 1,202.04 um, which still leaves
60 um of rows for ``stream_out`` above the output buffer's channel, and the outline now follows the
netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - least height
     - 1,239.84 um
     - 1,202.04 um
   * - utilization at the start of placement
     - 51.6% (estimate)
     - 52.9%

Synthesis warned of two reads past the end of a 65-entry table in ``twiddle_rom``, which give x in
simulation and any value in the netlist, and of a stream concatenation without a cast in
``fft_engine``. Both were gone from the RTL by place-02.
