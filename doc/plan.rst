==========================================
Segment fit block: design specification
==========================================

``segfit`` fits drift-tube segments for one barrel muon sector and estimates the
muon velocity. It takes hits from the four stations of the sector, subtracts a
per-wire drift-time pedestal, groups hits of one crossing into three- and
four-hit candidates, fits every candidate in a pool of identical fit engines and
matches the resulting segments across stations. Each matched crossing leaves the
block as one 64-bit record for the sector track finder. The block is hardened
flat in sky130hd with eight SRAM macros and runs at 80.16 MHz, two cycles per
bunch crossing.

Ports, registers, the record and the configuration ring are specified in the
interface description. This document gives the function, the sizes and the
physical plan.

Data flow
=========

.. code-block:: text

   st0..st3 --> ingest (x4) --in time--------------------> cand_builder (x4)
                  |   ^                                      ^   |
                  |   pedestal SRAM (x4)                     |   v
                  +--late--> out-of-time buffer SRAM (x4) ---+  dispatch
                                                                 |
                                                fit_engine (x NUM_ENGINES)
                                                                 |
                                                            correlator --> trk
   ring_din --> ring_node <--> cfg_regs (clk) --> ring_dout

A common crossing counter, ``bx_now``, is kept by the time base. Every unit that
decides by age compares a crossing number against it.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``clk``
     - 12.475 ns (80.16 MHz)
     - all datapath registers and both ports of every SRAM
   * - ``ring_clk``
     - 100 ns (10 MHz), asynchronous to ``clk``
     - the configuration ring node and its half of the command bridge

Resets
------

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and
``ring_rst_n`` for ``ring_clk``. A raw reset is sampled by a two-stage
synchronizer in its own domain, so both its assertion and its release take
effect on clock edges. The synchronizer output resets the ports first. The
domain's logic is reset through one more register stage, one cycle later, and
released one cycle before the ports. Consequently a station port never shows
``ready`` while the logic behind it is in reset, and a transfer that completes
on the edge where the reset takes effect is the last one accepted. Ports and
SRAM control pins are driven from registers, so no port or macro pin changes
between clock edges.

In ``clk``:

- from the third rising edge after ``rst_n`` falls, ``st0_ready`` to
  ``st3_ready`` and ``trk_valid`` are low;
- every register returns to its default, including the configuration
  registers and counters, and ``bx_now`` becomes unloaded;
- SRAM contents are kept, so pedestals survive ``rst_n``. Out-of-time buffer
  contents are discarded because its pointers are reset;
- the ring domain keeps running. A ring command addressed to the block while
  the ``clk`` side is in reset completes with its done bit clear.

In ``ring_clk``:

- from the third rising edge after ``ring_rst_n`` falls, the node forwards
  nothing and ``ring_dout`` is low;
- a frame partly received or being executed is discarded;
- the ``clk`` domain keeps running. A command that the ``clk`` side has not yet
  executed is not executed; one already executed is complete, and its register
  holds the old or the new value, never a mixture.

The command bridge
------------------

Commands cross from ``ring_clk`` to ``clk`` by a four-phase handshake. The ring
side holds the address, write flag and write data in registers and raises a
request level. The ``clk`` side sees the request through a two-stage
synchronizer, executes the command once, holds the read data and raises an
acknowledge level, which returns through a two-stage synchronizer. The ring side
then drops the request, and the ``clk`` side drops the acknowledge.

Each half of the bridge is cleared from the other domain's reset as well as its
own. The other domain's raw reset sets a register asynchronously. That register
is cleared on the next edge of the local clock, and its output passes through a
two-stage synchronizer whose output is a synchronous clear of the local half.
The clear therefore acts only on clock edges, so a half never loses part of a
register write because the other domain entered reset. The ``clk`` half
executes only a request that it has seen low at least once after its own reset
and after the last ring reset, so a request raised before either reset is never
replayed. The ring half abandons a command, done bit clear, when it sees the
``clk`` domain in reset before raising the request, or when no acknowledge
arrives within 19 ``ring_clk`` cycles of the request. The acknowledge register
and the request synchronizer have no reset, so a command executed just before
``rst_n`` still returns with its done bit set. The holding registers of the
bridge and the SRAM address and data registers have no reset either.

Modes
-----

The sign-off modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1 and both clocks run at 50 ns (20 MHz). ``test_mode``
bypasses the reset synchronizers, so the raw resets reach the logic directly,
and opens every clock gate through its test enable. Scan is full: every
flip-flop except the first stage of each synchronizer is on a chain, and no
chain ends on a first stage. Eight chains serve ``clk`` and one serves
``ring_clk``. No chain crosses a domain. The chains are inserted by the flow, so
the RTL has the scan ports with ``scan_out`` tied low. Each chain leaves through
an AND with ``scan_en``, so ``scan_out`` stays low in ``func``. Chains pass
between clock-gate branches without lockup latches, because the tree aligns
every gated group with the ungated registers (see the clock trees below) and
hold repair covers the shift paths, which the flow times with ``scan_en``
free.

Clock trees
-----------

``clk`` reaches about 13,500 registers, 77 clock gates and the 16 clock pins of
the SRAMs, from the port on the south edge. The tree is built with
``clkbuf_16`` at the root and ``clkbuf_8`` or ``clkbuf_16`` below it, in leaf
clusters of at most 30 sinks within 80 um. The tree builder aligns the
subtrees behind clock gates with the ungated registers only to about 1 ns, so
each gate is then moved until the mean arrival at its registers is within
0.1 ns of the ungated registers' mean: clock buffers go in front of an early
gate, and a late gate is fed from further up the tree. The SRAM clock pins are
kept out of the tree builder, which would give them a tree of their own, and
each joins the nearest leaf of the ungated registers. ``ring_clk`` has its own
small tree. The constraints are read again once the trees are built, so that
port budgets count from the mean arrival of the real tree.

