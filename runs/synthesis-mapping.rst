Synthesis mapping and the first cell count
==========================================

The first full synthesis used the flow's settings in ``flow/config.mk``:
ABC's area script with its delay mapping (``ABC_AREA = 1``), no adder map and
no ABC pass inside ``synth`` (``SYNTH_ARGS = -noabc``), hierarchical. It gave
108,972 standard cells for the RTL of commit 4ad6ce7, against the specification's
estimate of about 37,000 and about 43,000 in the plan's unit table.

Per unit, from ``reports/synth_stat.txt`` of that run (cells):

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - Synthesized
   * - fit engine (each of 4)
     - 5,000
     - 10,500
   * - candidate builder (each of 4)
     - 3,000
     - 8,800
   * - correlator with velocity fit and output queue
     - 5,000
     - 31,600
   * - time base
     - (in ingest)
     - 4,800
   * - ingest (each of 4)
     - 700
     - 1,300
   * - dispatcher
     - 1,500
     - 1,700
   * - register file and ring node
     - 1,500
     - 2,400

The correlator was then clock-gated (slot, queue and record storage behind 53
gates), which took it to about 15,000 cells, and the engines were narrowed. The
synthesis of 20:03 on commit d4df27c read 110,502 cells with buffers and ties
(4,447 of them), so about 106,000 logic cells, 2.9 times the estimate and
nearly twice the sign-off bar of 1.5 times the estimate (55,500). The limits
of that time set 74,000 cells, on the unsupported reason that synthesis
settings alone move the count by half, and so allowed 111,000. They now set
the estimate, and the size check fails (see the table of targets).

Default mapping tried and rejected
----------------------------------

The same RTL was synthesized with the platform's default mapping (ABC's
speed script and the full-adder map): 71,685 cells, 2.78 mm2 with the macros,
against 2.82 mm2 for the area script. It was placed without timing drive, with
``repair_design`` and ideal clocks, in a scratch folder:

.. code-block:: text

   TIME gpl 151
   TIME repair_design 749
   worst slack max -14.36
   tns max -8970.45

The worst paths run through chains of ``sky130_fd_sc_hd__fa_1`` at 1.0 to
1.1 ns each: a 16-bit saturating counter in the register file (16 carry cells
in series) and the velocity fit's multiply-accumulate (25.2 ns from the wheel
register). The area script keeps adders as prefix trees, so the flow stays on
it. The default mapping's 71,685 cells would also miss the bar of 55,500.

The same run showed a 25 ns path from a builder store bit through the
builder's ready, the ingest head, the time base's range judgment and a counter
adder. The counter events are now registered at the register file, and the
ingest head no longer waits on the builder's take of the same cycle (commit
d4df27c).

The engine count stays at 4, the floor that the throughput target sets, since
four engines already exceed the estimate.
