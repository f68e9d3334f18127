=========
Interface
=========

``rbw_filter`` has two clock domains.
The streams run on ``clk``, and the register port runs on ``cfg_clk``, which is asynchronous to it.
Every input is taken by a flop at the port and every output is driven by a flop, so no combinational path runs from an input to an output.
The function behind the ports, the reset rules and the clocks are given in the Specification.


Ports
=====

The budget is the share of the clock period used outside the block in the ``func`` mode.
For an input it is the delay from the clock edge to the port, and for an output the delay from the port to the next clock edge.

.. list-table::
   :header-rows: 1
   :widths: 19 6 7 10 10 12 36

   * - port
     - dir
     - width
     - clock
     - edge
     - budget
     - function
   * - ``clk``
     - in
     - 1
     -
     - south
     -
     - main clock
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     -
     - main reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - south
     -
     - register port clock
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - south
     -
     - register port reset, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - notch
     - in 3.4 ns
     - beat present
   * - ``s_axis_tdata``
     - in
     - 32
     - ``clk``
     - notch
     - in 3.4 ns
     - IQ word, I in bits 15:0, Q in bits 31:16, Q1.15
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk``
     - notch
     - in 3.4 ns
     - sweep start
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - west
     - out 4.25 ns
     - beat present
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - west
     - in 4.25 ns
     - detector takes the beat
   * - ``m_axis_tdata``
     - out
     - 32
     - ``clk``
     - west
     - out 4.25 ns
     - filtered IQ word
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - west
     - out 4.25 ns
     - last output of a block
   * - ``m_axis_tuser``
     - out
     - 2
     - ``clk``
     - west
     - out 4.25 ns
     - bit 0 sweep start, bit 1 first output after lost input
   * - ``reg_req``
     - in
     - 1
     - ``cfg_clk``
     - south
     - in 11 ns
     - request
   * - ``reg_we``
     - in
     - 1
     - ``cfg_clk``
     - south
     - in 11 ns
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - ``cfg_clk``
     - south
     - in 11 ns
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - south
     - in 11 ns
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - south
     - out 11 ns
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - south
     - out 11 ns
     - read data
   * - ``scan_en``
     - in
     - 1
     -
     - south
     -
     - scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     -
     - south
     -
     - test mode, 0 in ``func``
   * - ``scan_in``
     - in
     - 8
     -
     - south
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - south
     -
     - scan chain outputs, tied low in the RTL

The input stream's pins lie on the notch edges next to the inner corner, where the downconverter abuts the block.


Input stream
============

The downconverter sends the decimated IQ stream without backpressure, so the port has no ``tready``.
A beat is a rising ``clk`` edge at which ``s_axis_tvalid`` is high, and ``s_axis_tdata`` and ``s_axis_tuser`` are read only at beats.
Beats may come in consecutive cycles, and the long-term rate must not exceed one beat per 15.67 cycles (7.5 MS/s) on the 117.5 MHz grade and one beat per 15.625 cycles (8.0 MS/s) on the 125 MHz grade.
Only evenly spaced beats at no more than that rate are sure to lose nothing: input that a faster burst overruns is lost as the Specification gives in the section Overrun and loss.

A beat is taken while the main domain is out of reset and ``CTRL.ENABLE`` is 1, at the edges that the Specification gives in the section Resets.
Any other beat is dropped and leaves no trace.
``s_axis_tuser`` = 1 marks the first sample of a sweep.


Output stream
=============

The output is an AXI4-Stream master.
A beat is transferred at a rising ``clk`` edge at which ``m_axis_tvalid`` and ``m_axis_tready`` are both high.
``m_axis_tvalid`` never depends on ``m_axis_tready``, and once it is high the beat's ``m_axis_tdata``, ``m_axis_tlast`` and ``m_axis_tuser`` hold until it is transferred.
``m_axis_tready`` drives only the hold or load of the output and skid registers, so no path runs from it to an output, and the detector may drop it in any cycle for as long as it likes.
While a block is being sent, a beat is offered in every cycle, so a block leaves in 384 cycles while ``m_axis_tready`` stays high.