Hits and the time base
======================

A hit word holds ``superlayer[31:30]``, ``layer[29:28]``, ``cell[27:22]``,
``bx[21:10]`` and ``tdc[9:0]``. ``bx`` is the nominal crossing (0 to 3,563),
and ``tdc`` is the arrival time after that crossing in 0.78125 ns counts.
Superlayers 0 and 2 measure phi and are fitted. Superlayer 1 measures theta and
superlayer 3 is unused; hits of both are accepted, corrected and discarded.

Crossing arithmetic
-------------------

Crossing numbers count modulo 3,564. The distance from crossing ``b`` to
crossing ``a`` is

.. math::

   \mathrm{dist}(a, b) = ((a - b + 5346) \bmod 3564) - 1782,

which lies in -1,782 to 1,781. The age of crossing ``N`` is
``dist(bx_now, N)``. "Older" and "newer" below compare ages.

The crossing counter
--------------------

The time base keeps two 12-bit crossing counters. ``bx_live`` follows the
present crossing as the hits show it. ``bx_now`` is the crossing by which work
is timed: every age in the block is counted from it. ``lag`` is the number of
crossings from ``bx_now`` up to ``bx_live``, from 0 to 65,535, so it can span
more than one orbit. After reset both counters are unloaded and hold 0, and
``lag`` is 0.

Each cycle, the hits at the heads of the four skid buffers that can leave in
that cycle (ingest has room behind the head and no pedestal write collides) are
presented to the time base and judged in station order, station 0 first. A
held hit stays at the head of its skid buffer, is counted nowhere, and is
presented again.

