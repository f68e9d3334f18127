cases-01: the 125 MHz case set and release 1.3's function at 8.000 ns
=====================================================================

Release 1.4 runs the block's ``clk`` at 8.000 ns, and sign-off runs the testbench at the design
description's period. The cases hold results that the model computes for one pair of clock periods,
so the case generator now takes the pair and the full input rate as parameters and writes a second
set, the 125 MHz set, from the same scenarios. This record gives what differs between the two sets,
the runs of both sets at 8.000 ns on release 1.3's function (commit 8d1b2cc with ``VERSION`` set to
0x00000104, the only change in ``rtl/``), and their coverage and mutants. Every figure here comes from
the working tree that became the commit of this record, on a routed layout built from it by ``make gds``.

Generator
---------

``model/gen_cases.py`` takes ``--clk-ns`` (8.51), ``--cfg-ns`` (25) and ``--rate`` in MS/s (7.5).
The testbench drives ``cfg_clk`` at 25 ns only, so another ``cfg_clk`` period is refused. With the
defaults it writes the locked set byte for byte, and with ``--clk-ns 8 --cfg-ns 25 --rate 8`` it
writes ``tests/cases/125mhz``. ``make model-cases`` writes both and compares them with the committed
files, in CI.

=================================================  ===================  ===================
figure taken from the parameters                   117.5 MHz set        125 MHz set
=================================================  ===================  ===================
mean beat spacing (grade frequency over the rate)  15.667 cycles        15.625 cycles
block period at the full rate                      6,016 cycles         6,000 cycles
register transfer slots (kept in time, 374 ns)     44 cycles            47 cycles
first transfer after the power-on resets           cycle 40             cycle 43
host windows after resets, kept in time            40, 60, 120, 160,    43, 64, 128, 171,
                                                   200 cycles           213 cycles
``rst_n`` steps through a transfer                 30 of 8,510 ps       32 of 8,000 ps
``cfg_rst_n`` steps through a transfer             10 of 25,000 ps      10 of 25,000 ps
clips: reset half a cycle before a set             4,255 ps             4,000 ps
kernel: reads inside K passes                      take + 6,016 k       take + 6,000 k
stall: longest absorbed single stall               9,000 cycles         8,957 cycles
access edge, from the clk edge after the sample    8 (the RTL's is 7    8 or 9
                                                   in 1 phase in 8)
=================================================  ===================  ===================

The absorbed stall is the Specification's bound (section Output stall), with the arrival of new sample
256 taken at the earliest cycle, less the 62 hand-over cycles that the 9,000-cycle figure keeps at
7.5 MS/s: 2 x 6,000 + 4,015 - (5,700 + 384 + 392 + 520) - 62 = 8,957. The 10,000- and 14,000-cycle
stalls stay, since they lie between the bounds (9,019 and 11,019) and beyond the loss bound at both
rates. The reference model, which follows the RTL's hand-over, absorbs single stalls of up to 9,140
cycles at 7.5 MS/s and 9,097 at 8.0 MS/s over 50 start times around a block's output, 4 cycles short
of the bounds at the RTL's processing time of 5,618.

Offsets inside a clock cycle (the resets at 1,500 to 7,500 ps after a falling edge, 1,500 and 6,000 ps
after a rising edge) lie inside 8.000 ns and stay, as do every engine time in cycles, the detector's
random stalls in the workload, the seeds and the number of random draws.

Register crossing
-----------------

The model's access edge was a fixed 8 ``clk`` edges after the bridge samples ``reg_req``. In the RTL
the bridge raises its request level two ``cfg_clk`` edges after that sample, and the access lands on
the second ``clk`` edge after the level rises, through the two-flop synchronizer. At 8.51 ns that is
7 or 8 edges (7 in about one phase of the two clocks in eight) and at 8.000 ns 8 or 9 (9 in two phases
in eight). The first 125 MHz set, written with the fixed figure, failed ``sweeps`` on the RTL at
8.000 ns: its ``FLUSH`` write, which needs a sweep start exactly one edge behind it, landed an edge
later (output beat 4404 read ff40028e against ff380257). The model now takes the later of the fixed
figure and the RTL's crossing. At 8.000 ns that is the RTL's in every phase, and at 8.51 ns it is
the fixed figure, which the locked cases were written with and allow for, so the locked set is
unchanged. Written with the RTL's crossing alone, the 117.5 MHz set would change by one cycle in six
beats of ``arm`` and ten register transfers of ``resets``.

Differences by run
------------------

Between the two sets only the figures above and what follows from them differ (cycles of the last
record; input beats; register transfers; expected output beats):

=========  ===============  ======  =========  ===========  ==================================================
run        end cycle        beats   transfers  outputs      differs by
=========  ===============  ======  =========  ===========  ==================================================
workload   62,631 / 64,118  1,686   523        1,686        beat spacing, transfer slots
idle       20,572 / 20,584  0       9          0            first transfer
quarter    85,528 / 86,938  868     520        868          beat spacing (4 x 15.625), transfer slots
regs       10,384 / 11,085  0       219        0            transfer slots, host windows after resets
resets     219,871 /        4,337   743 / 749  2,661 /      ``rst_n`` steps (32 writes and 11 reads in place of
           222,141                             2,658        30 and 10), host windows, beat spacing; both resets
                                                            in mid-traffic cut one block after 304 outputs
                                                            in place of 307