Blocks are sent in the order their input arrived.
A block is sent as its F outputs in natural order (F = 384 unless a flush closed it), computed as the Specification gives in the section Transform.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - signal
     - high on
   * - ``m_axis_tlast``
     - the last output of every block, the 384th or the F-th
   * - ``m_axis_tuser[0]``
     - the output of a sweep's start sample, as the Specification gives in the section Sweep starts
   * - ``m_axis_tuser[1]``
     - the first output of the first block kept after lost input

Both ``m_axis_tuser`` bits can be high on one beat.
After a main reset ``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tuser`` are low, and ``m_axis_tdata`` is undefined until the first beat is offered.


Register port
=============

Every transfer is a four-phase handshake on ``cfg_clk``.

1. The host sets ``reg_we``, ``reg_addr`` and, for a write, ``reg_wdata``, and raises ``reg_req``.
2. The block carries out the access and raises ``reg_ack``. After a read, ``reg_rdata`` holds the data while ``reg_ack`` is high.
3. The host sees ``reg_ack`` high and drops ``reg_req``.
4. The block drops ``reg_ack``, and the transfer is complete.

The host must hold ``reg_we``, ``reg_addr`` and ``reg_wdata`` steady from the rise of ``reg_req`` until it sees ``reg_ack`` high.
It must keep ``reg_req`` high until it sees ``reg_ack`` high, and must not raise ``reg_req`` again until it has seen ``reg_ack`` low.
Only one transfer can be outstanding.
The host may keep ``reg_req`` high for as long as it likes after ``reg_ack`` has risen, and it may raise ``reg_req`` while the main domain is in reset, in which case the request waits for the reset to end.
After a configuration reset the host must let ``reg_req`` be sampled low before a request is taken, as the Specification gives in the section Resets.

``reg_rdata`` keeps the data of the last read until the next read returns, and a write leaves it unchanged.
A read whose acknowledge a configuration reset cuts may already have loaded ``reg_rdata``.
It is undefined until the first read after power-up.
Reads have no side effect.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - phase
     - limit
   * - ``reg_req`` sampled high to ``reg_ack`` high
     - 16 ``cfg_clk`` cycles, extended by the time the main domain spends in reset and, for a ``KERNEL`` read that meets a K pass, by up to 520 ``clk`` cycles (4.43 us on the 117.5 MHz grade, 4.16 us on the 125 MHz grade)
   * - ``reg_req`` sampled low to ``reg_ack`` low
     - 16 ``cfg_clk`` cycles

The first request after a configuration reset can also wait for the main side to finish a transfer that was in flight when the reset came, within the same limits.


Registers
=========

``reg_addr`` is a word address, and every access reads or writes a whole 32-bit word.
Bits that a register does not define read as 0 and ignore writes.
Addresses that the table does not list read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 16 40

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``CTRL``
     - rw
     - 0x00000000
     - control, see below
   * - 0x001
     - ``STATUS``
     - r, w1c
     - 0x00000100
     - status, see below
   * - 0x002
     - ``IDLE_TIMEOUT``
     - rw
     - 0x00000400
     - bits 15:0, idle timeout in ``clk`` cycles, 0 for off
   * - 0x003
     - ``VERSION``
     - r
     - 0x00000104
     - Release of the RTL, bits 15:8 the major release (1) and bits 7:0 the minor release (4) of the RTL, other bits 0. Release 1.2 reads 0x00000102, release 1.3 0x00000103, and releases 1.4 and 1.4c 0x00000104.
   * - 0x004
     - ``PHASE``
     - rw
     - 0x00000000
     - staging start phase, 2\ :sup:`-32` turn
   * - 0x005
     - ``FREQ``
     - rw
     - 0x00000000
     - staging start frequency, 2\ :sup:`-32` turn per sample
   * - 0x006
     - ``RATE``
     - rw
     - 0x00000000
     - staging chirp rate, 2\ :sup:`-32` turn per sample squared
   * - 0x008
     - ``PHASE_PENDING``
     - r
     - 0x00000000
     - pending start phase
   * - 0x009
     - ``FREQ_PENDING``
     - r
     - 0x00000000
     - pending start frequency
   * - 0x00A
     - ``RATE_PENDING``
     - r
     - 0x00000000
     - pending chirp rate
   * - 0x200 to 0x3FF
     - ``KERNEL[k]``
     - rw
     - not reset
     - kernel word H[k] at 0x200 + k, IQ word, held in ``u_kb``

