Second build on sign-off's parasitics
=====================================

The first build estimated wire with the platform's layer values up to global
routing and extracted with the platform's rules after it, and read up to
0.49 ns better than sign-off (runs/flow-route.rst). The second build starts
again from the floorplan with the same netlist and these changes:

- Every stage estimates wire with layer values fitted, per corner, to the
  kit's extraction (``flow/layer_rc.tcl``, written by ``scripts/layer_rc.py``
  from ``scripts/layer_rc.tcl`` on the routed database of commit 6615c53).
- The flow's exceptions for ``scan_en`` to ``scan_out`` and for
  ``test_mode`` (``constraints/flow_scan_out.sdc``) are read at every stage.
  Until now placement, the clock tree and global routing spent their repair
  on these untimed port paths (``scan_en`` to ``scan_out[0]`` at -1.54 ns,
  repaired for 280 iterations in placement). The ``test_mode`` exception was
  taken out again after this build: CI's flow check then found the test
  enables of the 77 clock gates unconstrained, as it must. The ``scan_en``
  exception stays.
- Registers on SRAM pins are moved beside their pins after global
  placement (407 registers).
- After the tree, port registers clocked more than 0.25 ns early get a
  clock buffer, and leaves over 0.22 ns of slew at ss get a second buffer
  for their farther half.
- Antenna repair leaves no diode on a clock net; the hold margin of global
  routing is 0.05 ns.

The fitted values at the maximum-RC corner, from 47,834 routed nets longer
than 20 um (median capacitance error 7.0%):

.. code-block:: text

   layer   C (fF/um)  R (ohm/um)   platform C, R
   met1     0.184      1.707        0.172, 0.893
   met2     0.173      1.687        0.136, 0.893
   met3     0.226      0.241        0.215, 0.157
   met4     0.200      0.233        0.148, 0.157
   via3     -          3.41 a cut   0.38