While the counters are unloaded, every presented hit is held. Two crossings
agree when they lie at most 32 apart, ``|dist(a, b)| <= 32``. A cycle in which
two presented hits of different stations agree finds a load by a pair: the
earlier crossing of the first agreeing pair in the order (0, 1), (0, 2),
(0, 3), (1, 2), (1, 3), (2, 3), the one that the other lies 0 to 32 crossings
past (the lower-numbered station's when the two are equal). A hit presented in
its 64th held cycle finds a load by its link when the next hit of its link is
already in the second entry of the skid buffer and agrees with it, the lowest
such station first, 32 crossings before the earlier crossing of its two hits,
since the first one has waited 32 crossings. The counters are loaded at the
end of the cycle after the one that found the load, by the pair when both
were found. Either load sets ``bx_now`` and ``bx_live`` to its crossing, with
``lag`` 0. A hit presented in its 65th held cycle is dropped and counted in
``RANGE_DROPS``, unless a load is made at the end of that cycle, and it joins
no pair. Every hit presented before the counters are loaded is held, and is
judged against the loaded counters from the next cycle on.

A load never starts the counters ahead of the present crossing by more than
its hits are corrupted ahead of it, since a good hit is sent after its
crossing. It can lie behind the present crossing by the 32 crossings by which
a corrupted hit may trail its partner, plus the time for which the good hit
was sent late. A hit arriving after its late pass is of no use, so a good hit
is taken to be sent at most 127 crossings late, the top of ``LATE_DELAY``. The
window therefore reaches 159 crossings past ``bx_live``, and the pulls below
bring ``bx_live`` forward to the hits. A load by one link has no second
station to pull with, so until a hit of another station is taken that link's
own ahead run pulls by itself (rule 4 below), and a hit behind the load
reloads the counters (rule 5).

Each station keeps a base, the oldest crossing that its next hit is taken to
have, as ``reach``, the number of crossings from the base up to ``bx_live``.
After the judgements of a cycle:

- a load or a reload sets every station's base 40 crossings before the
  crossing loaded into ``bx_now``, so ``reach`` is 40, and no other base
  changes in that cycle;
- otherwise a station that is idle in the cycle and in the 63 cycles before
  it, with its skid buffer empty and no hit offered at its port, and whose
  ``reach`` is 3,403 or more, has its base set 40 crossings before the
  ``bx_live`` of the start of the cycle;
- otherwise a taken hit whose crossing lies more than 40 crossings past its
  station's base moves the base to 40 crossings before that crossing, or
  before ``bx_live`` when the hit is ahead of it;
- ``reach`` then grows as ``bx_live`` advances or is pulled, and is cut to
  ``lag + 1782``, so the base follows ``bx_now`` once it lies 1,782 crossings
  behind it.

A hit is judged against the bases of the start of its cycle. It is placed by
its distance past its station's base,

.. math::

   g = (\mathrm{bx} - \mathrm{base}) \bmod 3564,

which lies in 0 to 3,563. It then lies ``p = lag - reach + g`` crossings
past ``bx_now``, and it is

- in the window when ``g <= reach + 159``, so it lies between the base and 159
  crossings past ``bx_live``: behind when ``p < 0`` and ahead of ``bx_live``
  when ``p > lag``;
- out of range otherwise, more than 159 crossings past ``bx_live``.

Once ``reach`` exceeds 3,403, the window covers the whole orbit. The rules for
loaded counters are:

#. A hit out of range is dropped and counted in ``RANGE_DROPS``.
#. A hit in the window with ``p > 1024`` lies more than 1,024 crossings ahead
   of ``bx_now``. It is held. Every other hit in the window is taken.
#. Out-of-range hits with no taken hit between them form a run. When the run
   holds at least four hits and hits of at least two stations, both counters
   are reloaded with the ``bx`` of the hit that completed it, ``lag`` is
   cleared, and that hit is still dropped. A reload empties both runs, and the
   hits judged after it in that cycle start them anew.
#. Taken hits ahead of ``bx_live`` form an ahead run, which any other taken hit
   and any out-of-range hit end. At the end of a cycle in which the ahead run
   holds at least four hits and hits of at least two stations, ``bx_live`` is
   pulled forward to the oldest crossing of the run, if that crossing is still
   ahead of it, and ``lag`` stays the distance from ``bx_now`` to ``bx_live``.
   The pull is made even when a later hit of that cycle ended the run, and the
   run is empty in the next cycle whether or not the pull was made. Since every
   taken hit has ``p <= 1024``, a pull leaves ``lag`` at most 1,024. After a
   load by one link, and until the end of the first cycle in which a hit of
   another station is taken or a reload is made, four hits of that link alone
   make the run pull.
#. In that same time, while ``lag`` is below 866, a presented hit whose
   crossing lies 33 to 1,024 crossings before ``bx_now`` reloads both counters
   with its ``bx`` and is taken, whether it lies in the window or not. It
   shows that the link's load lies ahead of the present crossing. With
   ``lag`` below 866 no such hit is held, and none can lie an orbit later.

Held hits neither join a run nor end one. Hits of one cycle are judged in
station order against the counters and ``lag`` of the start of the cycle, and
the first reload of rule 3 or rule 5 in that order acts. A hit after a reload
in that cycle is judged against the new counters, with ``lag`` 0 and every
base 40 crossings before the new crossing. A load, a reload or a pull
replaces that cycle's advance of the counters that it sets, and a reload
replaces a pull of the same cycle. A reload acts while frozen too.

``bx_live`` advances by one (modulo 3,564) once in every two cycles, and which
of the two is free. The time base is frozen while the correlator's output queue
is full. A frozen time base holds ``bx_now``, so ages stand still and a stall at
the track finder delays segments without changing them, while ``bx_live`` runs
on and ``lag`` grows. An advance that would take ``lag`` past 65,535, after a
freeze of about 131,000 cycles, takes 3,564 off it instead, and 3,563 off every
``reach`` of 3,603 or more. ``bx_now`` and those bases are then taken to lie one
orbit later, which changes no crossing number and no hit's distance past
``bx_now``. Every hit presented in a cycle in which ``bx_live`` advances with
``lag`` at 65,535 is held, so that no base moves at the wrap. When not frozen,
``bx_now`` advances with ``bx_live``. While ``lag`` is not zero, it also
advances in the other cycle, as long as no candidate waits in the dispatcher,
no open crossing of the correlator has reached its close delay, and every
out-of-time buffer is empty. It then catches up by one crossing in two cycles
without ageing work that waits, and without closing crossings faster than the
correlator can.

Note that the counters move only on the hits of two stations or more, so a hit
with a corrupted ``bx``, or a burst of them on one link, costs only those
hits. The counters load on two stations as well, unless a link's first hit
finds no partner on another link within 64 cycles. That link then loads them
alone, 32 crossings before the earlier of its two hits, and its own runs pull
``bx_live`` only until another station shows a hit. Two corrupted hits first
on a link start ``bx_now`` ahead of the present crossing only when their error
exceeds 64 crossings, a pull goes to the oldest hit of its run, and the first
good hit that then lies more than 32 crossings behind ``bx_now`` reloads it. When the counters are wrong, four hits out of range on
two stations reload them. Hits of one link interleave over at most 32
crossings, so a base 40 crossings before the link's last taken hit lies
before its next hit, however long the link has been quiet and however slowly
its sender sends. Only when that base would leave the window covering the
whole orbit, so that a crossing number alone no longer places a hit, and the
link has offered nothing for 64 cycles, is the base of an idle link moved to
the present crossing. The design takes a link that offers nothing for 64
cycles to hold no hit that waited through a freeze, so a sender that holds
such hits must leave gaps of less than 64 cycles between them. A hit is
therefore placed in the right orbit however far ``bx_live`` ran on through a
freeze: one that waited at its sender follows the hit before it on its link,
and the first hit of a link that was idle through more than an orbit lies
near ``bx_live``. A hit more than 1,024 crossings ahead of ``bx_now`` waits at its
port until ``bx_now`` has caught up.

Ingest
======

Each station has one ingest unit. It holds a two-entry skid buffer, so
``stN_ready`` comes from a register. A hit leaving the skid buffer is presented
to the time base and, in the same cycle, reads its pedestal from port 1 of the
station's pedestal SRAM at address ``{superlayer, layer, cell}``. When the ring
writes the same pedestal address in that cycle, the read is held one cycle and
the hit is corrected with the new value.

The corrected drift time is the signed difference

.. math::

   t = \mathrm{tdc} - \mathrm{pedestal}, \qquad -255 \le t \le 1023,

held as an 11-bit two's complement number. With ``W`` the ``INTIME_WINDOW``
register (default 512, the 400 ns maximum drift), the first rule that applies
decides:

- a hit out of range at the time base is dropped (``RANGE_DROPS``);
- a theta hit (superlayer 1 or 3) is discarded;
- ``t < -16``: dropped and counted in the station's ``HIT_DROPS``;
- ``-16 <= t <= W``: in time, passed to the candidate builder;
- ``t > W``: late, written to the station's out-of-time buffer. A late hit that
  finds the buffer full is dropped and counted in ``LATE_DROPS``.

The in-time path stalls when the builder does not accept. A stall fills the
skid buffer and takes ``stN_ready`` low.

Out-of-time buffer
==================

Each station has a 512-entry first-in first-out buffer in port 0 (write) and
port 1 (read) of a ``sky130_sram_2kbyte_1rw1r_32x512_8``. An entry holds
``{superlayer[1:0], layer[1:0], cell[5:0], bx[11:0], t[9:0]}``, where ``t`` is
positive because the hit is late. The builder reads the buffer whenever its
in-time input is idle, and at least once in every four cycles while the buffer
is not empty. Read data is captured in a register beside the macro, and the hit
is offered to the store in the next cycle. While a late hit waits for room in
its store, neither input of the builder advances.

Candidate builder
=================

Each station has one builder with two hit stores, one per phi superlayer. A
store holds eight entries. An entry is ``{valid, bx, layer, cell, t, late}``,
and a new hit takes the lowest-numbered free entry.

Store insertion
---------------

A hit enters the store of its superlayer in the cycle after the builder accepts
it. With ``a`` the age of its crossing at that cycle, ``Din`` the
``INTIME_DELAY`` register (default 18) and ``Dlate`` the ``LATE_DELAY`` register
(default 36):

- ``a >= Dlate``: the hit's late pass is past. It is dropped and counted in
  ``HIT_DROPS``.
- otherwise it is stored. Its ``late`` flag is set when it came from the
  out-of-time buffer or when ``a >= Din``.

A full store does not accept, which stalls the input that offers the hit.

Passes
------

A crossing ``N`` of a store has up to two passes:

- the in-time pass, due once ``age(N) >= Din`` while the store holds an entry of
  ``N`` whose ``late`` flag is clear and which has not been through an in-time
  pass. It considers the entries of ``N`` with ``late`` clear.
- the late pass, due once ``age(N) >= Dlate`` while the store holds any entry of
  ``N``. It considers every entry of ``N`` and forms only groups that contain at
  least one entry with ``late`` set.

One pass runs at a time per builder, over both stores. The due pass of the
oldest crossing is taken first; for the same crossing, store 0 (superlayer 0)
before store 1 (superlayer 2), and the in-time pass before the late pass. After
an in-time pass, the entries of every emitted four-hit group leave the store,
since no late hit can join them, and the remaining entries of ``N`` are marked
as passed. After a late pass, every entry of ``N`` leaves the store. The cycles
from a pass becoming due to its first tuple, and from its last tuple to its
entries leaving, are free.

Groups
------

Wire positions are in drift counts. The wire of cell ``c`` in layer ``l`` lies
at

.. math::

   w(l, c) = 1024\,c + 512\,(l \bmod 2).

A group is a set of three or four entries in distinct layers in which every two
entries, in layers ``la < lb``, satisfy
``|w(lb, cb) - w(la, ca)| <= 512 (lb - la)``.

A pass enumerates groups in a fixed order, one tuple per cycle. ``E_l`` lists
the pass's entries in layer ``l`` in ascending entry index.

#. Four-hit tuples, when every ``E_l`` is non-empty: ``(i0, i1, i2, i3)`` over
   ``E_0 x E_1 x E_2 x E_3`` in lexicographic order, ``i3`` fastest. A valid
   group is emitted.
#. Three-hit tuples, for the missing layer ``m = 0, 1, 2, 3`` in turn, when the
   other three lists are non-empty: tuples over those three lists in
   lexicographic order, the highest layer fastest. A valid group is emitted
   unless some entry of ``E_m`` would extend it to a valid four-hit group. A
   four-hit group therefore suppresses all its three-hit subsets.

In a late pass a tuple with no ``late`` entry is skipped in the same way.

A candidate is ``{bx, station, sl, mask[3:0], cell[l], t[l]}``, with ``sl`` 0
for superlayer 0 and 1 for superlayer 2, ``mask`` bit ``l`` set for each layer
present, and ``cell`` and ``t`` zero for an absent layer. The builder presents
one candidate at a time to the dispatcher and holds its pass while the
dispatcher does not take it.

Dispatcher
==========

The dispatcher holds a one-entry buffer for each builder, the acknowledged link
with a one-flit buffer per input that the switch literature describes. It hands
at most one candidate per cycle to a fit engine, choosing among the full buffers
by rotating priority: after builder ``k`` is served, builder ``k + 1`` has the
highest priority. The candidate goes to the lowest-numbered engine that
requests a candidate and holds a credit.

Every engine has two credits, one for each entry of its result queue in the
correlator. A hand-off takes a credit and the correlator's removal of a result
from that queue returns it. An engine's result therefore always has room, and
backpressure from the track finder stops the dispatcher and never an engine.

Fit engine
==========

``NUM_ENGINES`` identical engines (4 in this revision) each fit one candidate at
a time.

Hit coordinates
---------------

``n`` is the number of layers in ``mask`` (3 or 4) and ``r`` the lowest layer
present, the reference layer. For each present layer ``l``:

- ``z_l = l - r``,
- ``x_l = w(l, cell_l) - w(r, cell_r)``,
- ``s_l = +1`` (right of the wire) or ``-1`` (left), from the laterality code.

A laterality code ``L`` has ``n`` bits. Bit ``k`` belongs to the ``k``-th
present layer counted from ``r``, and a set bit means right. The engine issues
``L = 0, 1, ..., 2^n - 1``, one per cycle.

The fit
-------

A track crossing at position ``x0`` on the reference layer with slope ``m``
(counts per layer), produced ``T`` counts after its nominal crossing, gives

.. math::

   y_l = x_l + s_l t_l = x_0 + m z_l + s_l T .

The normal-equation sums are formed with shifts and adds:

.. math::

   S_0 = \sum y_l, \qquad S_1 = \sum z_l y_l, \qquad S_2 = \sum s_l y_l .

With ``N = sum a_l a_l^T`` for the rows ``a_l = (1, z_l, s_l)``, the
coefficients are ``C = round(4096 N^{-1})``, rounding halves away from zero.
``C`` depends only on the pattern (``mask``) and ``L``. The fit is

.. math::

   x_0 = (C_{00} S_0 + C_{01} S_1 + C_{02} S_2) \gg 12

and alike for ``m`` (row 1) and ``T`` (row 2), where ``>>`` is an arithmetic
shift, rounding toward minus infinity. ``N`` is singular for the two same-side
codes (all bits equal). Other singular matrices do not occur for the five
patterns. That leaves 14 matrices for four hits and 6 for each of the four
three-hit patterns.

Chi-square
----------

A three-hit fit is exact and its chi-square is 0. A four-hit fit has one degree
of freedom. Its residual is proportional to ``D = sum v_l y_l``, where ``v`` is
the primitive integer vector orthogonal to the columns ``(1)``, ``(z_l)`` and
``(s_l)``, with its first non-zero element positive:

.. math::

   v = a (1, -2, 1, 0) + b (0, 1, -2, 1), \quad a = s_1 - 2 s_2 + s_3,
   \quad b = -(s_0 - 2 s_1 + s_2),

divided by the greatest common divisor of its elements. With
``G = round(256 / |v|)``,

.. math::

   e = (D \cdot G) \gg 8, \qquad \chi^2 = \min(e^2, 65535).

A four-hit fit thus has ``chi2 = e^2`` with ``e`` in drift counts.

Validity and the running best
-----------------------------

The fitted drift time of layer ``l`` is ``t_l - T``. A try competes only when
its code is not same-side and every fitted drift time lies in -16 to 528
counts. A competing try replaces the running best when it ranks lower, comparing
``chi2`` first and then ``|m|``. When both are equal the earlier try is kept,
so the laterality order above decides the rest. The best starts empty for each
candidate, and a candidate with no competing try gives no segment.

The rank by ``|m|`` settles three-hit candidates, whose solvable tries all have
chi-square 0. For example, wires at 0, 512 and 0 with a vertical track at 256
give drift times 256, 256 and 256. Code 101 (right, left, right) fits with
``T = 0`` and ``m = 0``. Codes 001 and 100 also fit, with ``T = -256``, slopes
of -512 and 512 and every fitted drift time at 512, and they lose on the slope
rank although code 001 is issued first.

Result
------

A segment holds ``{bx, station, sl, nhits, L, r, pos, m, T, chi2}``, with the
absolute position at the reference layer
``pos = w(r, cell_r) + x_0``. Internal values are kept at full width (``x_0``,
``m`` and ``T`` fit in 20 bits). The engine also gives a result with no segment
when nothing competed, so that its credit returns.

Pipeline and latency
--------------------

At most six pipeline stages lie between the laterality issue and the
running-best register. Its compare and update take one cycle, and a result
register follows. A four-hit candidate leaves its engine at most
``16 + 6 + 1 + 1 = 24`` cycles after it entered. The engine requests its next
candidate one cycle before its last issue, so that consecutive candidates issue
without a gap, and a four-hit candidate occupies an engine for 16 cycles. The
compare stage keeps at least 3 ns of setup slack at the slow corner, which the
time-window change will use.

Correlator
==========

The correlator receives results from one two-entry queue per engine and takes
one result per cycle, by rotating priority over the engines. A result without a
segment only returns its credit.

Crossings
---------

The correlator holds eight open crossings, each with one slot per station.
A segment of crossing ``N`` enters the open crossing ``N``; if none is open, a
free entry opens. If all eight are open, the oldest closes at once, counted in
``EARLY_CLOSES``, and its entry is reused. A segment that finds all eight open
and is older than every open crossing is dropped instead and counted in
``LATE_SEGMENTS``, so that records still leave in crossing order. A segment of a
crossing at or older than the last crossing closed is dropped and counted in
``LATE_SEGMENTS`` too. The last crossing closed is forgotten once its age
reaches 1,024, since no segment arrives that old, or once its age is negative,
which only a reload of the crossing counters can make. A quiet time of any
length therefore does not make the next segments late.

A station's slot keeps its best segment. A segment is better when it has four
hits against three, then a lower ``chi2``, then a lower ``|m|``, then a lower
``sl``, then a lower ``pos``, then a lower ``L``. An equal segment leaves the
slot unchanged, so of segments equal in every key the first to arrive is kept,
and the order of arrival is free.

Closing
-------

An open crossing ``N`` closes when all of the following hold:

- ``age(N) >= Dclose``, the ``CLOSE_DELAY`` register (default 44);
- no unit still holds work of ``N`` or an older crossing: a store entry, a pass
  in progress, a dispatcher buffer, an engine's candidate or a result queue
  entry;
- it is the oldest open crossing;
- the output queue has room.

Crossings therefore close in crossing order, after their late passes and after
every fit of their candidates, however the engines are loaded.

Matching
--------

At close, the reference segment is that of the lowest-numbered station with a
segment. A segment's height in layers is

.. math::

   h = 64\,\mathrm{station} + 32\,\mathrm{sl} + r .

Another station's segment is kept when

.. math::

   |\mathrm{pos}_s - (\mathrm{pos}_{ref} + m_{ref} (h_s - h_{ref}))|
   \le \mathrm{MATCH\_WINDOW}

(register, default 1024 counts). The kept stations form the station mask.

Velocity and crossing time
--------------------------

The time offsets ``T_s`` of the kept stations are regressed against the flight
distances ``lambda_s`` in counts of light travel (0.2342 m per count):

.. math::

   T_s = t_0 + \lambda_s u, \qquad u = 1/\beta - 1 .

``WHEEL`` selects the distance set:

.. list-table::
   :header-rows: 1

   * - ``WHEEL``
     - station 0
     - station 1
     - station 2
     - station 3
   * - 0 (wheel 0)
     - 17
     - 21
     - 25
     - 30
   * - 1 (wheels 1 and -1)
     - 19
     - 23
     - 28
     - 33
   * - 2 or 3 (wheels 2 and -2)
     - 24
     - 29
     - 35
     - 41

For ``k >= 2`` kept stations, with ``lbar`` their mean distance and
``Sxx = sum (lambda_s - lbar)^2``, the least-squares coefficients are
``a_s = (lambda_s - lbar) / Sxx`` and ``b_s = 1/k - lbar a_s``. In fixed point,
``A_s = round(32768 a_s)`` and ``B_s = round(4096 b_s)``, rounding halves away
from zero, and

.. math::

   \mathrm{invbeta} = \mathrm{clamp}(128 + ((\textstyle\sum A_s T_s) \gg 8),
   0, 1023), \qquad
   t_0 = \mathrm{clamp}((\textstyle\sum B_s T_s) \gg 12, -512, 511).

``invbeta`` is ``1/beta`` in units of 1/128. With one kept station,
``invbeta = 0`` (unknown) and ``t0 = clamp(T_ref, -512, 511)``.

Output
------

The record is built at close and written to a four-entry output queue, which
feeds the ``trk_valid`` and ``trk_data`` registers. The queue is full when its
four entries hold records, whatever the output register holds. A close,
matching and regression included, takes up to 16 cycles, so records leave at
most one per 11 to 16 cycles. ``WHEEL`` and ``MATCH_WINDOW`` are read when the
crossing closes. ``trk_ready`` is not
registered. It goes straight to the output register's load enable and the queue
read pointer, within the 5.9 ns that its budget leaves. A full queue freezes the
time base and stops closing. That stops the correlator's input, then the
dispatcher, then the builders, and finally ``stN_ready``.

Configuration
=============

The configuration ring, the command bridge and the registers are specified in
the interface description. Configuration registers live in ``clk`` and reset
with ``rst_n``. The delays must keep ``INTIME_DELAY < LATE_DELAY <
CLOSE_DELAY <= 127``. Other settings are outside the specification.

Memories
========

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Per station
     - Port 0
     - Port 1
   * - pedestals
     - ``sky130_sram_1kbyte_1rw1r_8x1024_8`` (455.3 x 446.5 um)
     - 1
     - ring writes and reads
     - ingest reads
   * - out-of-time buffer
     - ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683.1 x 416.5 um)
     - 1
     - ingest writes
     - builder reads

