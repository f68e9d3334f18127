bench-01: the clear trials at any clock pair
============================================

After the ``clips`` cases have ended, the testbench runs its own clear trials: five writes of
``STATUS`` that clear ``INPUT_SATURATED``, each at the phase of both clocks at which a calibration write
was performed, with a clipped sample that sets the bit from two edges before to two edges after the
write's edge. Each trial first drives a clipped sample 300 cycles (``CLEAR_LEAD``) before the write's
edge, so that the bit is set when the write comes. Release 1.3's bench chose the write slot with the
lead that every other slot of the bench has, 100 cycles, and the slot then lies 100 cycles plus up to
one repeat of both clocks' edges ahead. The edges repeat every 2,500 ``clk`` cycles at 8.51 ns and every
25 at 8.000 ns, so at 8.000 ns the first sample was always due in the past and the run stopped with
``beats due from edge 168310 start late`` at cycle 168487, on either case set. At 8.51 ns the trials
passed only because their slots happened to fall 1,816 and 2,415 cycles ahead; a first slot 100 to 291
cycles ahead, about 192 phases in 2,500, would have failed the same way.

Fix
---

``next_slot`` takes the lead as an argument, 100 cycles (``SLOT_MARGIN``) unless given, and the clear
trials ask for ``CLEAR_LEAD + SLOT_MARGIN``. The write's edge comes at least one edge after the slot
(the calibration bounds the delay to 1 to 22 edges, and 10 or 11 were measured), so the first sample
is still at least 100 cycles ahead when the slot is chosen, at every clock pair. Before any trial,
calibration burst or arm step drives anything, ``check_ahead`` stops the run with the reason if its
first beat is not due two edges on at least, and each clear trial now prints how far ahead its slot
was. The arm trials and both calibrations keep the lead of 100 and are unchanged, and no check, bound
or tolerance changed. Against release 1.3's bench (``git diff 8d1b2cc -- tb/rbw_filter_tb.sv``,
37 lines, excerpt)::

    -    function automatic longint next_slot(input longint drive_ps);
    +    function automatic longint next_slot(input longint drive_ps, input longint lead = SLOT_MARGIN);
             longint earliest;
    -        earliest = now_ps() + 100 * clock_ps;
    +        earliest = now_ps() + lead * clock_ps;
    ...
    -            slot_ps = next_slot(reference_ps);
    +            slot_ps = next_slot(reference_ps, CLEAR_LEAD + SLOT_MARGIN);
                 slot_cycle = reference_cycle + (slot_ps - reference_ps) / repeat_ps * repeat_cycles;
                 write_edge = slot_cycle + delay;
    +            ahead = slot_cycle - longint'(cycle);
    +            check_ahead(write_edge - CLEAR_LEAD, $sformatf("clear trial %0d", offset));

The rest of the diff adds ``SLOT_MARGIN``, ``check_ahead`` and its calls before the calibration bursts
and the arm steps, the comment above the clear trials and the figure in the trial's line.

The new failure was seen on a bad input: ``make check-clear-lead-bad`` writes a copy of the bench with
the clear trials' lead set back to 100 cycles and runs ``clips`` of the 125 MHz set at 8.000 ns. The copy
stops at once, before the first trial drives anything::

    BENCH FAIL clear trial -2: first beat due at edge 168310, at edge 168487 when its slot was chosen
    (test clips, cycle 168487, time 1347894800)

The check fails if the copy passes (seen with the fixed bench in its place) or if a trial ran before
the stop. It runs in CI.

Clear trials at both clocks
---------------------------

============  =====================  ======================  ======================
offset        117.5 MHz set,         125 MHz set,            117.5 MHz set,
              8.51 ns                8.000 ns                8.000 ns
============  =====================  ======================  ======================
-2            1,816 / 171,082 / 0    412 / 168,910 / 0       412 / 167,332 / 0
-1            2,415 / 173,582 / 0    409 / 169,410 / 0       409 / 167,832 / 0
0             2,415 / 176,082 / 1    409 / 169,910 / 1       409 / 168,332 / 1
1             2,415 / 178,582 / 1    409 / 170,410 / 1       409 / 168,832 / 1
2             2,415 / 181,082 / 1    409 / 170,910 / 1       409 / 169,332 / 1
============  =====================  ======================  ======================

Each entry gives how far ahead the slot was when chosen (``clk`` edges), the write's edge, and
``INPUT_SATURATED`` as read after the trial. Every trial took the outcome of its alignment (cleared
when the set comes before the write's edge, kept from the write's edge on). The calibration gave a
delay of 10 edges at 8.51 ns and 11 at 8.000 ns. With release 1.3's bench the 8.51 ns slots are the
same, and at 8.000 ns its first slot was 112 edges ahead, for a first sample due 177 edges in the past.

Other places of the same kind
-----------------------------

The whole bench was read for places that rely on how often both clocks' edges repeat or on a cycle
count from 8.51 ns. None besides the clear trials fails at either grade:

====================================  ========================================================
place                                 why it holds at 8.51 and 8.000 ns
====================================  ========================================================
arm calibration and clear             burst 4 cycles before a slot at least 100 ahead, so 96
calibration bursts                    cycles spare; delay bound 1 to 22 against 10 or 11
arm steps                             first beat at the slot plus delay plus step minus 1, at
                                      least 97 cycles ahead; the ``CTRL`` read between the
                                      starts acts about 126 edges before the second start
arm slot spacing                      6,200 cycles from the last block (7,500 at 8.51 ns by
                                      the repeat); the engine ends about 300 cycles before the
                                      next step at 8.000 ns, a cycle count at any pair
