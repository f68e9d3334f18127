=============
Specification
=============

Cortez-RBW is the chirp-matched resolution-bandwidth filter of the swept-analyzer IF ASIC, built in IHP SG13G2 with a 117.5 MHz main clock, and from release 1.4 in a 125 MHz speed grade of the same function (section Speed grades).
Release 1.4c lays release 1.4's RTL out in a smaller L around the same downconverter (section Floorplan).
It takes the decimated IQ stream of the downconverter, removes the quadratic phase of the sweep, convolves the result with a programmable 512-point kernel spectrum by overlap-save, and sends 384 filtered samples per block to the trace detector.
The design is one level, the module ``rbw_filter``, with eight SRAM macros and a planned size of about 20,200 cells, as the first synthesis at ``COEF_WIDTH`` 18 gave (20,152), and the cell ceiling is twice that, 40,000.
The plan's first estimate of about 31,000 cells did not match the design as built, and nothing was added or cut to reach it.
Its ports, stream protocols and registers are given in the Interface.

The parameter ``COEF_WIDTH`` (W below) sets the width of the sine table, the twiddle table and the reference operand of the dechirp multiplier.
It is legal from 14 to 18 and was planned at 16.
The first synthesis gave 17,805, 18,602 and 20,130 cells at 14, 16 and 18, so the default is 18, the width nearest the first estimate of 31,000 cells.
Throughput does not depend on it.
The engine's coefficient operand has the width ``ENGINE_COEF_WIDTH`` (C below), the larger of W and 16, because the kernel multiply uses the whole 16-bit kernel word at every W.


Data path
=========

A sample passes through the units in the order of the table.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - unit
     - function
   * - ``stream_in``
     - Port registers of the input stream. Drops beats while the filter is disabled.
   * - ``dechirp``
     - Second-order phase accumulator, eighth-wave sine and cosine table, complex multiply by the conjugate reference, rounding and saturation. Every stage is gated by its own valid bit, so the pipeline empties without further beats.
   * - ``block_writer``
     - Writes each dechirped sample into the filling sample buffer and the overlap into the other, closes blocks, queues sweep-start positions and detects overrun.
   * - ``fft_engine``
     - Pass sequencer, address generators with the bank map, twiddle table, butterfly datapath, read and write crossbars, and the arbiter of the kernel bank.
   * - ``stream_out``
     - Reads the valid outputs in natural order from the output buffer and sends them through a skid buffer. Drives ``m_axis_tuser`` from the sweep-start queue and the loss mark.
   * - ``reg_bridge``
     - The ``cfg_clk`` side of the register port and its handshake synchronizers.
   * - ``reg_file``
     - The ``clk`` side of the register port. Control, status and coefficient registers, the constant ``VERSION`` (release 1.2), kernel access.

The SRAMs, clock gates and synchronizers stand behind the wrappers ``sram_sp_512x32``, ``sram_sp_256x32``, ``sram_2p_512x32``, ``clock_gate``, ``sync_bit`` and ``reset_sync``.

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - instance
     - macro
     - use
   * - ``u_pp0``, ``u_pp1``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - Sample buffers, one block each, used in turn.
   * - ``u_wb0`` to ``u_wb3``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - Working banks. Pair A is ``u_wb0`` (parity 0) and ``u_wb1`` (parity 1), pair B is ``u_wb2`` (parity 0) and ``u_wb3`` (parity 1).
   * - ``u_kb``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - Kernel spectrum, word k at address k.
   * - ``u_ob``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - Output buffer. Port A is written by the engine and port B is read by ``stream_out``. Output k is at address k.

The BIST pins of every macro are tied inactive, the bit masks are all ones, and ``A_DLY`` and ``B_DLY`` are tied to 1.
Each wrapper gates the macro clock with the port's enable.
Read data is valid after the edge that took the read address and holds until the next read.
The two-port macro has no collision logic, so the schedule must keep port A and port B off the same address in one cycle.


Number formats and rounding
===========================

An IQ word holds I in bits 15:0 and Q in bits 31:16.
Both are signed two's complement Q1.15, so the integer value v stands for v / 2\ :sup:`15`.
The same word format is used on both streams, in every memory and in the kernel registers.

Every arithmetic result that is stored or sent is rounded to nearest with ties to even and then saturated to 16 bits.
With integers v and k (k at least 1) the two operations are defined as follows.

::

    RNE(v, k):
        q = floor(v / 2**k)
        r = v - q * 2**k
        if r > 2**(k-1) or (r == 2**(k-1) and q is odd):
            q = q + 1
        return q

    SAT16(q) = min(max(q, -32768), 32767)

Complex operations apply RNE and SAT16 to the real and the imaginary part separately.


Coefficient tables
==================

A table entry for a real value x is a W-bit signed integer.

::

    tab(x) = min(round(x * 2**(W-1)), 2**(W-1) - 1)

For every entry of the tables below, x * 2\ :sup:`W-1` is at least 1.1 x 10\ :sup:`-4` away from a tie at every W from 14 to 18, so the rounding direction never matters and double-precision arithmetic gives the exact table.
The upper clamp acts on the cosine of angle 0 and the sine of a quarter turn, and on the first one to four entries of the dechirp cosine table, depending on W.

The dechirp table has 256 entries for one eighth of a turn, sampled at the centre of each step.

::

    S[i] = tab(sin(pi/4 * (i + 0.5) / 256))        i = 0 .. 255
    C[i] = tab(cos(pi/4 * (i + 0.5) / 256))

The twiddle table has 256 entries for half a turn.

::

    tr[m] = tab(cos(2*pi*m / 512))                  m = 0 .. 255
    ti[m] = tab(sin(2*pi*m / 512))

The engine multiplies by C-bit operands.
Twiddles are widened by a left shift, and the kernel word H (Q1.15) likewise.

::

    tr'[m] = tr[m] * 2**(C - W)
    ti'[m] = ti[m] * 2**(C - W)
    H'[k]  = H[k]  * 2**(C - 16)        (real and imaginary part)


Dechirp
=======

The reference phase is kept in three 32-bit unsigned accumulators: the phase P in units of 2\ :sup:`-32` turn, the frequency F in the same unit per sample, and the chirp rate R per sample squared.
They change only on taken beats, on a sweep start and by the main reset, which clears them.
For every taken beat, in order, with xi and xq the signed I and Q of ``s_axis_tdata``:

::

    if tuser == 1:
        P, F, R = PHASE_PENDING, FREQ_PENDING, RATE_PENDING
    o = P[31:29]
    j = P[28:21]
    e = 255 - j   if o is odd
        j         otherwise
    s = S[e]
    c = C[e]
    (sin, cos) from the octant table below
    yi = SAT16(RNE(xi * cos + xq * sin, W - 1))
    yq = SAT16(RNE(xq * cos - xi * sin, W - 1))
    P = (P + F) mod 2**32
    F = (F + R) mod 2**32