Both ports are clocked by ``clk``. Read data changes after the falling edge, so
every read port is captured in a register with no logic in front of it, placed
beside the macro. The macros have typical timing views only, so their path
timing and power are estimates, derated by 10% in timing. Their 0.04 ns slew
limit on address and mask pins, which no standard cell meets, is listed as an
exception. Each macro sits behind a wrapper module.

Sizes and margins
=================

Throughput
----------

A four-hit candidate takes 16 issue cycles in one engine, so ``E`` engines
accept one every ``16 / E`` cycles. Four engines give one every 4 cycles, two
bunch crossings, which is the rate of one four-hit track through all four
stations every eight crossings. Three engines would give 5.3 cycles and miss it.

Cells
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Cells each (plan)
     - Cells each (synthesized)
   * - ``ingest`` with skid buffer and buffer control
     - 4
     - 700
     - 1,394
   * - ``cand_builder``
     - 4
     - 3,000
     - 10,236
   * - ``dispatch``
     - 1
     - 1,500
     - 1,670
   * - ``fit_engine``
     - 4
     - 5,000
     - 8,868
   * - ``correlator`` with velocity fit and output queue
     - 1
     - 5,000
     - 21,835
   * - ``timebase``
     - 1
     - (in ingest)
     - 5,928
   * - ring node, bridge and registers
     - 1
     - 1,500
     - 2,445

