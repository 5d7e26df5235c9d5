Whole sign-off run
==================

The first whole ``signoff run signoff/segfit.toml`` on the routed full-size
design ran on commit 6615c53, on a final database built from a clean build
folder with the repair after routing left out (``make final gds views
ROUTE_REPAIR=0``). The flow's own final report on that database read, at
ss_100C_1v60 and ff_n40C_1v95 with extracted parasitics:

.. code-block:: text

   worst slack max -0.281   tns max -6.618
   worst slack min -0.053   tns min -0.632

Result
------

.. code-block:: text

   PASS  lock design size bench structure coverage equiv placement mutants
         gatesim grid crossings parasitics macros corners power constrained
         exceptions sdc rtl ir routing lvs drc goals
   N/A   frozen rebuilt levels faults record
   FAIL  antenna      0 of 1 items passed
   FAIL  electrical   11 of 19 items passed
   FAIL  slack        42 of 45 items passed
   FAIL  clocks       13 of 16 items passed

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.60497 ns (at least 0),
        u_correlator/update_rank[22]$_DFF_P_/Q to u_correlator/g_entry[1].g_station[0].slot_gate/gate/GATE;
        90 of 27250 endpoints miss, by 22.94 ns in all
   fail hold/func/ff_n40C_1v95: -0.011358 ns (at least 0),
        u_correlator/g_engine[0].head_entry[2]$_DFF_P_/Q to u_correlator/update_rank[37]$_DFF_P_/D
   fail slew/func/ss_100C_1v60: 1106 pins over; worst station[0].u_late/u_ram/u_macro/din0[15] 1.891 ns (at most 0.75)
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_correlator/g_entry[7].g_station[2].slot[16]$_DFF_P_/Q 112.9 fF (at most 102.5)
   fail port_skew/func/ss_100C_1v60/clk: 0.63458 ns (at most 0.5),
        station[0].u_ingest/head_word[26]$_DFFE_PP_/CLK at 4.171, mean 4.805; 2 of 347 port registers over
   fail slew/func/tt_025C_1v80 (clocks): 1276.8 ps (at most 150), u_ring/ring_dout$_DFF_P_/CLK; 200 of 13452 pins over
   fail nets (antenna): clknet_3_5_0_u_correlator/g_engine[3].head_clk on met1 (ratio 427.55, at most 400.00)

Diagnosis
---------

Setup and hold are the misses that the repair after routing is written for.
On the same database that stage's own repair read -0.281 ns and reached
+0.006 ns of setup and +0.021 ns of hold, with 141 slew violations fixed.
Sign-off reads the setup 0.32 ns worse than the flow's final report. The
difference has not been traced yet. Every worst path ends on a correlator
slot clock gate, as after the clock tree.

Most of the slew misses sit on long nets into the SRAM data inputs and on
the antenna diodes that global routing hung on those nets. The clock slew
miss is one ``ring_clk`` leaf net, ``clknet_3_3_0_ring_clk``, which carries
66 diodes for 9 clock pins. The remaining antenna net is a ``clk`` leaf net
that the detailed route's three antenna rounds did not mend.

The port register skew miss is two station 0 input registers that sit on an
early leaf of the tree, 0.63 ns ahead of the mean of the 347 port
registers.

Not run or not seen
-------------------

The run took 1 hour 41 minutes, about 80 of them in DRC (236 KLayout
rules, no violation). It ended in SIGNOFF FAIL because the pending list was
still empty; the misses above now stand in ``signoff/pending``. The run was
made with ``--record`` and wrote ``runs/signoff.csv``.

Power over the workload was 122.4 mW, 65.9 mW of it in the SRAMs, whose
figures come from the specification's analysis values; static IR drop was
0.39% on VDD and 0.37% on VSS. Both are estimates for that reason.

The repair after routing stopped twice on this database (DRT-1231, see the
routing record), so no run was made on a repaired database.

Second whole run, after the repair after routing
------------------------------------------------