======  ======  ======
octant  sin     cos
======  ======  ======
0       s       c
1       c       s
2       c       -s
3       s       -c
4       -s      -c
5       -c      -s
6       -c      s
7       -s      c
======  ======  ======

The sample y = x times the conjugate of (cos + j sin) is thus taken at the phase P rounded to the centre of its 1/2048-turn step.
The first sample of a sweep uses PHASE exactly, the second PHASE + FREQ, and the third PHASE + 2 FREQ + RATE.
The pipeline depth from the port register to the sample buffer write is the RTL's.


Blocks
======

A block is 512 points: 128 overlap samples followed by up to 384 new samples.
With d[0..F-1] the new dechirped samples of the block (F = 384 for a full block, 1 to 383 for a block closed by a flush), the points are:

::

    x[n] = d[n - 128]                               128 <= n < 128 + F
    x[n] = 0                                        128 + F <= n < 512
    x[n] = prev[256 + n]                            0 <= n < 128
    x[n] = 0                                        0 <= n < 128, zero-overlap block

Here prev[0..383] are the new samples of the previous block.
A block takes its overlap from the previous block only when that block was kept and closed full, all its overlap writes were made, and no main reset, change of ``CTRL.ENABLE`` from 0 to 1, flush or loss came between the two.
Every other block is zero-overlap.

``block_writer`` fills one sample buffer at a time, ``u_pp0`` first after reset, and moves to the other buffer after every kept block.
New sample c goes to address 128 + c.
Samples 256 to 383 are also written to address c - 256 of the other buffer, as the next block's overlap.
That second write is made only if the other buffer is free in that cycle, and a write that finds it not free makes the next block zero-overlap.
A buffer is free unless it is being filled, or holds a closed block that waits for the engine or is in F1.
A block closes when its 384th sample is written or when a flush reaches the writer.

Kept blocks are counted from 0 after a main reset, and a block's tag is its count modulo 16.
A flush that finds no new sample starts no block and takes no tag.


Transform
=========

Both transforms are radix-2 decimation in time over 512 points, so every butterfly takes a registered SRAM read straight into the twiddle product.
Point i of a working array lies in the bank of parity(i) of its pair, the exclusive OR of the nine bits of i, at address i[8:1].
The two points of a butterfly differ in one bit, so they always lie in different banks of the pair.
Each pass reads one pair and writes the other.

The transform of one block, with bitrev9 the reversal of nine bits, is:

::

    A[i] = x[bitrev9(i)]                            i = 0 .. 511

    F1, for m = 0 .. 255, a = A[2m], b = A[2m+1]:
        A[2m]   = SAT16(RNE(a + b, 1))
        A[2m+1] = SAT16(RNE(a - b, 1))

    Fs, s = 2 .. 9, h = 2**(s-1), for every g = 0, 2h, 4h, .. and j = 0 .. h-1:
        m  = j * 256 / h
        a  = A[g+j]
        b  = A[g+j+h]
        p.re = b.re * tr'[m] + b.im * ti'[m]
        p.im = b.im * tr'[m] - b.re * ti'[m]
        A[g+j]   = SAT16(RNE(a * 2**(C-1) + p, C))
        A[g+j+h] = SAT16(RNE(a * 2**(C-1) - p, C))

    K, with X = A after F9, for n = 0 .. 511, k = bitrev9(n):
        z.re = X[k].re * H'[k].re - X[k].im * H'[k].im
        z.im = X[k].re * H'[k].im + X[k].im * H'[k].re
        B[n] = SAT16(RNE(z, C-1))

    Is, s = 1 .. 9, on B with h, g, j and m as in Fs:
        p.re = b.re * tr'[m] - b.im * ti'[m]
        p.im = b.im * tr'[m] + b.re * ti'[m]
        B[g+j]   = SAT16(RNE(a * 2**(C-1) + p, C-1))
        B[g+j+h] = SAT16(RNE(a * 2**(C-1) - p, C-1))

    y = B after I9
    output k = y[128 + k]                           k = 0 .. F-1

In Fs and Is the scaled a and the product p are added and subtracted per part, real with real and imaginary with imaginary.
Only F1 adds without a product, because all its twiddles are exactly 1.
Every other pass with m = 0 multiplies by the table value tr'[0], which is not exactly 1, and that includes I1.
The forward passes halve every result and the inverse passes do not scale.
After F9, A[k] is the k-th bin of the DFT of x divided by 512, in natural order.
An all-``0x00007FFF`` kernel therefore returns each new sample scaled by 1 - 2\ :sup:`-15`, to within the rounding of the 19 passes (about 60 LSB), as long as no inverse pass clips, which samples near full scale can cause.

The memories take part in the passes as follows.

.. list-table::
   :header-rows: 1
   :widths: 11 38 27 10 14

   * - pass
     - reads
     - writes
     - cycles
     - latency
   * - F1
     - the block's sample buffer at bitrev9(i), one word a cycle, with unfilled places and the overlap of a zero-overlap block read as zero
     - pair A
     - 512
     - at most 8, product stages skipped
   * - F2 to F9
     - pair A for even s, pair B for odd s
     - the other pair (F9 ends in pair A)
     - 8 x 256
     - at most 8
   * - K
     - pair A and ``u_kb``, both at k = bitrev9(n), one point a cycle
     - pair B at n
     - 512
     - at most 8
   * - I1 to I8
     - pair B for odd s, pair A for even s
     - the other pair (I8 ends in pair B)
     - 8 x 256
     - at most 8
   * - I9
     - pair B
     - ``u_ob`` port A, y[n] at address n - 128, for n = 128 .. 511 only
     - 384
     - at most 8

I9 always writes all 384 valid outputs, one a cycle.
The order of butterflies within a pass is the RTL's.


Block schedule
==============

The engine takes a block when a closed block waits and the engine is idle.
Blocks are taken in the order they closed.
It runs the 19 passes in the order F1 to F9, K, I1 to I9, and lets the pipeline drain after every pass before the next one reads.
The sample buffer is freed when the last read of F1 has returned.
I9 starts only when ``stream_out`` has read the whole previous block out of ``u_ob``, and ``stream_out`` starts to read a block only when its I9 is complete.
The engine is idle again when I9 is complete.

The butterfly pipeline has seven stages from the read address to the write-back.

=====  =======================================================================
edge   registered
=====  =======================================================================
0      read addresses, twiddle index
1      memories take the address, twiddle value
2      read data at each bank's pins
3      partial products after the bank swap and operand isolation
4      four real products
5      complex product at full precision
6      sum and difference, scaled, rounded and saturated
7      memories take the write data
=====  =======================================================================

The 16 x 16 product alone takes 6.8 ns at the slow corner, so it is split over edges 3 and 4.
F1 reads the sample buffers, which are far from the engine, through a register at their pins and a second one at the engine, and skips edges 3 to 5.
Every pass, F1 included, must write back at most 8 cycles after its first read address.
An assertion in the RTL checks this limit in every pass.