The planned sum is about 43,000 cells against the specification's estimate of
about 37,000, and the engine count is held at 4, its throughput floor. The
synthesized column comes from the synthesis of commit 985b58a (115,035 cells,
110,360 without buffers and ties), which is three times the estimate and twice
the 55,500 cells that sign-off allows (1.5 times the estimate). The size
target is therefore missed. The builders' stores and pass logic, the engines'
coefficient rows and the correlator's slots are each two to four times their
plan.

Engine timing
-------------

The 24-cycle bound is met with 16 issues, at most six stages, the compare
cycle and the result register. The running-best compare covers 16 bits of
chi-square and 20 bits of slope in one cycle.

Port budgets
------------

Budgets count from the mean clock arrival at the registers. The station ports
have 5.0 ns outside the block in each direction, which leaves 7.1 ns less
uncertainty and derate inside for the input to the skid buffer and for the
registered ``stN_ready``. ``trk_ready`` has 6.2 ns outside, leaving 5.9 ns for
the load enable of the output register after 0.37 ns of uncertainty. The ring
ports have 45 ns of the 100 ns ring period.

Floorplan
=========

The outline is 1.3 times as wide as it is tall, at 44% utilization, measured as
standard cells, taps included, plus macros over the core area less the
keep-out, on the floorplan after scan insertion. The outline is fixed at RTL
freeze. The keep-out is a square of a tenth of the die area in the southeast
corner, and holds no cells and no met1 to met4 shapes, supply straps included,
to leave room for the guard ring of the chip's PLL.

