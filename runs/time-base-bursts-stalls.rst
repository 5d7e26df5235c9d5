Time base: bursts on one link and long stalls amid traffic
==========================================================

Two more faults of the time base were shown at the ports on the RTL of
commit 985b58a, the RTL of the sixth build, with the default settings. Four
theta hits on one link with a ``bx`` 33 to 40 crossings ahead made an ahead
run alone and pulled ``bx_live`` to their crossing, and ``bx_now`` followed.
Every later good hit then read 36 or more crossings old and was dropped at
its store until ``rst_n``. A track-finder stall of more than about 3,400
cycles amid traffic lost most tracks, because the hits that waited at the
ports through it read as out of range of ``bx_live``, which had run on by
more than half an orbit, and every fourth of them reloaded both counters to
its own crossing.

The specification's crossing counter was rewritten, and commit 6793e15
mends the time base at both causes. Design review rows P7 and P8 carry
them.

- A pull and a reload need at least four hits of their run and hits of at
  least two stations among them, so one link never moves the counters. Each
  run keeps a saturating count and a mask of its stations.
- A hit is placed by its distance ahead of ``bx_now``: in the window up to
  40 crossings past ``bx_live``, out of range beyond that, or behind. A hit
  that waited through a freeze lies in the window until ``lag`` reaches about
  one orbit. The out-of-range part is clipped at 41 crossings behind
  ``bx_now`` from a ``lag`` of 1,742 and is empty above 3,482. The bounds are
  registered, so each hit still meets only comparisons against registers.

Runs
----

The bench, ``signoff run --only lock,design,bench``, with the cases of the
new reference model. The six new phases of the ``timebase`` run were each
generated alone and run on the RTL of commit 985b58a, since the run stops at
its first missing record. Those runs are not kept.

.. list-table::
   :header-rows: 1

   * - Phase of ``timebase``
     - RTL of commit 985b58a
     - Commit 6793e15
   * - burst of four 33 crossings ahead, then 8 tracks
     - one track gives a three-hit record
     - pass
   * - burst 36 ahead
     - one track gives a three-hit record
     - pass
   * - burst 40 ahead
     - 3 of the 8 tracks after it without a record
     - pass
   * - burst 100 ahead (out of range)
     - all 8 tracks after it without a record
     - pass
   * - stall of 4,000 cycles amid a track every 10 crossings
     - tracks of crossings 2924 to 2954 lost, where the bench stops
     - pass
   * - stall of 6,800 cycles (``lag`` 3,355 in the model)
     - tracks of crossings 2924 to 2954 lost, where the bench stops
     - pass
   * - the other nine runs
     - pass (``order`` and the shared-base phases with the reloads and the
       pull made by two stations)
     - pass

With this stimulus the RTL of commit 985b58a lost nothing up to a stall of
3,825 cycles and first lost tracks at 3,850, so the shorter stall is 4,000
cycles. At commit 6793e15 the ten runs take 15.7 s of simulation together,
within the bench's 40 s.

The time base synthesized alone (Yosys and ABC on the typical library,
unplaced, before sizing) grew from 3,118 to 3,368 cells and from 84 to 120
flops, with the longest path at 19 levels against 20. Its register-to-register
path after ``repair_design`` read 8.42 ns against 7.74 ns at tt, and 5.86 ns
against 5.87 ns with ``repair_timing`` at a 6 ns clock. A register of
``bx_now - 41`` with a mux in front of the comparisons made that path
0.65 ns longer than registering each bound, so the bounds are registered.

A random comparison of the time base alone against a short Python version
of the new rules, written from the specification outside the repository,
ran 15 seeds of 200,000 cycles each with lags up to 4,095, held hits, reloads
and pulls of two stations and bursts on one station. It found no mismatch
and no assertion failure, and it mismatched the RTL of commit 985b58a in
169,000 of 200,000 cycles. It is not kept.

The mutant draw at commit 100ea76 caught 90% of all mutants and 95% of the
control mutants. Survivor 7 was new: the term that adds an out-of-range hit
of a lower station in the same cycle to the run's station set, stuck at 0.
Commit 271cf69 adds a phase in which two out-of-range hits of station 3 are
followed by one cycle with out-of-range hits of stations 0 and 3, so that
station 3's hit reloads, and a track 4 crossings on that is out of range of
the old base. Under the mutant the assertion on the stored run fires first,
and with that assertion taken out of a scratch copy the track's four-hit
record is lost (record 1047). The draw at commit 271cf69 caught 28 of 30
(93.3%) and 19 of 20 control mutants (95%), with survivors 4, 26 and 99.
Four out-of-range hits of four stations in one cycle with no run before it
would show the same mutant and are not in the bench.

Layout
------

The seventh build lays out this RTL. Its record is runs/flow-seventh.rst.

Not checked
-----------

- No bench run reaches a ``lag`` above 3,482, where the out-of-range part is
  empty and the window then covers the orbit; only the random comparison
  above did.
- A load takes a single hit. A first hit after reset with a ``bx`` 1 to 40
  crossings ahead of the present is never brought back, and every later hit
  is then dropped at its store, since the counters move only forward and no
  rule reads the hits that follow as too old.
- With one station alone the counters never move on its hits, so counters
  that are wrong stay wrong until a second station shows hits.
- The first hit of a link that sent nothing through a freeze of more than
  3,523 crossings is placed one orbit early (the specification's crossing
  counter).
- The reference model judges a hit when it is offered, before any
  backpressure, where the RTL judges it when it leaves the skid buffer. In
  the stall phases both give the same records, since no hit reads older than
  36 crossings at its store.
- The new RTL has not been signed off as a netlist or a layout.