Results by stage (flow's own estimate, slow corner for setup, fast for hold):

.. list-table::
   :header-rows: 1

   * - Stage
     - First build (commit 6615c53)
     - Second build
   * - placement, worst real path
     - -0.018 ns (report led by ``scan_en`` to ``scan_out`` at -1.541)
     - -0.034 ns
   * - clock tree, setup and hold after repair
     - -1.541 (``scan_out``) / +0.038 ns, 525 hold buffers
     - +0.046 / +0.040 ns, 906 hold buffers
   * - port registers after the tree
     - not balanced
     - 339 registers, 3 buffers, 4.838 to 5.291 ns about 5.086 ns
   * - clock pins over 0.22 ns at ss
     - not measured
     - 11 leaves left after 89 splits
   * - global route, before repair
     - -1.636 / -0.060 ns
     - -2.014 / -0.628 ns

Global routing's repair then stalled at -2.52 ns on ``u_timebase`` endpoints
for over 1,300 iterations, and the run was stopped. The worst path starts at
``station[2].u_ingest/ped_rd_en``, whose clock arrived 1.47 ns after the port
registers' mean:

.. code-block:: text

     9    0.772    0.829    0.621    4.676 ^ clkbuf_6_11_0_clk_regs/X (sky130_fd_sc_hd__clkbuf_16)
     1    0.003    0.098    1.881    6.557 ^ port_balance_buffer9665/X (sky130_fd_sc_hd__clkbuf_2)

The net ``clknet_6_11_0_clk_regs`` is a branch of the tree from (1065, 1053)
to leaf buffers as far as (1068, 64), near the south channel where the SRAM
registers now sit. Its wire grew from 0.38 pF in the placement estimate to
0.69 pF once globally routed on met3 and met4 round the SRAMs, and the slew
at its leaf buffers from 0.70 to 2.29 ns. The port buffer on that net moved
the register from 5.18 ns at the tree to 6.56 ns. So long branches of the
tree, which the sink moves lengthened, were never buffered: the tree
builder's own repair of clock nets uses the library's 1.5 ns slew limit.

A third run of the clock tree stage repaired clock wires over 300 um
(``repair_clock_nets``) before balancing. That made things worse:

.. code-block:: text

   clock balance: ungated mean 7.370 ns
   clock balance: 808 buffers added, 0 gates fed from further up, ... worst gated group -0.506 ns
   clock balance: 339 port registers, 9 buffers added, arrivals 7.113 to 7.900 ns about a mean of 7.352 ns

The ungated insertion rose from 5.11 to 7.37 ns, the gated groups then needed
808 buffers, and the port registers spread over 0.79 ns, so the run was
stopped at the tree. The wire repair and the move of the SRAM registers were
both taken out again (commit 4c9ba70). Moving those registers to their pins
needs a tree that reaches the SRAM channels on purpose, a local leaf per
channel fed from the trunk, which is not written. The port register and
clock slew steps stay. A build without the move was started; it is not part
of this record.

Not run in this build: detailed routing and sign-off.

Third build
-----------

The stages from the floorplan on were built again on commit 7d4a1fb's flow
(synthesis unchanged, md5 c0dd7c9…), without the SRAM register move and the
clock wire repair, with the port register and clock pin slew steps. Its
figures, all from the stage reports at the slow corner on the fitted layer
values:

.. code-block:: text

   stage              setup (ns)   TNS (ns)    hold (ns)
   placement          -0.034       -0.078      (ideal clocks)
   clock tree         -0.004       -0.004      +0.031
   global route       -0.575       -145.0      -0.033

The clock tree stage balanced 77 gates against 6,218 ungated registers (120
buffers in front of gates, 109 gates fed from further up, worst gated group
+0.393 ns), put the 339 port registers between 4.854 and 5.296 ns about a
mean of 5.099 ns with 2 buffers, and split 84 leaves for clock pin slew (8
nets over 0.22 ns left). Global routing ended with no overflow after 26
extra iterations (met1 38.9%, met2 34.4%, met3 29.3%, met4 13.9%), and its
repair left 832 endpoints failing, the worst in the station builders
(``pass_store`` to ``cand_entry[8]``). Antenna repair there inserted 4,445
diodes in five rounds and took 217 off clock nets again. The layers and the
diode count are as in the first build, so cases 5 and 6 are unchanged by
this build.

Detailed routing (12 threads) routed clean in 10 passes:

.. code-block:: text

   pass        0       1       2       3      4    5   6   7   8   9
   violations  74,727  37,344  34,995  5,940  572  51  33  32  32  0

Its first antenna round (175 nets, 329 diodes, 96 taken off clock nets)
routed clean in 5 passes (7,549, 1,596, 1,108, 142, 0). The second round
then stopped the stage before any database was written:

.. code-block:: text

   [ERROR DRT-0297] inst ANTENNA_4545 not found in db
   Error: detail_route.tcl, 24 DRT-0297

The clock diodes had been removed and the remaining diodes renamed into the
gaps between two routes of one session, and the router's own record of the
design still held the old names. The stage now keeps clock diodes through
its antenna rounds; the repair after routing takes them off, each time in a
session of its own (commit 3d5da80).

The build folder of that run was lost with its machine, so the third build
was made again from synthesis on commit 4b65d74 (same netlist, md5
c0dd7c9…). Placement and the tree read as before (-0.034 and -0.004 / +0.031
ns); global routing read -0.473 ns setup, TNS -123.6 ns and +0.010 ns hold
after its repair. Detailed routing (12 threads, 46 minutes in all) routed
clean in 9 passes in 27 minutes:

.. code-block:: text

   pass        0       1       2       3      4    5    6   7   8
   violations  76,024  36,976  34,942  5,578  578  128  13  13  0

Its first antenna round (206 nets, 342 diodes) routed clean in 8 passes, its
second (9 nets, 27 diodes) in 7, and ``check_antennas`` then found no
violation. The repair after routing on this database is recorded in
runs/flow-route.rst.

Fourth build
------------

The build folder was lost again with its machine, so the design was built
once more from synthesis, on commit 4b1c47c: the same netlist (md5
c0dd7c9…), with a buffer beside each clock port after the tree
(runs/flow-cts.rst, "Clock port buffers"). Placement read -0.034 ns setup
and TNS -0.078 ns with ideal clocks, as in the third build; the tree
+0.036 ns setup and +0.040 ns hold in the flow's estimate.

Global routing of that tree ran in a scratch folder at 3 threads, beside
the experiment with the clock gates (runs/flow-cts.rst, "Clock gates held at
their placement"), and its databases were then taken into the build folder
with the stage stamps written for their inputs. ``make`` runs the stage at
12 threads, which need not give the same route. Before its repair it read
-1.915 ns setup and -0.196 ns hold; after it -0.800 ns, TNS -130.7 ns and
-0.036 ns hold (third build: -0.473 ns, -123.6 ns, +0.010 ns). The worst
paths run inside ``station[2].u_builder`` from ``pass_store`` to
``cand_entry``, and from the ``scan_en`` and ``test_mode`` ports, which the
flow times with its own scan budgets and sign-off holds by case analysis in
the functional mode.

Detailed routing (``make final`` at 12 threads, commit 1959b77's scripts)
took 51 minutes and routed clean in 9 passes:

.. code-block:: text

   pass        0       1       2       3      4    5   6   7   8
   violations  74,892  37,932  34,714  5,841  572  91  19  19  0

Its first antenna round (180 nets, 369 diodes) routed clean in 6 passes
(8,039 to 0), its second (7 nets, 12 diodes) in 4 (312 to 0), and
``check_antennas`` then found no violation. The diodes on clock nets are
taken off again by the repair after routing, which follows.
