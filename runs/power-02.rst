power-02: power breakdown of release 1.2
========================================

Release 1.3 must bring the workload, idle and quarter-rate standard-cell power of release 1.2 (10.155,
0.566 and 3.488 mW) to at most 9.140, 0.509 and 3.139 mW. This record breaks 1.2's figures down and
ranks the changes that can get there. It also records the power check's new rules for broken runs.

Method
------

The breakdown uses the power check's own method: 1.2's routed database with its extracted parasitics,
the typical corner, and the activity of the workload, idle and quarter runs of 1.2's testbench and
cases on the routed netlist, each over its traffic window. The analysis' per-instance power is
summed by unit, by group and by part of the clock network (``make power-breakdown
BREAKDOWN_LAYOUT_DIR=<layout>``, which writes every table below into ``tables.txt``). Its group totals
equal the power check's to the last digit.

* Cells without a unit in their name (synthesized logic and buffers from repair) are counted with the
  unit that most of their loads belong to. The enable logic of the clock gates therefore counts with
  the clock tree (0.015 mW in the workload).
* The clock network is traced from each clock port. Buffers above the first gate are the free-running
  part. The first level of gates are the unit gates (with the three memory group gates, the gate of
  the ``block_writer`` idle counter and the ``stream_in`` data gate), and the second level are the
  register gates, with the memory wrappers' gates. A buffer's switching power is that of the wire it
  drives, sink pins included.
* The flops' clock-pin power is the flop internal power of a second analysis in the same session, in
  which every flop pin but the clock has its activity set to zero and keeps its duty. It is therefore
  the Liberty energy of the clock pin at the real slew, on every clock edge.
* Clock edges at which a register keeps its whole value, unused logic toggles and memory accesses are
  counted in the value-change dump itself, at each rising edge, with the values held just before it.
* The analysis counts decap and tap cells, which have no signal pins, in its clock group.

Groups
------

Power in mW, split into internal (int), switching (sw) and leakage (leak).

==============  ========  =======  =========  ========  =======  =========  ========  =======  =========
group           work int  work sw  work leak  idle int  idle sw  idle leak  quar int  quar sw  quar leak
==============  ========  =======  =========  ========  =======  =========  ========  =======  =========
sequential      3.568     0.557    0.002      0.106     0.000    0.002      1.217     0.176    0.002
combinational   1.294     2.536    0.003      0.000     0.000    0.003      0.388     0.737    0.003
clock           1.073     1.109    0.014      0.250     0.191    0.014      0.489     0.462    0.014
macro           4.323     0.068    0.001      0.000     0.000    0.001      0.257     0.019    0.001
standard cells  5.935     4.202    0.019      0.356     0.191    0.019      2.094     1.375    0.019
==============  ========  =======  =========  ========  =======  =========  ========  =======  =========

Units
-----

Power in mW by unit. The butterfly is split off the FFT engine, and the memory wrappers carry the
logic that drives their macros.

