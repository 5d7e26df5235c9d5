Late changes on the routed database
===================================

The two late changes of revision B are made on the routed database of
revision A by one script, ``eco/apply.tcl``, with the change as a parameter.
The RTL and the flow of revision A stay as they are. Each change's RTL is
synthesized again by the flow's own synthesis, and the script copies into the
database what that netlist has and the database lacks:

1. ``make eco-netlist-CHANGE`` copies the tree to ``build/eco_rtl/CHANGE``,
   applies the RTL and ``design.json`` parts of the change's patches and runs
   ``make synth`` there (``SYNTH_HIERARCHICAL = 1`` and the rest of
   ``flow/config.mk``).
2. ``make eco-apply-CHANGE`` links the start's netlist and the patched one
   flat (``eco/flatten.tcl``), so that names follow the database, and runs
   ``eco/apply.tcl`` on a copy of the start database in
   ``build/segfit_CHANGE``.

``eco/patch_cones.py`` finds the patch. Registers, clock gates, macros and
ports are the cut points, and register names match between the netlists. A
cut point whose next state differs under 2,048 random patterns has changed.
Control cones (400 gates at most) that pass the simulation but hold a
rarely asserted gate that differs from the start's synthesis are proved
with Yosys (``equiv_simple``), since a register write behind an 11-bit
address compare is seldom hit at random. A changed cone is copied from the
new netlist until it reaches a register, a port or a net whose function the
database already has. The database with the patch is then proved against the
new netlist at every changed and new cut point, and nets that simulation
matched wrongly are proved one by one and copied in the next round.

A copy made that way is mostly logic that the database already has in
another form, because ABC restructures the cones of the patched RTL. The
script therefore writes a changed register's new next state as its old
next-state net combined with a smaller function: AND where the change only
clears the next state, OR where it only sets it, XOR otherwise. The smaller
function starts as the copy, and each of its nets and inputs is tied to a
constant in turn, nearest the register first, as long as simulation on
65,536 patterns still agrees wherever the old net does not already decide
the result. Four orders are tried and the smallest result is kept. Yosys and
ABC then map the reduced functions of each hierarchy together, on the cells
that the patched netlist uses, and the cones of the new flops are mapped the
same way. A group keeps its plain copy where that is smaller.

The proof of the patch decides whether a reduction holds. A reduced register
that fails it gets a counterexample from the SAT solver of Yosys (``sat
-prove``), which goes into the simulation with each of its one-bit
neighbours, so the next reduction sees the rare condition that broke the last
one. Counterexamples of the registers that the first proof found changed are
added the same way before the first reduction. A register that fails eight
times, or whose counterexample search finds the two equal while
``equiv_simple`` did not, is copied as before.

``eco/apply.tcl`` creates the cells (new flops as their scan twins),
reconnects the changed registers, removes the old cones' gates that drive
nothing (none, where every changed register is reduced, since the reduced
logic reads the old next-state net), and places the new cells at the mean of
their connections. Every
other cell is locked around ``detailed_placement``. Each new flop takes the
clock leaf net of the nearest register that shares its clock and gate in the
new netlist, and enters the nearest chain of its clock, ahead of the nearest
chained flop, whose scan enable it shares. The chains of a clock are then
brought back within one flop of each other: the longest chain hands the
flop of its strip nearest the next strip to that chain, one strip at a
time towards the shortest, so that no flop moves and no scan wire crosses
more than a strip boundary. The script writes
``5_2_route.odb``, ``eco.v``, ``scan_chains.json`` and ``eco_nets.txt`` (the
nets that the route must build).

Runs
----

Both changes ran through ``make eco-netlist-CHANGE eco-apply-CHANGE`` with
``FLOW_CORES=3 NUM_CORES=3`` on revision A's routed final database (194,783
instances without fill), the time window with
``ECO_START_time_window=/var/cache/segfit/build/direct/final.odb`` and the
overflow flags on its result
(``ECO_START_overflow_flags=build/segfit_time_window/5_2_route.odb``), with
the scripts of commit 2c882c1, whose proofs run three Yosys jobs at a time
(four before). Each synthesis took about 6 minutes. The
``eco-apply`` runs took 4 min 27 s and 1 min 16 s, two minutes of the first in
the proof of 1,139 control cones. The equivalence and frozen figures are from
``signoff run`` of each change's configuration in its patched tree (the
``eco-time_window`` and ``eco-b`` copies), with ``-j 3``, ``--only equiv`` or
``--only frozen``, each in its own folder, and ``-D build`` naming a folder
whose ``final.odb`` is the unrouted result. The time window's ``frozen`` start
was revision A's final database (``-D start``), and the overflow flags' was
the time window's unrouted result, since no routed one exists yet. Both
``frozen`` runs found every ``except`` name of the drafts among the changes.

The earlier figures are from the record of the scripts of commit 211e0dd on
the same database, whose moved count was taken over the 194,550 instances
that the removal left.

