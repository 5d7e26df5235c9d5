Late changes as patches
=======================

The two late changes of revision B stand as patches in ``eco/``:
``time_window.patch`` on revision A, and ``overflow_flags.patch`` on top of it.
Each touches the RTL, the model, the case generator and its cases, the
testbench where needed, and the specification and interface text.
``make eco-time_window`` and ``make eco-b`` copy the checked-in tree to
``build/eco/time_window`` and ``build/eco/b``, apply the patches, and run the
model test, the case generator (whose output must equal the patched cases)
and ``signoff run --only design,bench`` under the change's own
configuration. The physical changes on the routed database have not been made,
so ``frozen``, ``equiv``, ``rtl`` and the layout and timing checks of the two
configurations have not run.

Bench on the patched trees
--------------------------

The patches were made again on the tree that carries the ring run's stall
check (``STALLS``, bench operation 17). The content is unchanged: the same RTL
change, model, new cases and text. The bench operation that lists a record's
outcome after a register write, ``ALTERNATIVE``, moves from 17 to 18 in the
testbench, the generator and the case description, so the ``window`` program
differs in its operation byte. The ``ring`` program is the generator's output
on the current tree (with the ``CONFIG`` and ``TIME_LIMIT`` reads of each
change). The other cases come out as the patches had them, and the
``window`` and ``overflow`` records and hit streams are those of the earlier
patches.

.. list-table::
   :header-rows: 1

   * - Target
     - Model test
     - Cases regenerated
     - Bench runs
     - Simulation
     - ``make`` time
   * - ``eco-time_window``
     - 9 passed
     - equal to the patch
     - 9 of 9 pass (``window`` added)
     - 25.1 s
     - 2 min 27 s
   * - ``eco-b``
     - 10 passed
     - equal to the patch
     - 10 of 10 pass (``window``, ``overflow`` added)
     - 27.1 s
     - 2 min 42 s

Both runs used ``signoff run`` with ``-j 3`` and ``--only design,bench``
(design 14 of 14 items, bench 13 of 13 and 14 of 14 items,
``bench_cycles_per_candidate`` 4.0). The first attempt on the remade time
window patch failed to build the bench (``syntax error, unexpected default``
in ``tb/segfit_tb.sv``), because the merge of the two operation branches had
dropped the ``end`` of ``STALLS``. That was mended before the runs above.

The limits file is revision A's, whose lock is compared in A's runs, so the
copies run no lock check of their own. With the reset value of ``TIME_LIMIT`` the generator writes
every case of revision A unchanged except the ``ring`` program (the new
``CONFIG`` and ``TIME_LIMIT`` values), so the existing runs show revision B
fitting as revision A until the register is written. In the write during the
candidate stream, record 48 of the ``window`` run was the first to show the new
limit, in both runs above.

Coverage and mutants were run once on the ``eco-b`` tree of the earlier patches
(``--only design,bench,coverage,mutants``): lines 99.1% (1,481 of 1,495),
branches 98.2% (604 of 615), and mutants caught 27 of 30 over all modules and
19 of 20 in control logic. The four survivors lie in code of revision A
(``segfit_pkg.sv``, ``segfit.sv``, ``fit_row.sv``, ``velocity_fit.sv``), and
the draw took no mutant in the changed lines, which the broken changes below
stand in for.

Failing once
------------

Each new run was made on the earlier patches' bench and cases, against RTL
without the change or with a deliberately broken change (not committed):

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - revision A
     - ``window``: ring read of 0008 returned 0000, expected 00ff
   * - window without the sign (``|T|`` taken as the ones' complement)
     - ``window``: record 5 mismatch, t0 -78/-153 (the -153 count case)
   * - window on a fixed limit of 1,020 counts
     - ``window``: record 3 mismatch, t0 27/153 (the 153 count case)
   * - time window only, no flags
     - ``overflow``: ring read of 0009 returned 0000, expected 0001
   * - flags not sticky
     - ``overflow``: ring read of 0009 returned 0000, expected 0001
   * - a clear clearing all four flags
     - ``overflow``: ring read of 0009 returned 0000, expected 000a
   * - a clear winning over a drop in its cycle
     - ``overflow`` passes (see below)

The comparison of regenerated and patched cases failed, as it should, on a
copy of the cases with one record changed.

On the remade patches only revision A's RTL was run again, in a copy of the
``eco-time_window`` tree with ``rtl/`` taken back to revision A and the
patched ``design.json`` kept. Two runs failed, the rest passed:

.. code-block:: text

   fail run/test=ring: BENCH FAIL ring read of 0001 returned 0104, expected 0204
   fail run/test=window: BENCH FAIL ring read of 0008 returned 0000, expected 00ff

The other broken changes of the table were not run again. That the bench
reads operation 18 is shown by the passing ``window`` runs above, whose log
names record 48 as the first with the outcome after the write.

Quick synthesis
---------------

Yosys on the changed modules alone (sky130hd typical library, no timing),
revision A against each patched tree:

.. list-table::
   :header-rows: 1

   * - Module
     - A
     - Time window
     - B
   * - ``fit_engine`` (each of 4)
     - 6,452
     - 6,564
     - 6,564
   * - ``cfg_regs``
     - 1,160 (311 flops)
     - 1,180 (319 flops)
     - 1,200 (323 flops)

ABC restructures the whole engine, so its difference of 112 cells is mostly
mapping noise. The window compare synthesized by itself is 26 cells, so the
time window adds about 4 x 26 + 20 = 124 cells with 8 flops (about 100 gates
and 8 flops planned). The overflow flags add 20 cells with 4 flops. The plan's
12 flops counted synchronizers, which the flags do not need, since they sit in
``clk`` with the drop events and are read through the command bridge.

Open
----

- A clear that wins over a drop in its own cycle passes every run. From the
  ports no drop can be put in the clear's cycle, because the command crosses
  from the asynchronous ring clock and its execution cycle moves with the
  phase; the ``overflow`` run covers a clear during drops in every cycle and a
  read right after a clear. The priority stands in one line of ``cfg_regs``.
- The ``[frozen]`` exception names follow the instance names of revision A's
  final database (``u_cfg/cfg\[48\]$_DFFE_PN1P_``) and are to be confirmed by
  the first frozen check; the overflow-flag configuration takes its start
  database from ``build/segfit_time_window``, which the time window's physical
  change must write.