The reset value of ``STATUS`` shows ``IDLE``, which holds after every main reset.
``VERSION`` is a constant, the same after either reset and in every state of the block.
A write to it is acknowledged like any register write and changes nothing.
Releases 1.0 and 1.1 have no ``VERSION`` and read 0 at 0x003, as at every unlisted address, so firmware tells release 1.2 or later by a nonzero value there.
``VERSION`` names the release of the RTL, not of the layout.
Release 1.4c is release 1.4's RTL laid out anew, and the two differ only in their layout and views, so both read 0x00000104 and the register cannot tell 1.4 from 1.4c.
The release table maps release 1.4c to RTL release 1.4 (README, section Releases).
A register is read and written at the ``clk`` edge at which ``reg_file`` carries out the transfer.
A read returns the value before that edge, and a write takes effect at it.

.. list-table:: ``CTRL``
   :header-rows: 1
   :widths: 8 14 12 66

   * - bit
     - name
     - access
     - function
   * - 0
     - ``ENABLE``
     - rw
     - 1 takes beats. Writing 0 while it is 1 flushes the open block.
   * - 1
     - ``FLUSH``
     - w
     - Writing 1 flushes the open block. Reads 0.
   * - 2
     - ``ARM``
     - w, r
     - Writing 1 copies ``PHASE``, ``FREQ`` and ``RATE`` to the pending registers and sets ``ARMED``. Writing 0 has no effect. Reads ``ARMED``.

A write that clears ``ENABLE`` and sets ``FLUSH`` gives one flush.

.. list-table:: ``STATUS``
   :header-rows: 1
   :widths: 8 20 12 60

   * - bit
     - name
     - access
     - function
   * - 0
     - ``OVERRUN``
     - w1c
     - A block or an overlap write was lost. Sticky.
   * - 1
     - ``QUEUE_FULL``
     - w1c
     - A sweep start was dropped because the queue was full. Sticky.
   * - 2
     - ``KERNEL_DROPPED``
     - w1c
     - A kernel write was dropped because the block was not IDLE. Sticky.
   * - 3
     - ``SATURATED``
     - w1c
     - Release 1.1. A kernel product or an inverse-transform result that a working bank or ``u_ob`` took was clipped. Sticky.
   * - 4
     - ``INPUT_SATURATED``
     - w1c
     - Release 1.1. A dechirp output that a sample buffer took, or a forward-transform result that a working bank took, was clipped. Sticky.
   * - 8
     - ``IDLE``
     - r
     - The block is IDLE, as the Specification defines in the section Kernel access.
   * - 9
     - ``ARMED``
     - r
     - A new pending set waits for the next sweep start.
   * - 10
     - ``ENGINE_BUSY``
     - r
     - The engine holds a block, from taking it to the end of its I9.

Writing 1 to a w1c bit clears it and writing 0 leaves it.
Writes to the read-only bits are ignored.
In release 1.0 bits 3 and 4 read as 0.
The sources of ``SATURATED`` and ``INPUT_SATURATED`` and the ``clk`` edge at which each source sets its bit are given in the Specification, section Clip status.


Meeting requests
================