.. list-table::
   :header-rows: 1

   * - Figure
     - Time window, before
     - Time window, after
     - Overflow flags, before
     - Overflow flags, after
   * - cells added (estimate)
     - 478 (124)
     - 132
     - 113 (20)
     - 24
   * - cells removed
     - 233
     - 0
     - 61
     - 0
   * - cells moved
     - 0
     - 0 of 194,783
     - 0
     - 0 of 194,915
   * - nets for the route
     - 846
     - 236
     - 227
     - 49
   * - proof rounds
     - 2
     - 7
     - 2
     - 2
   * - ``equiv``
     - pass, 85 s
     - pass, 13,460 registers, 74 s
     - pass, 92 s
     - pass, 13,464 registers, 74 s
   * - ``frozen``
     - pass, ``cells_added`` 478
     - pass, ``cells_added`` 132, ``cells_moved`` 0, 299 s
     - pass, ``cells_added`` 113
     - pass, ``cells_added`` 24, ``cells_moved`` 0, 257 s

Both changes now stay within the drafts' ``cells_added`` goals (160 and 60),
which were left as they were. The ``goals`` check itself has not run. The
changed registers are those of the earlier runs: ``rank_compete`` of each
engine and ``rdata[9:0]`` for the time window, ``rdata[3:0]`` for the
overflow flags. Every one of them was reduced.

.. list-table::
   :header-rows: 1

   * - Hierarchy
     - Reduced next state
     - Cells
   * - ``engine[k].u_engine`` (each of 4)
     - ``rank_compete`` as the old ``compete`` AND the window compare
     - 23, 25, 25, 25
   * - ``u_cfg``, time window
     - ``rdata[7:0]`` and ``rdata[9]`` by OR, ``rdata[8]`` by AND; write
       path of ``cfg[56:49]`` (8 ``mux2``)
     - 26, with 8 flops
   * - ``u_cfg``, overflow flags
     - ``rdata[3:0]`` by OR; set and clear of the flags
     - 20, with 4 flops

The engines' 23 to 25 cells are close to the 26 of the window compare
synthesized by itself. The earlier copy reached back through the whole
``compete`` expression and the read multiplexer of ``rdata``, whose nets ABC
had restructured. The time window's count of 132 is 8 above the estimate of
124, and the overflow flags' 24 is 4 above the estimate of 20. The first
proof round of each change still finds nets of the ``rdata`` cones that
simulation matched wrongly (10 and 4), as before.

Synthesis of the patched RTL keeps ``hit_last`` of each engine where revision
A kept ``hit_old`` (two registers of equal next state, merged). The script
takes them as one register and keeps the database's name, and ``equiv``
accepts the merge.

New flops and their places:

.. list-table::
   :header-rows: 1

   * - Flops
     - Clock leaf net
     - Chain (new length)
   * - ``cfg[56:49]``
     - ``clknet_leaf_437_clk_regs``, of ``engine[0].u_engine`` registers
     - 7 in chain4 (1,680), 1 in chain3
   * - ``overflow_flags[3:0]``
     - ``clknet_leaf_332_clk_regs``, of ``u_correlator/candidate_low[1]``
     - chain3 (1,678)

Every new flop is clocked by ``clk`` without a gate in the patched netlist,
and its leaf net is one of the start database's (the script stops otherwise).
The ``cfg`` flops feed all four engines and land near engine 0, and the flags
land beside the correlator, because the reduced logic that they connect to
lies elsewhere than the earlier copy did.
``scripts/scan_shift.sh`` on the netlist of the second result (``eco.v``,
with both changes) and its ``scan_chains.json`` passed every chain in 6
minutes, chain3 at 1,678 flops and chain4 at 1,680.

Failing once
------------

The proof inside the script failed on its first patch for both changes: 10
and 4 matched nets of the ``rdata`` cones were equal under the random
patterns but not in function, and the second round copied those. On a
scratch copy of the earlier time window result with the ``D`` pin of
``cfg[49]`` moved to the net of ``cfg[50]`` (not committed), ``equiv``
failed:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 156 s
           fail registers: 1 of 13460 registers' next states differ from the synthesised netlist: u_cfg.cfg[49]

A copy of revision A's synthesized netlist with one ``and2`` of ``u_cfg``
turned into an ``or2`` gave one changed register (``range_drops[11]``) and a
patch of 5 cells, against none for the netlist as synthesized.

The reductions failed the proof of the patch in six rounds of the time
window's run before the seventh proved, each time on reductions that
simulation had accepted, and the counterexamples steered the next round:

.. code-block:: text

   patch_cones: 14 cut points failed the proof of the patch (4 reduced), 10 of 25 matched nets wrong
   patch_cones: 4 cut points failed the proof of the patch (4 reduced), 0 of 19 matched nets wrong
   patch_cones: 2 cut points failed the proof of the patch (2 reduced), 0 of 16 matched nets wrong
   patch_cones: 2 cut points failed the proof of the patch (2 reduced), 0 of 17 matched nets wrong
   patch_cones: 1 cut points failed the proof of the patch (1 reduced), 0 of 16 matched nets wrong
   patch_cones: 1 cut points failed the proof of the patch (1 reduced), 0 of 15 matched nets wrong
   patch_cones: 14 cut points changed (10 of 1139 suspects by proof), 8 registers added, 4 renamed,
     0 without counterpart, 132 cells to copy (22 register inputs reduced), proved in 7 rounds

