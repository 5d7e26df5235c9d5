Time base: one link alone, slow senders, a late partner and the top of lag
==========================================================================

Four losses were shown at the ports on the RTL of commit 6c9d27e, each with
legal traffic and the default settings. The bench had no run of any of them.
Each was then written as phases of the bench's own cases (commit 407eae6),
and each phase was run alone, as a run of its own, on the RTL of commit
6c9d27e and on the mended RTL of commit 304bdb2, with the bench built by
Verilator as the sign-off command builds it.

One station alone
-----------------

With hits on one station only after reset, the counters never loaded: a load
needed two agreeing hits of different stations, and ``wait_due`` dropped each
hit after 64 held cycles. The runs of three or four tracks on station 2, 3 or
0 ended at the bench's watchdog with no record.

A hit in its 64th held cycle now loads the counters by itself when the next
hit of its link, already in the second entry of the skid buffer, agrees with
it within 32 crossings. ``bx_now`` takes the earlier of the two and
``bx_live`` the crossing 32 past it, since the held hit was sent at least 32
crossings before. A first hit that a burst of traffic on other links meets
within 64 cycles still loads with a partner of another station, so a lone
corrupted hit on an otherwise quiet link costs only itself, and two agreeing
corrupted hits on a link that nothing else meets for 64 cycles load the
counters wrongly (listed in the README). A track has at least three hits on
one station, so a real track never lacks the second hit.

The hits that queued behind the first while it waited reach the stores
together, so a store can fill for a while and hold the port. The phase allows
that stall; no record is lost.

The first placement of this RTL (commit a7084f4) began its timing repair at
-5.547 ns, on station 2's head register: the hold of every unloaded hit
waited for the load, and the load for the six pair compares and the one-link
compares behind them. Every unloaded hit is now held whatever the load, and a
hit still unloaded in its 65th cycle is dropped and joins no pair (commit
5d6b063). A hit that a load in its 64th cycle keeps, and one that a load a
cycle later drops, stay as they were. The next placement began at -5.225 ns
on the counters, which the load selected in the cycle that found it, so the
load was registered and made a cycle later (commit 362db5e); that placement's
repair then stopped improving at -0.540 ns on the registered window end, a
modular add behind the pair compares. The pair's and the link's crossings are
now registered apart and their bounds are added after the registers (commit
304bdb2). Loads come once after each reset, so the cycle is not seen at the
ports. That placement ended at -0.755 ns, from a station's head word through
the pull to another station's ``reach``, where the pull chose the growth that
a 7-bit add then applied. Both growths are now added and the pull selects the
sum (commit 492f664), proven equivalent to the time base of commit 304bdb2 by
Yosys's equivalence passes.

Slow senders
------------

A station whose sender leaves two cycles with valid low after each transfer
lost the hits that had queued at it through a stall: every idle cycle moved
its base to 40 crossings before ``bx_live``, and the queued hits, of crossings
between ``bx_now`` and ``bx_live``, then lay behind the base and read as out
of range. An idle cycle at the port says nothing of what the sender still
holds.

An idle link now keeps the base of its last taken hit. Only when its window
would cover the whole orbit (``reach`` of 3,490 or more), so that a crossing
number no longer places a hit, is the base of an idle link moved to 40
crossings before ``bx_live``. That keeps the case of the earlier record, a
link idle through a freeze of more than an orbit of ``lag``, which the idle
move was made for.

A corrupted first hit behind a late good one
--------------------------------------------

A theta hit 28 to 32 crossings behind crossing C, first after reset, agreed
with the first hit of a track of C sent 16 or 17 crossings late, and the load
took the earlier crossing. ``bx_live`` then started 44 to 49 crossings behind
the present, and the track of C + 20 lay 42 to 48 crossings past it, out of
the 40-crossing window. A reload by the next track's hits followed, too late
for that track.