The passes issue 512 + 8 x 256 + 512 + 8 x 256 + 384 = 5,504 cycles, and the 19 drains add at most 19 x 8 = 152.
The engine's block processing time, from taking a block to the end of its I9 with ``u_ob`` free, must be at most 5,700 cycles.
At 7.5 MS/s a block of 384 new samples arrives every 384 x 117.5 / 7.5 = 6,016 cycles, which leaves at least 316 cycles a block.
On the 125 MHz grade at 8.0 MS/s it arrives every 384 x 125 / 8.0 = 6,000 cycles, which leaves at least 300.
The output latency must be at most 6,000 cycles, measured from the transfer of a block's last input beat to the transfer of its first output with ``m_axis_tready`` held high.
The testbench reports the largest latency of its workload run as ``FIGURE block_cycles N``, and the exact processing time and latency are the RTL's as measured there.
At ``COEF_WIDTH`` 18 the RTL takes 5,618 cycles from taking a block to the end of its I9 with ``u_ob`` free, and delivers a block's first output 5,632 cycles after its last input beat in both the ``workload`` and the ``quarter`` run.
It frees the sample buffer 515 cycles after taking the block, so that a sample written to it 518 or more cycles after the take (the edge at which ``ENGINE_BUSY`` rises) finds it free, while one due 517 cycles after finds it busy.

The overlap of block n + 1 is written into the buffer of block n - 1 from new sample 256 of block n on, which arrives 257 beats after block n - 1 closed (at least 4,026 cycles at 7.5 MS/s and 4,015 at 8.0 MS/s on the 125 MHz grade).
Block n - 1 frees its buffer at most 520 cycles after it is taken, so without a stall the overlap writes find their buffer free.


Flush
=====

A flush closes the open block before it is full.
There are three sources.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - source
     - takes effect
   * - write of ``CTRL.FLUSH`` = 1
     - at the ``clk`` edge at which the write is performed
   * - ``CTRL.ENABLE`` written from 1 to 0
     - at the ``clk`` edge at which the write is performed
   * - idle timeout
     - as described below, when the engine is idle and no closed block waits

A flush that takes effect at edge e puts a flush marker into the dechirp pipeline behind the last beat taken at or before edge e.
Every beat ahead of the marker lands in the block that the flush closes, and every beat taken after edge e lands in the next block.
When the marker reaches ``block_writer``, the open block closes with F equal to its number of new samples.
F1 reads its unfilled places as zero, ``stream_out`` sends only its F outputs, and the next block is zero-overlap.

When the marker finds the open block without new samples, no block is started and no output is sent, but the next block is zero-overlap.
This is the case for a flush just after a block closed full, for example at the end of a sweep whose length is a multiple of 384.

The idle timeout is set by ``IDLE_TIMEOUT`` (N, in ``clk`` cycles, 0 for off).
It is timed in ``block_writer``, at the end of the dechirp pipeline, which delays every beat by the same number of cycles and so passes the gaps of the input stream on unchanged.
After each sample, a counter counts the following cycles in which no sample reaches the writer.
When it reaches N, and at least one sample reached the writer since the last flush, a dropped sample of a lost block included, an idle flush is pending, once for that gap.
The count restarts from 0 at each sample and stands still while ``IDLE_TIMEOUT`` is 0, so N = 5,000 written after a gap of 70,000 cycles with N = 0 makes the idle flush pending 5,000 cycles later, not at once.
An N written at or below the count already reached makes the idle flush pending at the next cycle.
Writing 0 keeps an idle flush that is already pending, and it takes effect as given below.
At the port this means that the beat taken at edge t is followed by no beat at edges t + 1 to t + N + 1, and a beat at edge t + N + 1 or earlier always leaves the block open.
A pending idle flush takes effect in the first cycle in which no sample and no flush marker reaches the writer, the engine is idle and no closed block waits.
A sample that reaches the writer before that cancels it, and the open block continues with its overlap as if no gap had occurred.
A ``FLUSH`` write or the clearing of ``ENABLE`` replaces a pending idle flush.

The host sets the idle timeout above the longest beat interval at the narrowest span, and a retrace must outlast it.
With ``m_axis_tready`` high, a pending idle flush waits at most two block processing times (11,400 cycles), so the last output of a sweep leaves at most N + 11,400 + 6,000 + 384 cycles after its last beat.

Clearing ``ENABLE`` flushes the open block and stops taking beats at the next edge.
Closed blocks, the block in the engine and the block in ``u_ob`` are completed and sent.


Overrun and loss
================

The first sample of a block must go to a free buffer.
If the buffer is not free, because it holds a closed block that waits or is in F1, the whole block is lost.
Its new samples, up to 384 or fewer if a flush ends it, are dropped, ``STATUS.OVERRUN`` is set, and the writer keeps the same target buffer for the next block.
The next kept block is zero-overlap and carries the loss mark, so its first output is sent with ``m_axis_tuser[1]`` = 1.
The mark waits through flushes without samples and changes of ``ENABLE`` until a kept block carries it, and only a main reset clears it.

A skipped overlap write sets ``STATUS.OVERRUN``.
If its block then closes full, the skip is lost input too, because the next block cannot be filtered across its start, and the next kept block is zero-overlap and carries the loss mark.
A block closed by a flush needs no overlap, so it passes on no mark.

``OVERRUN`` is set once for a lost block, when its first sample finds the buffer not free, and again at each skipped overlap write.
A w1c write in the middle of a lost block therefore leaves the bit clear.


Clip status
===========

Release 1.1 adds two sticky bits to ``STATUS`` that tell the host whether a result was clipped since it last cleared them, and where.
``SATURATED`` (bit 3) points at the kernel gain and ``INPUT_SATURATED`` (bit 4) at the input level.
A result is clipped when RNE gives a value outside -32,768 to 32,767, so that SAT16 changes it.
Only results that a memory takes count.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - source
     - bit
     - set at the ``clk`` edge
   * - dechirp output yi or yq, written to a sample buffer
     - ``INPUT_SATURATED``
     - t + 8, where t is the port edge that took the beat. This is the edge at which the sample buffer takes the sample.
   * - F1 to F9 result, written to a working bank
     - ``INPUT_SATURATED``
     - The edge at which the bank takes the result, edge 7 of its slot in the pipeline of the section Block schedule.
   * - K result, written to a working bank
     - ``SATURATED``
     - The edge at which the bank takes the result.
   * - I1 to I8 result, written to a working bank
     - ``SATURATED``
     - The edge at which the bank takes the result.
   * - I9 output y[n], n = 128 to 511, written to ``u_ob``
     - ``SATURATED``
     - The edge at which port A of ``u_ob`` takes the output.

A clip in either part of a word sets the bit once.
Several clipped results taken at one edge set it once, and a sample written to both sample buffers sets it once.

Three kinds of clipped value never set a bit:

* In a K slot the butterfly also forms a second result, which no memory takes. For a point of parity 0 it is exactly the negation of the stored one, so a stored part of exactly -32,768 makes it 32,768, which clips.
* In an I9 slot the butterfly's second result is not written. The outputs y[0] to y[127], which overlap-save discards, are only ever such second results.
* A sample of a lost block (see Overrun and loss) is dropped without a write.