The second whole run read the first build's routed database after the full
repair, the second repair round on touched nets and one antenna round
(scripts of commit e89cf53; the antenna round's route had stalled at 1,348
violations, runs/flow-route.rst), finished by the flow's final stage and
GDS in a build folder of its own, with ``signoff run signoff/segfit.toml -D
build=FOLDER -j 6`` and no ``--record``. It shared the machine with a
detailed route and the third build.

.. code-block:: text

   FAIL  slack        44 of 47 items passed
         fail setup/func/ss_100C_1v60: -0.35208 ns (at least 0), u_correlator/update_rank[1]$_DFF_P_/Q
              to u_correlator/g_entry[1].g_station[1].slot_gate/gate/GATE; 5 of 27250 endpoints miss, by 0.9441 ns in all
         fail pending/hold/func/ff_n40C_1v95: nothing fails under the pending row ...: remove the row
   OPEN  electrical   7 of 19 items passed
         fail slew/func/ss_100C_1v60: 250 pins over; worst ANTENNA_5174/DIODE 3.875 ns (at most 0.75)
         fail capacitance/func/ss_100C_1v60: 7 pins over; worst u_dispatch/wire10943/X 212.5 fF (at most 81.49)
   OPEN  clocks       13 of 16 items passed
         fail port_skew/func/ss_100C_1v60/clk: 0.64122 ns (at most 0.5), station[0].u_ingest/head_word[26]$_DFFE_PP_/CLK at 4.162, mean 4.803
         fail slew/func/tt_025C_1v80: 969.22 ps (at most 150), u_ring/ring_dout$_DFF_P_/CLK; 176 of 13452 pins over
   OPEN  antenna      0 of 1 items passed
         fail nets: 19 nets break an antenna rule: clk on met4 at clkbuf_regs_0_clk/A (ratio 1150.60, at most 400.00),
              ring_clk on met4 at clkbuf_0_ring_clk/A (ratio 962.05, at most 400.00), ...

Lock, design, size, structure, bench, equiv, coverage, crossings, placement,
grid, gatesim, mutants, macros, parasitics, corners, rtl, power,
constrained, exceptions, sdc and ir passed. The run did not end: after these
verdicts the kernel killed the command out of memory, with 15.6 GB resident,
while a detailed route and an antenna round of about 9 GB each and CI ran
beside it:

.. code-block:: text

   Out of memory: Killed process 29274 (python3) total-vm:19810856kB, anon-rss:15572648kB

So routing, DRC, LVS, goals and the remaining checks of this run have no
verdict, and this database's DRC and LVS are not judged. A whole run needs
the machine's memory to itself beside at most one route. Hold at ff_n40C_1v95 passes with
a worst slack of +0.0128 ns, so both hold rows left the open items.

.. list-table::
   :header-rows: 1

   * - Class
     - first run (6615c53, no repair)
     - second run (after the repair)
   * - setup, ss_100C_1v60
     - -0.605 ns, 90 endpoints, TNS -22.94 ns
     - -0.352 ns, 5 endpoints, TNS -0.944 ns
   * - hold, ff_n40C_1v95
     - -0.011 ns, 1 endpoint
     - +0.013 ns
   * - slew pins at ss, tt, ff
     - 1,106, 87, 69
     - 250, 42, 34
   * - capacitance pins at ss
     - 1
     - 7
   * - clock pin slew at tt
     - 200 pins, 1,276.8 ps
     - 176 pins, 969.2 ps
   * - port register skew
     - 0.635 ns, 2 of 347
     - 0.641 ns, 1 of 347
   * - antenna nets
     - 1
     - 19

The worst slew pins are diodes that the antenna round placed on long nets
after the last repair, and the capacitance misses are repair buffers whose
nets that round rerouted. Both classes therefore need the repair after the
antenna round, or diodes with slew margin, not another repair before it.
The clock classes are unchanged in kind, since this database keeps the first
build's tree. Two of the antenna nets are the clock roots, which keep no
diode by design and have nothing else to mend them yet.

Whole run on the fourth build
-----------------------------

``signoff run signoff/segfit.toml -D build=build/segfit --record -j 3``
(its own output folder) ran on the fourth build's final database, made by
``make final`` and ``make handoff`` at commit 15abda1: the repair after
routing once, with its antenna rounds in its own session, and no second
round. The groups as they finished:

.. code-block:: text

   PASS  design size structure equiv bench crossings placement coverage lvs power
         grid parasitics corners exceptions constrained sdc drc ir gatesim macros
         rtl routing mutants goals
   FAIL  antenna      1 of 2 items passed
           fail pending/nets: nothing fails under the pending row segfit:antenna:nets: remove the row
   FAIL  electrical   15 of 20 items passed
           fail pending/capacitance/*: nothing fails under the pending row
           fail slew/func/ss_100C_1v60: 31 pins over; worst station[2].u_ped/wire6428/A 1.328 ns (at most 0.75)
   OPEN  slack        44 of 45 items passed
           fail setup/func/ss_100C_1v60: -0.070857 ns, u_correlator/output_queue/count[0] to u_timebase/reach_sum[1]; 10 of 27247 endpoints miss, by 0.2582 ns in all
   FAIL  clocks       12 of 16 items passed
           fail port_skew/shift/ss_100C_1v60/ring_clk: 1.6366 ns (at most 1.5), u_ring/ring_dout at 3.702, mean 2.066
           fail port_skew/func/ss_100C_1v60/clk: 0.57106 ns (at most 0.5), station[0].u_late/u_ram/rd_data[30] at 4.427, mean 4.998
           fail slew/func/tt_025C_1v80: 321.66 ps (at most 150), u_ring/wait_count[4]; 79 of 13452 pins over

The IR drop reads 0.39% on VDD and 0.38% on VSS. The setup figure and TNS
equal the flow's final report on the same database (-0.071 ns, -0.258 ns).
Against the whole run on the first build's repaired database, setup went
from -0.352 ns at 5 endpoints to -0.071 ns at 10, slew from 250 pins to 31,
capacitance from 7 pins to none, clock pin slew from 176 pins to 79, and the
antenna nets from 19 to none; DRC and LVS pass on this database too. The
misses now are the output queue's paths across the die, the slew that the
route after the repair leaves and no second round repairs, the clock tree's
leaf slew, and the two port registers above. The capacitance and antenna
rows were taken out of the open items. The run ended:

.. code-block:: text

   figures: bench_cycles_per_candidate=4 synth_cells=1.1338e+05 die_area_um2=7.6057e+06 cell_area_um2=1.2512e+06
            wire_length_um=6.3883e+06 power_mw=124.08 setup_slack_ns=-0.070857 hold_slack_ns=0.022943
   SIGNOFF FAIL segfit (not signed off): 24 passed; failed: antenna, clocks, electrical; open: slack;
            not applicable: lock, frozen, rebuilt, levels, faults, record

The antenna group failed only on its pending row, which is now removed.
``runs/signoff.csv`` is this run's ``--record`` output. Sign-off listed
its ``record`` check as not applicable; why was not looked into.

Whole run on the fifth build
----------------------------

``make signoff`` ran in a clean clone of commit 564fa31 (fast-forwarded to
commit 2b2e605 while its route ran, with no change to any file that revision
A's stages read), in a build folder whose stages up to placement had been
made by the same make from commit 4d4295f with the same inputs. It built
the tree, global and detailed routing, the repair after routing with its
antenna rounds, the final stage, GDS and views, and then started
``signoff run signoff/segfit.toml --record``. The clone lay outside the
project's own folder, so the ``lock`` group read no lock file and reported
itself not applicable. The groups as they finished:

.. code-block:: text

   PASS  design size bench structure antenna equiv coverage gatesim mutants grid crossings placement
         parasitics corners macros power constrained exceptions sdc rtl ir lvs routing
   FAIL  electrical   11 of 19 items passed
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst station[3].u_late/u_ram/u_macro/dout1[3] 45.45 fF (at most 27.56)
           fail slew/func/ss_100C_1v60: 72 pins over; worst station[3].u_builder/_10511_/A 1.075 ns (at most 0.75)
   FAIL  slack        45 of 46 items passed
           fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row
   FAIL  clocks       13 of 17 items passed
           fail pending/port_skew/shift/ss_100C_1v60/ring_clk: nothing fails under the pending row
           fail port_skew/func/ss_100C_1v60/clk: 0.58123 ns (at most 0.5), station[0].u_ingest/correct_layer[1]$_DFF_P_/CLK at 4.132, mean 4.714; 2 of 347 port registers over
           fail slew/func/tt_025C_1v80: 197.56 ps (at most 150), u_correlator/g_entry[3].g_station[2].slot[37]$_DFF_P_/CLK; 51 of 13452 pins over

Setup now passes at every corner: the worst endpoint at ss_100C_1v60 is a
correlator slot gate enable at +0.081 ns, and hold at ff_n40C_1v95 reads
+0.042 ns. The ``ring_clk`` port registers pass in the shift mode, since
``u_ring/ring_dout`` no longer runs behind a row of slew buffers. Both
pending rows were removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth build (commit 15abda1)
     - Fifth build (commit 564fa31)
   * - setup at ss
     - -0.071 ns, 10 endpoints
     - +0.081 ns
   * - hold at ff
     - +0.023 ns
     - +0.042 ns
   * - slew pins at ss
     - 31, worst 1.328 ns
     - 72, worst 1.075 ns
   * - capacitance pins
     - 0
     - 1 (an SRAM read data pin, 45.45 fF)
   * - clock pins over 150 ps at tt
     - 79, worst 321.7 ps
     - 51, worst 197.6 ps
   * - ``clk`` port register skew
     - 0.571 ns at 1 of 347
     - 0.581 ns at 2 of 347
   * - ``ring_clk`` port register skew (shift)
     - 1.637 ns
     - passes

Of the 70 pins in the slow corner's own slew report (sign-off counts 72),
41 are antenna diodes, eleven of them on one net and eleven on another, and
four are ``clk`` leaf buffer
inputs of the tree builder's own trunk (``clkbuf_leaf_474`` to ``479``,
0.778 to 0.803 ns), which the tree stage's estimate had put at about
0.72 ns. The clock pins over 150 ps at tt are correlator and engine
registers, although the tree stage's estimate read none over it: the
routed leaves are slower than the estimate by more than the step's margin.
The nets behind the slew and capacitance pins and the early port registers
were not yet read. DRC then passed (3 of 3 items, 47 minutes), and the run
ended:

.. code-block:: text

   figures: bench_cycles_per_candidate=4 synth_cells=1.1338e+05 die_area_um2=7.6057e+06 core_area_um2=7.4858e+06
            cell_area_um2=1.2521e+06 wire_length_um=6.3724e+06 power_mw=123.62 period_ns=12.475
            setup_slack_ns=0.081299 hold_slack_ns=0.041523
   SIGNOFF FAIL segfit (not signed off): 25 passed; failed: slack, clocks, electrical;
            not applicable: lock, frozen, rebuilt, levels, faults, record

The slack group failed only on its pending row, now removed. The segfit
rows of ``runs/signoff.csv`` are this run's ``--record`` output (the rows
of the two changes are those of their runs on the fourth build). The
project's own scripts then ran on the final database from the same make:
the scan shift passed through all nine chains (1,672 to 1,673 and 63
flops), the four-state simulation passed, and ``scripts/check_floorplan.py``
passed all 23 items.

Whole run on the sixth build
----------------------------

The sixth build is the first layout of the RTL of commit 985b58a
(runs/flow-sixth.rst). ``make signoff`` ran in a clean clone outside the
project's folder, so ``lock`` again read no lock file. The clone was brought
to commit cac529f for the antenna check stage, whose route was given up, so
the repair's database with one antenna net went on to the final stage.
The sign-off ran with the bench of that commit, whose ``timebase`` run
holds the shared-base phases:

.. code-block:: text

   PASS  design bench structure crossings equiv placement coverage gatesim mutants grid
         parasitics slack corners macros power rtl exceptions constrained sdc ir routing lvs drc goals
   OPEN  size         1 of 2 items passed
   OPEN  electrical   13 of 19 items passed
           fail slew/func/ss_100C_1v60: 88 pins over; worst u_correlator/_15304_/A 1.913 ns (at most 0.75)
           fail capacitance/func/ss_100C_1v60: 2 pins over; worst u_correlator/_15303_/Y 172.9 fF (at most 130.9)
   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: late_push_data[82] on met1 at
                station[2].u_late/write_addr[0]$_DFF_P_/SCD (ratio 591.26, at most 400.00)
   FAIL  clocks       10 of 16 items passed
           fail port_skew/func/ss_100C_1v60/clk: 1.622 ns (at most 0.5),
                u_correlator/g_entry[1].g_station[0].slot[21]$_DFF_P_/CLK at 6.407, mean 4.785; 2 of 347 port registers over
           fail port_skew/func/tt_025C_1v80/clk: 0.85725 ns (at most 0.5), the same register
           fail port_skew/func/ff_n40C_1v95/clk: 0.56409 ns (at most 0.5), the same register
           fail port_skew/shift/ss_100C_1v60/clk: 1.622 ns (at most 1.5), the same register
           fail slew/func/tt_025C_1v80: 173.05 ps (at most 150), u_correlator/g_entry[1].g_station[0].slot[7]$_DFF_P_/CLK; 38 of 13707 pins over
   SIGNOFF FAIL segfit (not signed off): 24 passed; failed: antenna, clocks; open: size, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth build (RTL of commit 9cce355)
     - Sixth build (RTL of commit 985b58a)
   * - setup at ss
     - +0.081 ns
     - +0.066 ns (an SRAM read capture of station 3)
   * - hold at ff
     - +0.042 ns
     - +0.011 ns
   * - slew pins at ss
     - 72, worst 1.075 ns
     - 88, worst 1.913 ns
   * - capacitance pins
     - 1 (an SRAM read data pin)
     - 2 (correlator gates)
   * - clock pins over 150 ps at tt
     - 51, worst 197.6 ps
     - 38, worst 173.05 ps
   * - ``clk`` port register skew
     - 0.581 ns at 2 of 347
     - 1.622 ns at 2 of 347
   * - antenna nets
     - 0
     - 1
   * - mutants, control mutants
     - 93.3% and 95%
     - 93.3% and 95% (survivors 4, 26 and 99)
   * - power (workload, tt), IR drop
     - 123.62 mW
     - 125.44 mW, 0.39% (estimate)

The late port register is the first flop of scan chain 7, in a correlator
slot group. It is a port register because its scan input comes from
``scan_in[7]``, which the tree stage's port balance does not count among
its inputs. Its clock passes the slot gate, two leaves of the gated tree
and then a copy of a leaf driver followed by four ``clkbuf_16`` in a row,
each driving only the next, which add 0.83 ns at ss. The tree stage's slew
step gives a lone sink a buffer halfway along its wire. A rerun of the tree
stage from the same placement, with a print in that step, showed the slew
read at such a sink unchanged after each new buffer (0.214 ns at
``engine[3].u_engine/res[82]`` in four rounds), so the step buffered the
same sink again in every round. That rerun did not reproduce the sixth
build's tree exactly (64 against 87 buffers split off in the first slew step), so the tree stage is
not repeatable from run to run at 4 threads.

The two worst slew pins and both capacitance pins lie on two-pin correlator
nets whose parasitics carry 171 fF and 136 fF of wire for pins 163 um and
127 um apart. That points to detours of the order of a millimetre in the
route after the repair, which routes every signal wire again and is not
followed by a further repair. The routes themselves were not read.

This run's ``--record`` rows for segfit went to ``runs/signoff.csv``, where
the seventh build's run has since replaced them. The
project's own scripts ran on the final database by hand, since the make
that would have run them started the antenna check stage again (the
database that the stage hands on unchanged kept its source's date, mended
at commit 7ab52be).
The scan shift passed through all nine chains (1,704 to 1,705 and 63
flops), the four-state simulation passed, and ``scripts/check_floorplan.py``
passed all 23 items (44.98% utilization on the floorplan, less the
keep-out).