``drive_at_slot``                     waits to one ``cfg_clk`` period before the slot, a
                                      ``cfg_clk`` fall since the repeat is a multiple of 25 ns
clock measurement and repeat          ``cfg_clk`` taken as 25 ns in five places, as the cases
                                      are; repeat 2,500 and 25 cycles, under the 5,000 refused
clear-trial watchdog                  12 repeats plus 20,000 cycles; at most about 11,960 +
                                      5 x 400 + 6 repeats used, spare 6,303 cycles measured
                                      at 8.000 ns and 24,258 at 8.51 ns
reference blocks                      first beat 40 cycles on; ``ARM`` and the closing write
                                      wait on the cycle count
arm window of 12 edges                offsets -8 to +8 measured at both grades
power-on and test-mode resets         ``rst_n`` low 169.2 ns and 159.0 ns, test-mode reset
                                      120 ns, against the 100 ns minimum at both grades
resets during traffic, stalls         cycle counts and offsets from each set's own cases, all
                                      lengths at 100 ns
register transfers                    start and acknowledge limits in ``cfg_clk`` cycles; the
                                      kernel-read term scales with the period (178 cycles at
                                      8.51 ns, 167 at 8.000 ns)
figures and the block limit           ``(at - 0.5)`` periods exact with whole-ps half periods;
                                      6,000 cycles is the Specification's bound
====================================  ========================================================

Outside both grades the bench keeps weaknesses that this change leaves alone, since they are tied to
the locked cases or lie far from either grade: the power-on ``rst_n`` pulse is under 100 ns for a
``clk`` below 5.05 ns, the test-mode reset under 11.75 periods above 10.21 ns, the calibration burst no
longer bounds the write's edge below about 3.3 ns, and at some periods (13.2 and 14.6 ns) a ``cfg_clk``
edge falls exactly on a ``clk`` rise, where the phase bookkeeping depends on event order. The simulator
rounds each half period to a whole picosecond, so the largest repeat the bench can actually meet is
3,125 cycles (8.008 ns, where ``clips`` passes with slots 562 and 3,034 cycles ahead), not 5,000.

Runs
----

Release 1.3's function, the current RTL with ``VERSION`` 0x00000104, and the routed layout built from it:

==============================================  ============================================
run                                             result
==============================================  ============================================
``make bench``, 117.5 MHz set at 8.51 ns        12 of 12 pass
``make bench-125``, 125 MHz set at 8.000 ns     12 of 12 pass
117.5 MHz set at 8.000 ns                       12 of 12 pass (``make bench BENCH_PERIOD=8.0``)
``make signoff-function``                       lock, design, bench, coverage, mutants pass
sign-off ``gatesim``, locked configuration      24 of 24 items (synthesized and routed
                                                netlists, three random starts and all ones)
``make signoff-function-125``, ``clips`` in     lock, design, bench, coverage, mutants,
                                                gatesim pass, 24 of 24 gate items
``make traces``                                 all 24 runs equal to the references
``make traces-gates``                           all 24 runs of the routed netlist equal
``make check-clear-lead-bad``                   the bench with 1.3's lead stops at once
``make check-traces-miss-bad``                  rejects that stop listed as another failure
==============================================  ============================================

=====================  ==================  ======================  ======================
figure                 release 1.3's       117.5 MHz set,          125 MHz set,
                       release run         8.51 ns, this bench     8.000 ns, this bench
=====================  ==================  ======================  ======================
lines                  99.772% (874/876)   99.772% (874/876)       99.772% (874/876)
branches               99.685% (316/317)   99.685% (316/317)       99.685% (316/317)
mutants, all           28 of 30            28 of 30                28 of 30
mutants, control       20 of 20            20 of 20                20 of 20
survivors              ``block_tag``,      the same                the same
                       ``partial_valid``
=====================  ==================  ======================  ======================

The uncovered lines are ``reg_file`` 144 and 145 in all three; ``bench_block_cycles`` is 5,632.
From the sign-off log of ``make signoff-function-125``::

    PASS  bench        16 of 16 items passed, 150 s
    PASS  coverage     3 of 3 items passed, 132 s
    PASS  gatesim      24 of 24 items passed, 169 s
    PASS  mutants      2 of 2 items passed, 290 s
    figures: bench_traffic_start_ns=1.9676e+05 bench_traffic_end_ns=4.0739e+05 bench_block_cycles=5632

Port traces
-----------

The references of the other eleven runs are unchanged and compare equal at both clocks. Those of
``clips`` were written again by ``make traces-reference-117 REFERENCE_RUNS=clips`` and
``make traces-reference-125 REFERENCE_RUNS=clips``, which leave the other runs' files and index rows
as they are and add the new sources' digests to each index. At 8.51 ns the new ``clips`` trace equals
the old one line for line, since the slots did not move; only its header changed. At 8.000 ns the new
trace equals the old one up to cycle 168,486, where the old bench stopped, and goes on through the
clear trials to cycle 176,645 (56,526 ``cfg_clk`` cycles). The listed miss of ``clips`` at 8.000 ns is
gone from the comparison. ``make check-traces-miss-bad`` now runs the bench copy with 1.3's lead, whose
``clips`` stops at 8.000 ns, listed with another failure text, and sees it rejected.

Not run
-------

The locked 117.5 MHz set at 8.000 ns ran on the RTL only. The clock pairs outside both grades were
tried with ``clips`` alone (8.008 ns, and 8.005 ns, which the simulator runs at 8.006 ns and the bench
refuses for its 12,500-cycle repeat). No timing, power or layout work was done in this change.