Every macro has pins on all four sides, port 0 on the bottom and left and
port 1 on the top and right, so each keeps a routing channel on every side and
none is flush with the core edge.

- North bank, one row west to east: pedestals 0, pedestals 1, buffer 0, buffer
  1, mirrored about the x axis so that the read ports face the channel between
  the banks. An 80 um channel along the north edge carries their write ports,
  and a 40 um channel lies west of the first macro.
- South bank, west of the keep-out: a stack for station 3 and one for station
  2, each with the pedestal SRAM in the south row and the out-of-time buffer
  above it. A 60 um channel along the south edge serves the pedestal write
  ports and 40 um lies along the west edge. The pedestal read port faces the
  buffer's write port across a 100 um gap that holds the read capture
  registers and no blockage. The buffer's read port faces the channel.
- Other gaps between macros are 60 to 80 um, under soft blockages.

About 600 um of channel lies between the banks in the west, widening east of
the south stacks. Ingest sits at the west end, the builders by their buffers'
read ports, the dispatcher and engines in the centre and east between the banks
and north of the keep-out, and the correlator by the east edge. Station ports
enter on the west edge, station 0 northmost, and results leave on the east edge
above the keep-out. The ring and scan ports are on the north edge east of the
SRAM row. ``clk`` and ``rst_n`` enter on the south edge just west of the
keep-out.

