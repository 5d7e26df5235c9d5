Routing
=======

Global routing on met1 to met4 runs in ``flow/global_route.tcl`` with layer
adjustments of 0.45, 0.35, 0.10 and 0.10, followed by repair on routed
parasitics and antenna repair. Detailed routing, with further antenna rounds,
runs in ``flow/detail_route.tcl``. Both use 8 threads.

Placement density 0.55
----------------------

The first global route, on the clock tree database of commit 751683e, spent
23 minutes in pin access on 4 threads and then over 60 minutes in the
router's extra iterations without clearing its overflow. The router kept
removing the non-default rule of the correlator's slot clock nets to make
room:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_correlator\/g_entry\[3\].g_station\[1\].slot_clk
   [INFO GRT-0102] Start extra iteration 69/100

The run was stopped. Cell area per 100 um bin on that database showed the
correlator at 0.68 to 0.78 of its area, with the slot comparators of the RTL
change and the repair buffers on top of the 0.55 that global placement had
aimed for, and the engines at 0.68 to 0.73:

.. code-block:: text

   bin x 2600 y 1300  density 0.78  u_correlator 657 cells
   bin x 2700 y 1300  density 0.76  u_correlator 560 cells
   bin x 1900 y 1100  density 0.73  engine[0]    449 cells

The core holds about a quarter of its free area in cells, so the global
placement density was lowered to 0.45. The placed design then peaks at 0.59
(engine 0), and placement repair ends at -0.018 ns on functional paths, as
before.

Placement density 0.45
----------------------

On the tree of the new placement, pin access took 12 minutes on 8 threads
and the router cleared its overflow in 12 minutes 44 seconds:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            739471        297166           40.19%             0 /  0 /  0
   met2            803923        288416           35.88%             0 /  0 /  0
   met3            856733        247252           28.86%             0 /  0 /  0
   met4            544080         73025           13.42%             0 /  0 /  0
   Total          2944207        905859           30.77%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 8525936 um
   worst slack max -1.962   worst slack min -0.133

A short probe of three extra iterations without pin access had shown where
the overflow came from before it cleared: 528 of 583 overflowing edges were
gcells of zero capacity over the SRAMs, where nets to the pedestal read ports
and buffer write ports in the south stacks first crossed the buffer macros,
and five were horizontal edges over the correlator.

The repair that follows stopped in incremental routing on a clock net:

.. code-block:: text

   [ERROR GRT-0183] Net clknet_0_u_correlator\/g_entry\[6\].g_station\[0\].slot_clk: heap underflow during 3D maze routing.

The stage now takes the clock tree's non-default rules off every net before
routing, and was run again (commit 7eb31a3, 55 minutes on 8 threads). Slew
repair on routed parasitics fixed all 713 slew and 16 capacitance violations
(668 resized, 160 buffers), setup repair took TNS from -166 to -12.8 ns over
895 endpoints, and antenna repair inserted 874 diodes:

.. code-block:: text

   [INFO GRT-0012] Found 1237 antenna violations.
   [INFO GRT-0015] Inserted 874 diodes.
   [WARNING GRT-0243] Unable to repair antennas on net with diodes.
   [INFO ANT-0002] Found 8 net violations.
   worst slack max -1.692   tns max -11.956   (global-route parasitics)
   worst slack min -0.106   tns min -0.272

Without the seven ``scan_en`` to ``scan_out`` paths the worst setup path is
-0.224 ns, into a correlator slot gate. The stage ends with 621 slew and 11
capacitance violations, which the slew repair at its start had cleared, so
the setup repair or the diodes made them again; 61 are on the correlator's
slot registers and 15 on buffer write data (``din0`` of station 1's buffer,
up to 5.25 ns). They are left for a repair on the routed and extracted
database, with the 8 antenna nets that the diodes did not mend.

Detailed routing
----------------

Detailed routing of that database (make detail-route, 8 threads) spent 12
minutes in pin access and 25 minutes in its first pass, which left 74,893
violations, most of them met1 shorts and spacing:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 74893.
   Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
   Cut Spacing          0     93      0      1      0      5      0      1      0
   Metal Spacing        0      0  11636      0   2693      0   3466      0     40
   Min Hole             0      0     22      0      2      0      0      0      0
   NS Metal             0      0      0      0      0      0      2      0      0
   Recheck            144      0   6248      0   2977      0   1744      0    432
   Short                0     15  32713     20   3624      3   8712      5    295
   Total wire length = 6413392 um.
   Total wire length on LAYER met1 = 2192064 um.

A third of the wire is on met1, which also carries the rails and most pins.
The count then fell in every pass, and the tenth pass ended clean, after
1 hour 45 minutes of detailed routing (12 hours 36 minutes of CPU):

.. code-block:: text

   pass   violations   elapsed
      1       74,893     25:28
      2       36,902     26:43
      3       35,154     24:22   (22,845 met1 shorts, 7,313 met1 spacing)
      4        5,348     20:24
      5          651      4:02
      6          182      2:37
      7          103      1:14
      8           28      0:37
      9            1      0:01
     10            0      0:00
   [INFO DRT-0198] Complete detail routing.

The antenna check that follows found 159 nets (173 pins) over the ratio, and
the first repair round inserted 278 diodes and started routing again:

.. code-block:: text

   [INFO ANT-0002] Found 159 net violations.
   [INFO ANT-0001] Found 173 pin violations.
   [INFO GRT-0015] Inserted 278 diodes.

The first pass of that route left 7,028 violations around the new diodes.
That session ended before the round did, and no routed database was
written. The stage was run again from the same global route (unchanged scripts
of commit 7eb31a3, 8 threads). It repeated the ten passes figure for
figure, then took two antenna rounds:

.. code-block:: text

   round   antenna nets   diodes   pin access   passes   violations by pass
       1            159      278        10:35        5   7,028  1,646  1,337  124  0
       2              3        5        12:08        9   264  44  22  9  8  8 ... 0
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