==========================  ========  =======  =========  ========  =======  =========  ========  =======  =========
unit                        work int  work sw  work leak  idle int  idle sw  idle leak  quar int  quar sw  quar leak
==========================  ========  =======  =========  ========  =======  =========  ========  =======  =========
u_fft_engine.u_butterfly    3.403     2.205    0.002      0.000     0.000    0.002      0.973     0.633    0.002
clock tree, clk             1.062     1.115    0.000      0.235     0.186    0.000      0.476     0.462    0.000
u_wb1                       1.089     0.085    0.000      0.000     0.000    0.000      0.069     0.024    0.000
u_wb0                       1.072     0.088    0.000      0.000     0.000    0.000      0.064     0.025    0.000
u_wb2                       1.065     0.023    0.000      0.000     0.000    0.000      0.059     0.007    0.000
u_wb3                       1.061     0.019    0.000      0.000     0.000    0.000      0.058     0.005    0.000
u_dechirp                   0.439     0.343    0.001      0.000     0.000    0.001      0.146     0.086    0.001
u_fft_engine                0.221     0.093    0.000      0.000     0.000    0.000      0.063     0.027    0.000
u_stream_in                 0.210     0.048    0.000      0.089     0.000    0.000      0.208     0.046    0.000
u_ob                        0.144     0.102    0.000      0.000     0.000    0.000      0.041     0.029    0.000
u_block_writer              0.167     0.034    0.001      0.000     0.000    0.001      0.080     0.013    0.001
u_fft_engine.u_twiddle_rom  0.116     0.061    0.000      0.000     0.000    0.000      0.033     0.018    0.000
u_fft_engine.u_sequencer    0.063     0.016    0.000      0.000     0.000    0.000      0.018     0.004    0.000
u_fft_engine.u_kernel_port  0.035     0.009    0.000      0.000     0.000    0.000      0.011     0.003    0.000
u_stream_out                0.034     0.007    0.000      0.000     0.000    0.000      0.011     0.002    0.000
u_pp0                       0.019     0.008    0.000      0.000     0.000    0.000      0.004     0.002    0.000
u_pp1                       0.018     0.006    0.000      0.000     0.000    0.000      0.004     0.001    0.000
clock tree, cfg_clk         0.015     0.005    0.000      0.015     0.005    0.000      0.015     0.005    0.000
decap and taps              0.000     0.000    0.013      0.000     0.000    0.013      0.000     0.000    0.013
u_reg_file                  0.011     0.000    0.000      0.005     0.000    0.000      0.008     0.000    0.000
u_rst_sync_clk              0.005     0.000    0.000      0.005     0.000    0.000      0.005     0.000    0.000
u_reg_bridge                0.004     0.000    0.000      0.005     0.000    0.000      0.004     0.000    0.000
u_rst_sync_cfg              0.002     0.000    0.000      0.002     0.000    0.000      0.002     0.000    0.000
u_kb                        0.001     0.001    0.000      0.000     0.000    0.000      0.000     0.000    0.000
==========================  ========  =======  =========  ========  =======  =========  ========  =======  =========

The same units by group (workload, mW): the butterfly has 2.902 sequential and 2.708 combinational,
the dechirp 0.347 and 0.437, ``stream_in`` 0.200 and 0.058, ``block_writer`` 0.173 and 0.029, and each
working bank wrapper 0.008 to 0.118 combinational beside its macro's 1.056 to 1.072. The other splits
are in ``tables.txt``.

The buffers inserted by repair carry 1.085 mW of the workload (0.734 in 2,305 rebuffers, most of them
``buf_1`` and ``inv_1``, 0.183 in fanout buffers, 0.144 in 702 hold buffers, 0.024 in capacitance
buffers), 0.515 mW of it in the butterfly and about 0.37 mW in the memory wrappers.

Clock network
-------------

Power in mW. The flops' clock pins are part of the sequential group above, the rest of the clock group.

=======  =============================  ========  =======  ========  =======  ========  =======
clock    part                           work int  work sw  idle int  idle sw  quar int  quar sw
=======  =============================  ========  =======  ========  =======  ========  =======
clk      free-running buffers           0.187     0.154    0.187     0.154    0.187     0.154
clk      unit gates                     0.027     0.011    0.020     0.002    0.023     0.006
clk      branches below unit gates      0.194     0.236    0.029     0.029    0.080     0.096
clk      register gates                 0.094     0.018    0.000     0.000    0.026     0.005
clk      branches below register gates  0.557     0.684    0.000     0.000    0.158     0.195
clk      flop clock pins, free-running  0.018     0.000    0.018     0.000    0.018     0.000
clk      flop clock pins, gated         1.723     0.000    0.082     0.000    0.576     0.000
cfg_clk  free-running buffers           0.014     0.005    0.014     0.005    0.014     0.005
cfg_clk  unit gates                     0.001     0.000    0.001     0.000    0.001     0.000
cfg_clk  flop clock pins, free-running  0.006     0.000    0.006     0.000    0.006     0.000
=======  =============================  ========  =======  ========  =======  ========  =======

Leakage of the clock cells is below 0.001 mW, and decap and tap cells leak 0.013 mW in every run. The
gated branches of ``cfg_clk`` stay below 0.001 mW.

