Time base: the load, quiet freezes and idle links
=================================================

On the RTL of commit 6793e15 the first hit after reset loads both crossing
counters alone. A corrupted first hit 34 or more crossings ahead of the
present crossing therefore sets ``bx_now`` ahead, every later good hit reads
as too old at its store, and no record leaves until ``rst_n``. ``lag`` had 12
bits, so a freeze of more than about 8,200 cycles also held ``bx_live``. Hits
were placed from ``bx_now``, so the first hit of a link that was idle through
a freeze of more than 3,523 crossings was placed one orbit early, and its
record left among those of the earlier orbit.

The specification's crossing counter was rewritten. A load needs hits of two
stations within 40 crossings, and every hit is held until then. ``lag`` has
16 bits, and each station places its hits from a base that follows its idle
cycles and its last taken hit. The reference model of commit aaaf556 and the
time base of commit 0540dbb follow it.

Phases
------

Three phases were added to the ``timebase`` run, each after a reset of the
``clk`` domain with the default settings. Tracks are four-hit tracks of one
station each, the stations in turn, with every hit sent 0 to 6 crossings after
its crossing.

.. list-table::
   :header-rows: 1

   * - Phase
     - Stimulus
     - Checked
   * - corrupted first hit
     - a theta hit at the present crossing plus 34 (station 2), 36
       (station 1), 40 (station 0), -30 (station 0), 500 (station 3) or
       -45 (station 2), with no hit before it, then 12 tracks one crossing
       in nine from 20 cycles later; station 0 carries the first track
     - every track has a four-hit record, and at most one hit is counted in
       ``RANGE_DROPS`` and ``HIT_DROPS``
   * - quiet freeze
     - 5 tracks, ``trk_ready`` low from one crossing before the first close
       with no hit sent meanwhile, then tracks of the present crossings (10
       after 7,906 or 11,000 cycles, 200 after 8,600, 340 after 9,400 and
       500 after 10,200)
     - every track has its record, ``RANGE_DROPS`` stays 0, ``lag`` follows
       the freeze and the first hits after it are held; at the ports each
       station with hits after the stall must show ``stN_ready`` low with a
       hit offered for at least half of ``lag`` - 1,024 cycles
   * - idle link
     - a track every 10 crossings, ``trk_ready`` low for 7,880 cycles after
       the 20th; station 1 (or station 3) sends nothing from the start of the
       stall until 250 cycles before its end
     - every track has its record, and the records leave in the order of
       the tracks' crossings, each in its own place

In the model the quiet freezes reach a ``lag`` of 3,915, 5,462, 4,262, 4,662
and 5,062 and the idle links 3,895. The corrupted hits of -30, 500 and -45 are
counted in ``RANGE_DROPS``, and the others are taken after the load and
discarded as theta hits.

The freezes of 8,600 to 10,200 cycles were added to lose records on 12-bit
``lag``. There a freeze holds ``bx_live`` from a ``lag`` of 4,095, so it falls
about 150, 550 and 950 crossings behind the present one. The first hits after
the stall are placed from ``bx_now`` one orbit short of their distance and are
taken. Only when ``bx_now`` has caught up far enough do the hits of the
present crossings lie more than 40 crossings past ``bx_live``. They are then
dropped as out of range until four of them on two stations reload the
counters. With 30 tracks after the stall, and with 100, 140 and 190, the
tracks ended before that point and every record arrived. The counts of 200,
340 and 500 leave the model's ``lag`` at 2,465, 1,747 and 954 at the last hit.

Runs
----

With the model of commit 6793e15 the generator rejected eight of the nine
variants. The first hits of +34, +36, +40 and +500 left 12 of 12 tracks
without a record (for +34 the check that the counters do not depend on timing
fails first). The quiet freeze of 7,906 cycles gave every record and was
rejected only because no hit was held. The freeze of 11,000 cycles stopped at
a ``lag`` of 4,095. The idle links gave every record, but 308 of them were out
of place, the first being record 42 of crossing 3090 where 3104 belongs (with
nominal timing alone, since with all three timings the records already depend
on timing). The first hit of -30 passed every check, because the later hits
read as ahead of ``bx_live`` and pulled it forward.

The bench, ``signoff run --only lock,design,bench``, ran with the cases of the
new model. For the RTL of commit 6793e15 the ``timebase`` run was generated
with one variant alone, since the run stops at its first missing record. The
watchdog of the first-hit variants was lengthened so that the bench reports
the missing records. Each added variant was generated alone from the random
state and pedestals that it has in the whole run, and the quiet freezes were
also run without their ``STALLS`` checks. Those runs are not kept. The whole
``timebase`` run stops on that RTL in the shared-base phases, at 287 of 291
records, before the new phases.