Each round starts with a pin access of the whole design again, so a round
costs about 25 minutes however few diodes it adds. The stage took 2 hours
47 minutes and wrote a database with no router violation and no antenna
violation. The route repair stage keeps to one antenna round for that
reason.

Rebuild on 12 threads
---------------------

Every stage was built again from a clean build folder on commit c866530,
with the routing stages on 12 threads. Placement, the clock tree and global
routing repeated their earlier figures closely (clock tree: setup -1.541 ns on
the seven ``scan_en`` to ``scan_out`` paths, TNS -7.733 ns, hold +0.038 ns;
global route: 0 overflow, 8.40 m of wire). Global routing's antenna repair
counts the new gate areas of the SRAM inputs, so it found 1,639 violations
and took five rounds and 5,005 diodes to reach 6 nets:

.. code-block:: text

   [INFO GRT-0012] Found 1639 antenna violations.
   [INFO GRT-0015] Inserted 3225 diodes.
   ...
   [INFO GRT-0015] Inserted 171 diodes.
   [INFO ANT-0002] Found 6 net violations.
   worst slack max -1.695   tns max -9.843   worst slack min -0.003

Detailed routing took 10 minutes 30 seconds in pin access and 1 hour 13
minutes in nine passes to reach zero violations (12 hours 22 minutes of
CPU), against 1 hour 45 minutes on 8 threads. The antenna rounds then
needed all three that the stage allows:

.. code-block:: text

   round   antenna nets   diodes   violations by pass
       1            163      264   7,010  1,430  1,023  71  6  1  1  0
       2              6       16   307  74  53  4  4  0
       3              1        1   10  0
   [INFO ANT-0002] Found 1 net violations.

The stage took 2 hours 16 minutes and wrote a database with no router
violation, 6.37 m of wire, and one antenna violation left on a clock net
(``clknet_3_5_0_u_correlator/g_engine[3].head_clk``, a partial side-area ratio
of 427.55 against 400 at a ``sdfxtp_1`` clock pin). The repair stage's
antenna round is the next chance to mend it.

Repair after routing
--------------------

The route repair stage reads the routed database, repairs slew, setup and
hold on extracted parasitics, legalizes the new and resized cells with the
others locked, and routes again the nets whose pins changed. Its first runs
extracted the parasitics in the same session. The router then stopped on
160 nets whose wires it read as non-orthogonal:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(...) end=(...), layer 2

``extract_parasitics`` rewrites the router's patches in the database, so the
extraction now runs in a session of its own (``flow/route_extract.tcl``) and
the repair reads its SPEF. On that database the repair read and did:

.. code-block:: text

   before repair       setup -0.461 ns   hold -0.186 ns   (routed, extracted)
   repair_design       147 slew, 2 fanout, 2 capacitance fixed (133 resized, 4 buffers)
   repair_timing       setup WNS -0.234 (19 endpoints) to +0.011
   repair_timing -hold 30 endpoints, 27 buffers, to +0.021
   route repair: 628 nets routed again

The route of those nets then stopped in pin access:

.. code-block:: text

   [ERROR DRT-1231] Pin u_timebase/bx_low[4]$_DFFE_PN0P_/RESET_B does not have access point.

That flop had not changed, but a resized cell beside it took another pin
access pattern, and the flop's old wire blocked its pin. The stage now also
removes the wires of every net of the cells within 10 um of a new or moved
cell, in the same and the adjacent rows (3,725 nets beside 174 cells in that
run), and if the router still stops with DRT-1231 it frees the named pin's
neighbourhood the same way and routes again, at most three more times. That
session ended during the route, so the outcome of the change was not seen
there.

On the rebuilt database (commit 6615c53) the repair read and did:

.. code-block:: text

   before repair       setup -0.281 ns   hold -0.053 ns   (routed, extracted)
   repair_design       141 slew, 1 fanout, 1 capacitance (127 resized, 9 buffers)
   repair_timing       setup 60 endpoints, -0.281 to +0.006
   repair_timing -hold 43 endpoints, 53 buffers, to +0.021
   route repair: 647 nets routed again
   route repair: 3832 nets beside 191 new or moved cells routed again

Its route then stopped twice in the same place, 7 minutes into the first
pass, with 11,450 violations open:

.. code-block:: text

   [ERROR DRT-1231] Pin engine\[0\].u_engine/hit_first$_DFF_PN0_/RESET_B does not have access point
   Error: route_repair.tcl, 163 DRT-1231

The retry found no pin to free. The database names the instance exactly as
the log writes it (``findInst`` on that name returns it, tried on the routed
database), so the cause is that the error line had not yet been written to
the log file when the script read it. The retry needs the pin's name from
somewhere other than the buffered log. The final database is built without
the repair until then (``make final ROUTE_REPAIR=0``).

The retry now takes the router's messages with ``tee`` (commit 46ec135). On
the third run it found the pin, freed 25 nets beside it and routed again:

.. code-block:: text

   [ERROR DRT-1231] Pin engine\[0\].u_engine/hit_first$_DFF_PN0_/RESET_B does not have access point
   route repair: 25 nets beside 1 new or moved cells routed again

That route did not converge. The count fell from 29,206 to 11,450 in six
passes and then stayed at exactly 11,450 for 58 more, each pass taking
14 seconds, so the router was no longer working on them. The run was
stopped. The same count had stood at 80% of the first pass of the first
run. They are shorts and spacing on every layer:

.. code-block:: text

   Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
   Cut Spacing          4      0      0      0      0      0      0      0
   Metal Spacing        0    985      0    558      0    461      0      5
   Min Hole             0      4      0      0      0      0      0      0
   Short                0   4170      5   2011      1   2874      1    371