The free-running part of ``clk`` costs 0.341 mW in every run, 60% of the idle figure. It holds 22
buffers (five ``buf_16``, eight ``buf_8``) for 10 gates and 7 flops, because every unit gate is placed
at its unit, up to about 1 mm from the pin at (748.8, 0.4) um: the sample buffer gate at (1540.3,
245.7) um, the bank gate at (500.2, 725.8) um. Below the gates of ``clk``, 571 buffers (130 ``buf_8``
and 283 ``buf_4`` among the 494 under register gates of 8 to 35 flops) cost 1.671 mW in the workload.

Clock gates
-----------

Enable duty (the fraction of the window with the enable high, which is also the share of cycles in
which the gated clock rises), power of the gate with the branch it drives (tree) and power of every
flop below the gate, in mW. The second-level gates are the 14 largest by flop power. Every gate is in
``tables.txt``.

====================================================  =====  =====  =========  =========  =========  =========  =========  =========  ==========  ==========  ==========
gate                                                  level  flops  work duty  idle duty  quar duty  work tree  idle tree  quar tree  work flops  idle flops  quar flops
====================================================  =====  =====  =========  =========  =========  =========  =========  =========  ==========  ==========  ==========
u_reg_bridge.u_unit_gate                              1      82     0.003      0.007      0.001      0.001      0.001      0.001      0.000       0.000       0.000
u_fft_engine.u_unit_gate                              1      1058   0.727      0.000      0.207      0.187      0.002      0.054      3.346       0.001       0.959
u_dechirp.u_unit_gate                                 1      599    0.447      0.000      0.112      0.063      0.002      0.017      0.347       0.000       0.123
u_stream_in.u_data_gate                               1      32     1.000      1.000      1.000      0.063      0.063      0.063      0.191       0.082       0.190
u_block_writer.u_unit_gate                            1      623    0.196      0.000      0.050      0.067      0.002      0.018      0.118       0.000       0.028
u_block_writer.u_idle_gate                            1      16     1.000      0.000      1.000      0.029      0.002      0.029      0.055       0.000       0.056
u_stream_out.u_unit_gate                              1      264    0.052      0.000      0.014      0.008      0.002      0.003      0.040       0.000       0.013
u_reg_file.u_unit_gate                                1      297    0.001      0.003      0.000      0.002      0.002      0.002      0.005       0.000       0.003
u_bank_gate                                           1      0      0.687      0.000      0.197      0.042      0.002      0.013      0.000       0.000       0.000
u_sample_buffer_gate                                  1      0      0.132      0.000      0.032      0.005      0.002      0.003      0.000       0.000       0.000
u_output_buffer_gate                                  1      0      0.087      0.000      0.028      0.002      0.002      0.002      0.000       0.000       0.000
u_fft_engine.u_butterfly.u_clock_gate_partial         2      240    0.635      0.000      0.184      0.311      0.000      0.090      0.934       0.000       0.269
u_fft_engine.u_butterfly.u_clock_gate_product         2      174    0.674      0.000      0.193      0.258      0.000      0.074      0.705       0.000       0.202
u_fft_engine.u_butterfly.u_clock_gate_sum             2      109    0.674      0.000      0.193      0.183      0.000      0.052      0.450       0.000       0.129
u_fft_engine.u_butterfly.u_clock_gate_result          2      67     0.674      0.000      0.193      0.097      0.000      0.028      0.286       0.000       0.082
u_fft_engine.u_butterfly.u_clock_gate_twiddle         2      36     0.579      0.000      0.166      0.036      0.000      0.010      0.133       0.000       0.038
u_fft_engine.u_twiddle_rom.u_clock_gate               2      34     0.577      0.000      0.165      0.034      0.000      0.010      0.107       0.000       0.031
u_dechirp.u_partial_gate                              2      205    0.064      0.000      0.016      0.028      0.000      0.007      0.107       0.000       0.027
u_fft_engine.u_clock_gate_control                     2      34     0.727      0.000      0.207      0.065      0.000      0.019      0.092       0.000       0.026
u_fft_engine.u_butterfly.g_bank[1].u_clock_gate_bank  2      32     0.300      0.000      0.085      0.020      0.000      0.006      0.082       0.000       0.023
u_fft_engine.u_butterfly.g_bank[3].u_clock_gate_bank  2      32     0.305      0.000      0.090      0.020      0.000      0.006      0.081       0.000       0.024
u_fft_engine.u_butterfly.g_bank[2].u_clock_gate_bank  2      32     0.305      0.000      0.090      0.018      0.000      0.005      0.080       0.000       0.023
u_fft_engine.u_butterfly.g_bank[0].u_clock_gate_bank  2      32     0.300      0.000      0.085      0.017      0.000      0.005      0.080       0.000       0.022
u_dechirp.u_phase_gate                                2      44     0.064      0.000      0.016      0.007      0.000      0.002      0.062       0.000       0.051
u_dechirp.u_operand_gate                              2      69     0.128      0.000      0.032      0.021      0.000      0.005      0.059       0.000       0.015
====================================================  =====  =====  =========  =========  =========  =========  =========  =========  ==========  ==========  ==========

