Sixth build: the mended RTL through the flow
============================================

The sixth build is ``make signoff`` from a clean clone of commit 985b58a, the
first layout of the mended time base, correlator and builder read queue. The
flow's scripts and settings are those of the fifth build (tree and later
stages of commit 564fa31), so the differences below come from the RTL.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Fifth build (RTL of commit 9cce355)
     - Sixth build (commit 985b58a)
   * - synthesis
     - 113,389 cells
     - 115,035 cells (time base 5,928, builders 10,236 each)
   * - clock tree, after its repair
     - setup +0.016, hold +0.038 ns; port registers 4.623 to 5.192 ns
     - setup -0.011, hold +0.023 ns; port registers 4.532 to 5.551 ns about
       a mean of 4.991 ns
   * - global route, before and after its repair
     - -2.575 and -0.230 ns (TNS -4.667)
     - -3.302 and -0.487 ns (TNS -72.565)
   * - detailed route
     - 9 passes to 0, antenna rounds of 209, 14 and 1 nets, 45 minutes
     - 10 passes to 0, antenna rounds of 200, 12 and 1 nets, 71 minutes
   * - repair after routing, before and after its repair
     - setup -0.130 to +0.108 ns, hold to +0.050 ns
     - setup -0.037 to +0.057 ns (11 endpoints), hold -0.045 to +0.050 ns
       (119 cells resized, no buffer)
   * - route after that repair
     - 8 passes to 0, antenna rounds clean
     - 12 passes to 0 (77,523 first), antenna rounds of 125, 5 and 1 nets
       (153 diodes), each routed again to 0, and one antenna net left

Global route
------------

The worst paths at global routing run from ``bx_now`` to the builders' late
flags and to the correlator's close test::

   -0.393  clk  u_timebase -> station[3].u_builder  u_timebase/bx_now[2]$_DFF_PN0_/Q -> station[3].u_builder/late[0]$_DFFE_PN0P_/D
   -0.335  clk  u_timebase -> u_correlator          u_timebase/bx_now[2]$_DFF_PN0_/Q -> u_correlator/candidate_due$_DFF_P_/D

``bx_now`` feeds every age compare in the block, as before. Why these paths
are slower than on the fifth build has not been read from the placement. The
largest share
of the negative total lies on reset pins reached from ``test_mode`` through
the reset synchronizers' bypass, which the flow leaves free and sign-off's
modes hold. The repair after routing, on the extracted parasitics, started
from -0.037 ns and ended at +0.057 ns.

Antenna check stage
-------------------

The route after the repair left one antenna net, ``late_push_data[82]``,
whose met1 side-area ratio at the scan input of
``station[2].u_late/write_addr[0]`` reads 591 against 400. Each of the
repair's three antenna rounds gave it a diode, and none brought it under.
The three diodes sit in the row beside the flop, whose driver
(``station[2].u_ingest/late_data[18]``) lies 172 um away. Whether the
route joins the diodes to the met1 piece that reaches the gate was not
read.

The antenna check stage reads that database in a session of its own. As
written at commit 985b58a it added one diode and then took off every diode
on a clock net, 33 of them, which the repair's own rounds had placed and
routed. Their wires stayed behind as stubs. The route stopped once at a pin
of an untouched cell and ran again with the cell's neighbours freed, and then
ended on the stubs::

   [ERROR DRT-1231] Pin u_cfg/records\[2\]$_DFF_PN0_/RESET_B does not have access point
   route: 33 nets freed again, with those beside pins without access
   [INFO DRT-0199]   Number of violations = 98.
   [ERROR DRT-0206] checkConnectivity error.

Commit cac529f takes off only the stage's own new diodes on clock nets,
before they are routed. Run outside the build with no pass limit, the route
then stopped at the same pin, ran again, and held 8 violations (5 met1
shorts, 2 met1 spacings, 1 met2 short) from its second pass to its 60th.
That is the stall that a route of a routed database in a new session has
shown in every build. The stage now gives up after 10 passes and hands the
repair's database on unchanged::

   [WARNING FLW-0043] antenna round given up (8 violations left), 5_3_route goes on as 5_5_route

So the sixth build's final database carries the one antenna net, and the
33 clock diodes of the repair's rounds stay on their clock nets.

Final stage and sign-off
------------------------

The final stage, GDS and views followed, and the whole ``signoff run``
ended SIGNOFF FAIL with 24 groups passing. Setup (+0.066 ns) and hold
(+0.011 ns) pass at every corner. The misses are one antenna net, the
``clk`` port skew of a correlator slot register behind a chain of four
slew buffers (1.622 ns at ss), 38 clock pins over 150 ps at tt, and 88
slew and 2 capacitance pins, which sign-off counts as open. runs/signoff.rst
has the run.

Tree stage with the slew step and port balance mended
-----------------------------------------------------

The late port register of the sign-off run comes from two faults of the tree
stage's balance script. The slew step buffered a lone sink again in every
round, since the slew that it read there stayed at its first value, and the
port balance counted neither the chain heads behind ``scan_in`` nor any late
register. The script now gives a lone sink one buffer at most, counts
``scan_in`` among the port inputs, feeds a late port register from the input
of the buffer that drives it (never across a clock gate or an inverter, and
not where the paths that end at it have less than 0.5 ns), and removes the
buffers left without loads in turn.

The tree stage ran again from the sixth build's placement with these changes,
outside the build, and was measured on the placement estimate at ss with the
same script for both databases. It was not routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth build's tree
     - Mended tree
   * - port registers (with the chain heads)
     - 355, 4.480 to 6.542 ns about 4.969 ns
     - 355, 4.508 to 5.267 ns about 4.964 ns
   * - ``u_correlator/g_entry[1].g_station[0].slot[21]``
     - 6.542 ns
     - 5.218 ns
   * - register clock pins over 0.20 ns at ss
     - 27
     - 21
   * - setup and hold after the stage's repair
     - -0.011 and +0.023 ns
     - +0.014 and +0.033 ns

The one register still 0.46 ns early, ``station[0].u_late/write_addr[8]``,
is kept for the slack of its own paths, as before.

Global routing then ran on that tree, outside the build and at 3 threads
rather than the stage's 12, so it is not an exact comparison. After its
repair it read -0.588 ns (TNS -140.9 ns) against the sixth build's -0.487 ns
(TNS -72.6 ns), and hold -0.034 against -0.025 ns::

   -0.588  clk  u_correlator -> u_correlator  u_correlator/update_slot[36]$_DFF_P_/Q -> u_correlator/g_entry[5].g_station[3].slot_gate/gate/GATE
   -0.491  clk  port -> station[3].u_builder  scan_en -> station[3].u_builder/entry_bx[188]$_DFFE_PP_/SCE

Whether the mended tree costs the slot gate enables this setup, or the
thread count does, has not been separated.

Not yet run
-----------

Neither late change had been made on this build when this record was
written.
