Time base: idle gaps after a long stall, a partner sent late and a load by one link
===================================================================================

Three losses were shown at the ports on the RTL of commit 492f664 with legal
traffic, on revision A and revision B alike. Each was written as phases of
the bench's ``timebase`` run (commit 666bd6a). For this record each case was
also generated as a bench run of its own, ``probe_slow``, ``probe_late`` and
``probe_pair``, from those phases with the model of commit cbdd4b2, and run
by ``signoff run --only design,bench`` on the RTL of commit 492f664 and on the
RTL of commit cbdd4b2. The probe runs were generated again from the model of commit c99e086
and run on its RTL, the present one, where all three passed as well. The
probe runs are not kept in the tree; the phases in ``timebase`` are.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of commit 492f664
     - RTL of commit cbdd4b2
   * - ``probe_slow``: one word in three cycles on one station through
       stalls of 9,100, 10,027 and 11,000 cycles
     - FAIL, record 35 (crossing 2954) lost station 3's hits
     - PASS
   * - ``probe_late``: a theta hit 28 to 32 crossings behind a partner sent
       48 to 50 crossings late, ``LATE_DELAY`` 100
     - FAIL, record 1 was crossing 1575 where crossing 1566 belongs
     - PASS
   * - ``probe_pair``: two theta hits 33 to 40 crossings ahead, first on one
       link, the others quiet for 80 cycles
     - FAIL, 2 of 12 records arrived
     - PASS

The bench stops at its first miss, so each FAIL is of the first phase of its
run. The model of commit 492f664 lost records in every phase of the three
(87, 11 and 21 tracks in the slow-sender phases, the track of crossing C + 60
in each late-partner phase, 10 of 12 tracks in each corrupted-pair phase).
With the slow-sender stalls at 7,952 and 9,000 cycles that model lost
nothing: a station's hits stop being taken about 1,024 crossings ahead of
``bx_now``, so its ``reach`` stays below the old idle threshold of 3,490
until the stall passes about 9,050 cycles.

Idle gaps after a long stall
----------------------------

An idle cycle with ``reach`` at the top moved the base of a link to 40
crossings before ``bx_live``. After a stall of more than an orbit of ``lag``,
a sender that leaves two cycles with valid low after each word is idle
between words while it still holds the hits that queued through the stall,
some 3,500 crossings behind ``bx_live``. The next of them then lay before the
new base and was dropped, and those behind it were placed an orbit late.

A port that is idle in one cycle says nothing of what its sender holds, and
a crossing number cannot tell a hit that waited through more than an orbit
from a new one. The base of an idle link now moves only after 64 idle cycles
in a row (``idle_cycles``), and the integration notes ask a receiver that
still holds hits from before such a stall to offer the next within 64 cycles.
A receiver that leaves a longer gap there loses those hits; no run covers
that case.

A partner sent late
-------------------

A pair loads at its earlier crossing, so a corrupted hit up to 32 crossings
behind its good partner loads the counters behind the present by those
crossings and by the time for which the partner was sent late. The window
past ``bx_live`` was 72 crossings, for a partner sent within 40. With
``LATE_DELAY`` 100 a partner sent 48 to 50 crossings late is of use, and the
next track, about 80 crossings past ``bx_live``, was dropped as out of range.

The window now reaches 159 crossings past ``bx_live``: 32 for the pair and
127, the top of ``LATE_DELAY``, for the partner. A hit sent later is past its
late pass and of no use. The ahead run's gaps, the pull's growth of ``reach``
and the bounds derived from the window (the whole-orbit ``reach`` of 3,404,
the idle threshold of 3,403, and the hold start at a ``lag`` of 866) follow,
and the ahead gaps take eight bits. The bench's burst out of range moves from
100 to 200 crossings ahead, and the pull phase's kept and dropped tracks from
68 and 78 to 155 and 165 crossings past the pulled crossing. Two readings of
``RANGE_DROPS`` in the ``order`` and ``ring`` runs change from 1 to 0, as a hit
between 72 and 159 crossings ahead is now taken.

