=====================================
Segment fit block: interface
=====================================

This is what is seen at the ports and registers of ``segfit``. The function
behind them is given in the design specification.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - south
     - main clock, 80.16 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - reset of the ``clk`` domain, active low
   * - ``st0_valid`` .. ``st3_valid``
     - in
     - 1
     - ``clk``
     - west
     - a hit is offered
   * - ``st0_data`` .. ``st3_data``
     - in
     - 32
     - ``clk``
     - west
     - hit word
   * - ``st0_ready`` .. ``st3_ready``
     - out
     - 1
     - ``clk``
     - west
     - the hit is taken at an edge where valid and ready are both high
   * - ``trk_valid``
     - out
     - 1
     - ``clk``
     - east
     - a record is offered
   * - ``trk_data``
     - out
     - 64
     - ``clk``
     - east
     - record
   * - ``trk_ready``
     - in
     - 1
     - ``clk``
     - east
     - the track finder takes the record
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - ring clock, 10 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - north
     - reset of the ring domain, active low
   * - ``ring_din``
     - in
     - 1
     - ``ring_clk``
     - north
     - ring input, sampled on the rising edge
   * - ``ring_dout``
     - out
     - 1
     - ``ring_clk``
     - north
     - ring output, changes after the rising edge
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - north
     - bypasses reset synchronizers, opens clock gates
   * - ``scan_in``
     - in
     - 9
     - 
     - north
     - chain inputs; bit 8 is the ``ring_clk`` chain
   * - ``scan_out``
     - out
     - 9
     -
     - north
     - chain outputs; low in functional mode

Station st0 enters northmost. ``stN_ready``, ``trk_valid``, ``trk_data`` and
``ring_dout`` come straight from registers. ``trk_ready`` is used without a
register. ``scan_en`` and ``test_mode`` are 0 in functional operation.

Both valid/ready links follow the usual rule: a word is transferred on every
rising edge of ``clk`` at which valid and ready are both high. The sender holds
valid and the word until the transfer. ``stN_ready`` may fall without a
transfer.

Timing at the ports
===================

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside budget, in and out
     - Driver and load
   * - ``st*``
     - 5.0 ns of the ``clk`` period
     - ``sky130_fd_sc_hd__buf_4``, 10 fF
   * - ``trk_*``
     - 6.2 ns of the ``clk`` period
     - ``buf_4``, 30 fF
   * - ``ring_din``, ``ring_dout``
     - 45 ns of the ``ring_clk`` period
     - ``buf_4``, 10 fF
   * - all, in ``shift``
     - 40% of the 50 ns shift period
     - ``buf_4``, 10 fF
   * - ``clk``, ``ring_clk``
     -
     - ``sky130_fd_sc_hd__clkbuf_8``

Budgets count from the mean clock arrival at the registers.

Hit word
========

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:30
     - ``superlayer``
     - 0 and 2 phi (fitted), 1 theta, 3 unused
   * - 29:28
     - ``layer``
     - 0 to 3; layers 1 and 3 are staggered by half a cell
   * - 27:22
     - ``cell``
     - 0 to 63
   * - 21:10
     - ``bx``
     - nominal crossing, 0 to 3,563
   * - 9:0
     - ``tdc``
     - arrival after the crossing, 0.78125 ns counts

A ``bx`` of 3,564 or more is taken modulo 4,096 and gives undefined results.

Record
======

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:52
     - ``bx``
     - crossing
   * - 51:48
     - ``mask``
     - stations in the record; bit ``s`` for station ``s``
   * - 47:44
     - ``four_hit``
     - bit ``s`` set when station ``s`` is in ``mask`` and its segment has four
       hits
   * - 43:34
     - ``invbeta``
     - 1/beta in units of 1/128, 0 when one station only
   * - 33:24
     - ``t0``
     - common crossing time, counts, two's complement
   * - 23:12
     - ``position``
     - reference segment position, ``clamp(pos >> 5, 0, 4095)``
   * - 11:0
     - ``slope``
     - reference segment slope, ``clamp(m, -2048, 2047)``, counts per layer

The reference segment is that of the lowest-numbered station in ``mask``.
Records leave in crossing order, one per crossing that had at least one
segment.

Configuration ring
==================

The ring carries frames of 41 bits, one bit per rising edge of ``ring_clk``,
least significant bit of each field first. The line idles low.

.. list-table::
   :header-rows: 1

   * - Frame bits
     - Field
     - Meaning
   * - 0
     - start
     - always 1
   * - 6:1
     - ``hop``
     - the node that sees 0 executes the command
   * - 7
     - ``write``
     - 1 write, 0 read
   * - 23:8
     - ``addr``
     - register address
   * - 39:24
     - ``data``
     - write data, or read data on return
   * - 40
     - ``done``
     - set by the executing node when the command completed

A node receives a whole frame before it sends anything. A frame whose ``hop`` is
not 0 is sent on unchanged except that ``hop`` is decreased by one. A frame whose
``hop`` is 0 is executed and sent on with ``hop`` set to 63, so no later node
executes it, ``done`` set when it completed, and, for a read, the register
value in ``data``; a write frame keeps its data. The last bit of the frame
leaves ``ring_dout`` within 64 ``ring_clk`` cycles after the last bit of the
incoming frame arrived. A node takes no new frame until it has sent the last
one, so a ring master sends the next frame only after the previous frame
returned. Within the block the ring holds one node.