.. list-table::
   :header-rows: 1

   * - Variant
     - RTL of commit 6793e15
     - Commit 0540dbb
   * - first hit +34, +36, +40, +500
     - ``missing records: 0 of 12 arrived, next expected bx 1514``
     - pass
   * - first hit -30
     - every record, then ``ring read of 0018 returned 0000, expected
       0001`` (``RANGE_DROPS``)
     - pass
   * - quiet freeze of 7,906 cycles
     - every record, then ``station 0 stalled 0 cycles, expected 1464``
     - pass
   * - quiet freeze of 11,000 cycles
     - every record, then ``station 0 stalled 921 cycles, expected 2238``;
       without the wait check, ``BX_NOW read 3303, -366 crossings from the
       expected value``
     - pass
   * - first hit -45 on station 2
     - ``record 0 mismatch: bx 1514/1523 mask 0001/0010 four_hit
       0001/0000``
     - pass
   * - quiet freeze of 8,600 cycles, 200 tracks after it
     - ``record 149 mismatch: four_hit 0001/0000``. With 30 tracks
       ``station 0 stalled 683 cycles, expected 1638`` and, without the wait
       check, ``BX_NOW read 2832, -154 crossings from the expected value``
     - pass
   * - quiet freeze of 9,400 cycles, 340 tracks after it
     - ``record 227 mismatch: four_hit 0100/0000``. With 30 tracks
       ``station 0 stalled 1166 cycles, expected 1838``, then ``BX_NOW read
       3033, -554 crossings``
     - pass
   * - quiet freeze of 10,200 cycles, 500 tracks after it
     - ``record 309 mismatch: four_hit 0001/0000``. With 30 tracks
       ``station 0 stalled 1683 cycles, expected 2038``, then ``BX_NOW read
       3234, -954 crossings``
     - pass
   * - station 1 idle
     - ``record 42 mismatch: bx 3104/3090 mask 0100/0010``
     - pass
   * - station 3 idle
     - ``record 41 mismatch: bx 3084/3070 mask 0001/1000``
     - pass
   * - the other nine runs
     - ``order`` fails on ``RANGE_DROPS`` (0010 against 0014), the others pass
     - pass

With all phases the bench passed 14 of 14 items at commit 0540dbb. The
``timebase`` run took 5.2 s and the ten runs 16.9 s of simulation together.
With the added variants the ``timebase`` run holds 2,970 records and 13,087 hit
words. On the same RTL it passed in 6.7 s, and the bench again passed 14 of 14
items.
The first bound on the quiet freezes' wait counted two cycles a crossing and
failed on the new RTL with ``station 2 stalled 2894 cycles, expected 2929``,
since ``bx_now`` catches up by one crossing a cycle. The bound is half of that
time.

Agreement within 32 crossings
-----------------------------

A first hit 30 crossings behind on a station other than the first track's
agreed with that track's first hit at exactly 40 crossings, and the load then
set the counters 40 crossings before the present. Under nominal timing the
first hit of the next track (crossing 1523, station 1) lay 41 crossings past
``bx_live`` before four hits ahead of it on two stations could pull it
forward. It was dropped as out of range, and that track's record had three
hits. The generator rejected the variant on stations 1, 2 and 3 with
``records depend on timing (early): 12 against 12``.

Commit 7aacc4a lets two hits agree for the load only within 32 crossings, so
a corrupted hit loads at most 32 crossings before a good one. The first hit
of -30 on stations 1 and 3 was added to the run, and the shared-base load's
pair now lies 30 crossings apart. With the rule of 40 crossings restored in
the RTL alone, in a scratch copy with the cases of commit 7aacc4a, the bench
fails the ``timebase`` run with ``record 1916 mismatch (expected/received):
bx 1523/1541 mask 0010/1000 four_hit 0010/0000``. At commit 7aacc4a the bench
passes 14 of 14 items.

Branches that no run took
-------------------------

The coverage run of commit 6c9d27e listed two branches of the time base that
no bench run took: the drop of a hit held 64 cycles while unloaded, and an
out-of-range run longer than four hits. Two phases were added to the
``timebase`` run. In the first, the first hit after reset is a phi hit of a
station 2 track, and no other station sends for 127 cycles; the hit is
dropped in its 64th held cycle and its track's record has three hits. In the
second, eight out-of-range theta hits of station 1 come with nothing taken
between them, and a hit of station 2 then completes the run and reloads the
counters. Both branches are now covered (670 of 678 branches). In a scratch
copy, a hold of 63 cycles fails the bench with ``record 3000 mismatch
(expected/received): bx 1294/1300``, and a run count that wraps past four
with ``record 3007 mismatch (expected/received): bx 2117/2126``; with the
cases from before the two phases both of those RTL changes passed.

Not checked
-----------

- On the RTL of commit 6793e15 the first hit of -30 and the quiet freeze of
  7,906 cycles lose no record. They fail there only on ``RANGE_DROPS`` and on
  the wait at the ports. The freeze of 11,000 cycles has only 10 tracks after
  it, and it loses no record there either.
- No freeze comes near a ``lag`` of 65,535.
- The added variants were not generated with the model of commit 6793e15.
- The present RTL (commit 6c9d27e) passed the bench, coverage (99.71% of
  lines, 98.53% of branches) and the mutant draw (28 of 30 and 19 of 20
  caught), but has not been through the netlist checks or sign-off as a
  layout.