The markers were not read one by one. A count that the router leaves alone
points at shapes that it does not rip up, such as the wires of nets that
the stage did not free where they pass over a new or moved cell. The next
attempt frees every net whose wires cross such a cell, or removes every
signal wire and routes again from the guides, which the detailed route stage
does in about 1 hour 25 minutes on 12 threads.


Route repair on the kit's extraction
------------------------------------

Sign-off read the worst setup path 0.32 ns worse than the flow's final
report on the same database (-0.605 against -0.281 ns, commit 6615c53). Both
timers were set side by side on that database, in one session with the slow
corner alone and the functional constraints: with the flow's parasitics the
worst clock-gate path read -0.201 ns, with sign-off's -0.605 ns. Data arrival
differed by 0.50 ns and the capture clock by 0.10 ns, so the whole difference
lies in the parasitics. The flow extracted with the platform's rules, while
sign-off extracts the slow corner with the kit's maximum-RC rules and the fast
corner with the minimum-RC rules, and sets the cut resistances that the
technology LEF leaves out (9.3, 4.5, 3.41, 3.41 and 0.38 ohm from mcon to
via4, as in the kit's Magic technology file). A fit of extracted wire to
routed length over 47,834 nets gives about 1.7 ohm/um on met1 and met2 at the
maximum corner against the platform's 0.89, and 3.41 ohm a via3 cut against
its 0.38.

The flow now extracts each corner in a session of its own with the kit's
rules and cut resistances (``flow/extract.tcl``), the repair after routing
reads both, and the final reports and views are written one corner a session.
On the routed database of commit 6615c53 the repair session then read exactly
what sign-off had read:

.. code-block:: text

   worst slack max -0.605            (sign-off: -0.605, ss)
   worst slack min -0.020            (sign-off: -0.011, ff)

The 20 worst setup endpoints of sign-off, against the flow's final report on
the same database before the change (``scripts/compare_ends.py``):

.. code-block:: text

   endpoint                                                 sign-off flow     flow - sign-off
   u_correlator/g_entry[1].g_station[0].slot_gate/gate/GATE   -0.605   -0.201   +0.404
   u_correlator/g_entry[1].g_station[3].slot_gate/gate/GATE   -0.521   -0.144   +0.377
   u_correlator/g_entry[5].g_station[1].slot_gate/gate/GATE   -0.479   -0.058   +0.421
   u_correlator/g_entry[2].g_station[1].slot_gate/gate/GATE   -0.473   -0.094   +0.379
   u_timebase/reach_sum[1]$_DFFE_PN0P_/D                      -0.456   -0.281   +0.175
   u_timebase/bx_now[10]$_DFFE_PN0P_/D                        -0.455   -0.230   +0.225
   u_timebase/bx_now[11]$_DFFE_PN0P_/D                        -0.450   -0.225   +0.225
   u_timebase/reach_top[2]$_DFFE_PN0P_/D                      -0.413   -0.214   +0.198
   u_timebase/bx_low[3]$_DFFE_PN0P_/D                         -0.397   -0.189   +0.207
   u_timebase/reach_top[7]$_DFFE_PN0P_/D                      -0.390   -0.200   +0.190
   u_timebase/bx_low[10]$_DFFE_PN0P_/D                        -0.381   -0.177   +0.204
   u_timebase/reach[8]$_DFFE_PN0P_/D                          -0.376   -0.173   +0.203
   u_correlator/g_entry[5].g_station[3].slot_gate/gate/GATE   -0.373    0.115   +0.488
   u_timebase/reach_sum[0]$_DFFE_PN0P_/D                      -0.361   -0.185   +0.176
   u_timebase/reach[0]$_DFFE_PN0P_/D                          -0.359   -0.185   +0.175
   u_timebase/reach_top[4]$_DFFE_PN0P_/D                      -0.350   -0.137   +0.213
   u_timebase/reach_top[5]$_DFFE_PN0P_/D                      -0.350   -0.125   +0.224
   u_timebase/reach_top[11]$_DFFE_PN0P_/D                     -0.349   -0.154   +0.195
   u_timebase/reach[1]$_DFFE_PN0P_/D                          -0.348   -0.184   +0.164
   u_timebase/reach_low[1]$_DFFE_PN0P_/D                      -0.345   -0.117   +0.228

After the change, the final report of the same database (``flow/extract.tcl``
and ``flow/final_report.tcl`` of commit d3c6eac, run on the final database of
commit 6615c53) reads every one of those 20 endpoints as sign-off does, to
the picosecond, and the same totals:

.. code-block:: text

   largest difference 0.000 ns over 20 endpoints; 0 not among the flow's worst endpoints
   worst slack max -0.605
   tns max -22.941                   (sign-off: -22.94)

Hold at ff_n40C_1v95 agrees the same way, with the fast corner alone in the
session; the 10 worst hold endpoints of sign-off all read within 0.000 ns:

.. code-block:: text

   u_correlator/update_rank[37]$_DFF_P_/D                      -0.011   -0.011   -0.000
   u_correlator/update_rank[47]$_DFF_P_/D                       0.002    0.002   +0.000
   u_correlator/g_entry[1].g_station[2].slot[52]$_DFF_P_/SCD    0.002    0.002   +0.000

The repair session, which loads both corners, read hold at -0.020 ns on the
same database, 9 ps below sign-off, so a repair there errs on the safe side.
The hold margin of the repairs derives from the first build: global routing
repaired hold with a margin of 0.03 ns (its final report read -0.003 ns), and
sign-off read -0.011 ns after detailed routing. The margin of global routing
and of the repair after routing is that 0.03 ns plus twice the miss, 0.05 ns.

The repair on these parasitics found and did (commit a2ab13b):

.. code-block:: text

   route repair: 253 diodes removed from clock nets
   [INFO RSZ-0034] Found 1900 slew violations.
   [INFO RSZ-0039] Resized 1702 instances.
   [INFO RSZ-0038] Inserted 54 buffers in 359 nets.
   [INFO RSZ-0094] Found 93 endpoints with setup violations.
       final |  0 | 34 | 0 | 1 | 9 | +0.0% | 0.064 | ...
   [INFO RSZ-0046] Found 72 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 81 hold buffers.
   route repair: 124403 nets routed again

Setup reached +0.064 ns and hold +0.050 ns on its own estimate. The clock-gate
enables needed only 34 upsized cells once the repair saw the real wire: the
worst path had carried a ``nand2_1`` into 88 fF at 1.41 ns of slew. Every
signal wire was then routed again from the guides, and the router converged
as the first detailed route had:

.. code-block:: text

   pass          0       1       2      3     4     5    6   7   8   9
   violations  76,179  40,584  38,453  6,721  460  129  24   1   1   0
   minutes      28.7    25.7    16.9   15.0   4.1   1.5  0.5  0.2 0.1 1.9

That took 1 h 35 min on 12 threads, beside other runs. The antenna check
then found 124 nets, and ``repair_antennas`` crashed in the same session:

.. code-block:: text

   [INFO ANT-0002] Found 124 net violations.
   Signal 11 received
    2# odb::dbInst::getBBox()
    3# grt::RepairAntennas::setDiodeLoc(...)

The diodes had been destroyed after incremental global routing started, so
the router's record still pointed at them. No database had been written, so
the route was lost. The stage now removes the clock diodes before
incremental routing starts, writes the routed database (``5_3_route.odb``),
and runs the antenna round in a session of its own (``flow/route_antennas.tcl``,
commit 25781cf). This version of the stage has not been run yet, so neither the
repaired database nor a sign-off run on it exists.

Moving long nets to met3 and met4
---------------------------------

In the first build a third of all wire lay on met1 and met4 carried 13%
(``5_1_grt.log``: met1 38.8%, met2 34.2%, met3 29.1%, met4 13.6% of their
capacity), and 1,639 antenna violations after global routing led to 5,005
diodes. Two changes were tried on the clock-tree database of commit 6615c53,
global routing alone, 2 threads each:

.. code-block:: text

   adjustments met1-met4    option               met1    met2    met3    met4   setup   outcome
   0.45 0.35 0.10 0.10      (first build)        38.8%   34.2%   29.1%   13.6%  -1.636
   0.45 0.35 0.10 0.10      -resistance_aware    39.0%   34.2%   29.0%   12.9%  -1.585  converged
   0.70 0.60 0.10 0.10      -                      -       -       -       -      -     overflow after 16 extra iterations, stopped

Resistance-aware layer assignment moved no wire upwards, and removing a
further quarter of met1 and met2 left global routing with overflow that it
could not clear. Neither was kept; the layer use and the diode count are
unchanged, and that class stays open.

Route repair, second run
------------------------

The mended stage (commit 25781cf) ran again on the same database. The repair
did as before (setup +0.064, hold +0.050 ns on its estimate) and reported
what it changed:

.. code-block:: text

   route repair: 253 diodes removed from clock nets
   route repair: 136 cells added, 1732 resized or moved
   route repair: 124461 nets routed again

Every signal wire was routed again from the guides, in 14 passes and
1 h 23 min on 12 threads, and the routed database was written:

.. code-block:: text

   pass        0       1       2      3    4    5    6   7   8   9  10  11  12  13
   violations  76,096  39,832  37,996  6,033  605  241  156  63  55  55  29   8   8   0
   minutes     19.2    16.8    20.0   13.7  3.2  1.6  1.9  1.7 1.5 1.2 0.9 0.3 0.0 0.9

The antenna round, now in a session of its own on that database, found 130
nets and crashed exactly as before, in ``RepairAntennas::setDiodeLoc``. A
fresh session rules out the router's record of the removed diodes. The
diode names do not: the detailed route had left 5,286 diodes named
``ANTENNA_1`` to ``ANTENNA_5286``; removing the 253 on clock nets left 5,033
with names up to ``ANTENNA_5284``. A name counted on from the number of
diodes is then still taken, and the repair finds no instance to place. The
removal now renames the diodes above the count into its gaps (commit
df01865). On the same routed database that repair then inserted 203 diodes
and finished, 59 of them on clock nets, which were taken off again. The
antenna round with its detailed route has not been run.

The routed database of that run was finished without the antenna round
(fill, then the kit's extraction and the final reports, one corner a
session, in a build folder of its own) to read what the repair and the new
route left. The flow's report now equals sign-off's on the same database
(see above), but sign-off itself was not run on this one:

.. code-block:: text

   worst slack max -0.582   tns max -1.727      (before the repair: -0.605, -22.94)
   worst slack min -0.029                        (before the repair: -0.011)
   max slew  u_dispatch/_2355_/A0  0.75  3.71  -2.96 (VIOLATED)
   max capacitance  u_dispatch/wire10801/X  0.08  0.20  -0.12 (VIOLATED)
   -0.582  u_correlator/update_rank[10]$_DFF_P_/Q -> u_correlator/g_entry[2].g_station[1].slot_gate/gate/GATE

Total negative slack fell from -22.94 to -1.73 ns, but the worst clock-gate
enable lost the margin that the repair had given it once its wires were
routed again, and hold lost 18 ps. A repair that reroutes every wire cannot
keep a margin on paths this close to the router's changes; the clock-gate
enables need a cycle of margin at the gate itself (their clock arrives up to
2.2 ns ahead of their registers), and a second, smaller repair round after
this route would have to keep the wires of unchanged nets.

Second repair round on the nets it touched
------------------------------------------

The route repair stage now runs twice. The first round routes every signal
wire again, as above. The second reads that database with its own
extraction, repairs again, and routes only the nets of the new, resized and
moved cells and of the cells that abut them, keeping every other wire
(``REPAIR_REROUTE=touched``, commit 8f09de7). The slot gate enable that the
full route had taken from +0.064 to -0.582 ns is the case it was made for.

It ran on the database of the full route above (``5_3_route``, with the
extraction of its finished copy), 8 threads, with global routing of a new
build running beside it. The repair read and did:

.. code-block:: text

   worst slack max -0.582   worst slack min 0.038
   repair_design    433 slew, 1 capacitance (275 resized, 62 buffers in 174 nets)
   repair_timing    16 endpoints, -0.582 to +0.055 (9 resized, 3 cloned, 3 pin swaps)
   repair_timing    hold, 14 endpoints, 15 buffers, to +0.051
   route repair: 307 cells added, 282 resized or moved

Its first route freed only the 152 touched nets that still had wires and
stopped at the end of the first pass on a pin that no change had touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_timebase/bx_low\[4\]$_DFFE_PN0P_/RESET_B does not have access point
   Error: route_repair.tcl, 137 DRT-1231

The kept wire of an abutting cell takes the pin's access. The round now also
frees the nets of every cell that abuts a changed one (within 1 um), and a
router stop on DRT-1231 frees the nets of the cells within 5 um of the
named pin and routes again, at most three times, with the message taken
through ``tee`` (``flow/scripts/route_retry.tcl``). The second run freed
4,657 nets and routed them clean in 8 passes:

.. code-block:: text

   pass        0       1      2      3    4    5   6   7
   violations  24,674  6,651  5,267  835  148  57  6   0
   minutes     7.4     6.1    4.0    4.6  1.3  0.6 0.1 0.0

Pin access took 11 minutes and the passes 24 minutes on 8 threads, against
1 h 23 min for the full route on 12. The antenna round that followed (208
diodes, 52 taken off clock nets) stopped on DRT-1231 in the same way, and
now uses the same retry.

The antenna round then ran to its end without converging. Only the new
diodes' nets were free, and the count stopped at 1,348 (1,150 shorts and 198
spacing violations) from the fifth pass on, each later pass taking no time,
for 64 passes:

.. code-block:: text

   pass        0      1      2      3      4      5 ... 63
   violations  3,377  1,648  1,566  1,371  1,348  1,348 ... 1,348

It looked like the early route repair's 11,450: wires of nets that were not
freed where they pass a new cell. The antenna round was then made to free
the nets of every cell that abuts a new diode, as the second repair round
does (commit b387476), and run again on the same database (4 threads): it
freed 1,234 nets beside 156 diodes and stalled at 5,237 for 60 passes
(13,568, 6,528, 6,165, 5,352, 5,275, 5,249, 5,240, 5,237, ...). The shorts
of the first try lie between untouched signal nets all over the die, for
example:

.. code-block:: text

   violation type: Short
     srcs: net:u_timebase/_00253_ net:u_timebase/_00990_
     bbox = (320.2300, 1468.2200) - (320.5500, 1468.3600) on Layer met1

so the diodes' neighbours are not the cause, and the change was taken out
again. The second round's database reads clean in the session that routed
it; whether a fresh session's router reads shorts in it before any diode is
added has not been checked, and is the next step. That database
(``5_5_route`` of this line, 19 antenna nets left) was finished and signed
off as it stands, to read the other classes; its DRC is expected to fail on
those shorts.

Final report of that database, slow corner (kit's extraction, one corner a
session):