Two gates are open in every cycle of the workload. The enable of ``u_stream_in.u_data_gate`` is the
filter enable alone, so the 32 ``beat_data`` flops load the input bus in every cycle, in idle too,
although a beat arrives in 6.4% of the workload's cycles, 1.6% of the quarter run's and in none of
idle's. The testbench drives new data between beats, so these loads change the register and do not show
as edges without a change below. ``u_block_writer.u_idle_gate`` is open in every cycle of the workload
and quarter runs because the idle counter counts every cycle of an input gap. The dechirp's unit gate
is open in 44.7% of the workload's cycles for a beat rate of 6.4%, since a beat keeps the unit clock
running for about seven cycles, but its own 13 flops and its branch cost only 0.063 mW.

Registers
---------

Clock edges at which a register keeps every bit, with the clock-pin power of those edges (mW), the 20
largest in the workload. Edges are per ``clk`` cycle. Summed over all registers, such edges cost
0.229 mW in the workload, 0.106 mW in idle and 0.082 mW in the quarter run. Idle's share is the 32 ``beat_data`` flops
(0.082 mW) and the 14 flops on the free-running clocks (synchronizers and the ``stream_in`` beat flags),
which must keep running.

=============================================================  ====  ==========  ===========  =======  ==========  ===========  =======  ==========  ===========  =======
register                                                       bits  work edges  work dead %  work mW  idle edges  idle dead %  idle mW  quar edges  quar dead %  quar mW
=============================================================  ====  ==========  ===========  =======  ==========  ===========  =======  ==========  ===========  =======
u_fft_engine.bank_read_taken                                   4     0.727       94           0.0070   0.000       0            0.0000   0.207       93           0.0020
u_fft_engine.bank_write_enable                                 4     0.727       83           0.0062   0.000       0            0.0000   0.207       84           0.0018
u_fft_engine.u_butterfly.u_complex_multiplier.partial_high[3]  26    0.635       15           0.0062   0.000       0            0.0000   0.184       16           0.0019
u_fft_engine.bank_enable                                       4     0.727       82           0.0062   0.000       0            0.0000   0.207       83           0.0017
u_fft_engine.u_butterfly.u_complex_multiplier.addend[3]        35    0.674       10           0.0061   0.000       0            0.0000   0.193       10           0.0017
u_fft_engine.u_butterfly.u_complex_multiplier.partial_high[1]  26    0.635       14           0.0059   0.000       0            0.0000   0.184       16           0.0020
u_fft_engine.u_butterfly.u_complex_multiplier.partial_high[0]  26    0.635       12           0.0049   0.000       0            0.0000   0.184       13           0.0015
u_fft_engine.u_butterfly.a_4                                   32    0.674       9            0.0048   0.000       0            0.0000   0.193       8            0.0013
u_fft_engine.u_butterfly.u_complex_multiplier.partial_high[2]  26    0.635       11           0.0048   0.000       0            0.0000   0.184       13           0.0016
u_fft_engine.u_twiddle_rom.cosine                              17    0.577       17           0.0043   0.000       0            0.0000   0.165       17           0.0012
u_fft_engine.u_twiddle_rom.sine                                17    0.577       17           0.0042   0.000       0            0.0000   0.165       17           0.0012
u_fft_engine.u_butterfly.u_complex_multiplier.addend[1]        35    0.674       6            0.0038   0.000       0            0.0000   0.193       7            0.0011
u_fft_engine.u_sequencer.state                                 2     0.727       99           0.0037   0.000       0            0.0000   0.207       99           0.0010
u_fft_engine.u_kernel_port.host_state                          2     0.727       100          0.0037   0.000       0            0.0000   0.207       100          0.0011
u_fft_engine.u_butterfly.result_clipped                        2     0.674       100          0.0034   0.000       0            0.0000   0.193       100          0.0010
u_block_writer.count                                           9     0.196       67           0.0031   0.000       0            0.0000   0.050       68           0.0008
u_block_writer.queue_count                                     6     0.196       100          0.0030   0.000       0            0.0000   0.050       100          0.0008
u_rst_sync_clk.stage1                                          1     1.000       100          0.0026   1.000       100          0.0026   1.000       100          0.0026
u_rst_sync_clk.stage2                                          1     1.000       100          0.0026   1.000       100          0.0026   1.000       100          0.0026
u_stream_in.beat_flush                                         1     1.000       100          0.0025   1.000       100          0.0025   1.000       100          0.0025
=============================================================  ====  ==========  ===========  =======  ==========  ===========  =======  ==========  ===========  =======