sweeps     138,800 /        4,814   540        4,664        beat spacing, transfer slots, crossing of the
           140,151                                          ``FLUSH`` write
arm        90,314 / 91,724  3,456   612        3,456        beat spacing, transfer slots, crossing of each
                                                            ``ARM`` write
kernel     83,305 / 84,970  1,852   632        1,852        beat spacing, transfer slots, K-pass reads
stall      245,790 /        10,428  552        10,044       beat spacing, transfer slots, absorbed stall
           246,930
fullscale  54,429 / 55,938  1,162   530        1,162        beat spacing, transfer slots
queue      56,828 / 58,333  1,252   526        1,252        beat spacing, transfer slots
clips      161,068 /        6,914   601        6,912        transfer slots, reset half a cycle before a set
           162,647
=========  ===============  ======  =========  ===========  ==================================================

The workload of the 125 MHz set holds beat k at its start plus 125 k / 8 cycles rounded, with the same
jitter of up to 4 cycles, so every 8 beats span exactly 125 cycles on average. Both sets read
``VERSION`` as 0x00000104.

Runs at 8.000 ns
----------------

==========================================  =====================================================
runs                                        result
==========================================  =====================================================
125 MHz set, RTL (``make bench-125``)       11 pass; ``clips`` fails after its cases (below)
125 MHz set, sign-off's bench, synthesized  11 pass on each netlist from three random starts and
and routed netlist from its four starts     all ones; ``clips`` fails the same way (24 items, 22
                                            pass); ``bench_block_cycles`` 5,632
117.5 MHz set at 8.000 ns, RTL              11 pass, ``sweeps`` included; ``clips`` fails the same
                                            way
117.5 MHz set at 8.51 ns, sign-off's bench  12 pass, 24 of 24 gate items
==========================================  =====================================================

``clips`` fails in the testbench's own clear trials, which run after the cases have ended with every
check of them passed. Each trial asks for a write slot at the phase of both clocks that a calibration
write found, at least 100 cycles ahead, and drives its first clipped sample 300 cycles before the
slot's write edge. The two clocks' edges repeat every 2,500 cycles at 8.51 ns, so there the slot lies
up to 2,600 cycles ahead and the trials have passed. At 8.000 ns they repeat every 25 cycles, the slot
lies 100 to 125 cycles ahead, and the first trial stops with ``beats due from edge 168310 start late``
at cycle 168487 on any case set. The testbench is locked, so the run stays in as a listed miss: the
trace comparison accepts that failure line alone for ``clips`` at 8.000 ns and still compares its
trace, ``make check-traces-miss-bad`` shows it rejecting another failure, and sign-off's bench, gate
runs, coverage and mutants fail on the 125 MHz set until the testbench changes. Starting the trials
at least 300 cycles plus the write's delay ahead would remove the cause.

Port traces
-----------

``tests/traces/117`` and ``tests/traces/125`` hold the RTL's port traces of every run, the 117.5 MHz
set at 8.51 ns and the 125 MHz set at 8.000 ns (``make traces-reference``), with ``clips`` of the
125 MHz set up to the bench's failure. The routed netlist of this tree (``make traces-gates``) equals
them cycle by cycle in all twelve runs of both sets, ``VERSION`` reads included, with ``scan_out`` left
out as before. At 8.000 ns the traces hold ``cfg_clk`` cycles with four ``clk`` edges, which no run at
8.51 ns has.

Coverage and mutants
--------------------

Sign-off's coverage and mutant draw need every run to pass with no mutant on, so on the 125 MHz set
they were run without ``clips`` (``make signoff-function-125 GRADE_WITHOUT=clips``), for the figures
only:

=====================  ==============================  ==============================
figure                 117.5 MHz set, 8.51 ns, 12      125 MHz set, 8.000 ns, 11 runs
                       runs                            (``clips`` left out)
=====================  ==============================  ==============================
lines                  99.772% (874 of 876)            99.772% (874 of 876)
branches               99.685% (316 of 317)            99.685% (316 of 317)
mutants, all           28 of 30                        28 of 30
mutants, control       20 of 20                        20 of 20
survivors              ``block_tag`` and               ``block_tag`` and
                       ``partial_valid`` never reset   ``partial_valid`` never reset
=====================  ==============================  ==============================

The uncovered line and branch are the same in both (``reg_file`` lines 144 and 145). With ``clips``
in, sign-off reports coverage and mutants as errors and the bench and gate runs as failed.

Not run
-------

The power runs were not run at 8.000 ns. Only the runs above were made at 8.000 ns, at
``COEF_WIDTH`` 18. The stall bound was measured on the model, not on the RTL, which runs the stall
scenario of each set only at its own figure.