``INPUT_SATURATED`` belongs to the sample's arrival and not to its block's output.
It is set when the sample is written, before the engine takes the block, and stays set whatever happens to the block afterwards, for example when a later overrun skips its overlap copies and the next block starts without them.
A main reset that discards the block clears the bit too, as below.

Each flag is taken from the saturation select of its rounding into a flop with a reset, loaded with the result or sample that it belongs to.
It counts only in a cycle in which the registered write enable of the port that takes that result is high, because the flag keeps its value after the result has gone.
The counted flags set the bits one edge later in ``reg_file``, whose unit clock gate also opens for a set, so that a bit is set while no register transfer runs.

Sources that can clip
---------------------

Each source is bounded here with the maximum magnitudes of its operands, 32,768 for a part of a word and 2\ :sup:`C-1` - 2\ :sup:`C-W` for tr'[0] and ti'[128].

The dechirp clips.
A beat with xi = xq = -32,768 at a phase near one eighth of a turn (octant 0, j = 255) has sin and cos both near 0.7071, so yi is about -46,341.

F1 clips in one case only.
Its results are RNE(v, 1) with v = a + b or a - b, where each part of a and b lies in -32,768 to 32,767.
For v from -65,536 to 65,534 the result lies in -32,768 to 32,767.
The one value outside that range is v = 65,535, from a = 32,767 and b = -32,768 in the same part, which lies exactly halfway between 32,767 and 32,768.
RNE takes the even 32,768, and SAT16 turns it back into 32,767.
That result is therefore clipped, although the word stored is the same as with rounding down, and it sets ``INPUT_SATURATED``.
In block terms, F1 clips when a part of x[n] is 32,767 and the same part of x[n + 256] is -32,768, for some n below 256.
The dechirp gives both values at full-scale input, where it also clips.

F2 never clips.
Its twiddles are m = 0 and m = 128, where one of tr'[m] and ti'[m] is 0 and the other at most 2\ :sup:`C-1` - 2\ :sup:`C-W` in magnitude.
Each part of p is thus one product of at most 32,768 (2\ :sup:`C-1` - 2\ :sup:`C-W`), and a * 2\ :sup:`C-1` + p or - p lies strictly between -65,536 x 2\ :sup:`C-1` and 65,535 x 2\ :sup:`C-1`.
After RNE by C bits that is -32,768 to 32,767.
F2 results are counted like every forward result, but can never set the bit.

F3 to F9 clip.
From F3 on the twiddle m = 64 has tr' and ti' both near 0.7071 x 2\ :sup:`C-1`, so a part of p reaches about 46,341 x 2\ :sup:`C-1`, and with a part of a near 32,767 the result reaches about 39,554.

K clips.
A part of z reaches 2 x 32,768 x 32,768 x 2\ :sup:`C-16` before rounding by C - 1 bits, which is 65,536.

I1 to I9 clip.
They do not scale, so in I1, where p is b times tr'[0], a part of a + p reaches about 65,534.

Sticky bits, clears and resets
------------------------------

Both bits are w1c, like the other sticky bits of ``STATUS``.
At every ``clk`` edge a bit becomes 1 if a source sets it at that edge, and otherwise keeps its value unless a ``STATUS`` write with a 1 in that bit is performed at that edge.
A set therefore wins over a clear at the same edge.
A ``STATUS`` read returns the value before the edge at which it is performed.
The table gives the outcome of a w1c write performed at edge w against a single set at edge s, with no other set nearby.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - set edge
     - bit after edge w
     - a read performed at edge w + 1 returns
   * - s = w - 2
     - 0
     - 0
   * - s = w - 1
     - 0
     - 0
   * - s = w
     - 1
     - 1
   * - s = w + 1
     - 0, and 1 from edge w + 1
     - 0
   * - s = w + 2
     - 0, and 1 from edge w + 2
     - 0

A w1c write while nothing clips, for example during IDLE after a block whose last I9 slot clipped, clears the bit for good.

A main reset clears both bits as soon as ``rst_n`` falls, and with them every flag of a result or sample in flight.
Those results and samples are discarded, so none of them sets a bit after the reset.
A set at an edge before ``rst_n`` falls is cleared by the reset, and no bit can be set while the internal reset is asserted, up to and including edge 2 of the section Resets.
After every main reset both bits read 0.
A configuration reset does not change either bit.
The bits take no part in the scan or test modes beyond those of every other flop.


Sweep starts
============

A beat with ``s_axis_tuser`` = 1 starts a sweep.
It reloads the accumulators at its own sample, and block framing runs on across it.
Because sweeps can be far shorter than a block, ``block_writer`` passes each start to ``stream_out`` through a queue of 32 entries.
An entry holds the tag of the block (4 bits) and the start's position in it (9 bits, the new-sample index 0 to 383).

* A start in a kept block enqueues that block's tag and the position of its sample.
* A start in a lost block enqueues the tag of the next kept block and position 0.
* An entry equal to the last one enqueued since the last kept block closed is not enqueued again. The tag comes round after 16 blocks, so a start at the same position there is a new sweep.
* A start that finds 32 entries in the queue is dropped and sets ``STATUS.QUEUE_FULL``, even when an entry is taken out at the same edge.

``stream_out`` sends ``m_axis_tuser[0]`` = 1 on the output whose tag and position equal the head entry, and then removes it.
An entry whose position lies past the last output of a partial block is removed at that block's last output, which carries the mark.
Output k of a block is computed around new sample k, so the mark stands on the output of the start sample.

The queue carries every start of sweeps of 80 samples or more, which give at most 5 starts a block.
It must hold the starts of every block from the one waiting in ``u_ob`` to the one being filled.
During the longest absorbed stall (see Output stall) these are at most 3 x 384 + 170 = 1,322 samples, or 17 starts, so 16 entries overflow and 32 do not.


Coefficient arming
==================

The host writes the start phase, frequency and chirp rate to the staging registers ``PHASE``, ``FREQ`` and ``RATE``.
A write of ``CTRL.ARM`` = 1 copies all three to the pending registers in one cycle and sets ``ARMED``.
Every sweep start loads the pending set into the accumulators and clears ``ARMED``.
A sweep start without a new ``ARM`` therefore reloads the same set, and no sweep runs with a mixed set.

A sweep start is counted at the edge at which the dechirp's accumulator stage takes the start beat, one ``clk`` edge after the port edge that took the beat.
When an ``ARM`` write is performed at that same edge, the accumulators take the old pending set, the pending registers take the new set, and ``ARMED`` stays set.
The new set is thus never lost and waits for the next sweep start.


Kernel access
=============