Counted per bit instead, clock edges at which a bit keeps its value cost 1.039 mW of the 1.747 mW of
clock-pin power in the workload. Most of that is data that happens to repeat on a real load, which no
enable can avoid.

Multiplier operands
-------------------

Logic ahead of a gate's registers toggles in cycles after which the gate stays shut, so those toggles
reach no register. Power of that logic and the share of its toggles that are unused, in mW:

====================================================  ==========  =============  ===========  ==========  =============  ===========
gate                                                  work logic  work unused %  work unused  quar logic  quar unused %  quar unused
====================================================  ==========  =============  ===========  ==========  =============  ===========
u_dechirp.u_partial_gate                              0.338       50.0           0.169        0.085       50.1           0.043
u_dechirp.u_accumulate_gate                           0.016       99.9           0.016        0.004       99.7           0.004
u_fft_engine.u_butterfly.u_clock_gate_partial         1.885       0.9            0.016        0.538       0.8            0.004
u_fft_engine.u_butterfly.g_bank[0].u_clock_gate_bank  0.027       50.0           0.013        0.007       50.4           0.004
u_fft_engine.u_butterfly.u_clock_gate_sample          0.020       56.5           0.011        0.009       76.2           0.007
u_fft_engine.u_butterfly.g_bank[1].u_clock_gate_bank  0.012       50.3           0.006        0.003       50.0           0.002
u_block_writer.g_queue[0].u_gate                      0.006       100.0          0.006        0.001       100.0          0.001
u_fft_engine.u_butterfly.g_bank[3].u_clock_gate_bank  0.011       49.3           0.006        0.003       48.5           0.002
====================================================  ==========  =============  ===========  ==========  =============  ===========

The butterfly's partial products (1.885 mW of logic in the workload) are used on 99% of their
toggles, so isolating its operands would save at most 0.016 mW and would put a gate into the
critical multiplier path. The dechirp's multipliers toggle twice per beat, once for the beat and
once when their operands are loaded with zero after it, so half of their 0.338 mW is spent on the
zero load.

Memories
--------

Accesses in the traffic window per macro port, counted at each rising edge of the macro's clock, and
their power at the Liberty energies of the typical corner (26.0, 33.4 and 37.7 pJ for read, write and
both on a 256-word macro; 36.0, 42.3 and 47.6 pJ on a 512-word one). Every clock edge of a macro is an
access, because each wrapper's gate opens only with the macro's enable. In the other cycles of the
window (26,399 in the workload, 20,000 in idle, 54,340 in the quarter run) the macro's clock stands
still, and idle makes no access.

