Seventh build
=============

The seventh build lays out the RTL of commit 6793e15, with the time base's
two-station runs and its placement from ``bx_now``, through the tree stage of
commit 9b8dd44. It ran from a clean clone: ``make cts`` at commit 100ea76,
then ``make signoff`` at commit 10033e7. The stages before the route repair
have the same inputs at both commits.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 110,010 cells without buffers and ties (sign-off's count), 350 fewer
       than the sixth build
   * - tree stage
     - gated groups within +0.341 ns of the ungated mean of 4.896 ns after 6
       rounds; 355 port registers, 3 buffers added and 75 fed from further
       up, arrivals 4.528 to 5.488 ns about a mean of 4.918 ns on the
       placement estimate
   * - global route
     - repair from -2.120 ns to -0.500 ns, TNS -15.3 ns at 19 endpoints
       (sixth build -0.487 ns and -72.6 ns)
   * - detailed route
     - 0 violations; antenna rounds of 5, 2 and 0 nets (7 and 2 diodes)
   * - route repair
     - +0.014 ns setup and +0.013 ns hold on the routed parasitics before it;
       1,164 slew and 45 hold endpoints found, 88 cells added and 1,062
       resized or moved; 129,547 nets routed again to 0 violations; antenna
       rounds of 97, 3 and 0 nets (133 and 5 diodes)
   * - antenna check
     - no antenna net, nothing to do
   * - final
     - fillers, GDS, extraction and views

For a while during the global route's repair the worst endpoint was the
time base's ``out_end[9]``. On the tree stage's database with the placement
estimate that path starts at the correlator's output queue count, crosses
the die on the freeze signal through 17 wire buffers (4.5 ns) and then
passes 18 gates of the time base that choose the next bound from the lag,
with +0.213 ns of slack there. The route repair's list of nets with one pin
holds no clock net, where the sixth build had ``clkbuf_leaf_3_clk`` without
a sink.

Sign-off
--------

``make signoff`` ran the whole sign-off on the final database, without
``--record``; it still wrote its figures to ``runs/signoff.csv``, whose
``segfit`` rows are now this run's:

.. code-block:: text

   PASS  design bench structure equiv coverage mutants gatesim crossings placement grid power
         parasitics slack corners macros constrained exceptions sdc ir rtl routing lvs drc goals
   OPEN  size         fail cells: 1.1001e+05 cells (at most 55500), buffers and ties aside
   FAIL  antenna      fail pending/nets: nothing fails under the pending row
   FAIL  electrical   fail pending/capacitance/*: nothing fails under the pending row
                      fail slew/func/ss_100C_1v60: 52 pins over; worst u_dispatch/wire2988/A 1.119 ns (at most 0.75)
   FAIL  clocks       fail port_skew/func/ss_100C_1v60/clk: 0.50088 ns (at most 0.5),
                           station[3].u_ingest/head_word[31]$_DFFE_PP_/CLK at 5.319, mean 4.818; 1 of 347 port registers over
                      fail slew/func/tt_025C_1v80: 155.65 ps (at most 150); 19 of 13743 pins over
                      fail pending/port_skew/func/tt_025C_1v80/clk, ff_n40C_1v95/clk, shift/ss_100C_1v60/clk:
                           nothing fails under the pending row
   SIGNOFF FAIL segfit (not signed off): 24 passed; failed: antenna, clocks, electrical; open: size

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth build (RTL of commit 985b58a)
     - Seventh build (RTL of commit 6793e15)
   * - setup at ss, hold at ff
     - +0.066 and +0.011 ns
     - +0.172 and +0.049 ns
   * - slew pins at ss, capacitance pins
     - 88, worst 1.913 ns; 2
     - 52, worst 1.119 ns; none
   * - clock pins over 150 ps at tt
     - 38, worst 173.05 ps
     - 19, worst 155.65 ps
   * - ``clk`` port register skew at ss
     - 1.622 ns at 2 of 347
     - 0.501 ns at 1 of 347
   * - antenna nets
     - 1
     - 0
   * - synthesized cells without buffers and ties
     - 110,360
     - 110,010
   * - mutants, coverage of lines and branches
     - 93.3% and 95%; 99.68% and 98.74%
     - 93.3% and 95%; 99.69% and 98.28%
   * - power (workload, tt), IR drop
     - 125.44 mW, 0.39% (estimate)
     - 126.27 mW, 0.39% (estimate)

The rows of the antenna net, the capacitance pins and the port skew at tt,
ff and in shift are removed from ``signoff/pending``, and the others carry
this run's figures. The project's own scripts then passed on the final
database: the scan shift through all nine chains, the four-state
simulation, and ``scripts/check_floorplan.py`` with 44.94% utilization and
13,737 flops on chains of 1,709 to 1,710 and 63.

The port register over the limit is an ingest skid register of station 3,
0.9 ps past 0.5 ns from the mean; the tree stage had put the port registers
within 0.57 ns above their mean on the placement estimate. The slew pins
were not read. Neither late change has been made on this build yet.
