Placement of the full design
============================

These runs took the full RTL through synthesis, floorplan, global placement
with scan stitching, and placement repair, with ``make ci-place`` and
``make place`` on 4 cores. Timing is read at ss_100C_1v60 with placement
parasitics, ideal clocks, 5% derates (10% on the SRAMs), 0.37 ns of setup
uncertainty, the clock gates and scan flops in place.

Timing-driven global placement
------------------------------

The first runs used ``global_placement -timing_driven``. At each of its two
reweighting points the placer repairs the whole design and then reworks its
buffers. With 114,000 cells and the slow corner alone, the first point took
13 minutes of repair and the buffer rework had reached 85,600 of 107,202 pins
after another 28 minutes, when the run was stopped:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 321, overflow: 0.632, keep resizer changes at: 1, HPWL: 3543728619
       final |     +1.6% |    4227 |    2662 |          4013 |         0
   [INFO RSZ-0038] Inserted 2662 buffers in 4013 nets.
      Iter   |    Area   | Removed | Inserted |   Pins
       85600 |     +1.2% |    3089 |    10455 |     21602

With both corners loaded, the first repair had not finished after 45
minutes. Global placement without timing took 4 minutes, and a separate
``repair_design`` on its result 13 minutes with both corners. The flow now
places without timing (``place_timing_driven`` in ``flow/settings.tcl``),
and repairs after placement.

Scan enable
-----------

With the scan enable wired straight to its 13,446 flops, ``repair_design``
spent over 28 minutes on its first nets, inside the reduction of that net's
parasitics. Stitching now gives each run of 32 flops along a chain its own
buffer, and each chain one buffer that drives those, so no net is larger
than a few hundred loads when repair starts.

Results
-------

The placement of 21:26 ran on the RTL of commit 4507989 with the flow of
that commit (``repair_timing`` with ``-repair_tns 20 -skip_last_gasp``).
``reports/3_place_summary.rpt`` and the per-mode summaries read:

.. code-block:: text

   flow constraints   worst slack max -0.271   tns max -12.181
   func               worst slack max -0.271   tns max -9.892   worst slack min 0.147
   shift              worst slack max  3.423   tns max  0.000   worst slack min 0.147

The worst setup paths stay inside units, so no path crosses the die:

.. code-block:: text

   -0.271  engine[2].u_engine  norm_select1[2] -> prod_sum[78]   (row sum adder tree)
   -0.266  u_correlator        first_engine[1] -> fit/sum[24]    (velocity fit accumulate)
   -0.198  station[1]          u_builder/arrival_sl -> u_late/read_pointer[8]
   -0.167  station[1].u_ingest queue_count[0] -> u_timebase/reach_top[9]

The worst slack is 2.2% of the 12.475 ns period, within the 5% (0.62 ns)
that placement is held to before the clock tree. Slew, capacitance and
fanout have no violation after ``repair_design``. The floorplan check passes
all 23 of its checks on the placed database, with 13,446 flops on nine
chains (eight of 1,672 or 1,673 in ``clk`` and one of 63 in ``ring_clk``).

Full timing repair
------------------

The run at 21:30 changed only ``repair_timing``, to aim at every failing
endpoint with its last gasp, on the same netlist and global placement. After
``repair_design`` the flow constraints read -4.907 ns over 881 endpoints:

.. code-block:: text

   [INFO RSZ-0099] Repairing 881 out of 881 (100.00%) violating endpoints...
       final |      46 |     208 |       49 |     13 |    16 |    +0.0% |    0.002 |        0.0 |        0.0 |      0 | station\[3\].u_late/read_pointer\[8\]$_DFF_PN0_/D
   worst slack max -0.008
   tns max -0.008

.. list-table::
   :header-rows: 1

   * - ``repair_timing``
     - func WNS (ns)
     - func TNS (ns)
     - shift WNS (ns)
     - place stage
   * - ``-repair_tns 20 -skip_last_gasp``
     - -0.271
     - -9.892
     - 3.423
     - 15 min
   * - ``-repair_tns 100``
     - -0.008
     - -0.008
     - 3.676
     - 17 min

The full repair costs two minutes more, so the flow keeps it. The one
failing endpoint is ``u_correlator/slot_valid[16]``, from
``u_correlator/read_station[1]``, a register that fans out to about 540 slot
enables and clock gates. The next paths, within 40 ps of it, are the engines'
row sums (six levels of ``sky130_fd_sc_hd__fa_1`` at about 1.25 ns each) and
``u_cfg/cfg[5]`` to ``u_correlator/fit/kept[0]``. Slew, capacitance and
fanout stay met, the worst slew being 0.73 ns against 0.75 ns.

A rerun at 21:54, with the name pattern for the synchronizers' first stages
narrowed to whole ``meta`` and ``stage1`` registers, kept the same 6 first
stages off the chains and gave the same figures.

The compare stage of each engine was read on the placed database of 21:26
with the functional constraints, as the worst ``slack_max`` over the D pins of its
running-best registers (``best_*``, 60 per engine):

.. code-block:: text

   COMPARE engine 0: 60 best registers, worst setup slack 9.431 ns
   COMPARE engine 1: 60 best registers, worst setup slack 8.745 ns
   COMPARE engine 2: 60 best registers, worst setup slack 9.008 ns
   COMPARE engine 3: 60 best registers, worst setup slack 9.444 ns

That keeps the 3 ns that the time-window change needs. Not checked here: hold
at the fast corner, which waits for the clock tree, and congestion, which
waits for global routing.

The floorplan check was also run on a scratch database in which one north
SRAM was moved and left unmirrored. It failed, as it must:

.. code-block:: text

   FAIL macro_orientation: north bank MX, south bank R0; wrong {'ped1': 'R0'}
   FAIL macro_channels: north 86.4 um, west 40.0 um, south 61.0 um, stack 101.0 um, between bank neighbours [10.0, 130.0, 70.0, 70.0] um
   21 passed, 2 failed