.. code-block:: text

   worst slack max -0.352   tns max -1.284
   worst slack min -0.033   tns min -0.283
   -0.352  u_correlator/update_rank[1]$_DFF_P_/Q -> u_correlator/g_entry[1].g_station[1].slot_gate/gate/GATE
   -0.343  u_correlator/update_rank[19]$_DFF_P_/Q -> u_correlator/g_entry[2].g_station[1].slot_gate/gate/GATE
   max slew  ANTENNA_5174/DIODE  0.75  3.87  -3.12 (VIOLATED)

The second round had repaired the slot gate enables to +0.055 ns on its
estimate. After its partial route and the antenna round they read -0.35 ns:
each route moves these paths by several hundred picoseconds, so a repair
margin of 0.05 ns does not hold them.

Repair after routing on the third build
---------------------------------------

Post-route buffers sized without wire
.....................................

The worst sign-off path of the second repair round's database (-0.352 ns,
``u_correlator/update_rank[1]`` to a slot clock-gate enable) passes three
buffers that the repair after routing had inserted, each of the smallest
size:

.. code-block:: text

   wire10906  clkbuf_1  0.071 pF  slew 1.31 ns  1.104 ns
   wire10905                                     0.88 ns
   wire10769                                     0.62 ns

With only the two SPEFs loaded, the resizer has no wire model for a net that
it creates or changes (repair_design warns EST-0027 and falls back to wire
load), so these buffers were sized for their pin loads. The placement
estimate is now loaded under the SPEFs (commit 4b65d74). Loaded ahead of
``global_route -start_incremental`` it stopped ``repair_design`` at once:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state

Three orders were tried on this build's detailed-route database, each up to
the end of ``repair_design``. With the estimate first the error came back;
with the estimate after the incremental start (commit d6536dd), or with the
SPEFs alone and the parasitics source set to placement, ``repair_design``
ran to the end with the same result (1,255 slew violations found, 1,136
cells resized, 41 buffers).

The repair rounds
.................

``make route-repair`` then ran on this build's detailed route (database
-0.260 ns on the kit's extraction before the repair):

.. code-block:: text

   route repair: 94 diodes removed from clock nets
   repair_timing   -0.210 to +0.064 ns (estimate), 88 endpoints, all slot gate enables
   repair_timing   hold, 69 buffers, to +0.050 ns
   route repair: 118 cells added, 1223 resized or moved
   route repair: 127286 nets routed again, 4576 touched

The full route converged in 10 passes (77,117, 38,905, 36,308, 5,642, 612,
140, 39, 18, 18, 0), and the stage took 37 minutes on 12 threads. The second
round (15 cells added, 239 resized or moved, 2,601 nets freed) stopped in its
first pass on a pin that no change had touched:

.. code-block:: text

       Completing 50% with 3949 violations.
   [ERROR DRT-1231] Pin u_cfg/late_drops\[57\]$_DFF_PN0_/RESET_B does not have access point
       Completing 60% with 7286 violations.
   route: 44 nets beside pins without access routed again

and the retry stood at exactly 7,286 violations (6,175 shorts, 1,101
spacing) from its first pass to its 58th. The stopped route had already
written its first pass into the database, and the retry freed only the 44
nets beside the pin, so the router kept the other nets' unfinished wires as
they were. The earlier line's antenna round, which stalled at 1,348, used the same
retry after DRT-1231; its log was lost with the machine, so whether its
stall had the same cause is not known. The retry now frees again every net that
the round had freed (commit ba74704). That fix has not yet been run: a new
route repair was started on it and had not finished when this was written.

The antenna round on the stalled database routed its 157 new diodes' nets
clean in 7 passes (30 diodes taken off clock nets again) and left 18
antenna nets in the flow's check.

Final report of that database (kit's extraction, one corner a session):

.. code-block:: text

   worst slack max -0.217   tns max -0.241
   worst slack min  0.002
   -0.2173  u_correlator/g_entry[5].g_station[0].slot_gate/gate/GATE
   -0.0164  u_correlator/g_entry[2].g_station[1].slot_gate/gate/GATE
   -0.0069  u_correlator/g_entry[5].g_station[3].slot_gate/gate/GATE
   max slew  clkbuf_regs_0_clk/A  0.75  1.16  (VIOLATED)
   max cap   station[2].u_late/u_ram/u_macro/dout1[1]  0.03  0.07  (VIOLATED)

Against the earlier line's -0.352 ns and TNS -0.944 ns (sign-off), three
endpoints fail, all slot clock-gate enables. No sign-off run has been made
on this database, and its router violations stand until the route repair
is run again with the retry fix.

Sign-off's routing check on the earlier line
............................................

``signoff run --only routing`` on the earlier line's final database (the
antenna round stalled at 1,348) passed, 6 of 6 with no open or short, so
the router's in-session count was not seen by that check. Its DRC run was
started on the same database and lost with the machine before it ended;
that result is not known. An antenna round run by hand on that line's
second-round database added 208 diodes, moved or resized no cell, and freed
the wires of 164 nets, so cell movement was not the cause of that stall.

Repair after routing on the fourth build
----------------------------------------

The fourth build's detailed route (runs/flow-rebuild.rst) read -0.302 ns
setup and -0.044 ns hold on its own extraction, where the stage's "before"
reports are taken. The first repair round (scripts of commit 1959b77, 12
threads) took 105 diodes off clock nets, found 1,279 slew, 2 fanout and 1
capacitance violations and repaired them with 1,158 resized cells and 45
buffers on 206 nets. With the clock gates' 0.3 ns margin, ``repair_timing``
then started from -0.396 ns on 393 endpoints, the worst test_mode's path to
``engine[3].u_engine/bound_gate``'s SCE pin, and the stage stopped 47
minutes in, before any database was written:

.. code-block:: text

   0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -0.396 | -12.1 | -35.1 | 393 | engine\[3\].u_engine/bound_gate/gate/SCE
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: route_repair.tcl, 65 GRT-0703

The message names no net. The third build's round, with the same scripts
but for the margin, passed this step. Setup paths from ``scan_en`` and
``test_mode`` are now left out of the repair session's setup repair (commit
a0d0afd): sign-off holds both ports by case analysis in the functional
mode, and their shift mode clocks run at 50 ns. The round was started again
with that change.

Started again at commit a0d0afd, the round stopped in the same place:
``repair_design`` made the same repair (1,158 resized, 45 buffers), and
``repair_timing`` stopped with GRT-0703 right after its first line, now
from -0.347 ns on 378 endpoints with a slot gate enable
(``g_entry[2].g_station[0]``) worst. The scan ports' paths were therefore
not the cause. What differs from the third build's round, which passed this
step, is the clock tree with its port buffers and the gate margin; which of
them, or which net, leads the incremental router to GRT-0703 is not found.
No repaired database exists for the fourth build. The scan port change was
taken back (commit c46ca9b).