Signals use met1 to met4. The grid has met1 follow-pin rails, met4 vertical
straps and met5 horizontal straps. met4 straps stop at the keep-out, and met5
straps may cross it. Each SRAM's met4 supply ring is strapped from met5. The
grid is fed at the ends of the met5 straps on the west and east edges, which
are the sources for the static IR-drop analysis. Static drop must stay within
3% on each rail, taking 6 mW for each buffer macro and 3 mW for each pedestal
macro.

Late changes designed in
========================

The time-window change adds an 8-bit limit register (``TIME_LIMIT``, 4 counts
or 3.125 ns per step, up to 797 ns) and a compare of each try's fitted offset
``T`` against it ahead of the running-best update. A try with ``T`` above the
limit does not compete. Because the base gives no segment when nothing competes,
a candidate whose tries are all rejected leaves nothing behind. The compare
stage keeps 3 ns of setup slack, and the register address is reserved.

The overflow-flag change adds one sticky flag per out-of-time buffer, set by the
existing drop condition, read at ``OVERFLOW_FLAGS`` and cleared by writing one.
A set in the same cycle as a clear wins, and a read after the clear's done bit
returns the cleared value. The engines and the buffer writers keep placement
whitespace nearby.

Verification plan
=================

A Python reference model, bit-exact with this specification for ingest,
grouping, the fit and the correlator, generates the testbench stimulus and
expected records. The self-checking testbench drives the ports, compares every
record bit for bit, and runs these cases:

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``workload``
     - a four-hit track through all four stations every eight crossings, 400
       tracks, no record missing or short; prints ``FIGURE
       cycles_per_candidate`` (cycles from first to last record over four times
       one less than the number of records); gives the activity for power
   * - ``fit``
     - a mirror tie, a same-side track, three-hit candidates, a candidate with
       no valid try, checked against the model
   * - ``late``
     - a slow track split two and two, a saturated station with a late track,
       a late segment that must join its crossing, the buffer overflowing and
       its drop counter, a freeze of 1,400 cycles caught up across the end of
       the orbit, and an in-time delay of 24 with layer-3 hits stored at ages
       18 to 23, still in time, that make the better group
   * - ``order``
     - interleaved crossings on one station, two stations silent for 10 us,
       a corrupted ``bx``, each wheel setting, a reload with a hit of the
       same cycle beyond the end of the orbit, a lone hit 30 crossings ahead
       that costs only itself, four hits ahead that pull ``bx_live``, and
       probes at both ends of the range
   * - ``backpressure``
     - ``trk_ready`` toggling every cycle, at random, and held low for 100
       cycles at full load; records counted in and out; builders 2 and 3
       with 64 four-hit candidates of one crossing beside three of builder 0,
       whose hits must not wait at its port, so that the rotating priority
       serves builder 0 in turn; stalls of 132,000 and 134,000 cycles,
       which take ``lag`` past 65,535, the first with no hits and the second
       with one track on each station held at its port through the wrap,
       and tracks of the present crossings after them, each giving its
       record once ``bx_now`` has caught up, with no hit out of range
   * - ``reset_clk``, ``reset_ring``
     - each reset alone in mid-traffic and an access in the first cycle after
       it ends
   * - ``ring``
     - configuration, pedestal loading and reads, each reset asserted 0 to 3
       cycles after a command's request; a pedestal write to the entry that a
       station reads in every cycle holds that read for one cycle, and a
       write to another entry holds none
   * - ``timebase``
     - a theta hit 36 crossings ahead between tracks, a track-finder stall of
       4,980 cycles with no hits and then hits held at the ports, stalls of
       2,009 and 2,000 cycles amid a track every 10 crossings, quiet times of
       600 to 3,700 crossings between tracks, loads by the first agreeing
       pair of four hits in one cycle and reloads with hits of later stations
       in the same cycle, each reload made by hits out of range on two
       stations, bursts of four theta hits on one link 33, 36, 40 and 200
       crossings ahead that move neither counter, stalls of 4,000 and 6,800
       cycles amid a track every 10 crossings that take ``lag`` past half an
       orbit, a reload at a hit of station 3 whose second station is a hit of
       station 0 in the same cycle, a corrupted theta hit first after reset,
       quiet freezes that take ``lag`` past 4,095, a link idle through a
       freeze of more than one orbit of ``lag``, ahead runs whose oldest
       hit is not judged first, each pulled to the crossing that keeps a
       track 155 crossings on and drops one 165 crossings on as out of range,
       a lone first hit dropped after 64 unloaded cycles and missing from its
       track's record, a reload after eight out-of-range hits of one
       station, four-hit tracks on one station alone after reset, a sender
       that leaves two cycles with valid low after each transfer through
       stalls of 1,400, 2,250 and 3,200 cycles, a corrupted theta hit
       first after reset, 28 to 32 crossings behind a good hit sent 16 or 17
       crossings late, for each station a load by one link found in the
       same cycle as a load by a pair of two other stations, which the pair
       makes, a sender that leaves two cycles with valid low after each
       transfer through stalls of 9,100, 10,027 and 11,000 cycles, a
       corrupted theta hit first after reset 28 to 32 crossings behind a
       good hit sent 48 to 50 crossings late with ``LATE_DELAY`` 100, two
       corrupted theta hits 33 to 40 crossings ahead first on one link, and
       two 100 or 150 crossings ahead followed by a theta hit of the present
       crossing on another station, which reloads the counters, and station 3
       idle through a stall of 9,000 cycles;
       every other track gives its record, in crossing order
   * - ``late_rate``
     - 3,000 late hits on each station at one per cycle, behind theta hits of
       one crossing that keep each link busy, all read from the buffer and
       none lost to a full buffer; then a late segment older than
       eight open crossings, dropped and counted, with the records in
       crossing order

