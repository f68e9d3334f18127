bench-02: a flush that meets a lost block
=========================================

Removing the clearing of the lost flag on a flush (``rtl/block_writer.sv``, line 161,
``next_lost = 1'b0;`` made ``;``) passed every CI step of commit 25c3574. With the line gone, a flush
that ends a lost block leaves the flag set, so the next block, which finds its buffer free, is
dropped too, without ``OVERRUN``; it shows at the ports as a missing block. No run of either case set
flushed a lost block: the ``stall`` run loses a block and streams on past its 384 samples, and no
other run loses one.

The run
-------

``lossflush`` is a further run of the case generator, beside the twelve of the locked set, with cases
for both sets in ``tests/extra`` (117.5 MHz, 8.51 ns) and ``tests/extra/125mhz`` (125 MHz, 8.000 ns).
The testbench and the locked cases are unchanged. In the model, at ``COEF_WIDTH`` 18:

=====================================  ===================  ===================
event (``clk`` edge of the model)      117.5 MHz set        125 MHz set
=====================================  ===================  ===================
first detector stall                   34,717 to 48,716     36,255 to 50,254
block lost                             47,157               48,647
``FLUSH`` write acts, 120 beats in     49,129               50,613
block after it kept (tag 4), closes    66,724               68,246
second detector stall                  85,040 to 99,039     86,542 to 100,541
block lost                             97,478               98,932
idle flush, 200 beats in (N = 1,024)   111,053              112,555
block after it kept (tag 10), closes   119,046              120,532
run length                             140,853 cycles       142,328 cycles
=====================================  ===================  ===================

Both kept blocks after the flushes carry the loss mark and are zero-overlap, which the generator's
own check on the model requires. The run has 5,028 input beats, 4,708 output beats, 13 kept blocks
with their block-end clip checks and 538 register transfers (512 of them the kernel).

Runs
----

On commit 9fbd5d4, the RTL unchanged since release 1.4:

==============================================  ============================================
run                                             result
==============================================  ============================================
``make bench``, 117.5 MHz set at 8.51 ns        13 of 13 pass, ``lossflush`` included
``make bench-125``, 125 MHz set at 8.000 ns     13 of 13 pass, ``lossflush`` included
``make check-lossflush-fault``                  with the line emptied, ``lossflush`` fails in
                                                both sets at output beat 1536, the first of
                                                the block after the ``FLUSH`` write
the same check, line left as it is              fails: both runs pass
                                                (``FAULT_LOSSFLUSH_NEW="next_lost = 1'b0;"``)
``scripts/fault_line.py`` on line 160           refuses: the line does not read as named
``make model-cases``                            both sets and both further folders equal to
                                                the generator's output
``make signoff-function``                       lock, design, bench, coverage, mutants pass;
                                                the further bench counted (1.2 s a run);
                                                mutants 28 of 30 and 20 of 20 in control,
                                                the same two survivors as before
``make signoff-function-117``                   lock, design, bench, coverage, mutants pass
                                                with the further bench from ``tests/extra``;
                                                gatesim not run: this checkout had no
                                                synthesized or routed netlist
==============================================  ============================================

The failing line of the fault check, in both sets::

    BENCH FAIL output beat 1536 is 0cb2f165 last 0 user 3, expected 1222fe5d last 0 user 3

On commit 7103fae, which adds only the documents and this record to 9fbd5d4:

==============================================  ============================================
run                                             result
==============================================  ============================================
``make signoff`` in the working build           SIGNOFF PASS, 30 passed (frozen, rebuilt,
                                                levels and faults not applicable), and every
                                                project check passed
``make compare-release RELEASE=1.4c``           that build's GDS equal to
``RELEASE_BUILD=build``                         ``releases/1.4c.digests`` on all 37 entries
``.ci/run`` on a clean clone, ``CI=true``,      19 of 19 steps passed, in about 15 minutes
empty HOME
==============================================  ============================================

Not run: the further run on the synthesized or routed netlist, and its port traces.
