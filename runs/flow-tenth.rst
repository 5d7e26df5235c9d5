Tenth build and the timing ECO
==============================

The tenth build lays out the RTL of commit 492f664 from a clean clone. It
ran ``make route-repair`` with the flow of commit 2525dff and then ``make
signoff`` at commit 026daeb, whose only change to the flow after the route
repair is the timing ECO's sizing. Its stages before the route repair have
the same inputs as the ninth build's, and placement and the tree stage
gave the same figures. The global route's report differs a little (-1.016
ns and -307.7 ns against -1.010 ns and -213.3 ns), so the routes after it
are not the ninth build's.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 123,662 cells with buffers and ties, 118,510 without by sign-off's
       count
   * - floorplan
     - 43.93% utilization, 3206.8 x 2466.8 um
   * - placement
     - -0.135 ns, TNS -0.276 ns
   * - tree stage
     - +0.010 ns setup, +0.031 ns hold
   * - global route
     - no overflow, 9.01 m; -1.016 ns and TNS -307.7 ns in the stage's report
   * - detailed route
     - 0 violations, 6.81 m; antenna rounds left 2 nets and then none
   * - route repair
     - -0.472 ns setup and +0.009 ns hold on the detailed route's
       extraction; 153 cells added and 1,282 resized or moved; 138,265 nets
       routed again to 0 violations; no antenna net
   * - antenna check
     - no antenna net, nothing to do
   * - timing ECO
     - -0.188 ns setup and +0.021 ns hold on the antenna check's
       extraction, 52 endpoints under the 0.05 ns margin; 78 cells sized up
       to +0.051 ns on the estimate; 749 nets routed again, from 4,335
       violations to 0 in 9 passes; one antenna net, mended by one round
       (80 violations to 0 in 6 passes)
   * - final
     - fillers, GDS, extraction and views

Timing ECO
----------

The route repair judges its moves on the detailed route's extraction and
then routes every signal wire again, so the slack that it reaches is an
estimate. On this build its setup repair ended at +0.100 ns, and the
extraction of the routed result read -0.188 ns. The worst paths before the
timing ECO, from ``reports/5_6_route_before_worst_paths.txt``:

.. code-block:: text

   -0.188  u_correlator/update_rank[6]$_DFF_P_/Q -> u_correlator/g_entry[4].g_station[0].slot_gate/gate/GATE
   -0.156  u_timebase/lag[2]$_DFFE_PN0P_/Q -> u_timebase/lag[13]$_DFFE_PN0P_/D
   -0.141  station[3].u_ingest/head_word[20]$_DFFE_PP_/Q -> u_timebase/window_end[2]$_DFFE_PN0P_/D
   -0.117  station[3].u_ingest/head_word[10]$_DFFE_PP_/Q -> u_timebase/reach[56]$_DFFE_PN0P_/D

The first is the kind of path on which a ``make signoff`` of commit 4dcbcd8
from a clean checkout missed setup at sign-off (-0.070 ns at
``g_entry[5].g_station[1].slot_gate``, 8 endpoints): a correlator clock
gate's enable, whose gate the tree builder moved towards its registers.

The stage (``flow/timing_eco.tcl``, ``make timing-eco``) reads the antenna
check's database with its extraction at both corners, repairs setup below
0.05 ns and any hold miss, legalizes the changed cells with every other
cell locked, and routes again only the nets of the changed cells and of
the cells within 1 um of them.

Its first form, tried on a copy of this build's detailed route database,
stopped in the setup repair:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_timebase/hold_low\[2\]$_DFF_PN0_/Q'
   and net 'u_timebase/hold_low\[2\]' at grid (569250, 1549050): found route to 1 pins, expected 2

Buffering and cloning build a net's tree from its global route, and a pin
swap would leave the routed wires on the pins that the net had before, so
the repair now only sizes cells. On that copy sizing took the worst slack
from -0.472 ns to +0.032 ns with 177 cells, and the route of their 1,715
nets went from 8,345 violations to 0 in 8 passes. Those figures are of a
test database, not of a stage of the build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the timing ECO
     - After it
   * - worst setup, flow's extraction at ss
     - -0.188 ns
     - +0.051 ns (placement estimate of the resized cells' nets)
   * - endpoints under 0.05 ns
     - 52
     - 0
   * - route violations
     - 0
     - 0
   * - antenna nets
     - 0
     - 0

Sign-off
--------

``make signoff`` ran the whole sign-off of revision A on the final database,
with the pending list of commit 026daeb. The groups that had ended when
this record was written:

.. code-block:: text

   PASS  design bench structure equiv coverage crossings gatesim mutants antenna rtl power
         parasitics corners placement exceptions constrained sdc grid ir macros routing
   OPEN  size         1 of 2 items passed
   OPEN  clocks       13 of 16 items passed
   FAIL  electrical   11 of 19 items passed
   FAIL  slack        44 of 45 items passed

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.001965 ns (at least 0), station[3].u_ingest/head_word[12]$_DFFE_PP_/Q
        to u_timebase/window_end[2]$_DFFE_PN0P_/D; 1 of 28124 endpoints miss, by 0.001965 ns in all
   fail capacitance/func/ss_100C_1v60: 2 pins over; worst station[2].u_builder/queue_word[68]$_DFFE_PP_/Q
        200.2 fF (at most 194.1), station[2].u_late/u_ram/u_macro/dout1[27] 32.67 fF (at most 27.56)
   fail slew/func/ss_100C_1v60: 109 pins over; worst station[2].u_ingest/queue[98]$_DFFE_PP_/SCD 1.57 ns
        (at most 0.75), station[2].u_builder/_11480_/B 1.559 ns (at most 0.75)
   fail port_skew/func/ss_100C_1v60/clk: 0.60012 ns (at most 0.5), station[3].u_ingest/head_word[29]$_DFFE_PP_/CLK
        at 5.523, mean 4.923; 70 of 471 port registers over
   fail slew/func/tt_025C_1v80: 343.58 ps (at most 150), station[3].u_late/write_pointer[0]$_DFF_PN0_/CLK;
        3 of 13889 pins over

The correlator's clock gate enables, the worst paths before the timing ECO,
pass. The one setup miss ends at ``u_timebase/window_end[2]``, an endpoint
that the timing ECO repaired (-0.141 ns before it, from station 3's
``head_word[20]``). On the flow's estimate the ECO left every endpoint at
+0.051 ns or more, and sign-off reads this one 2 ps short on the routed
result. Whether the two capacitance misses come from the timing ECO's
larger loads, and whether the clock pin slew and the port register skew
come from its route of the nets beside the resized cells (clock leaves
among them), was not read. DRC, LVS and the goals had not ended when
this record was written. Each miss
stands in ``signoff/pending`` with its figure, and the die area row now
names the goal's upper bound, ``die_area_um2/max``.

Not run
-------

Neither late change was made on this build. The project's own scripts
(scan shift, four-state simulation and floorplan check on the final
netlist) follow the sign-off in ``make signoff`` and had not run when this
record was written.