The kernel bank ``u_kb`` is read by the K pass and by the host.
The block is IDLE when ``CTRL.ENABLE`` is 0, the dechirp pipeline is empty (flush marker included), no open block holds a new sample, no closed block waits and the engine is idle.
Kernel writes are performed only while the block is IDLE.
Any other kernel write is acknowledged, dropped, and sets ``STATUS.KERNEL_DROPPED``.
Kernel reads are served at any time, except that a read arriving during a K pass waits until the pass has made its last ``u_kb`` read, at most 520 cycles.
The engine arbitrates ``u_kb`` and serves a host access in one cycle outside a K pass.


Output stall
============

The trace detector may hold ``m_axis_tready`` low.
A single stall of up to 9,000 ``clk`` cycles during a steady 7.5 MS/s input on the 117.5 MHz grade, or of up to 8,957 cycles during a steady 8.0 MS/s input on the 125 MHz grade, is absorbed wherever it starts.
The output is then the same as without the stall, only later, and no block is lost or loses its overlap.
The figures are derived from the schedule as follows, with T cycles between blocks (6,016 and 6,000 on the two grades), the processing time P at most 5,700, I9 at most 392 cycles and F1 at most 520.

Let block k close at time 0, so that block k + i closes at i T.
A stall of S cycles that meets the output of block k delays the end of that output by S at most, so ``u_ob`` is free by P + 384 + S.
I9 of block k + 1 then runs, and the engine is idle 392 cycles later.
Block k + 2, closed at 2 T, is taken then, and its sample buffer is freed 520 cycles later.
That buffer receives the overlap of block k + 4 from new sample 256 of block k + 3 on, 257 beats after block k + 2 closed, which is at 2 T + 4,026 at 7.5 MS/s and at 2 T + 4,015 at 8.0 MS/s at the earliest.
No overlap write is skipped while P + 384 + S + 392 + 520 is at most that time, which gives S <= 9,062 at 7.5 MS/s and S <= 9,019 at 8.0 MS/s for P = 5,700.
The specified figures keep 62 cycles below these bounds for the hand-over cycles between the units.
Up to release 1.3 the bound at 7.5 MS/s was given as 9,063, with the arrival rounded up to 4,027 cycles.
At the RTL's P of 5,618 the reference model, whose hand-over follows the RTL cycle for cycle, absorbs single stalls of up to 9,140 cycles at 7.5 MS/s and 9,097 at 8.0 MS/s over 50 start times around a block's output, 4 cycles below the bounds at that P.
The first sample of block k + 4, one beat later, needs the same buffer, so a block is lost only for S > 11,067 at 7.5 MS/s and S > 11,019 at 8.0 MS/s.
Between the two bounds block k + 4 is zero-overlap and carries the loss mark.
Every later block is taken at least T - P cycles (316 and 300) earlier in its period than the one before, until the engine has caught up.

Resets
======

Each clock domain has its own reset pin, asserted asynchronously and released through a two-flop ``reset_sync`` on its own clock.
Either reset can be asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * -
     - main reset, ``rst_n``
     - configuration reset, ``cfg_rst_n``
   * - cleared
     - Every ``clk`` flop: the dechirp pipeline and accumulators, the open and closed blocks, the block in the engine, in ``u_ob`` and in the skid buffer, the sweep-start queue and tag count, the loss mark, the idle counter, and every register at its reset value.
     - The request and acknowledge control of ``reg_bridge``, and ``reg_ack``.
   * - kept
     - The contents of ``u_kb``. The read-data register of the ``clk`` side of the register port, which has no reset. Every ``cfg_clk`` flop. The other SRAMs keep their contents, which are never read before they are written again.
     - The bridge's address, write-data, write-flag and read-data registers, which have no reset. Every ``clk`` flop.
   * - during the reset
     - No beat is taken, ``m_axis_tvalid`` is low, and register requests wait. A block being sent is cut short without ``m_axis_tlast``.
     - ``reg_ack`` is low and ``reg_req`` is ignored. The streams are not affected.
   * - register transfer in flight
     - One whose acknowledge reached the bridge before the reset is complete and is not carried out again. Any other is carried out after the reset ends, on the reset state.
     - Carried out or not, always with its own address and data. Its acknowledge never appears on ``reg_ack``.

Edges are counted on each clock from the rise of its reset pin.
Edge 1 is the first rising edge that meets the synchronizer's recovery time, and the internal reset is released after edge 2.

On ``clk`` the port registers sample ``s_axis`` from edge 3 on.
A beat sampled at edge t is taken when t is at least 3 and ``CTRL.ENABLE`` was 1 before edge t.
``ENABLE`` resets to 0, so after a main reset every beat is dropped until ``CTRL`` is written with ``ENABLE`` = 1.
The first beat taken is the one sampled at the edge after the one at which that write is performed.
The write is performed between the rise of ``reg_req`` and the rise of ``reg_ack``, so every beat presented after ``reg_ack`` has risen is taken.
The first block after the reset begins with that beat and is zero-overlap.

On ``cfg_clk`` the port registers sample ``reg_req`` from edge 3 on.
A request is taken only when ``reg_req`` is sampled high after it has been sampled low at an edge from edge 3 on, so the earliest request is the one sampled low at edge 3 and high at edge 4.
A ``reg_req`` that is still high at edge 3 is ignored until it has been sampled low.

Both reset pins must be held low for at least 100 ns, four periods of ``cfg_clk`` and 11.75 periods of ``clk``.
The main reset needs this length for two reasons.
First, the bridge must see the main domain's ready level low, which takes up to three ``cfg_clk`` edges, so that it forwards no request into the reset.
Second, when an acknowledge crossed just before the reset, the bridge drops its request and captures the read data within three ``cfg_clk`` edges, so the main side, leaving the reset later, neither repeats the transfer nor loads its read-data register again before the capture.
The configuration reset needs it because it holds the request level low for at least 11 ``clk`` edges, so the main side has settled any request that reached its synchronizer, by carrying it out or by never seeing it, before the bridge can take a new one.
When both resets are asserted together each acts as above, and a transfer in flight is then either carried out before the resets or not at all.
In the ``shift`` mode the synchronizers follow their pins.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - clock
     - ``func``
     - ``shift``
     - domain
   * - ``clk``
     - 125 MHz, 8.000 ns (117.5 MHz, 8.51 ns on the 117.5 MHz grade)
     - 25 MHz, 40 ns
     - all datapath units, the memories, ``reg_file``
   * - ``cfg_clk``
     - 40 MHz, 25 ns
     - 25 MHz, 40 ns
     - ``reg_bridge`` only

The two clocks are asynchronous.
In ``func`` both ``scan_en`` and ``test_mode`` are 0.
In ``shift`` both are 1, every clock gate is open through its test enable, and each reset synchronizer's output follows its reset pin.
For scan capture ``test_mode`` is 1 and ``scan_en`` 0, so each reset synchronizer still passes its reset pin and the clock gates follow their functional enables.
``test_mode`` changes only while ``rst_n`` and ``cfg_rst_n`` are both asserted. Both inputs of each reset synchronizer's bypass multiplexer are then low, so its output cannot pulse.

