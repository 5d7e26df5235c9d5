Eleventh build: the mended time base
====================================

The eleventh build lays out the RTL of commit c99e086 from a clean clone
with the flow of commit c069e92, whose timing ECO keeps every flop's master,
leaves clock wires alone, takes back resizes that add a slew or capacitance
miss and repairs setup to a margin of 0.1 ns. It ran ``make route-repair`` and
then ``make final``, which made the timing ECO and the final stage. No
``make signoff`` ran on it, so neither revision was signed off on it and
neither late change was made on it; the sign-off groups that did run are
below.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 124,190 cells with buffers and ties, 118,980 without by sign-off's
       count; the time base 16,119 (15,350 on the ninth build)
   * - floorplan
     - 43.98% utilization, 3206.8 x 2466.8 um
   * - placement
     - -0.281 ns, TNS -5.4 ns, the correlator's fit sums; the time base's
       ``reach`` at -0.150 ns
   * - tree stage
     - -0.069 ns setup and +0.043 ns hold, station 0's ``head_word`` to the
       time base's ``reach``
   * - global route
     - no overflow, 9.07 m; -1.147 ns, TNS -467.7 ns and hold -0.096 ns in the
       stage's report, station 1's ``head_word`` to the time base's
       ``ahead_gap`` and ``reach``
   * - detailed route
     - 0 violations (80,857 after the first pass), 6.88 m; antenna rounds
       left 2 nets
   * - route repair
     - -0.716 ns setup and -0.064 ns hold on the detailed route's extraction,
       the time base's ``reach``; the setup repair ended at +0.006 ns with 12
       endpoints under its 0.1 ns margin (RSZ-0062) and the hold repair at
       +0.050 ns; 331 cells added and 1,615 resized or moved
   * - antenna check
     - the route repair left one antenna net; the stage gave up after 10
       passes with 5 violations (FLW-0043) and handed the repair's database
       on
   * - timing ECO
     - -0.383 ns setup and +0.035 ns hold on the antenna check's
       extraction, station 1's ``head_word`` to the time base's ``reach``;
       sizing of combinational cells reached -0.319 ns on the flow's
       estimate (RSZ-0062), 9 resizes on nets with slew or capacitance
       misses taken back, 54 such misses before and after; 2,997 nets routed
       again, from 14,496 violations to 0; its antenna rounds left one net,
       ``late_push_data[79]``
   * - final
     - fillers, GDS, extraction and views

Compared with the tenth build, whose RTL lacks the mends, the tree stage
ends 0.079 ns worse and the global route's report 0.131 ns worse, on the
same time base paths: a station's head word through the judgement of four
hits to every station's ``reach``. The one-link reload adds a term to the
first-reload select, and the ahead gaps take a bit more.

The first form of the timing ECO's check of slew and capacitance limits
took back one resize at a time and counted every miss after each. On this
build the repair had resized 576 cells and each count took about two
minutes, so the stage was stopped after three cells and the check was made
a single read of the checker's report (commit 7782ce0). The sizing alone
does not close the time base's paths: it moved the worst slack by
0.064 ns, where on the tenth build, with flops free to resize and a
smaller miss, it moved it by 0.239 ns. Whether the flops made that
difference was not read.

Sign-off
--------

``signoff run --only slack,electrical,clocks`` ran on the final database,
with the pending list of commit 7782ce0:

.. code-block:: text

   FAIL  electrical   17 of 20 items passed
   OPEN  slack        44 of 45 items passed
   FAIL  clocks       14 of 17 items passed

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.35919 ns (at least 0), station[1].u_ingest/head_word[10]$_DFFE_PP_/Q
        to u_timebase/reach[7]$_DFFE_PN0P_/D; 52 of 28237 endpoints miss, by 7.004 ns in all
   fail slew/func/ss_100C_1v60: 57 pins over; worst u_correlator/wire3665/A 1.071 ns (at most 0.75)
   fail slew/func/tt_025C_1v80: 207.73 ps (at most 150), u_correlator/update_rank[20]$_DFF_P_/CLK;
        9 of 13945 pins over
   fail pending/capacitance/*: nothing fails under the pending row segfit:electrical:capacitance/*
   fail pending/port_skew/func/ss_100C_1v60/clk: nothing fails under the pending row

Hold passes at +0.035 ns. Capacitance and the ``clk`` port register skew,
which the tenth build's sign-off missed, pass here, so their pending rows
are removed; whether the timing ECO's new form or the different route made
the difference was not read. The setup, slew and clock slew rows carry this
build's figures. Routing, antennas, DRC, LVS, the power grid, IR drop,
equivalence, the netlist benches and the project's own scripts were not
run on this build, and the antenna net that the timing ECO left stands.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tenth build (RTL of commit 492f664)
     - Eleventh build (RTL of commit c99e086)
   * - setup at ss
     - -0.002 ns, 1 endpoint
     - -0.359 ns, 52 endpoints
   * - hold
     - passes
     - +0.035 ns
   * - slew pins over at ss
     - 109, worst 1.57 ns
     - 57, worst 1.071 ns
   * - capacitance pins over at ss
     - 2
     - 0
   * - clock pins over 150 ps at tt
     - 3, worst 343.58 ps
     - 9, worst 207.73 ps
   * - ``clk`` port register skew at ss
     - 0.600 ns, 70 of 471 over
     - within 0.5 ns