A command completes with ``done`` clear when the ``clk`` domain is in reset, or
enters reset, before executing it.

Registers
=========

Registers are 16 bits wide. Unused bits read 0 and writes to them are ignored.
Addresses not listed read 0 and ignore writes; such commands complete with
``done`` set.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x5EF1
     - block identifier
   * - 0x0001
     - ``CONFIG``
     - RO
     - 0x0104
     - ``[15:8]`` revision (1), ``[7:0]`` ``NUM_ENGINES``
   * - 0x0002
     - ``INTIME_WINDOW``
     - RW
     - 512
     - ``[9:0]`` last in-time corrected drift time, counts
   * - 0x0003
     - ``INTIME_DELAY``
     - RW
     - 18
     - ``[6:0]`` crossings to the in-time pass
   * - 0x0004
     - ``LATE_DELAY``
     - RW
     - 36
     - ``[6:0]`` crossings to the late pass
   * - 0x0005
     - ``CLOSE_DELAY``
     - RW
     - 44
     - ``[6:0]`` crossings before a crossing may close
   * - 0x0006
     - ``MATCH_WINDOW``
     - RW
     - 1024
     - ``[15:0]`` station match window, counts
   * - 0x0007
     - ``WHEEL``
     - RW
     - 0
     - ``[1:0]`` distance set; 3 acts as 2
   * - 0x0008
     - ``TIME_LIMIT``
     - reserved
     - 0
     - reads 0 and ignores writes in this revision
   * - 0x0009
     - ``OVERFLOW_FLAGS``
     - reserved
     - 0
     - reads 0 and ignores writes in this revision
   * - 0x0010 + s
     - ``LATE_DROPS[s]``
     - RO
     - 0
     - late hits of station ``s`` lost to a full buffer
   * - 0x0014 + s
     - ``HIT_DROPS[s]``
     - RO
     - 0
     - hits of station ``s`` with ``t < -16`` or past their late pass
   * - 0x0018
     - ``RANGE_DROPS``
     - RO
     - 0
     - hits out of the time base's range
   * - 0x0019
     - ``EARLY_CLOSES``
     - RO
     - 0
     - crossings closed because eight were open
   * - 0x001A
     - ``LATE_SEGMENTS``
     - RO
     - 0
     - segments of a crossing at or older than the last one closed, and
       segments older than all eight open crossings
   * - 0x001B
     - ``RECORDS``
     - RO
     - 0
     - records taken by the track finder, modulo 65,536
   * - 0x001C
     - ``BX_NOW``
     - RO
     - 0
     - ``[11:0]`` crossing counter
   * - 0x1000 + 1024 s + e
     - ``PEDESTAL[s][e]``
     - RW
     - kept
     - ``[7:0]`` pedestal of station ``s``, entry ``e = {superlayer, layer,
       cell}``

Counters other than ``RECORDS`` saturate at 65,535. All registers and counters
return to their reset values on ``rst_n``. Pedestals are SRAM contents and are
kept.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - ring write to a pedestal and an ingest read of the same entry in one cycle
     - the ingest read waits one cycle and the hit is corrected with the new
       value
   * - ring write to a pedestal and an ingest read of another entry
     - both proceed, order free
   * - ring read of a pedestal and an ingest read
     - both proceed, order free
   * - ring command and ``rst_n``
     - a command executed before the reset took effect is complete and its
       frame carries ``done``; any other completes with ``done`` clear and
       changes nothing. A register never holds a mixture of old and new bits
   * - ring command and ``ring_rst_n``
     - the frame is lost; a command that the ``clk`` side already executed
       stays executed, no other is executed later
   * - first command after either reset ends
     - executed normally
   * - output queue full and ``trk_ready``
     - records wait, the time base freezes, and backpressure reaches
       ``stN_ready``; no record is lost or repeated
   * - store full
     - the builder's input stalls, which reaches ``stN_ready``
   * - a hit more than 1,024 crossings ahead of ``bx_now`` (after a long
       stall)
     - the hit waits in the skid buffer, which reaches ``stN_ready``, until
       ``bx_now`` has caught up
   * - out-of-time buffer full
     - the late hit is dropped and counted in ``LATE_DROPS``
   * - a counter incremented and read in one cycle
     - the read returns the value before or after the increment, order free

Reset
=====

A reset must stay low over at least two rising edges of its own clock.

.. list-table::
   :header-rows: 1

   * - Event
     - Seen at the ports
   * - ``rst_n`` falls
     - from the third ``clk`` edge on, ``stN_ready`` and ``trk_valid`` are
       low; the ring keeps running
   * - ``rst_n`` rises
     - ``stN_ready`` rises on the fourth ``clk`` edge after the rise at the
       latest; hits are then held at their heads until hits of two stations
       agree, or a hit held 64 cycles agrees with the next hit of its link,
       which loads the crossing counters
   * - ``ring_rst_n`` falls
     - from the third ``ring_clk`` edge on, ``ring_dout`` is low; the ``clk``
       domain keeps running
   * - ``ring_rst_n`` rises
     - the node takes a frame whose start bit arrives from the fourth
       ``ring_clk`` edge after the rise
