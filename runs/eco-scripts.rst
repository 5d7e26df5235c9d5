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

``eco/apply.tcl`` creates the cells (new flops as their scan twins),
reconnects the changed registers, removes the old cones' gates that drive
nothing, and places the new cells at the mean of their connections. Every
other cell is locked around ``detailed_placement``. Each new flop takes the
clock leaf net of the nearest register that shares its clock and gate in the
new netlist, and enters the nearest chain of its clock, ahead of the nearest
chained flop, whose scan enable it shares. The script writes
``5_2_route.odb``, ``eco.v``, ``scan_chains.json`` and ``eco_nets.txt`` (the
nets that the route must build).

Runs
----

Both changes ran through ``make eco-netlist-CHANGE eco-apply-CHANGE`` on a
copy of revision A's routed final database (194,550 placed instances without
fill), the second on the first one's result
(``ECO_START_overflow_flags=build/segfit_time_window/5_2_route.odb``), with the
scripts of commit 211e0dd, except that ``eco/flatten.tcl`` still read its LEFs
by one command each (the committed one writes the same flat netlist). Each
synthesis took about 6 minutes and each ``eco-apply`` 4 to 5, most of it in the
proofs. The equivalence and frozen figures are from
``signoff run`` of each change's configuration in its patched tree, with
``--only equiv`` or ``--only frozen``, each in its own folder, and ``-D
build`` naming a folder whose ``final.odb`` is the unrouted result. The
overflow flags' ``frozen`` start was the time window's unrouted result, since
no routed one exists yet. Both ``frozen`` runs found every ``except`` name of
the drafts among the changes, so the names stand as written.

.. list-table::
   :header-rows: 1

   * - Figure
     - Time window
     - Overflow flags
   * - changed registers
     - ``rank_compete`` of each engine, ``rdata[9:0]``
     - ``rdata[3:0]``
   * - flops added
     - 8, ``cfg[56:49]`` (``sdfstp_1``)
     - 4, ``overflow_flags[3:0]`` (``sdfrtp_1``)
   * - cells added (estimate)
     - 478 (124)
     - 113 (20)
   * - cells removed
     - 233
     - 61
   * - cells moved
     - 0 of 194,550
     - 0 of 194,967
   * - nets for the route
     - 846
     - 227
   * - ``check_placement``
     - pass
     - pass
   * - ``equiv``
     - pass, 13,460 registers, 85 s
     - pass, 92 s
   * - ``frozen``
     - pass, ``cells_added`` 478, ``cells_moved`` 0
     - pass, ``cells_added`` 113, ``cells_moved`` 0

The time window adds 175 cells in ``u_cfg`` (the eight flops, their write
decode and the read path of ``rdata[9:0]``, whose ``REVISION`` field changes
too) and 54 to 83 in each engine. The engines' estimate of 26 cells counted
the compare alone; ABC maps the whole ``compete`` expression again, and the
copy reaches back to the first nets whose function the database already has.
The read path of ``rdata`` is copied almost whole, because ABC restructured
the read multiplexer and few of its nets keep a function of the old one. The
overflow flags add 4 flops, their set and clear logic and the read path of
``rdata[3:0]``. Both counts exceed the drafts' ``cells_added`` goals (160 and
60), which stand unchanged and will fail in the ``goals`` check. The route
repair will add its own buffers on top.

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
     - ``clknet_6_33_0_clk_regs``, of ``engine[1].u_engine/beta_minus``
     - 4 in chain3, 4 in chain4 (1,677 each)
   * - ``overflow_flags[3:0]``
     - ``clknet_leaf_341_clk_regs``, of ``station[1].u_builder/intime_due``
     - chain3 (1,681)

Every new flop is clocked by ``clk`` without a gate in the patched netlist,
and its leaf net is one of the start database's (the script stops otherwise).
The ``cfg`` flops feed all four engines and land between them, near engine 1.
``scripts/scan_shift.sh`` on the netlist of the second result (``eco.v``,
with both changes) and its ``scan_chains.json`` passed every chain, chain3 at
1,681 flops and chain4 at 1,677.

Failing once
------------

The proof inside the script failed on its first patch for both changes: 10
and 4 matched nets of the ``rdata`` cones were equal under the random
patterns but not in function, and the second round copied those. On a
scratch copy of the time window's result with the ``D`` pin of
``cfg[49]`` moved to the net of ``cfg[50]`` (not committed), ``equiv``
failed:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 156 s
           fail registers: 1 of 13460 registers' next states differ from the synthesised netlist: u_cfg.cfg[49]

A copy of revision A's synthesized netlist with one ``and2`` of ``u_cfg``
turned into an ``or2`` gave one changed register (``range_drops[11]``) and a
patch of 5 cells, against none for the netlist as synthesized.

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
  wire, so that only 846 and 227 nets are routed again;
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
- Rerouting, timing and antennas have not run.
