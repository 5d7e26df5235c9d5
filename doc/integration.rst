==============================
Segment fit block: integration
==============================

``segfit`` is delivered as a hard macro for the sector trigger chip, with its
GDS, LEF abstract, Liberty timing model at the slow and fast corners, the final
netlist, SPEF and the SDC of each mode, and the scan description.

Placement on the chip
=====================

The station links enter on the west edge, station 0 northmost, and their
receivers must sit beside the block, because each station port leaves only
5.0 ns outside the block. The track finder link leaves on the east edge above
the keep-out with 6.2 ns outside. The ring and scan ports are on the north edge.
``clk`` and ``rst_n`` enter on the south edge next to the keep-out, which is the
side nearest the PLL.

The southeast keep-out is a square of a tenth of the die area. The block has no
cells and no met1 to met4 shapes there, so the PLL's guard ring can use it. The
block's met5 supply straps may cross it.

Supplies
========

The block has one supply pair, ``VPWR`` and ``VGND``, joined to the SRAMs'
``vccd1`` and ``vssd1``. Its met5 straps must be fed at their ends on the west
and east edges, where the block's IR-drop analysis placed its sources. The
block's static drop is held to 3% of the supply at those points, so the chip
grid's own drop up to them comes on top.

Clocks and resets
=================

``clk`` comes from the chip's PLL at 80.16 MHz, twice the bunch clock, and
drives both ports of every SRAM. ``ring_clk`` is the 10 MHz configuration ring
clock, asynchronous to ``clk``. Each reset is asynchronous at the port and is
synchronized inside the block on its own clock, so both clocks must run for a
reset to act. A reset of one domain leaves the other running.

Station links after reset
=========================

The block learns the crossing number from the hits themselves. After
``rst_n`` it holds every hit until hits of two stations agree within 32
crossings, or until a link's first hit has waited 64 cycles with an agreeing
hit of the same link behind it, so a sector with one live link sees its first
records 32 crossings later than one with two. A hit is of use only when it
arrives before its crossing's late pass, at most 127 crossings after the
crossing.

A link receiver may leave ``stN_valid`` low between words at any rate. The
block has no bound on a track-finder stall: records wait, and hits wait at
the station ports while the block catches up after it. After a stall of more
than about 3,200 cycles, a link that offers nothing for 64 cycles is taken to
hold no hit from before the stall, so a receiver that still holds such hits
must offer the next within 64 cycles of the last transfer.

Configuration
=============

The block holds one node of the chip's configuration ring. Its frames, register
map and reset behaviour are given in the interface description. A ring master
sends a frame only after the previous one has returned. Pedestals are loaded
through the ring after power-up and survive ``rst_n``.

Test
====

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
20 MHz. ``test_mode`` bypasses the reset synchronizers and opens every clock
gate. There are nine chains: ``scan_in[7:0]`` to ``scan_out[7:0]`` on ``clk``
and ``scan_in[8]`` to ``scan_out[8]`` on ``ring_clk``. The scan description
delivered with the block gives each chain's ports, clock and length and its
flops in order from scan-in to scan-out. Each ``scan_out`` passes through an
AND with ``scan_en``, so it is low in functional mode. The SRAMs are not
covered by scan.

Revision B
==========

Revision B is revision A's routed database with two scripted changes, and
keeps its outline, pins, ports, clocks, port budgets and scan ports. The fit
engines reject a laterality whose fitted time offset lies outside the window
set in ``TIME_LIMIT``, and ``OVERFLOW_FLAGS`` holds a sticky flag for each
out-of-time buffer, cleared by writing one. The registers that differ are:

.. list-table::
   :header-rows: 1

   * - Register
     - Address
     - Revision A
     - Revision B
     - Reset value in B
   * - ``CONFIG``
     - 0x0001
     - reads 0x0104
     - reads 0x0204 (revision 2)
     - 0x0204
   * - ``TIME_LIMIT``
     - 0x0008
     - reserved, reads 0
     - bits 7:0, the window in steps of 4 counts (3.125 ns)
     - 255 (797 ns)
   * - ``OVERFLOW_FLAGS``
     - 0x0009
     - reserved, reads 0
     - bits 3:0, one sticky flag per station's out-of-time buffer, write one to clear
     - 0

A ring master reads ``CONFIG`` first and takes the ring of either revision
from there, since every other address and frame is the same. Until the ring
writes ``TIME_LIMIT``, revision B fits as revision A does, except that a try
more than 1,020 counts (797 ns) late no longer competes. The flags clear on
``rst_n``.

The ports and their budgets are the same in both revisions, so the two Liberty
models have the same pins and constraints, and only their arc values differ
with the changed cells and routes. The new flops join existing clock leaves
and the scan chains of their clock, which stay within one flop of each
other, so the scan description of revision B gives other chain orders and
lengths than revision A's and must be taken from revision B's folder. Its specification and interface description are the
patched documents of the ``eco-b`` build.

Hand-off views
==============

``make handoff`` builds the views of revision A into ``build/segfit/handoff/``,
and the late changes build theirs into ``build/segfit_time_window/handoff/``
(revision A with the time window only, an intermediate step) and
``build/segfit_overflow_flags/handoff/`` (revision B):

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``final.gds``
     - layout with the standard cells and SRAM macros merged
   * - ``segfit.lef``
     - abstract: outline, pins and routing obstructions
   * - ``segfit_slow.lib``, ``segfit_fast.lib``
     - timing models at ss_100C_1v60 and ff_n40C_1v95, each written in a session of its own
   * - ``final.v``
     - final netlist
   * - ``final.slow.spef``, ``final.fast.spef``
     - parasitics at maximum and minimum RC
   * - ``func.sdc``, ``shift.sdc``
     - constraints of each mode
   * - ``scan_chains.json``
     - scan chains with their ports, clock, length and ordered flops

The SRAM timing in both models rests on the macros' typical views and is an
estimate. Neither revision is signed off; the open items are listed with
the results in the README.