The round was then run once more without the gate margin (the third
build's script with the DRT-1231 retry of commit ba74704), on the same
detailed route in a scratch folder at 12 threads. It passed the step:

.. code-block:: text

   repair_timing -setup  from -0.222 ns (95 endpoints, station[2].u_builder/cand_entry[8])
                         to   +0.095 ns (2 endpoints under the 0.1 ns margin), 54 resized, 4 buffers
   repair_timing -hold   from -0.044 ns (110 endpoints) to +0.050 ns, 112 buffers
   route repair: 161 cells added, 1,237 resized or moved

So the margin on the gates' clock pins is what leads ``repair_timing`` to
GRT-0703; why is not found. It was taken out (commit 8a7926a), and the
stage is again the third build's. Without the margin the slot gate enables
were not the worst endpoints after ``repair_design`` here: the margin had
taken 0.3 ns from them and they led at -0.347 ns, so they stood near
-0.05 ns without it. The detailed route of that scratch round was still
running at the end of this record; no repaired database was written.

Final of the fourth build without the repair
............................................

To read sign-off's clock and antenna verdicts on the fourth build's tree,
its detailed route was finished without the repair after routing, in a
folder of its own (``flow/final.tcl`` with ``FINAL_SOURCE=5_2_route``, then
the extraction, final reports and GDS of the flow, as ``make final
ROUTE_REPAIR=0`` runs them). Its diodes on clock nets are still in place,
since only the repair after routing takes them off. Final report:

.. code-block:: text

   slow:  worst slack max -0.303   tns max -1.651
          max slew  station[2].u_builder/_15320_/A2  0.75  2.21
          max cap   station[2].u_late/u_ram/u_macro/dout1[19]  0.03  0.10 (fanout 13)
   fast:  worst slack min -0.149   tns min -4.173

``signoff run --only clocks,antenna -j 3`` on that database (its own
output folder):

.. code-block:: text

   FAIL  antenna      1 of 2 items passed, 426 s
           fail pending/nets: nothing fails under the pending row segfit:antenna:nets: remove the row
   FAIL  clocks       12 of 16 items passed, 1976 s
           fail port_skew/shift/ss_100C_1v60/ring_clk: 1.6328 ns (at most 1.5), u_ring/ring_dout$_DFF_P_/CLK at 3.695, mean 2.062; 1 of 51 port registers over
           fail port_skew/func/ss_100C_1v60/clk: 0.5553 ns (at most 0.5), station[0].u_late/u_ram/rd_data[30]$_DFF_P_/CLK at 4.492, mean 5.047; 1 of 347 port registers over
           fail slew/func/tt_025C_1v80: 318.54 ps (at most 150), u_ring/wait_count[4]$_DFFE_PN0P_/CLK; 91 of 13452 pins over
           fail slew/shift/tt_025C_1v80: 318.54 ps (at most 150), u_ring/wait_count[4]$_DFFE_PN0P_/CLK; 91 of 13452 pins over

Against the whole run on the first build's repaired database: no antenna
net is left, the clock roots included (19 nets there, worst the ``clk``
root at a ratio of 1,150.6), but this database still has its diodes on
clock nets, which the repair after routing takes off, so the clock leaves'
verdict without them is not known. Clock pin slew at tt fell from 176 pins
(worst 969.2 ps) to 91 (worst 318.5 ps, a ``ring_clk`` register), and
``clk`` port register skew from 0.641 to 0.555 ns, still over 0.5 ns at one
register (an SRAM read capture of station 0, 0.555 ns early). The shift
mode's ``ring_clk`` port registers fail for the first time:
``u_ring/ring_dout`` is clocked 1.63 ns after their mean, against 1.5 ns;
the balance step holds only ``clk``'s port registers. The pending rows are
not changed, since this database is not the one that ``make final``
builds.

Repair after routing on the fourth build, to the end
....................................................

``make final`` ran on the fourth build from commit ed1d91d, with the route
stages at 12 threads. The first round repeated the scratch round's repair
(105 clock diodes off, 161 cells added, 1,237 resized or moved, setup
-0.222 to +0.095 ns, hold -0.044 to +0.050 ns), routed 127,105 nets again
from the guides and finished clean in 1 h 04 min:

.. code-block:: text

   pass      0       1       2      3    4    5   6  7
   DRT    76,885  39,161  37,047  6,189  521  112  29  0

On that database's own extraction the second round's "before" report read
setup -0.041 ns (``u_correlator/update_rank[6]`` to the
``g_entry[1].g_station[3]`` slot gate) and hold +0.029 ns.

The second round then stopped in ``repair_timing`` with GRT-0703, on its
first move, without the gate margin this time:

.. code-block:: text

   0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -0.025 | -0.0 | -0.0 | 34 | station\[2\].u_builder/cand_entry\[8\]$_DFFE_PP_/D
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

So the margin was not the cause. Buffer removal is the first move of the
sequence (``UnbufferMove SizeUpMove SwapPinsMove BufferMove CloneMove
SplitLoadMove``) and the one that joins two nets' global routes, at the
removed buffer's pin. Commit 67d0ddc leaves it out
(``-skip_buffer_removal``). The first round's database had been made
before that change, and its repair had removed one buffer. Its stamp was
written by hand so that the later stages read it, and a clean build makes
the first round without buffer removal.

Without buffer removal the second round passed its repair: 222 cells
resized and 5 buffers on 100 nets for slew, setup from -0.025 to +0.102 ns
(13 resized, 3 buffers, 7 pin swaps), hold to +0.051 ns with 22 buffers, 30
cells added and 235 resized or moved in all, and 2,511 nets routed again
(1,040 touched and the nets of their neighbours). Its route, with every
other wire kept, stalled:

.. code-block:: text

   pass      0       1       2       3       4       5    6 to 63
   DRT    26,115  14,268  13,368  10,830  10,341  10,298   10,296

   8,581 shorts, 1,698 spacing, 9 cut shorts, 5 min holes, 3 cut spacing, on 2,061 nets
   met1 5,647, met2 2,317, met3 2,181, met4 139

The violations lie near the 265 cells that the round changed (median 29 um,
90% within 67 um) but spread over the whole die. In a session of its own
the 2,061 nets lost their wires and were routed again: the first pass left
13,380 violations, and that run was stopped. The second round's route has
now stalled in three builds (11,450, 7,286 and 10,296 violations), the last
with no DRT-1231 retry, so the retry was not the cause either, and the cause
is not found. The default chain therefore leaves the second round out
(``ROUTE_SECOND=0``, commit 0fb4563): the antenna round reads the first
round's database. The late changes route every signal wire again from the
guides, as the first round does.

The antenna round then read the first round's database in a session of its
own: 116 nets over the antenna rule, diodes on them, 28 diodes taken off
clock nets again, and a route with every other wire kept. That route
stalled too, and the round ended with 15 antenna nets left:

.. code-block:: text

   pass      0      1      2      3    4    5 to 63
   DRT    2,644  1,333  1,235  1,030  989     986

   853 shorts, 133 spacing

Every route of a routed database read in a new session has now stalled
(the second round's, the 2,061 nets' and this one), while the antenna
rounds inside the detailed route's own session ended clean in every build
(two rounds and 0 violations on the fourth). The repair after routing
therefore runs its antenna rounds in its own session, after its route, as
the detailed route stage does (commit a56ff07). Diodes that those
rounds put on clock nets stay, since taking them off between two routes of
one session stopped the router (DRT-0297). The antenna stage that follows
then finds nothing to mend unless the rounds leave a net. The finished
database of this chain (986 router violations) is not signed off.

Sign-off on the stalled chain's database
........................................

``signoff run --only slack,electrical,clocks -j 3`` (own output folder)
read the final database of the chain above, whose antenna round stalled
at 986 router violations, to see the first round's repair as sign-off
times it:

.. code-block:: text

   OPEN  slack        44 of 45 items passed
           fail setup/func/ss_100C_1v60: -0.023133 ns, station[2].u_builder/pass_store to cand_entry[8]; 1 of 27247 endpoints miss
   FAIL  electrical   15 of 20 items passed
           fail pending/capacitance/*: nothing fails under the pending row
           fail slew/func/ss_100C_1v60: 30 pins over; worst station[2].u_ped/wire6428/A 1.341 ns (at most 0.75)
   FAIL  clocks       12 of 16 items passed
           fail port_skew/shift/ss_100C_1v60/ring_clk: 1.6344 ns (at most 1.5), u_ring/ring_dout at 3.7, mean 2.066
           fail port_skew/func/ss_100C_1v60/clk: 0.58984 ns (at most 0.5), station[0].u_late/u_ram/rd_data[30] at 4.074, mean 4.663; 2 of 347
           fail slew/func/tt_025C_1v80: 319.37 ps (at most 150), u_ring/wait_count[4]; 79 of 13452 pins over
   figures: setup_slack_ns=-0.023133 hold_slack_ns=0.035409

Against the whole run on the first build's repaired database: setup from
-0.352 ns at 5 endpoints to -0.023 ns at 1, no slot gate enable among the
misses, hold +0.035 ns, no capacitance pin (7 before), 30 slew pins (250
before), 79 clock pins over 150 ps (176), and the port register skews above.
The slew pins are a repair buffer's input on a long net in station 2's
pedestal interface and scan enable pins of station 2's read captures, which
the route after the repair left over the limit.

Repair after routing with the antenna rounds in its own session
...............................................................

``make final`` then ran the first round again from commit 15abda1, with
buffer removal left out and the antenna rounds after its route. Its repair
added 161 cells and resized or moved 1,239 (the first run: 161 and 1,237,
with one buffer removed), routed 127,103 nets again and finished clean in
1 h 01 min. The antenna rounds in the same session then converged, as those
of the detailed route stage do:

.. code-block:: text

   route          76,307  39,768  36,706  6,459  475  70  3  3  0
   round 1, 91 antenna nets, 123 diodes    3,905  852  671  60  21  18  18  0
   round 2,  6 antenna nets,   9 diodes      247   50   31   2   2   0
   round 3,  1 antenna net,    1 diode        82    9    1   0
   antenna check: 0 nets

The antenna stage that follows found no antenna net and wrote the database
unchanged, so the chain's route has 0 violations and 0 antenna nets. The
diodes of these rounds that sit on clock nets stay there.

The final reports of that database read setup -0.071 ns (TNS -0.258 ns),
all but two of the 11 misses on the paths from
``u_correlator/output_queue/count[0]`` at the east edge to the crossing
counter at the west edge, and hold -0.100 ns (TNS -2.501 ns) at the fast
corner. The hold misses are on station 0's input registers
(``spill_word``) and on scan inputs (``SCD``) of station 1's buffer
writers, in the flow's constraints, where ``scan_en`` and ``test_mode`` are
free and the station inputs carry their minimum delay. On the previous
chain's database, with the same repair, the flow's fast report read
-0.079 ns on the same endpoints while sign-off read hold +0.035 ns, so the
two did not agree on hold; the cause, the reference register of the port
budgets, is in the last section.


Flow and sign-off on hold: the port budgets' reference register
................................................................

The port budgets of the constraints (``at_mean_arrival``) take as reference
the register whose clock arrival is nearest the mean when the constraints
are read. The flow's sessions read them before any parasitics, so on the
fourth build's final database the fast report took
``engine[3].u_engine/g_row[1].coefficient_row/sums[17]`` on a gated engine
leaf, at 1.578 ns, as the reference of every ``clk`` port, while sign-off,
which reads its constraints on the corner's parasitics, took
``station[1].u_builder/entry_t[126]``. The station input registers behind
the hold misses sit on ungated leaves at about 1.82 ns, so their inputs
arrived 0.15 ns earlier in the flow's report. From commit d16107a the final
report and the repair after routing read the constraints after the
parasitics (``read_constraints`` in ``flow/scripts/session.tcl``). The final
report was run again on the same database outside make (the
``flow/final_report.tcl`` session at each corner, 2 threads):

.. list-table::
   :header-rows: 1

   * - Endpoint (fast corner, hold)
     - flow, before
     - flow, after
     - sign-off (whole run)
   * - ``u_correlator/g_entry[1].g_station[1].slot[3]/D``
     - +0.0229
     - +0.0229
     - +0.0229
   * - ``u_correlator/g_entry[0].g_station[0].slot[3]/SCD``
     - +0.0350
     - +0.0350
     - +0.0350
   * - ``u_correlator/g_entry[0].g_station[2].slot[4]/D``
     - +0.0369
     - +0.0369
     - +0.0369
   * - ``station[0].u_ingest/spill_word[10]/D``
     - -0.0996
     - +0.0481
     - +0.0481
   * - ``station[1].u_late/write_addr[8]/SCD``
     - -0.0978
     - +0.0500
     - +0.0500
   * - ``station[0].u_ingest/spill_word[11]/D``
     - -0.0962
     - +0.0516
     - +0.0516
   * - worst, TNS
     - -0.100, -2.501 ns
     - +0.023, 0
     - +0.023

The slow report's 20 worst endpoints are unchanged (setup -0.071 ns, TNS
-0.258 ns). The repair after routing reads both corners in one session,
where the reference is the register nearest the mean at both; that stage
has not been run on a database with this change.