A load by one link
------------------

A hit held 64 cycles with an agreeing hit of its link behind it loaded
``bx_now`` at the earlier of the two and ``bx_live`` 32 crossings past it. For
two corrupted hits 33 to 40 crossings ahead of their sending, ``bx_live``
started ahead of the present, ``bx_now`` caught up with it, and every later
hit lay behind ``bx_now`` in the window, entered its store too old, and was
lost until a reset.

Both counters now load 32 crossings before the earlier of the two hits with
``lag`` 0, since the first hit waited 32 crossings. Until a hit of another
station is taken (``lone``), four ahead hits of that link alone pull
``bx_live`` to the oldest of them, and while ``lag`` is below 866 a hit 33 to
1,024 crossings behind ``bx_now`` reloads both counters at its own crossing
and is taken (``lone_back``, against the registered bounds ``lone_low`` and
``lone_floor``). With the corrupted pair 33 to 40 crossings ahead, the link's
run holds the two corrupted hits and the first good ones, and its oldest is
good. Further ahead, the first good hit lies behind the load and reloads it.

The first form loaded at the earlier crossing itself (commit 666bd6a) and
the second 32 crossings before it (commit cbdd4b2), both without the reload.
The model was run on the bench's corrupted-pair phase (station 1, seed 263)
for offsets of the pair from -200 to 198 crossings, with the second form and
with the present one:

.. list-table::
   :header-rows: 1

   * - Offset of the pair
     - 32 before it, no reload (cbdd4b2)
     - With the reload (present RTL)
   * - -50 to 87
     - every record
     - every record
   * - 90 to 120
     - 8 to 12 of 12 tracks lost at 93 to 120
     - every record under the model's nominal timing, one track fewer under
       its late timing (at 90, 99 and above)
   * - 123 to 198
     - 1 of 12 tracks lost
     - as for 90 to 120
   * - -60 to -90
     - a store fills, which the phase does not allow
     - the same
   * - -100 to -200
     - 1 to 6 of 12 tracks lost
     - the same

The first form was run only at the bench's offsets.

Beyond 87 crossings the reload moves ``bx_now`` back by the lead, and under
the model's late timing, whose builders see ``bx_now`` 12 cycles late, the
first good hits are taken at the new crossing but passed at the old one, so
the first track loses its record. The bench's phases of 100 and 150
crossings ahead therefore reload on a theta hit of another station and send
the tracks 20 cycles later; on the model of commit cbdd4b2 the same phases
lost 12 and 1 of 12 tracks. Pairs 60 or more crossings behind the present
start the counters too far back for the link's next hits, which wait in the
stores or fall out of range. Both are listed in the README. The RTL was not
run on the scanned offsets.

Checks
------

``python3 model/test_model.py`` (36 tests), ``make bench`` (14 of 14 runs,
the ``timebase`` run with 5,529 records, which needed the bench's expected
record memory raised to 8,192 entries), ``make mutants`` with coverage, both
late changes' benches (``make eco-time_window`` and ``make eco-b``, with the
patches regenerated on this tree), and the three probe runs above. The
eleventh build's synthesis of this RTL has 124,195 cells with buffers and
ties, the time base 16,119 of them (15,350 on the ninth build), and its
floorplan 43.98%. Its layout is in the run table.

Two sweeps ran in the model of commit c99e086 alone. The slow-sender phase
gave every record in crossing order, with no hit out of range, for stalls
of 7,200 to 12,400 cycles in steps of 400 with each station slow (56 runs).
The late-partner phase gave every record for partners sent 48, 60, 80, 100
and 120 crossings late with the theta hit 0, 16, 28 and 32 crossings
behind them (20 runs); at 100 and 120 crossings late a store fills for a
while, which those runs allowed. Neither sweep was run on the RTL.