In a development run that allowed fewer counterexamples (no neighbours), one
engine and two ``rdata`` bits used up their eight tries and were copied, and
the patch grew to 220 cells. The counterexample search gave ``a = 1, b = 0``
for a flop fed by ``and2(a, b)`` against the same flop fed by ``or2(a, b)``,
and nothing for a netlist against itself (a scratch test, not committed).

Routing, not run
----------------

Detailed routing was not run: a full route takes well over an hour on this
machine. The result is written as ``5_2_route.odb``, the name that
``flow/route_repair.tcl`` reads, and the stage would route it with
``FLOW_BUILD=build/segfit_CHANGE`` if it is given:

- the parasitics it reads, ``5_2_route.slow.spef`` and ``.fast.spef``, from
  ``flow/extract.tcl`` with ``EXTRACT_SOURCE=5_2_route`` (the new nets are
  unrouted there and get no parasitics), or a switch to go without them;
- a list of nets whose wires go (``eco_nets.txt``) in place of every signal
  wire, so that only 236 and 49 nets are routed again;
- a way to run outside ``make route-repair``, whose content stamps would
  rebuild the stages from synthesis in that folder.

Its ``repair_design`` and ``repair_timing`` will add cells that count in
``cells_added``. ``flow/final.tcl`` then puts the fill back. Timing of the
changed paths has not been looked at.

Open
----

- The changed-register search proves control cones only. Cones of over 400
  gates are judged by random simulation, and the whole netlist rests on
  ``equiv`` of the result, which passed for both changes.
- A reduced register's next state passes through its old next-state net
  and then one more gate, so the ``rank_compete`` paths of the engines and
  the ``rdata`` paths are one gate longer than in a resynthesized netlist.
  Their slack has been read only in the route repair and the probe above;
  no change has been routed to its end.
- The reduction's choices rest on simulation and are kept only where the
  proof of the patch passes. A run can take up to eleven proof rounds, and a
  register that uses up its tries is copied whole, as before.

Time window on the fourth build
-------------------------------

``make eco-apply-time_window`` ran on the fourth build's final database
(commit 15abda1, 195,305 instances without fill) with the patched netlist
synthesized in the previous build: 132 cells added, none removed, moved or
resized, 237 nets for the route, the eight ``TIME_LIMIT`` flops on the leaf
``clknet_leaf_437_clk_regs`` of ``engine[0].u_engine/done`` and in chain 4.
``make eco-route-time_window`` then ran the repair after routing on the
start's parasitics, with every signal wire routed again (12 threads). Its
repair found the change's read path far too slow:

.. code-block:: text

   worst slack max -0.071 (before the repair, the start database's paths)
   repair_design: 418 slew, 1 fanout, 22 capacitance violations; 325 resized, 194 buffers on 159 nets
   repair_timing -setup: 0* ... -2.543 ns  u_cfg/rdata[5]
                         final  -0.940 ns  u_cfg/rdata[7], 17 endpoints left; 115 resized, 29 buffers, 18 pin swaps
   repair_timing -hold:  26 buffers, +0.050 ns
   route repair: 249 cells added, 384 resized or moved; 130,673 nets routed again

The route of every signal wire then converged where the second repair
round's route had stalled:

.. code-block:: text

   route          79,358  42,353  39,368  7,270  1,035  189  41  9  9  1  1  0
   round 1, 105 antenna nets, 184 diodes     5,268  1,345  1,084  ...

The antenna rounds, the antenna stage and the final stage were still
running at this record, so no routed database of the change, final report
or sign-off run exists yet.

The script places each new flop at the mean of its connections, so the
eight ``TIME_LIMIT`` flops sit among the engines (about (1809, 1248) um),
1.4 mm from ``u_cfg``'s read multiplexer (``u_cfg/rdata`` at (721, 1572)
um), and the read path of the new register crosses the die through the
reduced next-state logic of ``rdata``. Flops beside ``u_cfg``, with the
compare paths to the four engines taking the distance out of the 3 ns that
the plan keeps there, are the fix that follows from this; it is not yet
written. The repair's 249 cells also count against the change's
``cells_added`` goal (160), since the route's repair adds buffers for the
start database's own slew misses as well as for the change.

``eco/apply.tcl`` now puts a new bit of a register that the database
already holds beside that register's placed bits (the 49 bits of
``u_cfg/cfg`` sit within about 90 um of each other by ``u_cfg``), and
places the rest of the patch around it as before. Run in a scratch folder
on the same start database, the change again added 132 cells and moved
none, with 239 nets for the route. A probe session on that result (3
threads, the placement estimate for every net, then ``repair_design`` and
``repair_timing -setup`` as the route stage runs them) read:

.. code-block:: text

   placement estimate                   flops among the engines    flops beside u_cfg
   worst path to u_cfg/rdata            -1.742 ns                  +2.248 ns
   worst path from TIME_LIMIT           +4.789 ns                  -5.806 ns (unbuffered)
   after repair_design and repair_timing (beside u_cfg)
   worst path to u_cfg/rdata                                       +5.233 ns
   TIME_LIMIT to engine 0 / 1 / 2 / 3 rank_compete                 +4.124 / +5.244 / +6.014 / +5.216 ns