=======  =========  ==========  =========  =======  =========  ==========  =========  =======
port     work read  work write  work both  work mW  quar read  quar write  quar both  quar mW
=======  =========  ==========  =========  =======  =========  ==========  =========  =======
u_kb A   1536       0           0          0.246    1024       0           0          0.080
u_ob A   0          1152        0          0.217    0          768         0          0.070
u_ob B   1152       0           0          0.185    768        0           0          0.060
u_pp0 A  896        0           1173       0.392    384        0           611        0.093
u_pp1 A  1024       0           1024       0.381    512        0           512        0.093
u_wb0 A  7932       0           7936       2.251    4608       0           4608       0.635
u_wb1 A  7932       0           7936       2.251    4608       0           4608       0.635
u_wb2 A  8064       0           7926       2.265    4864       0           4608       0.649
u_wb3 A  8064       0           7926       2.265    4864       0           4608       0.649
=======  =========  ==========  =========  =======  =========  ==========  =========  =======

The single-port wrappers drive the macro's read enable from the same net as its memory enable, so every
write is a read and write (both). Against the analysis' macro figures, in mW:

=====  =============  ============  =============  ============  =============  ============
macro  work analysis  work counted  idle analysis  idle counted  quar analysis  quar counted
=====  =============  ============  =============  ============  =============  ============
u_kb   0.002          0.246         0.000          0.000         0.001          0.080
u_ob   0.104          0.402         0.000          0.000         0.030          0.130
u_pp0  0.016          0.392         0.000          0.000         0.003          0.093
u_pp1  0.015          0.381         0.000          0.000         0.003          0.093
u_wb0  1.056          2.251         0.000          0.000         0.060          0.635
u_wb1  1.056          2.251         0.000          0.000         0.060          0.635
u_wb2  1.072          2.265         0.000          0.000         0.061          0.649
u_wb3  1.071          2.265         0.000          0.000         0.061          0.649
all    4.393          10.452        0.001          0.000         0.278          2.964
=====  =============  ============  =============  ============  =============  ============

The analysis weighs each state of the macro's clock power by the product of the enables' duties, as if
they were independent. They are not: the memory and read enables are one net, and the enable is high
only in the cycles in which the gated macro clock rises. The SRAM figures of 1.2 (4.393, 0.001 and
0.278 mW) are therefore well below the energy of the accesses counted here, and a change that makes
the enables less correlated can raise them with no more accesses. Idle leakage (0.001 mW) is the only
macro figure that both agree on.

Nets
----

