Faults shown at the ports on the frozen RTL
==========================================

Six faults were shown at the ports with legal traffic on the RTL of commit
9cce355, the RTL of every layout up to the fifth build. Each lost hits or
records, or sent records out of crossing order. The specification's rules for
the crossing counter, the late-segment check and early closes were rewritten,
the RTL was mended at each cause, and the bench gained two runs, ``timebase``
and ``late_rate``, whose phases reproduce the six cases. Design review rows
P1 to P6 carry them.

Causes
------

- A hit with a corrupted ``bx`` up to 40 crossings ahead pulled ``bx_now``
  forward, and every later hit then entered its store past its late pass. A
  pull now needs four taken hits ahead of ``bx_live`` in a row, and goes to
  the oldest of them.
- A freeze let ``bx_now`` fall behind the present crossing with no way back.
  After more than half an orbit every new hit read as old; after a shorter
  stall amid traffic, the first newer hit pulled ``bx_now`` over hits of
  older crossings still waiting at other ports. ``bx_live`` now runs on during
  a freeze, and ``bx_now`` catches up by advancing in both cycles of a
  crossing, only while no candidate waits in the dispatcher, no crossing is
  due to close and every out-of-time buffer is empty. A hit more than 1,024
  crossings ahead of ``bx_now`` waits at the head of its skid buffer.
- The correlator judged a segment late against the last closed crossing on
  the orbit's circle, so after more than 1,782 quiet crossings every new
  segment read as older. The last closed crossing is now forgotten at an age
  of 1,024 or at a negative age.
- The builder kept one out-of-time buffer read in flight, so reads were three
  cycles apart. A three-entry queue after the capture register now takes
  every read in flight, and a read is issued in every idle in-time cycle.
- An early close took the oldest open crossing without comparing it with the
  arriving segment's crossing. A segment older than all eight open crossings
  is now dropped and counted in ``LATE_SEGMENTS``.

Runs
----

The bench, ``signoff run --only lock,design,bench``, on the RTL before the
mends (commit 25735b8 with the new cases) and at commit 985b58a:

.. list-table::
   :header-rows: 1

   * - Run, phase
     - RTL of commit 9cce355
     - Commit 985b58a
   * - ``timebase``, corrupted hit 36 crossings ahead
     - fail: 10 of 20 records after the hit missing
     - pass
   * - ``timebase``, stall of 4,980 cycles (phase run alone)
     - fail: 28 of 38 records, none of the 10 after the stall
     - pass
   * - ``timebase``, stall of 2,009 cycles amid traffic (phase run alone)
     - fail: 28 tracks lost around the stall (record 51 read crossing 2051
       where 1771 was expected)
     - pass
   * - ``timebase``, quiet times of 600 to 3,700 crossings
     - fail: no record for the second track after 1,850 quiet crossings
     - pass
   * - ``late_rate``, 3,000 late hits a station at one per cycle
     - fail: ``LATE_DROPS0`` read 1,488 where 0 was expected
     - pass
   * - ``late_rate``, late segment older than eight open crossings
     - fail: the oldest crossing's record left after a newer one
     - pass
   * - ``order``, a lone hit 30 crossings ahead
     - fail: 83 of 84 records (a pull by that hit)
     - pass
   * - the seven other runs
     - pass
     - pass

The ``timebase`` run stops at its first fault, so the two stall phases were
shown on the old RTL in runs generated without the phases before them. Those
runs are not kept. At commit 985b58a the ten runs take 16.4 s together
(``ring`` the longest at 4.0 s), within the bench's 40 s.

Directed simulations outside the bench, at the top level with a track every
10 crossings, gave these figures:

.. list-table::
   :header-rows: 1

   * - Case
     - RTL of commit 9cce355
     - Commit 985b58a
   * - one theta hit 36 crossings ahead among 100 tracks
     - 79 tracks lost
     - 100 of 100 records
   * - freeze of 4,980 cycles with no hits, then 50 tracks
     - 50 tracks lost
     - every record; hits held at the ports while ``lag`` peaked at 2,490
   * - freezes of 1,000, 2,000, 2,000 and 2,500 cycles amid 400 tracks
       through random station sets, with 0 to 12 theta hits a track on
       station 3
     - 26, 56, 69 and 89 tracks without a record
     - 400 of 400 in each
   * - 3,000 late hits on one station at one per cycle
     - one buffer read in 3.0 cycles
     - one read a cycle; 2,000 late hits mixed with in-time hits against
       refusing stores kept their order with no queue overflow

The same freezes amid traffic with a catch-up that waited only for the
dispatcher and the out-of-time buffers, before the wait for a crossing due
to close was added, lost 25 to 85 tracks: ``bx_now`` ran ahead while hits of
older crossings still waited at the ports. A catch-up that also waits while
any ``stN_ready`` is low, or while any in-time hit waits for its builder,
gave 400 of 400 as well; neither is in the design, since the wait for a
crossing due to close alone gave every record.

Not checked
-----------

- The time base's timing: only unsized synthesis of the units was read
  before the layout of this RTL.
- ``EARLY_CLOSES`` in the ``timebase`` run depends on the close time while
  ``bx_now`` catches up, so the run does not read it.
- A freeze of 7,000 cycles amid traffic lost 59 tracks in a directed run (on
  the time base before the close-due wait), as the specification now states
  for stalls beyond about 3,400 cycles.
- The catch-up does not wait for in-time hits that a full store refuses. No
  run has shown a loss from it.