So beside ``u_cfg`` the compare paths keep more than the 3 ns that the plan
reserves once their long nets are buffered, and the read path is no longer
the worst. The route of the time window that was running at this record
was started with the earlier placement; the change is not yet routed with
the new one.

Time window routed with the flops beside ``u_cfg``
--------------------------------------------------

``make eco-apply-time_window`` ran again on the fourth build's final
database with ``eco/apply.tcl`` of commit 5048be6, which places a new cell
from its own hierarchy's neighbours where it has any. Before that change
the reduced read logic of ``u_cfg`` had sat about 350 um from ``u_cfg``
(mean (1050, 1440) um), pulled by the ``TIME_LIMIT`` nets that also reach
the engines, and a probe repair showed the read path to ``u_cfg/rdata[6]``
through nine repair buffers. After it, the 26 cells of ``u_cfg`` lie at a
mean of (742, 1574) um, beside ``u_cfg/rdata`` at about (706, 1569) um, and
each engine's compare sits in its engine. The apply added 132 cells, moved,
removed and resized none of the 195,305 start instances, and left 239 nets
for the route; the eight flops joined leaf ``clknet_leaf_156_clk_regs`` (of
``u_cfg/cfg[17]``) and chain 0.

The route stage (``flow/route_repair.tcl``, 12 threads) ran three times:

1. Commit d16107a, with the repair held to the change's own nets and new
   cells (``REPAIR_LOGIC=change``: the start's cells and every other net
   dont-touch), on the earlier placement: ``repair_design`` buffered 94
   nets with 402 buffers, and ``repair_timing`` stopped at its first move
   with ``ODB-0372``, a pin swap disconnecting an input of a held adder
   from a held net. That placement's read path started the setup repair
   at -2.849 ns on a path of the flow's constraints only (``test_mode``
   free, at the ``clk`` port budget).
2. Commit 5048be6 (new placement, pin swaps and cloning left out for a
   change). The repair read the start's worst path, -0.071 ns, and:

   .. code-block:: text

      repair_design: 42 resized, 59 buffers on 26 nets
      repair_timing -setup: start -0.859 ns (u_timebase/bx_now[7] RESET_B), 19 resized, 8 buffers,
                            final -0.071 ns (u_timebase/reach_sum[1], revision A's own path), 38 endpoints
      repair_timing -hold: +0.023 ns, nothing to do
      route repair: 67 cells added, 72 resized or moved (new cells only); 131,775 nets routed again

   The route of every signal wire converged to 0 violations, and the
   antenna rounds found 76 nets (108 diodes), then 2 diodes, then none.
   The stage then stopped with ``FLW-0041``, unrouted nets, without
   writing its database: the incremental global route gives guides only
   to the nets that the repair changes, so the change's 132 new nets that
   the repair left alone had none, and the detailed router skips a net
   without guides silently. A probe on the applied database counted 132
   such nets; a global route in the same session routed exactly those in
   18 s and left none.
3. Commit 1a96136: the stage routes nets without guides globally before
   the detailed route and stops if any is left; an unrouted result is now
   written before the stage stops. The repair did as in the second run (67
   cells added, 72 new cells resized or moved), and 88 nets were left
   without guides (the 132 new nets less those the repair changed); the
   global route gave them guides. Violations by pass:

   .. code-block:: text

      route                      78,464  40,795  37,522  6,041  627  58  4  3  3  0
      round 1, 95 antenna nets, 141 diodes    5,067  1,081  820  56  27  23  23  0
      round 2,  1 antenna net,    2 diodes       55      2    2   1   1   0
      antenna check: 0 nets

   The stage wrote ``5_4_route.odb`` with every net routed. It removed the
   start's 21 diodes on clock nets and added 143 antenna diodes, because
   every signal wire is routed again (the route that keeps the other wires
   stalls, runs/flow-route.rst).

So the change adds 132 cells of logic and flops, 67 repair cells (59
buffers on 26 of its nets and 8 setup buffers) and 143 diodes: 342 cells
against the configuration's ``cells_added`` goal of at most 160, which was
set from the logic alone. No start cell moved. The antenna stage found no antenna net, and the
final stage's reports (flow constraints, kit extraction, one corner per
session) read:

.. code-block:: text

   slow  worst slack max -0.273 ns, TNS -0.817 ns, 8 endpoints
         u_cfg/rdata[6] -0.273, rdata[5] -0.268, rdata[8] -0.089   (from the test_mode port)
         u_timebase/reach_sum[1] -0.075, bx_now[11] -0.043, ...      (from output_queue/count[0], revision A's paths)
         one slew pin over the limit, station[2].u_ped/wire6428/A at 1.31 ns (revision A's)
   fast  worst slack min +0.025 ns

The three ``rdata`` misses start at the ``test_mode`` port, which the
flow's constraints leave free at the ``clk`` port budget so that its repair
sees the shift paths. Sign-off holds ``test_mode`` by case analysis in
every mode, so these paths do not exist there; what sign-off reads on
``rdata`` was not run. The remaining misses are revision A's, 4 ps worse
than on its own final report. The hand-off views and the change's
sign-off run followed this record and are not in it.

Sign-off of the time window
---------------------------

``signoff run signoff/segfit_time_window.toml -j 3`` ran in the patched
tree against the routed result (``-D build``) and revision A's final
database (``-D start``). The first run stopped with the session at the
``frozen`` group; the second ran whole:

.. code-block:: text

   PASS  design bench coverage mutants gatesim size equiv rtl structure crossings frozen placement
         macros grid routing antenna power ir drc lvs corners parasitics sdc constrained exceptions
   FAIL  slack        setup/func/ss_100C_1v60: -0.074708 ns, u_correlator/output_queue/count[0] to
                      u_timebase/reach_sum[1]; 5 of 27263 endpoints miss, by 0.1867 ns in all
   FAIL  clocks       port_skew clk 0.56656 ns (station[0].u_late/u_ram/rd_data[30]); port_skew ring_clk
                      in shift 1.6379 ns (u_ring/ring_dout); clock pin slew 320.82 ps, 72 of 13460 pins over
   FAIL  electrical   slew at ss: 39 pins over, worst station[2].u_ped/wire6428/A 1.307 ns
   FAIL  goals        cells_added: 199 (at most 160)
   ERROR record       runs/signoff.csv has no row for segfit_time_window
   SIGNOFF FAIL segfit_time_window: 25 passed; failed: slack, clocks, electrical, goals, record

A third run with ``--record`` (12 cores, after one at 4 cores beside a
route was stopped by the kernel's out-of-memory killer) gave the same
verdict without the ``record`` error and wrote the time window's row of
``runs/signoff.csv``. Hold reads +0.025 ns, IR drop 0.39%, power 124.14 mW. The timing and clock
misses are revision A's own (A: -0.071 ns, 0.571 ns, 1.637 ns, 79 clock
pins). Of the 39 slew pins, 31 are A's kind; the route of every signal wire
moved a few of them (A's list and this one differ in 17 pins, among them
engine 2's and the correlator's), and none is on the change's nets.

Sign-off counts 199 cells added (the 132 of the patch and the 67 of the
repair; diodes are not counted), against the goal of 160 set from the
logic alone. The goal is kept and the miss stands: 59 of the repair's
cells are buffers on the ``TIME_LIMIT`` nets that cross the die to the
four engines, which the estimate left out.

The ``frozen`` figures read 11 start cells moved and 23 resized, where the
route stage had reported none. The stage read the names of the start's
cells with ``lindex``, which drops the escapes of names with brackets, so
every such cell (``engine[1].u_engine/try_toff[11]``, coefficient row
selects and adders beside the compare) was left free and the repair sized
some of them up. Commit 12add8e reads the names as written. The time
window was not routed again with it.

Overflow flags on the time window's final database
--------------------------------------------------

``make eco-apply-overflow_flags`` ran on the time window's final database
(195,626 instances without fill): 24 cells added (the four flags as
``sdfrtp_1`` and 20 cells of reduced set, clear and read logic in
``u_cfg``), none removed, moved or resized. The flags joined the leaves
``clknet_leaf_153_clk_regs`` and ``clknet_leaf_155_clk_regs`` of ``u_cfg``'s
registers, and chain 0. The route stage (12 threads) ran three times.

1. Commit 6030d41. The slew repair stopped at once:

   .. code-block:: text

      [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_cfg/time_window_reduced6_g1/C' is dont_touch. Cannot insert a buffer.
      [ERROR RSZ-3006] Failed to insert buffer before loads for net u_cfg/_0894_

   ``u_cfg/_0894_`` is the output of a start gate that the change gave two
   new loads, so it is one of the change's nets, while its driver and old
   loads are held. Holding the net too did not keep the slew repair off
   it. From commit 41d72ef the stage frees the held loads that the message
   names for that repair step only, runs the step again, holds them again
   afterwards, and lists every start cell that the repair changed.

2. Commit 41d72ef. Three loads were freed in turn, and the repair added 10
   cells. The route converged (66,498 violations to 0 in 7 passes, 54
   minutes), the antenna round put 108 diodes on 92 nets and ended at 0
   in 5 passes, and the antenna check found none. After ``write_db`` of
   ``5_4_route.odb`` the session ended with ``Error: route_repair.tcl, 234
   invalid command name "unrouted"``, line 234 being that ``write_db``;
   the database is whole (written again from a new session it has the
   same size and ``design_is_routed`` reads 1). The cause was not found: a
   probe with a caught tool error, ``tee`` and ``write_db`` ended cleanly.
   The rest of the target was run on it by hand, and the final report
   read setup -1.220 ns, TNS -235.3 ns:

   .. code-block:: text

      test_mode -> ... u_rst_clk/_7_ (nand2_4, fanout 11, 0.378 pF, slew 1.681 ns, 1.292 ns)
                -> 15 buffers of the reset tree -> u_timebase/bx_now[7] RESET_B (recovery)

   ``eco/apply.tcl`` had joined the flags' reset pins to ``core_rst_n``, the
   root of the reset tree at (2151, 1569) um, 1.4 mm from ``u_cfg``, and
   the repair did not see the new wire, since the start's parasitics of
   that net were read over the estimate. The time window's ``cfg`` flops
   had hung on the same root; there the setup repair had rebuffered it.
   This run's database was set aside.

3. Commit 12add8e. ``eco/apply.tcl`` now joins a new flop's set or reset
   to the branch of the buffer tree that feeds the nearest start register
   (three flags on ``net4672`` of ``u_cfg/hit_drops``, one on
   ``net12230`` of ``u_cfg/cfg[56]``), the Makefile leaves the change's
   54 nets out of the start's parasitics (30 of them are in the start's
   SPEF), and the start's cells are held by their names as written (see
   the time window's sign-off above): 327,710 nets and cells held, where
   233,572 had been. The repair freed ten held loads in turn and changed
   no start cell:

   .. code-block:: text

      before the repair    setup -0.280 ns (test_mode -> u_cfg/rdata[6], flow constraints only), hold +0.025 ns
      repair_design        1 buffer on 2 nets
      repair_timing -setup 1 resized, 2 buffers; -0.157 ns left on u_cfg/rdata[6]
      repair_timing -hold  nothing to do
      route repair: 12 cells added, 22 resized or moved

   The route of every signal wire and its antenna rounds then ran as
   before, and the stage ended cleanly this time (86 minutes):

   .. code-block:: text

      route                      66,570  40,143  37,834  6,056  546  91  26  26  0   (54 min)
      round 1, 96 antenna nets, 106 diodes   3,429  935  815  158  4  0
      round 2,  2 antenna nets,   6 diodes      63    5    8    0
      antenna check: 0 nets

   The final reports read:

   .. code-block:: text

      slow  worst slack max -0.352 ns, TNS -1.251 ns
            u_cfg/rdata[5] -0.352, rdata[6] -0.347, overflow_flags[3] -0.202, ...  (from the test_mode port)
            u_timebase/bx_now[11] -0.026, reach_sum[1] -0.013                       (revision A's paths)
            one slew pin over the limit, station[2].u_ped/wire6428/A at 1.28 ns (revision A's)
      fast  worst slack min +0.042 ns

   The misses from ``test_mode`` exist only in the flow's constraints, as
   for the time window. Revision A's paths read 0.05 ns better than on the
   time window, because every signal wire was routed again.

Sign-off of revision B
----------------------

``signoff run signoff/segfit_overflow_flags.toml -j 10 --record`` ran in the
tree with both patches against revision B's final database and the time
window's (``-D start``):

.. code-block:: text

   PASS  design size bench structure equiv coverage grid gatesim mutants placement macros frozen
         crossings antenna power parasitics corners ir exceptions constrained sdc rtl routing lvs drc goals
   FAIL  electrical   slew at ss: 33 pins over, worst station[2].u_ped/wire6428/A 1.28 ns
   FAIL  slack        setup/func/ss_100C_1v60: -0.025912 ns, u_correlator/output_queue/count[0] to
                      u_timebase/bx_now[11]; 2 of 27271 endpoints miss, by 0.03936 ns in all
   FAIL  clocks       port_skew clk 0.5614 ns (station[0].u_late/u_ram/rd_data[30]); port_skew ring_clk
                      in shift 1.6263 ns (u_ring/ring_dout); clock pin slew 317.5 ps, 79 of 13464 pins over
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL segfit_overflow_flags: 26 passed; failed: slack, clocks, electrical

The goals pass: 36 cells added (24 of the patch, 12 of the repair) against
60, none moved, removed or resized, and the frozen ports, pins, outline
and clock tree are unchanged. Hold reads +0.042 ns, IR drop 0.39%, power
123.98 mW. Every failing item is of revision A's classes; no failing path
or slew pin lies on the change. The project's own scripts on the final
database: the scan shift through all nine chains and the four-state
simulation pass, and ``scripts/check_floorplan.py`` passes every item but
the chain balance (chain 0 of 1,685 flops against 1,672 to 1,673), which
fails on the time window's database too (chain 0 of 1,681).

Chain balance
-------------

Both changes put every new flop into the chain nearest to it, so chain 0
ended 8 flops longer than the others on the time window and 12 on revision
B, and ``scripts/check_floorplan.py`` failed its chain balance (at most one
flop between the chains of a clock) on both. ``eco/apply.tcl`` now moves
flops across strip boundaries after the insertion, as described above.

It was run on the tree database of the fifth build (commit 564fa31, placed,
not routed), in a scratch folder, to read the stitching alone: the time
window's 8 flops went into chain 0, 28 flops then moved one strip east,
and the chains ended at 1,674 (seven) and 1,673 (one) flops, with 368 nets
for the route. ``scripts/check_floorplan.py`` on that database and its scan
description passed all 23 items, the chain balance and the traced chains
included. Neither change has been routed or signed off with it yet.


Time window on the sixth build
------------------------------

``make signoff`` went on from revision A's sign-off to the time window on the
sixth build's final database. The apply placed 156 cells and moved no start
cell. The route repair then stopped in its hold step::

   [INFO RSZ-0046] Found 72 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -0.130 |  -0.286 | engine[3].u_engine/res[85]$_DFF_P_/SCD
   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_correlator/g_engine\[0\].tail_entry\[66\]$_DFF_P_/Q'.

The driver's net is one of the scan nets that the change stitched anew, and
every load that the hold repair would delay is a held start cell, so it
named none. The step already freed held loads named by ODB-1211; commit
31e786e frees the held loads of a driver named by RSZ-3009 in the same way.
The overflow flags, which start from the time window's result, stopped at
their apply for want of that database.

``make eco-route-time_window`` then ran again from the apply's database. The
hold step freed the loads of three such drivers and ended at -0.046 ns on
the repair's estimate with 3 hold buffers. The repair added 78 cells and
resized or moved 57, the route of every signal wire reached no violation in
its passes, and the antenna rounds went from 79 nets to 3 to none, so the
antenna check stage had nothing to do. The sign-off ran in the patched tree
with ``--record``:

.. code-block:: text

   PASS  design bench structure antenna equiv mutants coverage gatesim frozen placement crossings
         parasitics corners power grid constrained exceptions sdc macros rtl ir routing lvs drc
   OPEN  size goals
   FAIL  electrical   13 of 19 items passed
           fail slew/func/ss_100C_1v60: 113 pins over; worst u_correlator/_15304_/A 1.869 ns (at most 0.75)
           fail capacitance/func/ss_100C_1v60: 2 pins over; worst u_correlator/_15303_/Y 168.8 fF (at most 130.9)
   FAIL  slack        45 of 46 items passed
           fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row
   FAIL  clocks       10 of 17 items passed
           fail port_skew/func/ss_100C_1v60/clk: 1.6336 ns (at most 0.5),
                u_correlator/g_entry[1].g_station[0].slot[21]$_DFF_P_/CLK at 6.41, mean 4.777
           fail slew/func/tt_025C_1v80: 175.25 ps (at most 150); 69 of 13715 pins over
           fail pending/port_skew/shift/ss_100C_1v60/ring_clk: nothing fails under the pending row
   OPEN  goals        fail cells_added: 234 (at most 160)
   SIGNOFF FAIL segfit_time_window (not signed off): 24 passed; failed: slack, clocks, electrical; open: size, goals

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A, sixth build
     - Time window on it
   * - setup at ss, hold at ff
     - +0.066 and +0.011 ns
     - +0.061 and +0.014 ns
   * - slew and capacitance pins at ss
     - 88 and 2
     - 113 and 2
   * - clock pins over 150 ps at tt
     - 38
     - 69
   * - ``clk`` port skew at ss
     - 1.622 ns
     - 1.634 ns, the same register
   * - antenna nets
     - 1
     - 0
   * - cells added, moved
     -
     - 234 (goal 160), 0 moved; the tree unchanged (``frozen``)

Setup passes, so the time window's setup row and its ``ring_clk`` port skew
row are removed, and the rows of the new items are added. The worst slew and
capacitance pins are revision A's detoured correlator nets again, routed
anew. The clock pins over 150 ps rose from 38 to 69 when the clock wires
were routed again; which of them changed was not read. The antenna net of
revision A was routed anew without a violation.

The project's own scripts then passed on the time window's final database:
the scan shift through all nine chains, the four-state simulation, and
``scripts/check_floorplan.py`` with the chains at 1,705 to 1,706 flops, so
the chain balance now holds and its pending row is removed. Revision B on
this result had not been made when this record was written.

Overflow flags on the sixth build
---------------------------------

``make eco-b``, ``make eco-netlist-overflow_flags`` and ``make
eco-apply-overflow_flags`` ran on the time window's final database of the
sixth build, and the apply placed the change's cells. The route repair then
stopped at the detailed route::

   route repair: 21 nets without guides, such as u_cfg/overflow_flags_reduced1_n0
   [ERROR DRT-0222] Pin wire9153/X is not visited by any guide

``wire9153`` drives ``net9143``, whose one load, a scan input of station 3's
``read_addr[1]``, the change's restitch had moved to another net. The net was
left with its driver alone and the guides of its old load. Commit 453ca22
removes the guides and wires of every net with one pin before the detailed
route. The rerun, on the tree of commit 31e786e with that route repair,
listed 46 such nets: 32 bits of ``res``, 8 of ``eng_cand``, the lowest
``product_sum`` bit of each engine, ``net9143`` and the clock leaf net
``clknet_leaf_3_clk``, whose buffer drives no sink in revision A's final
database too. Only ``net9143`` came from the change. The buffers on it and on the clock leaf stay, driving
nothing.

The repair added 2 cells and resized or moved 16, the route of every signal
wire ended its 64 passes at 2 violations and the antenna round's route at 3
met2 shorts, and the antenna check stage found no antenna net. The sign-off
ran in the patched tree with ``--record``:

.. code-block:: text

   PASS  design structure equiv crossings placement frozen antenna bench coverage grid power
         gatesim parasitics corners ir macros rtl exceptions constrained sdc mutants goals
   OPEN  size
   FAIL  lvs          10 of 11 items passed
           fail macro/sky130_sram_2kbyte_1rw1r_32x512_8: 11 faults at the macro's edge: a wire touches its inner met2 at (638.76, 720.46), ...
   FAIL  electrical   13 of 19 items passed
           fail capacitance/func/ss_100C_1v60: 2 pins over; worst u_correlator/_15303_/Y 171.8 fF (at most 130.9)
           fail slew/func/ss_100C_1v60: 94 pins over; worst u_correlator/_15304_/A 1.901 ns (at most 0.75)
   FAIL  slack        45 of 46 items passed
           fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row
   FAIL  drc          3 of 4 items passed
           fail rule/m2.2: 1 of 'm2.2 : min. m2 spacing : 0.14um' at (638.62, 1016.64) in segfit
   FAIL  clocks       10 of 17 items passed
           fail port_skew/func/ss_100C_1v60/clk: 1.6258 ns (at most 0.5),
                u_correlator/g_entry[1].g_station[0].slot[21]$_DFF_P_/CLK at 6.405, mean 4.779; 2 of 347 port registers over
           fail slew/func/tt_025C_1v80: 176.7 ps (at most 150); 69 of 13719 pins over
           fail pending/port_skew/shift/ss_100C_1v60/ring_clk: nothing fails under the pending row
   FAIL  routing      5 of 6 items passed
           fail rules/Short/met2: 1 ...: inst:station[3].u_late/u_ram/u_macro and station[3].u_late/read_addr[6] at 638.710 827.530 um
   SIGNOFF FAIL segfit_overflow_flags (not signed off): 22 passed; failed: routing, drc, lvs, slack, clocks, electrical; open: size

The shorts lie on ``station[3].u_late/read_addr[6]``. Its driver sits south
of station 3's out-of-time SRAM, and the restitch gave it the scan input of
``read_addr[1]`` north of the macro, 430 um away. The net kept the guides of
its pins before the change, which the repair's global routes leave alone,
so the detailed router ran the new connection along the macro's met2
(x 637.7 to 639.7 um, y 620 to 1,035 um). Commit 10033e7 removes the guides
of a change's nets before the repair, so that the global route of unguided
nets routes them with their new pins. It has not been run on this database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Time window on the sixth build
     - Overflow flags on it
   * - setup at ss, hold at ff
     - +0.061 and +0.014 ns
     - +0.065 and +0.008 ns
   * - slew and capacitance pins at ss
     - 113 and 2
     - 94 and 2
   * - clock pins over 150 ps at tt
     - 69
     - 69
   * - ``clk`` port skew at ss
     - 1.634 ns
     - 1.626 ns, the same register
   * - routing, DRC, LVS
     - pass
     - 1 short, 1 spacing fault, 11 macro-edge faults, all on one net
   * - cells added, moved
     - 234 (goal 160), 0 moved
     - 25 (goal 60), 0 moved, 0 resized; the tree unchanged (``frozen``)
   * - mutants, control mutants
     - 93.3% and 95%
     - 93.3% and 95%
   * - power (workload, tt), IR drop
     -
     - 125.36 mW, 0.39% (estimate)

Setup and the ``ring_clk`` port skew in shift pass, so their pending rows
are removed; the rows of the new items are added. This sign-off ran the
bench of the patched tree of commit 31e786e, before the time base's
two-station runs.

The project's own scripts then passed on revision B's final database: the
scan shift through all nine chains, the four-state simulation, and
``scripts/check_floorplan.py`` with 13,713 flops on chains of 1,706 to 1,707
and 63, so the chain balance holds for revision B as well.

Both changes on the seventh build
---------------------------------

Both changes were made on the seventh build's final database (RTL of commit
6793e15) with the route repair of commit 65aa741, in the clone of the seventh
build, by ``make eco-route-time_window`` and then ``make eco-b
eco-netlist-overflow_flags eco-apply-overflow_flags eco-route-overflow_flags``.
The first run of the time window's repair, at commit 10033e7, stopped twice:

- ``repair_design`` stopped at RSZ-3006 on change nets such as
  ``engine[3].u_engine/try_toff[7]``, whose loads are many held comparators.
  The repair freed one named load a round and ran out of its 20 rounds.
  Commit 48e0502 frees every held load of the named net at once and stops
  when a round frees nothing.
- The global route of unguided nets then ended at FLW-0044 with 189 change
  nets still unguided. A probe on the change's database showed that
  ``global_route`` routes only nets with neither guides nor wires: after the
  guides of the 390 change nets were removed it routed the 138 that had no
  wires and left the 252 that had. Commit 65aa741 removes a change's wires
  with its guides.

With both fixes the time window's repair added 82 cells and resized or moved
80, and the route, the antenna rounds and the final stage ended cleanly. The
overflow flags' repair added 3 cells and resized or moved 18. The flow's own
final reports give a worst setup slack at ss of -0.012 ns for the time window
and -0.214 ns for the overflow flags (``test_mode`` to ``u_cfg/rdata[0]``), and
+0.031 and +0.033 ns of hold at ff.

The overflow flags' configuration was then run with ``--only
routing,antenna,drc,lvs`` on that database. Routing, antennas, DRC and LVS
find nothing. Each group fails only on its pending row of the sixth build's
``read_addr[6]`` short, which nothing fails under, so that net is now routed
clear of the SRAM. The rows stay, since revision B's sign-off figures are
still the sixth build's. Neither change was signed off as a whole on the
seventh build, because the time base has changed since; both are to be made
again on the eighth.