Setup uncertainty is 0.26 ns and hold uncertainty 0.05 ns on every clock in both modes.
Setup is met at the slow corner (``slow_1p08V_125C``) with 5% OCV.
Hold is met at the slow corner and at the fast corner, ``fast_1p32V_m40C`` for the standard cells and ``fast_1p32V_m55C`` for the SRAMs, which have no -40 C view.
The SRAMs' input hold times are 0.92 to 1.04 ns at the slow corner against 0.36 to 0.40 ns at the fast one, so hold into the macros binds at the slow corner, and hold is repaired at both corners.
The port budgets are given in the Interface.

Only the register port crosses between the domains.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - signal
     - direction
     - crossing
   * - request level
     - ``cfg_clk`` to ``clk``
     - ``sync_bit``
   * - acknowledge level
     - ``clk`` to ``cfg_clk``
     - ``sync_bit``
   * - main ready level
     - ``clk`` to ``cfg_clk``
     - ``sync_bit``
   * - address, write flag, write data
     - ``cfg_clk`` to ``clk``
     - Held registers, loaded when the bridge takes a request, at least one ``cfg_clk`` cycle before the request level rises, and unchanged until the next request is taken.
   * - read data
     - ``clk`` to ``cfg_clk``
     - Held register, loaded at the edge at which the acknowledge level of a read rises and unchanged until the next read. The bridge takes it one ``cfg_clk`` cycle after it sees the acknowledge.

The main ready level is high while the main domain is out of reset.
The bridge raises the request level only while it sees the ready level high and the acknowledge level low, and drops it when it sees the acknowledge.
It ends a transfer, and drops ``reg_ack``, when it sees ``reg_req`` and the acknowledge level both low.
The main side reads the held registers only in the cycle in which it starts a transfer, and copies what a kernel access needs, because that access can wait for a K pass.
A kernel access whose request level falls while it waits, after a configuration reset, runs to its end without an acknowledge.
The held registers are sampled only while stable, so their paths are constrained as a datapath delay of at most one ``clk`` period (8.51 ns, and 8.000 ns on the 125 MHz grade) instead of being timed between the clocks.
The reset pins are asynchronous inputs, and only the synchronizer outputs are timed, for recovery and removal.
There are no multicycle paths.

Clocks are gated finely by explicit ``clock_gate`` instances (``sg13g2_slgcp_1``), whose test enable is ``scan_en``.
Every gate enable comes from a register, never from SRAM read data.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - flops
     - gate enable
   * - each dechirp stage
     - the stage's valid bit
   * - ``block_writer`` address and data registers
     - the write enable
   * - each butterfly stage
     - the stage's valid bit
   * - multiplier operand registers
     - load of a used product, or one load of zero
   * - sequencer tables and address generators
     - pass activity
   * - ``reg_file`` registers
     - the register's write enable
   * - sweep-start queue entries
     - the push into that entry
   * - ``stream_out`` read and skid registers
     - the load of a new word
   * - each SRAM port
     - the port's enable, inside its wrapper

The gates stand on two levels.
Each unit that idles (``fft_engine``, ``dechirp``, ``block_writer``, ``stream_out``, ``reg_file`` and the ``cfg_clk`` side of ``reg_bridge``) has one unit gate, which feeds the unit's fine gates and its state, valid and handshake flops.
From release 1.3 the register bridge's hold and read gates stand beside its unit gate on ``cfg_clk``, since their enables imply the unit gate's.
The unit gate's enable is the OR of the enables of the fine gates below it and of the conditions under which a flop behind it can change, and it is open while the main reset is asserted, so every flop sees exactly the edges that it would see on the free-running clock.
The memories are gated in three groups ahead of their wrappers' gates: the sample buffers, the working and kernel banks, and the output buffer.
The idle counter of ``block_writer`` has a gate of its own on ``clk``, because it counts every cycle of an input gap, and its upper twelve bits a second one that opens only when they change.
Only the synchronizers, the reset synchronizers, the port flops of ``stream_in`` and ``reg_req``, and the unit gates themselves stay on the free-running clocks, so the clock tree that runs while the block idles has few sinks.
At least 90% of the flops must be behind clock gates.


Speed grades
============

The block has two speed grades with one function, the same at the ports cycle for cycle.
Release 1.4 adds the 125 MHz grade, and its layout, once closed at 125 MHz, serves the 117.5 MHz grade as well.
The figures that depend on the ``clk`` period are:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - 117.5 MHz grade
     - 125 MHz grade
   * - ``clk`` period
     - 8.51 ns
     - 8.000 ns
   * - full input rate
     - 7.5 MS/s, a beat per 15.67 cycles
     - 8.0 MS/s, a beat per 15.625 cycles (8 in 125)
   * - block period at the full rate, and its margin over P = 5,700
     - 6,016 cycles, 316
     - 6,000 cycles, 300
   * - longest single output stall absorbed (section Output stall)
     - 9,000 cycles
     - 8,957 cycles
   * - stall beyond which a block is lost
     - 11,067 cycles
     - 11,019 cycles
   * - bound on the paths between the clocks and on each reset's assertion
     - 8.51 ns
     - 8.000 ns
   * - ``clk`` edges in one ``cfg_clk`` cycle
     - 2 or 3
     - 3 or 4
   * - longest wait of a kernel read for a K pass (520 cycles)
     - 4.43 us, under 178 ``cfg_clk`` cycles
     - 4.16 us, under 167 ``cfg_clk`` cycles

The block latency of 5,632 cycles, the processing time and every other figure in ``clk`` cycles are the same on both grades, and so are ``cfg_clk`` at 25 ns and the port budgets in nanoseconds.

The constraints bound every path between the clocks and the assertion wire of each reset by one ``clk`` period instead of timing them, and the reasons hold at 8.000 ns as at 8.51 ns.
A held address, write flag or data word is loaded at least one ``cfg_clk`` cycle before the request level rises, and the main side reads it two ``clk`` edges after the synchronizer's first flop has taken the level, so it has at least 25 ns and two ``clk`` periods to settle.
The held read data is loaded at the edge at which the acknowledge level rises, and the bridge takes it one ``cfg_clk`` cycle after it sees the acknowledge through its two flops, at least 50 ns later.
A request, acknowledge or ready level that reaches its synchronizer within one ``clk`` period is taken at the first or the second ``clk`` edge after it changes, and the cases allow for either.
A reset that reaches every flop of its domain within one ``clk`` period puts the whole domain into reset within one cycle, and the release is taken by the two-flop synchronizers, whose outputs are timed for recovery and removal.
The functional constraints carry 8.000 ns from release 1.4, and the 117.5 MHz grade is the same layout timed at 8.51 ns.

The access of a register transfer lands on the third ``clk`` edge after the bridge raises its request level: the synchronizer's two flops take the level at the first two of them, and the registers are loaded at the next.
The bridge raises the level two ``cfg_clk`` edges after it samples ``reg_req`` high, so the access lands 50 ns plus two to three ``clk`` periods after that sample.
Counted from the first ``clk`` edge after the sample, that is the eighth or ninth edge at 8.51 ns and the ninth or tenth at 8.000 ns, by the phase of the two clocks, and one edge later where the synchronizer takes the level only at the second edge, as above.