Assertions
----------

The time base, the builders, the dispatcher, the fit engines and the
correlator carry immediate assertions on their own invariants: ``bx_live``
equal to ``bx_now`` plus ``lag`` and the range bounds that follow them, one
load or reload a cycle and no pull beside it, ``lag`` at most 1,024 after a
pull, the builder's read queue never overrun, credits, result queue room, the
group rule of a candidate, the engine latency, early closes only for a newer
segment and closes in crossing order, the read port of the slots and the field
widths of a result. A unit checks them only in cycles where its ``rst_n`` is high and
only after the ``clk`` domain has been through reset once, so that no start
state of the registers trips them before reset has acted. The reset is
recorded in a package variable from an assertion's action block. Synthesis
ignores the assertions and builds no storage for a package variable, so the
checks leave the netlist unchanged.

Mutants that no port shows
--------------------------

Six mutants that survive the sign-off's mutant run change nothing at the
ports that the specification fixes, so no bench case is written for them.
Mutants 5, 27 and 103 also survived on the RTL of commits 985b58a, 6793e15,
6c9d27e and 492f664. The numbers are those of the draw on the RTL of commit
c99e086.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port shows it
   * - 5
     - bit 0 of the in-range correction of ``bx_dist`` stuck at 1 where
       station 0's builder compares its in-time and late fronts
     - An even gap between the fronts reads one larger. With both fronts on
       one crossing, the in-time pass of store 1 then runs before the late
       pass of store 0, and with the late front one crossing behind, the
       in-time pass of the newer crossing may run first. Each store still
       runs its in-time pass before its late pass, passes of different stores
       or crossings share no entry, and a crossing closes only once no unit
       holds its work. What moves is the cycle at which some candidates reach
       an engine, and so the order in which segments arrive at the
       correlator, which the specification leaves free. A slot keeps the
       better of two segments in either order, and of two segments equal in
       every key it keeps the first to arrive, so only that free order
       decides between them.
   * - 27
     - the first select of bit 0 of digit 10 of row 1 in engine 1 stuck at 0
     - The four sums ``c0 + c1 + c2``, ``c0 - c1 + c2``, ``c0 + c1 - c2`` and
       ``c0 - c1 - c2`` of a code differ by even amounts, so bit 0 is the same
       whichever sum a digit selects.
   * - 29
     - bit 7 of the bound -3,532 inverted in the time base's test of which of
       a link's two hits lies ahead, for the load by one link
     - The test is used only for two hits that agree, whose difference lies
       within 32 either way or beyond 3,531 either way. The changed bound,
       -3,404, differs only for differences from -3,531 to -3,404, where the
       two hits do not agree and no load is found.
   * - 99
     - bit 3 of station 3's count of idle cycles inverted at its register's
       output
     - The count only feeds its own increment and the test for 63 or more.
       With bit 3 inverted, each block of 16 idle cycles below 64 runs
       through the same 16 values in another order, and only the last cycle
       of the block 48 to 63 reads 63; from there the count reads 72, 65, 74,
       67, 76, 69, 78, 71 and then holds at 64. So it reads 63 or more from
       the 64th idle cycle on, exactly as without the change.
   * - 103
     - the correlator's reference height loaded in every cycle until the
       reference is found, not only on the read of a slot with a segment
     - The last load before the reference is found is the reference read
       itself, and the height counts only for a valid match, which needs the
       reference found.
   * - 105
     - ``bx_loaded`` stuck at 1 in the hold of every hit at the wrap of
       ``lag``
     - The hold also needs ``lag`` at 65,535, and ``lag`` is 0 while the
       counters are unloaded.

A mutant of an earlier control draw, the wrapped term of the time base's
pair range inverted, is caught by the ``timebase`` run. Its shared-base phases
reload the time base with hits of higher stations in the same cycle, for
every pair of a reloading station and a later station, both in range and out
of range across the end of the orbit. A hit out of range in a reload's cycle
is either the first hit of a track, so that a wrong judgement changes a
record, or a lone hit, whose wrong judgement shows only in ``RANGE_DROPS``.
The phases load on four hits in one cycle, where the first agreeing pair
decides and later pairs that also agree would give other records.