The 20 nets with the most switching power in the workload (driver's switching power, mW). All but four
are clock nets. The four are one read data output of each working bank, with 32 loads.

=====================  ===============================  ==============  =====  =============  ======
net                    driver cell                      unit            loads  toggles/cycle  mW
=====================  ===============================  ==============  =====  =============  ======
clknet_0__00410_       sg13g2_buf_16                    clock tree clk  5      1.374          0.0239
clknet_leaf_7_clk      sg13g2_buf_16                    clock tree clk  3      2.000          0.0227
clknet_leaf_4__00350_  sg13g2_buf_16                    clock tree clk  4      1.455          0.0221
clknet_leaf_6_clk      sg13g2_buf_16                    clock tree clk  2      2.000          0.0196
clknet_0_clk           sg13g2_buf_8                     clock tree clk  2      2.000          0.0195
clknet_4_0__f_clk      sg13g2_buf_8                     clock tree clk  6      2.000          0.0175
_00188_                RM_IHPSG13_1P_256x32_c2_bm_bist  u_wb1           32     0.286          0.0172
_00252_                RM_IHPSG13_1P_256x32_c2_bm_bist  u_wb0           32     0.287          0.0169
clknet_leaf_0__00350_  sg13g2_buf_16                    clock tree clk  7      1.455          0.0163
clknet_leaf_4_clk      sg13g2_buf_16                    clock tree clk  2      2.000          0.0163
clknet_0__00316_       sg13g2_buf_8                     clock tree clk  5      1.347          0.0159
_00220_                RM_IHPSG13_1P_256x32_c2_bm_bist  u_wb2           32     0.302          0.0159
clknet_leaf_0_clk      sg13g2_buf_16                    clock tree clk  3      2.000          0.0155
clknet_leaf_2__00350_  sg13g2_buf_8                     clock tree clk  7      1.455          0.0152
_00156_                RM_IHPSG13_1P_256x32_c2_bm_bist  u_wb3           32     0.298          0.0150
clknet_0__00318_       sg13g2_buf_8                     clock tree clk  6      1.270          0.0142
clknet_0__00315_       sg13g2_buf_8                     clock tree clk  4      1.347          0.0136
clknet_1_0__f_clk      sg13g2_buf_8                     clock tree clk  2      2.000          0.0125
clknet_leaf_0__00411_  sg13g2_buf_16                    clock tree clk  6      0.894          0.0120
clknet_0__00407_       sg13g2_buf_8                     clock tree clk  6      1.454          0.0111
=====================  ===============================  ==============  =====  =============  ======

Candidates
----------

Each gain is estimated from the tables above in mW (negative is a saving) and must be measured at
placement or global route before a full run. Every change must keep each port's cycle behaviour and
the block latency of 5,632 cycles, and the mean clock arrival at the port registers of each clock
within 25 ps of 1.2's. The ranking is by the workload gain, since that target is the hardest.

===  =====================================================================  ========  =====  =======
no.  change                                                                 workload  idle   quarter
===  =====================================================================  ========  =====  =======
1    smaller and fewer buffers in the gated branches, flops kept together   -0.33     -0.01  -0.11
     under their register gate (20% of 1.671, 0.058 and 0.529 mW)
2    fewer and smaller repair buffers, and smaller cells, on paths with     -0.27     0.00   -0.08
     slack (25% of the 1.085 mW in repair buffers, +0.820 ns at slow)
3    ``beat_data`` loads only with a beat: the data gate's enable takes     -0.23     -0.14  -0.24
     ``s_axis_tvalid`` (0.249 mW open in every cycle, beat rates 0.064,
     0 and 0.016)
4    the dechirp's operands hold between beats instead of loading zero      -0.17     0.00   -0.04
5    unit gates placed beside the clock root, so that the gated branches    -0.16     -0.24  -0.20
     carry the distance (0.24 of the 0.341 mW free-running part, times
     one less the mean duty of the first-level gates after candidate 3);
     the root must then be delayed to keep the port registers' arrival
6    idle counter of ``block_writer`` prescaled, so that most of its 16     -0.04     0.00   -0.04
     flops leave the every-cycle gate (0.084 mW open in every cycle)
7    finer enables for the registers that keep their value on most edges    -0.03     0.00   -0.01
     (``bank_read_taken``, ``bank_write_enable``, ``bank_enable``,
     ``state``, ``host_state``, ``result_clipped``, ``queue_count``)
8    half of the decap cells replaced by fill (0.013 mW of leakage, IR      -0.01     -0.01  -0.01
     drop 0.039%)
9    butterfly operands held while the partial products are unused          -0.02     0.00   0.00
10   single-port writes without the read (read enable off on writes)        0.00      0.00   0.00
===  =====================================================================  ========  =====  =======

Together, candidates 1 to 8 give about -1.24, -0.40 and -0.73 mW against the -1.015, -0.057 and
-0.349 mW needed, so the workload target depends on candidates 1, 2 and 5, whose gains are the least
certain. Candidates 3 and 4 rest on measured activity. Idle is met by candidate 3 alone and quarter
rate by candidates 3 and 5.

Candidate 10 changes no standard-cell figure. It saves 0.656 mW of counted macro energy in the workload
and 0.183 mW in the quarter run (4.3 pJ on each 256-word write and 5.3 pJ on each 512-word one), but
the analysis' SRAM estimate may rise, as described under Memories, and the read data of a write cycle
must be unused. Candidate 9 is not worth its delay in the multiplier path. Candidate 5 moves long wires
from the free-running tree onto the enable paths of the unit gates, whose timing must be checked, and
it changes every sink's insertion delay.

Power check
-----------

Before this change the power check measured a run that had failed on the routed netlist, with only a
note, and cut the window of a run that stopped early at the end of its dump. An unknown gate enable
also went unseen, because the analysis counts no toggles on unknown nets. Each of these now fails the
check:

* Each run must exit with status 0 and print exactly one verdict, ``BENCH PASS``.
* The window is the one the passing run prints, and it must equal the case file's window at the
  run's clock period.
* The dump must reach the end of the window.
* No clock net, gated clock or gate enable of the netlist may be unknown at any time in the window.
* The share of the design's nets that are unknown for over half of the window must stay under each
  run's limit (2.2%, 66.2% and 4.3%, against 1.7%, 65.7% and 3.8% for 1.2, whose idle data path is
  unknown until its first load).