Power
=====

The block idles through every LO retrace and runs at a fraction of its rate at narrow spans, so its power is measured in three cases.
Multiplier operands are held in gated registers and loaded with zero where the product is unused: in all of F1, in idle cycles between passes, while the engine waits, and in the dechirp between beats.

Power is measured on the routed design at the typical corner, as standard-cell power including the clock tree, with the activity of three testbench runs: ``workload`` (7.5 MS/s sustained), ``idle`` (clocks running, filter enabled, no samples) and ``quarter`` (1.875 MS/s).
The idle power must be at most 15% and the quarter-rate power at most 40% of the workload's standard-cell power.
Both speed grades are measured on the same routed design, the 117.5 MHz grade with its case set at 8.51 ns and the 125 MHz grade with its own set at 8.000 ns, whose workload runs at 8.0 MS/s and quarter rate at 2.0 MS/s, and both ratios hold at both.
Macro power is reported beside these figures.


Test
====

Every flop becomes a ``sg13g2_sdfrbpq_1`` scan flop.
The flops are swapped after the floorplan and stitched by location after global placement, into eight chains.
Chains 0 to 6 shift on ``clk`` and chain 7 on ``cfg_clk``, so no chain crosses a clock domain and no lockup latch is needed.
No chain ends on the first stage of a synchronizer, so that no first stage drives the route to a scan output.
In the RTL ``scan_out`` is tied low until the chains are stitched.
The SRAMs are not tested through the block, and their BIST ports stay inactive.


Verification
============

The reference model implements this specification bit for bit, and the self-checking testbench of ``rbw_filter`` is written from it by someone other than the RTL's author.
Every run compares each output beat, ``m_axis_tlast`` and ``m_axis_tuser`` included, with the model and ends with ``BENCH PASS`` or ``BENCH FAIL``.
The framing of flushed blocks depends on when the engine is idle, so the testbench may take the block ends from ``m_axis_tlast`` and check that they follow the rules of the Flush section.
The testbench runs at the default ``COEF_WIDTH``.

.. list-table::
   :header-rows: 1
   :widths: 13 87

   * - run
     - content
   * - ``workload``
     - 7.5 MS/s sustained, with random detector stalls that lose nothing in its first part and ``m_axis_tready`` held high in the rest, where it prints ``FIGURE block_cycles N``. Gives the activity for power.
   * - ``idle``
     - Clocks running and the filter enabled, no samples. No output and no status bit. Activity for power.
   * - ``quarter``
     - 1.875 MS/s. Output latency within 6,000 cycles. Activity for power.
   * - ``regs``
     - Reset value, access type and width of every register, unused addresses, the handshake and its latency limits. From release 1.2 also ``VERSION`` after power-up and as the first read after a configuration reset, a main reset and both together, writes of five values to it with a read of every register after them, every free address of the register block, every address one bit away from 0x003, and ``VERSION`` back to back with register and kernel transfers.
   * - ``resets``
     - Each reset alone and both together, at the minimum length, from a random start state, in mid-traffic and in each cycle of a register transfer. Beats at the first four edges after each reset, and a register access in the first cycle after each reset ends. Main resets with a beat in each stage of the dechirp pipeline, and one during a detector stall in the middle of a block, after which no output is offered until a new beat arrives.
   * - ``sweeps``
     - Sweeps that end in retraces and a last sweep, with every output and ``m_axis_tlast`` checked. Short sweeps at 7.5 MS/s with a retrace after each, several starts per block, starts at positions 0 and 383, sweep lengths that are multiples of 384, idle flushes cancelled by a beat, ``FLUSH`` writes and ``ENABLE`` cleared with blocks in flight.
   * - ``arm``
     - ``ARM`` writes at every cycle offset around a sweep start. No sweep uses a mixed set and no armed set is lost.
   * - ``kernel``
     - Kernel writes during traffic and just after ``ENABLE`` is cleared (dropped, status set, output unchanged), kernel writes and reads while IDLE, and reads during K passes. From release 1.2 also ``VERSION`` reads and writes next to kernel accesses while IDLE and while a block fills, with ``KERNEL_DROPPED`` clear and then set around them, and a ``VERSION`` read inside a K pass, answered without a wait, followed by a kernel read that waits for the pass and another ``VERSION`` read.
   * - ``stall``
     - Sweeps of 80 samples with a single stall of the absorbed length (9,000 cycles, 8,957 in the 125 MHz set) at several start times, absorbed with every start delivered and no ``QUEUE_FULL``. A 10,000-cycle stall that skips overlap writes, and a 14,000-cycle stall that loses a block, each with the loss mark, ``OVERRUN`` and the zero overlap that follows.
   * - ``fullscale``
     - Full-scale and extreme inputs, kernel words and chirp values, so that every saturation and rounding tie is reached.
   * - ``queue``
     - Sweeps shorter than 80 samples that overfill the queue, with ``QUEUE_FULL`` and the dropped starts.
   * - ``clips`` (release 1.1)
     - Blocks in which one source alone clips (dechirp output, F1, a later forward pass, a kernel product, an inverse result), a stored kernel component of exactly -32768 with no set, a block in which only the outputs that overlap-save discards clip, a w1c write in IDLE after a block whose last I9 slot clipped, a w1c write of ``INPUT_SATURATED`` at every alignment from two edges before its set to two edges after, and main resets just before and just after a set.
   * - ``lossflush`` (further cases)
     - A ``FLUSH`` write 120 beats into a block that a 14,000-cycle detector stall lost, and an idle timeout 200 beats into another, each followed, once the engine has drained, by full blocks that must be kept, the first with the loss mark and zero overlap. ``OVERRUN`` is read and cleared after each part.

From release 1.1 every run also reads ``STATUS`` after each block and compares ``SATURATED`` and ``INPUT_SATURATED`` with the model.
A set inside the engine is seen at the ports only within a window of edges, so the read after a block falls where the model gives both bits a defined value.
Release 1.2 adds no run of its own, because sign-off takes at most twelve runs, and its checks of ``VERSION`` are part of ``regs`` and ``kernel``.

From release 1.4 the cases come in two sets, which the model's case generator writes from the same scenarios for each speed grade: the 117.5 MHz set for 8.51 ns and 7.5 MS/s, and the 125 MHz set for 8.000 ns and 8.0 MS/s (``tests/cases/125mhz``).
Only the figures that depend on the clocks differ between them: the beat spacing, the spacing of register transfers and the host's windows after resets (kept in time), the reset steps through a ``clk`` period, the reads inside K passes, the absorbed stall and the access edges of the register port.
``workload`` and ``quarter`` run at 8.0 and 2.0 MS/s in the 125 MHz set.
The testbench's clear trials after the ``clips`` cases drive a clipped sample 300 cycles before the edge of their write, so each takes its write slot at least 400 cycles ahead, and a trial whose first sample would be late stops before it drives anything. Every run of both sets passes at 8.51 and at 8.000 ns.