The table gives the outcome wherever two requests can meet on one address, one memory or one event.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - a ``KERNEL`` read and a K pass, on ``u_kb``
     - A read waits while a K pass runs, from its first to its last ``u_kb`` read, and is served after it. Whether a read that arrives as a pass starts is served before or after the pass is free, and changes no data.
   * - a ``KERNEL`` write and a K pass
     - Cannot meet, because a kernel write is carried out only while the block is IDLE. A write at any other time is acknowledged, dropped and sets ``KERNEL_DROPPED``.
   * - the engine and ``stream_out`` on ``u_ob``
     - Never on one address in one cycle. I9 of a block starts only when ``stream_out`` has read the whole previous block, and ``stream_out`` reads a block only after its I9 is complete.
   * - ``block_writer`` and F1 on ``u_pp0`` or ``u_pp1``
     - Never on one buffer in one cycle. A buffer is written only while it is filled or free, and it is read only while the engine holds it in F1.
   * - an ``ARM`` write and a sweep start on one ``clk`` edge
     - The sweep uses the pending set that was there before the write, the pending registers take the new set, and ``ARMED`` stays set. The new set is used from the next sweep start. A start counted after the write's edge uses the new set and clears ``ARMED``, and a start counted before it uses the old set and leaves ``ARMED`` set.
   * - a flush and a beat
     - The flush marker orders them. A beat taken at or before the edge at which the flush takes effect lands in the closed block, and a later beat lands in the next block.
   * - a pending idle flush and a beat
     - The beat cancels the idle flush, and the open block continues with its overlap.
   * - a pending idle flush and a ``FLUSH`` write or the clearing of ``ENABLE``
     - The write's flush acts at once and replaces the idle flush.
   * - clearing ``ENABLE`` with blocks in flight
     - The open block is flushed and no beat is taken from the next edge on. The closed blocks, the block in the engine and the block in ``u_ob`` are completed and sent, and the block stays out of IDLE until they have passed the engine.
   * - a w1c write and the event that sets the same ``STATUS`` bit, on one edge
     - The bit stays set.
   * - a w1c write of ``SATURATED`` or ``INPUT_SATURATED`` at edge w and a set of that bit at edge s (release 1.1)
     - For s = w the bit stays set. At every other alignment the write clears the bit at w, and a set after w sets it again, as the Specification tabulates in the section Clip status.
   * - a w1c write of ``SATURATED`` or ``INPUT_SATURATED`` while nothing clips, for example in IDLE after a block whose last I9 slot clipped (release 1.1)
     - The bit is cleared and stays clear until the next clipped result or sample is taken.
   * - a ``STATUS`` read and a set of ``SATURATED`` or ``INPUT_SATURATED``, on one edge (release 1.1)
     - The read returns the value before the edge, so it does not show that set. The next read does.
   * - a main reset and a set of ``SATURATED`` or ``INPUT_SATURATED`` (release 1.1)
     - Both bits are 0 after the reset, whether the set came at the last edge before ``rst_n`` fell or its result was still in flight. Results and samples in flight are discarded and set nothing.
   * - a configuration reset and ``SATURATED`` or ``INPUT_SATURATED`` (release 1.1)
     - None. The bits keep their values, and a w1c write in flight is carried out on the main side or not at all, as for every register transfer.
   * - a clipped value that no memory takes and ``SATURATED`` or ``INPUT_SATURATED`` (release 1.1)
     - No set. This covers the second result of a K slot (for example the negation of a stored part of exactly -32,768), the second result of an I9 slot, which includes the 128 outputs that overlap-save discards, and the samples of a lost block.
   * - a clipped sample and a later loss of its block's output (release 1.1)
     - ``INPUT_SATURATED`` is set at the sample's write and stays set whether or not the block reaches the output. A main reset clears it with the block.
   * - ``SATURATED`` and ``INPUT_SATURATED`` set on one edge, or one w1c write with both bits set (release 1.1)
     - Each bit follows its own sources and its own bit of the write data.
   * - a ``VERSION`` read or write and any other request (release 1.2)
     - None. Only one transfer can be outstanding, so a ``VERSION`` access never meets another register or kernel transfer. A read is answered within the limits of the section Register port, also during a K pass, and does not wait for ``u_kb``. Neither a read nor a write touches ``u_kb``, ``STATUS`` or the streams.
   * - a sweep start and a full queue, with an entry taken out on the same edge
     - The start is dropped and ``QUEUE_FULL`` is set.
   * - a sweep start and a lost block
     - The start is carried to the first output of the next kept block, which also carries the loss mark.
   * - a main reset and a register transfer
     - A transfer whose acknowledge reached the register port before the reset is complete, and a read returns the data from before the reset. Any other transfer waits and is carried out on the reset state after the reset ends.
   * - a configuration reset and a register transfer
     - ``reg_ack`` goes low at once and does not rise during the reset. The transfer is carried out on the main side or not at all, with its own address and data in either case. The host repeats it after the reset if it needs the result.
   * - a main reset and the streams
     - Blocks in flight are discarded, and a block being sent is cut short without ``m_axis_tlast``. Beats are dropped until ``ENABLE`` is written again.
   * - a configuration reset and the streams
     - None. The main domain keeps running with its registers unchanged.