* The standard-cell figures must not exceed 9.140, 0.509 and 3.139 mW, and the SRAM estimates 4.393,
  0.001 and 0.278 mW. The ratio limits of the Specification, section Power, stay beside them.

The simulations now also read the case folder given to the check, where they used to read
``tests/cases`` of the working directory. At 1.2 that folder still held 1.0's cases, because 1.1
and 1.2 kept their case changes in patches, so 1.2's power run read 1.0's workload and quarter cases.
These lack the five and three ``STATUS`` reads that 1.1 added (518 register accesses in its workload log, 523 with 1.2's cases). With 1.2's cases the
workload figure is 10.1558 mW instead of 10.1554 mW and prints as 10.156. Idle, quarter rate and the
SRAM figures do not move. Given 1.0's case folder, the new check gives 1.2's figures exactly: 10.155,
0.566 and 3.488 mW, with 4.393, 0.001 and 0.278 mW for the SRAMs.

Each bad input below was run through the check on 1.2's database with 1.2's testbench and cases, and
each failed it:

.. list-table::
   :header-rows: 1

   * - input
     - before
     - now
   * - one output inverted in the netlist (``output6588`` made an inverter)
     - measured, with a note
     - ``workload: the run failed on the netlist (exit status 0, BENCH FAIL output beat 0 is f95100bc ...``
   * - simulation stopped after 4 s
     - measured up to the end of the dump, with a note
     - ``workload: the run failed on the netlist (exit status 124, no verdict)``
   * - window end moved beyond the run's end in a copy of the cases
     - cut at the end of the dump, with a note
     - ``workload: the activity ends at 532.990 us, inside the traffic window that ends at 595.696 us``
   * - enable of the idle counter's gate left undriven
     - measured (the idle run passes the testbench)
     - ``idle: 4 clock nets or gate enables are unknown in the window, _00367_ first``

With the undriven enable the workload and quarter runs also fail on the netlist (``m_axis_tvalid
unknown``), but the idle run passes the testbench. The enable, the gated clock and the branch below
it are unknown for the whole window, so the analysis would have counted no power behind that gate.

On 1.2's layout the check passes, called as release 1.2's own rule calls it:

.. code-block:: text

    run         window us   annotated pins   unknown nets  cells mW  sequential  combinational   clock  macros mW
    workload        224.7   92134/92134      467/27842       10.156       4.128          3.833   2.195      4.393
    idle            170.2   92134/92134    18281/27842        0.566       0.108          0.003   0.455      0.001
    quarter         462.4   92134/92134     1071/27842        3.488       1.396          1.128   0.964      0.278

    power: pass idle/workload 5.6% of standard-cell power, limit 15%
    power: pass quarter/workload 34.3% of standard-cell power, limit 40%
    power: every run passed on the netlist and was measured over its whole traffic window

With release 1.3's limits (``make power`` on the same layout), 1.2 passes the ratios and the SRAM
estimates and fails the three standard-cell targets, as it should:

.. code-block:: text

    power: FAIL workload standard-cell power 10.156 mW, limit 9.140 mW
    power: FAIL idle standard-cell power 0.566 mW, limit 0.509 mW
    power: FAIL quarter standard-cell power 3.488 mW, limit 3.139 mW
    power: pass workload macro power 4.393 mW, limit 4.393 mW
    power: pass idle macro power 0.001 mW, limit 0.001 mW
    power: pass quarter macro power 0.278 mW, limit 0.278 mW

Open points
-----------

* The figures rest on zero-delay simulation, so glitches are not counted, and the macro figures on the
  memories' typical model.
* Gains are estimates from this breakdown. None has been measured on a layout.
* The clock-pin power keeps each data pin's duty only to 0.01, so state-dependent clock energies may
  shift slightly. It has not been compared with the Liberty tables by hand.
* A register load that changes the value but is not used later (``beat_data`` between beats) is not
  seen by the edge count, only by reading the design.
* Reads whose data the engine does not use could not be told apart from used reads at the macro's
  pins. The count of repeated reads of one address is zero in every run.