``lossflush`` is not one of the twelve runs of the design description, which sign-off takes at most, and stands beside them with cases of its own for each set, written by the same generator (``tests/extra`` and ``tests/extra/125mhz``).
It runs in ``make bench`` and ``make bench-125``, and in sign-off's coverage and mutants as a further bench, but not in its gate runs, nor at a release, nor in the port traces.
``make check-lossflush-fault`` (CI) runs it with the block writer's flush leaving the loss set (the clearing of the lost flag removed), and requires it to fail on an output beat in both sets: the block after the flush is then lost too, with no ``OVERRUN``.

Sign-off runs these on the RTL and on the netlists, with coverage and mutants, and checks equivalence, crossings, timing, the electrical rules, the power grid and static IR drop (at most 3% per rail), DRC and LVS.
The project's own scripts cover the rest:

* the model against the RTL at ``COEF_WIDTH`` 14, 16 and 18,
* the assertion on the write-back latency of every pass,
* a scan shift simulation through every chain,
* a short four-state simulation in which no control output is unknown after reset,
* the utilization of the placed design and the floorplan and scan rules, in CI,
* the share of flops behind clock gates,
* the three power figures,
* the clock slew on the final tree, at every corner and mode, if the constraints limit it.


RTL freeze
==========

The RTL is frozen at commit d624f7c.
After the freeze an RTL change needs a reason from a report, a review or a failing test, and the outline joins the specification's limits as a die-area goal.
The changes made since are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - unit
     - change
     - reason
   * - ``reg_bridge``, ``reg_file``
     - The request level, the kernel request and the abandon flag are written from one load condition each, outside the state machines' case statements. Behavior is unchanged.
     - The equivalence reference held an undefined value in the case logic of these three flops, which let the netlist take any value there. The equivalence job now fails on any such finding.
   * - ``reset_sync``
     - The test-mode bypass is one kit multiplexer cell (``sg13g2_mux2_1``), instantiated in the wrapper and kept unsized by synthesis and layout.
     - Design review row D2.

Release 1.1 added the clip status bits as a patch to a copy of the RTL, taken into the routed layout of release 1.0 as an ECO (Floorplan, section ECO of release 1.1).
Release 1.2 added ``VERSION`` in the same way, taken into the routed layout of release 1.1 from its spare cells.
From release 1.3 the RTL, model, testbench and cases carry both changes, ``VERSION`` reads 0x00000103, and the block is laid out anew from them.
Release 1.3 changes the RTL for power and for the clock arrival at the port registers, without moving any port's cycle behaviour or the block latency of 5,632 cycles.
The port traces of all twelve runs are compared cycle by cycle with release 1.2's, for the RTL and for the routed netlist.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - unit
     - change in release 1.3
     - reason
   * - ``stream_in``
     - ``beat_data`` loads only with a beat, behind ``s_axis_tvalid`` and the enable.
     - It loaded the input bus in every cycle while enabled, idle included, and the dechirp reads it only behind ``beat_valid``.
   * - ``dechirp``
     - The operands load with a beat and hold between beats, and the redundant ``operand_live`` flag is gone.
     - Loading zero after each beat toggled the multipliers twice a beat. The products load only behind ``operand_valid``.
   * - ``fft_engine``
     - Each bank's and the output buffer's write data is the result ANDed with that memory's registered write enable.
     - The results' long wires to the memories of the other pair stay still. The enable loads at the edge at which its result does.
   * - ``block_writer``, ``fft_sequencer``
     - The upper bits of the idle counter and of the sequencer's two counts have a gate of their own, open only when those bits change.
     - They change only at a carry out of the lower four bits or at a clear.
   * - ``reg_bridge``
     - The hold and read gates take ``cfg_clk`` directly instead of the unit clock.
     - They open only inside the unit gate's window, and one gate less ahead of the register port's registers lets their clock arrival be set to 1.2's (Floorplan, section Release 1.3).

Release 1.4 is a faster speed grade of release 1.3's function. Its RTL changes nothing but ``VERSION``, which reads 0x00000104.

Release 1.4c changes no RTL.
It carries release 1.4's RTL, model, testbench and both case sets unchanged, so its function at the ports is 1.4's cycle for cycle and ``VERSION`` still reads 0x00000104.
Only the layout and its views are new (section Floorplan).


Floorplan
=========

The outline, macro placement, channels, halos, pin placement and the power grid are given in the Floorplan.
The block uses Metal1 to Metal5 and TopMetal1.
TopMetal2 is the chip's grid and the block draws nothing on it.

The outline is an L, a box whose northeast corner, the notch, is the downconverter's region and holds nothing of the block.
The first estimate of the plan was an L-shaped core in a 2,048 x 1,280 um box, with the notch at x > 1,024 um and y > 640 um, filled to 53% at the start of placement.
The outline fixed at RTL freeze served releases 1.0 to 1.4.
Release 1.4c is laid out for a chip that keeps the same downconverter in the same place but gives the block less area, so the notch keeps its size and place and the two legs of the L become narrower.
The Floorplan derives both legs from the arrangement of the macros and the 65% target (section Outline).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - releases 1.0 to 1.4
     - release 1.4c
   * - notch, at the northeast corner
     - 991.68 x 619.92 um
     - 991.68 x 619.92 um
   * - west leg, width
     - 991.68 um
     - 861.60 um
   * - south leg, height
     - 619.92 um
     - 521.64 um
   * - box
     - 1,983.36 x 1,239.84 um, 2,459,049 um2
     - 1,853.28 x 1,141.56 um, 2,115,630 um2
   * - inner corner of the notch
     - (991.68, 619.92) um
     - (861.60, 521.64) um
   * - L-shaped core
     - 1,790,784 um2
     - 1,451,219 um2
   * - utilization at the start of placement
     - 53% planned, 52.7% at RTL freeze, 52.9% in release 1.4
     - at least 65%, 65.2% reached
   * - box area, target
     - at most 2,490,000 um2
     - at most 2,150,000 um2

The utilization at the start of placement is the area of the cells after scan replacement, with every flop counted as ``sg13g2_sdfrbpq_1``, and of the macros, over the L-shaped core inside the core margins.
Release 1.4c counts it as release 1.4 does, on the same netlist, whose cells take 359,033 um2 and macros 587,764 um2.
The die-area goal of at most 2,490,000 um2 stays in force for every release.

The outline of release 1.4c is frozen at the box above, because the chip places its neighbours against one known L.
Its sign-off configuration holds the die area at that box, at least and at most, and the placement check holds both leg sizes, the notch's size and place and a starting utilization of at least 65%.
The notch's inner corner moves by (-130.08, -98.28) um against release 1.4.
Every pin stays on its edge and in release 1.4's order along it, and the input stream pins keep their offset from the inner corner, so they face the downconverter's outputs as before.
The Integration notes give every pin's place (section Pins) and its move against release 1.4 (section Changes from release 1.4).