Any load can trail the later hit of its pair by up to 32 crossings, and a good
hit may itself be sent late. The window now reaches 72 crossings past
``bx_live``: the 32 of the pair and 40 as before. The ahead gaps, the pair
ranges of a reload's cycle and the bounds that depend on the window's end
follow: holds start at a ``lag`` of 953, the window covers the orbit from a
``reach`` of 3,491, and ahead gaps take 7 bits. The load still takes the
earlier crossing, because a load ahead of the present ages every later hit
past its in-time pass with nothing to bring the counters back.

The top of lag
--------------

A stall of more than about 131,000 cycles held ``bx_live`` once ``lag`` had
reached 65,535, and after it one track's hits read as out of range. An advance
that would take ``lag`` past 65,535 now takes 3,564 off it and 3,563 off every
``reach`` of 3,603 or more, which leaves every crossing number, every base and
every hit's distance past ``bx_now`` as it was. Every hit presented in that
cycle is held, so that no base moves at the wrap, and is judged in the next.

In the second stall one track on each station is sent 110,000 cycles in and
waits at its port through the wrap, so that the reach of its station (about
13,900) loses an orbit; the mutant run of commit 5d6b063 found a bit of
that subtraction that no run reached (mutant 23), which this stall catches.
The two stalls, added to the ``backpressure`` run, read ``BX_NOW`` only once
the catch-up has ended: the
last record leaves while ``lag`` is still about half of what the stall left,
since the hits wait until ``bx_now`` is within 1,024 crossings of them, and
the bench's reference for ``BX_NOW`` holds only for a ``lag`` of 0. Its
first generation read too early and failed with ``BX_NOW read 921, -814
crossings from the expected value``; a trace of the RTL showed every hit
taken at its right distance from ``bx_now``.

Before and after
----------------

Each phase alone, as its own run (first failure of the bench shown):

.. list-table::
   :header-rows: 1

   * - Phase
     - RTL of commit 6c9d27e
     - RTL of commit 304bdb2
   * - station 2, 3 or 0 alone
     - watchdog, no record, in all three
     - pass
   * - slow station through stalls of 1,400, 2,250 and 3,200 cycles
     - records 37, 38 and 36 without their slow station's segment
     - pass
   * - theta hit 28, 30, 31 or 32 behind a late partner
     - record 1 of crossing 1535 where 1526 belongs, in all four
     - pass
   * - stall of 132,000 cycles
     - record 5 of the next crossing where the lost track's belongs
     - pass
   * - stall of 134,000 cycles, a track on each station held through it
     - every record, then ``BX_NOW`` 1,414 crossings behind at the end
     - pass


Phases redrawn for the wider window
-----------------------------------

Three phases of the ``timebase`` run were drawn for a window of 40 crossings
and were drawn again: the second shared-base load now offsets stations 1 to 3
by 60, 30 and -24 crossings (a load at the other agreeing pair otherwise gave
the same records), the first moves its far hits to 80 and 112 crossings, and
the pulls keep a track 68 crossings past the oldest crossing of the run and
drop one 78 past it. The lone first hit phase offers its track's second and
third hits only after the hit before each has been held 64 cycles, so that
it still shows the drop. The model's unit tests follow the same rules.

Cost and what was not checked
-----------------------------

In the flow's synthesis the time base grew from 14,930 cells (commit
6c9d27e) to 15,350 (commit 492f664), and the whole design went from 124,340
to 123,662 cells. The floorplan of commit 492f664 reads 43.93% utilization on
the outline sized again for commit 6c9d27e. On commit 492f664 the bench
reaches 99.72% of the RTL's lines and 98.85% of its branches, and the mutant
run catches 27 of 30 and 18 of 20. The sign-off's gate simulation of the
ninth build's synthesized netlist (``signoff run --only gatesim``) passed all
10 runs in 224 s; its half on the final netlist could not run, since that
build had no final database yet.

A slow sender that still holds hits of crossings more than about 3,450
behind ``bx_live`` when its link shows an idle cycle loses them, since its
base then moves to the present. The one-link load is exact to the cycle in the
model only while the skid buffer is empty when the first hit arrives, as the
drop was before. No run makes a burst of corrupted hits on one link the first
traffic after reset with the other links quiet.
