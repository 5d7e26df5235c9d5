Design review
=============

The plan was reviewed from the requirements and the plan alone, and again later for six cases found by reading (rows R1 to R6). Rows C1 to C8 are cases found by reading the run records and the layout of the first routed design, and row C9 a case from the sign-off run of a later routed database. Rows P1 to P6 are faults shown at the ports with legal traffic on the RTL of commit 9cce355, rows P7 and P8 on that of commit 985b58a, rows P9 to P11 on that of commit 6793e15, rows P12 to P15 on that of commit 6c9d27e, and rows P16 to P18 on that of commit 492f664. Each row gives the failing case, its severity, the fix now in the specification, the test or run that covers it, and whether that test or run has passed on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 20 12

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status

   * - O1
     - Three-hit fits all give chi-square 0, a four-hit track and its mirror tie exactly, and same-side lateralities have a singular matrix, so the lowest chi-square alone picked wrong fits.
     - serious
     - Same-side codes never compete; a try competes only with every fitted drift time in range; strictly lower rank replaces the best, ranked by chi-square then absolute slope; the best starts empty.
     - bench run fit (mirror tie, same-side, three-hit, no valid try, bit for bit against the model)
     - passed

   * - O2
     - A slow track with drift times alternating 115 and 550 counts splits two in time and two late, so neither pass had three hits.
     - serious
     - In-time hits stay in the store until the late pass, which forms groups containing at least one late hit.
     - bench run late (split track)
     - passed

   * - O3
     - Segments of crossings 100, 102, 100 reach the correlator out of order, and a silent station never closed anything.
     - serious
     - Crossings close by age on the crossing counter, in crossing order.
     - bench run order (out-of-order segments, two stations silent for 10 us)
     - passed

   * - O4
     - 16 issues and 7 stages used all 24 cycles, and a full output queue stopped engines holding candidates.
     - serious
     - At most six stages to the compare, a result register, and two credits per engine reserved before dispatch.
     - RTL assertion on engine latency; bench run backpressure (trk_ready low for 100 cycles at full load)
     - passed (bench with assertions on)

   * - O5
     - Interleaved hits of crossings 100 and 108 on one link closed crossing 100 with two hits.
     - serious
     - Time-based closing as in O3.
     - bench run order (interleaved crossings)
     - passed

   * - O6
     - Throughput was stated only inside the block.
     - minor
     - Port-level workload with the figure cycles_per_candidate; four-hit groups suppress their three-hit subsets.
     - bench run workload
     - passed, 4.00

   * - O7
     - A corrected time of -4 wrapped to 1020 and was classed as late.
     - minor
     - Signed subtraction; in time from -16 to the window.
     - bench run fit (a pedestal of 14 above a tdc of 10, whose hit at -4 counts completes a four-hit segment)
     - passed

   * - O8
     - Wheel-0 distances read beta 0.5 as 0.39 at wheel 2.
     - minor
     - WHEEL selects one of three distance sets.
     - bench run order (each wheel setting)
     - passed

   * - L1
     - A registered trk_ready loses a record when ready falls and repeats one when it rises.
     - serious
     - trk_ready drives the output register's load enable directly; outputs stay registered.
     - bench run backpressure (toggling and random ready, records counted)
     - passed

   * - L2
     - A ring reset 5 ns after the request cleared the held address while the clk side still executed it; a waiting request was replayed after a clk reset.
     - serious
     - Bridge halves cleared from both resets on clock edges; holding registers without reset; the clk side executes only requests seen low after its reset; the ring side abandons with done clear.
     - bench run ring (each reset 0 to 3 cycles after a request); bench runs reset_clk and reset_ring (first-cycle access)
     - passed in simulation

   * - L3
     - Crossings closed on the arrival of later hits, which a silent station or interleaved link breaks.
     - serious
     - As O3.
     - bench run order
     - passed

   * - L4
     - At one hit per cycle the out-of-time buffer was never read.
     - serious
     - A read at least once in four cycles while not empty; late pass at a fixed delay; closing waits for all work of the crossing.
     - bench run late (saturated station, buffer full and LATE_DROPS)
     - passed

   * - L5
     - A bare AND on the best update kept a stale best, and an 8-bit limit in 0.78 ns steps stopped at 199 ns.
     - serious
     - The base gives no segment when nothing competes; the limit steps in 4 counts.
     - ECO bench cases (time-window change, not built yet)
     - not built yet

   * - L6
     - Resets reached ports and SRAM pins between clock edges.
     - minor
     - Ports and SRAM control pins are registers taking the synchronized reset on an edge; trk_data has no reset.
     - four-state simulation after reset; bench runs reset_clk and reset_ring
     - passed (synthesized netlist)

   * - L7
     - The order of a flag's set, clear and read was undefined.
     - minor
     - A set wins over a clear in the same cycle; a read after the clear's done returns the cleared value.
     - ECO bench case (overflow-flag change, not built yet)
     - not built yet

   * - B1
     - 44% named no figure: cells and macros over the core less the keep-out read 43.9% where the whole core reads 39.5%.
     - serious
     - Utilization defined over the core less the keep-out, after scan insertion, measured by the project's floorplan check.
     - floorplan check in CI
     - passed, 44.0%

   * - B2
     - Write ports of macros at the core edge had no routing track.
     - serious
     - 60 um south, 40 um west and 80 um north channels; no macro flush with the core edge.
     - global route with no overflow at the macro edges (not run yet)
     - not run yet

   * - B3
     - Read-address pins lie 320 to 390 um from the channel after mirroring; dout1 drives at most 27.6 fF.
     - minor
     - Capture registers beside each macro with no blockage in the 100 um gaps; the slew limit is listed.
     - placement and the macro path slack report
     - placement run, slack in the run table

   * - B4
     - The keep-out was sized from the core.
     - minor
     - A tenth of the die area.
     - floorplan check in CI
     - passed

   * - B5
     - Four engines at 4,700 to 6,500 cells each exceed 37,000 cells in total.
     - minor
     - 5,000 per engine with one squarer, four engines as the throughput floor. The planned size stays the specification's estimate of 37,000 cells.
     - sign-off size check (synthesized cells against 1.5 times the estimate)
     - failed: the synthesized netlist is about three times the estimate, listed as a miss

   * - R1
     - A late four-hit segment of crossing N arrives at N+47.5 at the earliest, after a fixed close at N+44.
     - serious
     - A crossing closes only when no unit holds work of it or an older crossing, in addition to the close delay.
     - bench run late (late segment joins its record)
     - passed

   * - R2
     - One hit with bit 10 of bx flipped pulled bx_now 1,024 crossings ahead, and every later hit was dropped until reset.
     - serious
     - Hits more than 159 crossings ahead of ``bx_live`` are refused and counted; four refused hits in a row, of two stations, reload both counters. A pull needs four taken hits ahead in a row (rows P1 and P17).
     - bench run order (corrupted bx, RANGE_DROPS = 1)
     - passed

   * - R3
     - Backpressure made in-time hits arrive after their in-time pass, where they were never grouped and not counted.
     - serious
     - A full output queue holds ``bx_now`` while ``bx_live`` runs on, and ``bx_now`` catches up afterwards (rows P2 and P3); a hit stored after its in-time pass is marked late and joins the late pass; a full store stalls its input.
     - bench run backpressure (results equal to the model)
     - passed

   * - R4
     - An asynchronous clear of a bridge half from the other domain's reset could leave a register half written.
     - serious
     - The other domain's reset acts as a synchronous clear through an asynchronously set register and a two-stage synchronizer.
     - bench run ring (each reset 0 to 3 cycles after a request); netlist crossing check
     - passed (crossings pass in the whole sign-off run of commit 6615c53)

   * - R5
     - Three-hit fits all tie at chi-square 0, so the issue order chose the laterality, and the order was unstated.
     - serious
     - Ties rank by absolute slope, then by the stated laterality order.
     - bench run fit (the specification's three-hit example)
     - passed

   * - R6
     - A station port still showed ready at the edge after rst_n fell while the skid buffer was already cleared.
     - serious
     - Reset assertion is synchronized too; ports are forced low on the same edge as the logic behind them is reset, and released one cycle after it.
     - bench run reset_clk; four-state simulation
     - passed

   * - C1
     - The flow's final report read setup 0.32 ns better than sign-off on the same database (-0.281 against -0.605 ns), because it extracted with the platform's rules, so no repair could close what sign-off sees.
     - serious
     - Each corner is extracted in a session of its own with the kit's maximum-RC (slow) or minimum-RC (fast) rules and the kit's cut resistances; the repair after routing, the final reports and the views read them. Placement, clock tree and global routing estimate with layer values fitted to those extractions, per corner. The final report and the repair after routing read the constraints after the parasitics, since the port budgets take their reference register from the clock arrivals at that moment; read before, the fast report put the station inputs 0.15 ns early and read hold -0.100 ns where sign-off read +0.023 ns.
     - final report against sign-off on the database of commit 6615c53, 20 worst endpoints; hold at the fast corner on the fourth build's final database (runs/flow-route.rst)
     - passed: 0.000 ns apart on all 20 setup endpoints, and on hold to the picosecond (worst +0.023 ns in both) from commit d16107a; the fitted estimates of the earlier stages are not yet in a full run

   * - C2
     - Clock gates are clocked up to 2.2 ns ahead of their registers, the tree is about 5 ns deep at ss, and 200 clock pins exceed 150 ps of slew at tt, one of them at 1,277 ps on a ring_clk leaf loaded with 66 antenna diodes.
     - serious
     - Antenna repair keeps diodes off clock nets at every stage; after the tree, leaves over 0.22 ns at ss get a second buffer for their farther half. The gated-group depth itself is unchanged.
     - sign-off clocks group
     - open: 79 clock pins over 150 ps at tt, worst 321.7 ps (whole run on the fourth build, commit 15abda1)

   * - C3
     - Two station 0 input registers are clocked 0.635 ns ahead of the port registers' mean at ss, against the 0.5 ns that sign-off allows.
     - serious
     - After the tree, port registers clocked more than 0.25 ns ahead of the mean get a clock buffer in front, shared per leaf.
     - sign-off clocks group, port skew at each corner
     - open: 0.571 ns at a station 0 read capture that ends a scan chain, and 1.637 ns in shift at u_ring/ring_dout (whole run on the fourth build); a per-clock balance with the scan and ring ports cost a cross-die path 1.06 ns at global routing and was not kept

   * - C4
     - Correlator slot clock-gate enables missed setup by up to 0.605 ns at ss.
     - serious
     - None at the gate yet. The tree builder moves every clock gate from its placement towards its registers (all 77, up to 631 um), which stretches the enable nets; putting the gates back after the tree made their groups land up to 1.5 ns late and global routing worse (-0.911 against -0.800 ns), so it was not kept. The repairs buffer the enable nets instead; 0.3 ns more setup margin on the gates in the repair after routing led its repair_timing to GRT-0703 and was taken out.
     - tree runs of the fourth build (runs/flow-cts.rst); repair after routing (runs/flow-route.rst); sign-off slack
     - open: the slot gate enables pass in the whole run on the fourth build, whose worst setup is -0.071 ns on the output queue's paths across the die

   * - C5
     - Write data, address and read capture nets between the SRAMs and the logic missed slew, worst 1.89 ns at a din pin.
     - serious
     - Registers on SRAM pins are placed beside the pins after global placement, and the repair after routing works on sign-off's parasitics.
     - sign-off electrical group
     - open: not yet routed

   * - C6
     - Global routing's antenna repair inserted 5,005 diodes, some on clock nets, and a third of the wire ran on met1 and met2 while met4 carried 13%.
     - serious
     - Diodes stay off clock nets. Higher met1 and met2 adjustments (0.7, 0.6) did not converge in global routing and resistance-aware layer assignment moved no wire, so long nets are not yet moved up.
     - global route records (runs/flow-route.rst)
     - open

   * - C7
     - The repair after routing stalled at 11,450 shorts for 58 passes with the wires of unchanged nets kept.
     - serious
     - Every signal wire is routed again from the guides after the repair, and the antenna rounds follow in the same session. A route that keeps the other wires in a new session stalled in every build (the second repair round at 10,296 and the antenna round at 986 violations on the fourth), so the second round is off by default.
     - repair after routing of the fourth build (runs/flow-route.rst)
     - passed for the first round's route (0 violations in 8 passes); the antenna rounds in the repair's own session run from commit a56ff07

   * - C8
     - A correlator assertion fired from an all-ones start, before reset had acted.
     - minor
     - Every assertion is armed only after its unit has seen reset, by a package flag that synthesis does not build.
     - bench runs from an all-ones and a random start; netlist compared byte for byte
     - passed

   * - C9
     - The ``clk`` and ``ring_clk`` root wires broke the antenna rule on met4 (ratio 1,150.6 and 962.1 against 400), since diodes are kept off clock nets and a port has no diffusion.
     - serious
     - A ``clkbuf_16`` beside each clock port drives the root wire, so that the wire hangs on the buffer's output diffusion.
     - sign-off antenna group on the fourth build
     - passed on the fourth build finished without the repair after routing (no antenna net, clock roots included)

   * - P1
     - A theta hit with ``bx`` 36 crossings ahead pulled ``bx_now`` 36 forward, and every later hit entered its store too old and was dropped until reset.
     - serious
     - A pull needs four taken hits ahead of ``bx_live`` in a row, from two stations or more (row P7), and goes to the oldest of them, and ``bx_now`` follows only by advancing.
     - bench run timebase (the corrupted hit)
     - passed from commit 985b58a; on the RTL of commit 9cce355 the run missed 10 of 20 records after the corrupted hit

   * - P2
     - After a track-finder stall of 4,980 cycles every new hit read more than half an orbit old, and every hit was dropped until reset.
     - serious
     - ``bx_live`` runs on during a freeze, and a hit is placed from its station's base (rows P8 and P11); a hit more than 1,024 crossings ahead of ``bx_now`` waits at its port until ``bx_now`` has caught up.
     - bench run timebase (the stall of 4,980 cycles)
     - passed from commit 985b58a; on the RTL of commit 9cce355 a run with this stall alone gave none of the 10 records after it

   * - P3
     - A stall of 900 to 2,500 cycles amid traffic lost about half of the tracks around it, since the first newer hit after the freeze pulled ``bx_now`` over hits of older crossings still waiting.
     - serious
     - ``bx_now`` catches up by advancing in both cycles of a crossing while no candidate waits in the dispatcher, no open crossing has reached its close delay and every out-of-time buffer is empty.
     - bench run timebase (the stall of 2,009 cycles)
     - passed from commit 985b58a; on the RTL of commit 9cce355 a run with this stall alone lost 28 tracks around it

   * - P4
     - After more than 1,782 crossings without a close, the last closed crossing read as newer than the present, and the next segments were dropped as late.
     - serious
     - The last closed crossing is forgotten once its age reaches 1,024.
     - bench run timebase (quiet times of 600 to 3,700 crossings)
     - passed from commit 985b58a; on the RTL of commit 9cce355 the second track of the 1,850-crossing gap had no record

   * - P5
     - The out-of-time buffer was read once in three cycles, so a station with a late hit in every cycle lost half of them to a full buffer.
     - serious
     - Reads are issued in every cycle in which the in-time input is idle, with room after the capture register for every read in flight.
     - bench run late_rate (3,000 late hits a station, LATE_DROPS = 0)
     - passed from commit 985b58a; on the RTL of commit 9cce355 LATE_DROPS read 1,488

   * - P6
     - With eight crossings open, a late segment of an older crossing closed the oldest open one early and opened its own entry, so records left out of crossing order.
     - serious
     - A segment that finds all eight entries open and is older than every open crossing is dropped and counted in ``LATE_SEGMENTS``.
     - bench run late_rate (the older late segment)
     - passed from commit 985b58a; on the RTL of commit 9cce355 the record of the oldest crossing left after a newer one

   * - P7
     - Four hits on one link with ``bx`` 33 to 40 crossings ahead pulled ``bx_live`` to their crossing, and the hits after them entered their stores too old; four out of range on one link reloaded both counters to their crossing.
     - serious
     - A pull and a reload need at least four hits of the run and hits of at least two stations among them.
     - bench run timebase (the bursts on one link, 33, 36, 40 and 200 crossings ahead)
     - passed from commit 6793e15; on the RTL of commit 985b58a the burst 40 ahead lost 3 of the 8 tracks after it, the burst 100 ahead all 8, and those 33 and 36 ahead one hit each

   * - P8
     - A track-finder stall of more than about 3,400 cycles amid traffic lost most tracks, since the hits that waited through it read as out of range of ``bx_live``, and every fourth of them reloaded both counters.
     - serious
     - A hit is placed from its station's base, which lies 40 crossings before the station's last taken hit, so a hit that waited through a freeze lies in the window however far ``bx_live`` ran on.
     - bench run timebase (stalls of 4,000 and 6,800 cycles amid a track every 10 crossings)
     - passed from commit 6793e15; on the RTL of commit 985b58a each stall lost the tracks of crossings 2924 to 2954, where the bench stops at its first missing record

   * - P9
     - A corrupted theta hit first after reset, 34 to 40 crossings ahead of the present, loaded both counters alone, and every later hit entered its store too old until reset.
     - serious
     - The counters load on two hits of different stations within 32 crossings of each other, at the earlier crossing, and every hit is held until then. One link loads alone only when its first hit has waited 64 cycles with an agreeing hit behind it (row P12).
     - bench run timebase (a corrupted first hit 34, 36, 40, -30, -45 and 500 crossings off, and -30 on a station other than the first track's)
     - passed from commit 7aacc4a; on the RTL of commit 6793e15 the hits 34 to 500 ahead left 12 of 12 tracks without a record, the hit 45 behind changed the first record, and the hit 30 behind passed but for ``RANGE_DROPS``; with agreement within 40 crossings the hit 30 behind on station 1 cost the next track a hit

   * - P10
     - A freeze of more than about 8,200 cycles held ``bx_live`` once ``lag`` had reached 4,095, so after the catch-up the first hits of the present read as out of range and four of them reloaded the counters.
     - serious
     - ``lag`` has 16 bits, and past its top it loses an orbit (row P15), so ``bx_live`` runs on through a freeze of any length.
     - bench run timebase (quiet freezes of 7,906 to 11,000 cycles, three of them with 200 to 500 tracks after them)
     - passed from commit 0540dbb; on the RTL of commit 6793e15 the freezes of 8,600, 9,400 and 10,200 cycles each cost a later track a hit (records 149, 227 and 309), and the others left ``bx_now`` off or the first hits after them unheld

   * - P11
     - The first hit of a link idle through a freeze of more than 3,523 crossings of ``lag`` was placed one orbit early, and its record left among those of the earlier orbit.
     - serious
     - Each station places its hits from its base, which an idle link has set 40 crossings before ``bx_live`` once its window would cover the whole orbit (row P13), so the first hit of a link idle that long lies near ``bx_live``.
     - bench run timebase (station 1 or station 3 idle through a freeze of 7,880 cycles)
     - passed from commit 0540dbb; on the RTL of commit 6793e15 records 42 and 41 left out of their place

   * - P12
     - Four-hit tracks on one station alone after reset gave no record: the counters loaded only on two stations, so each hit waited 64 cycles at its head and was dropped.
     - serious
     - A hit in its 64th held cycle loads the counters by itself when the next hit of its link, in the second entry of the skid buffer, agrees with it, at the earlier of the two. Until a hit of another station is taken, that link's own ahead run pulls ``bx_live`` forward (row P18).
     - bench run timebase (tracks on station 2, 3 or 0 alone)
     - passed at commit 304bdb2; on the RTL of commit 6c9d27e each of the three runs ended at the watchdog with no record

   * - P13
     - After a stall amid traffic, a station whose sender left two idle cycles after each word lost the hits that had queued at it, since each idle cycle moved its base to 40 crossings before ``bx_live``.
     - serious
     - An idle link keeps the base of its last taken hit until its window would cover the whole orbit and it has offered nothing for 64 cycles (row P16), so a hit that waited at a slow sender is placed after the hit before it.
     - bench run timebase (one word in three cycles through stalls of 1,400, 2,250 and 3,200 cycles)
     - passed at commit 304bdb2; on the RTL of commit 6c9d27e records 37, 38 and 36 lost a station

   * - P14
     - A corrupted first hit 28 to 32 crossings behind a good hit sent 16 or 17 crossings late loaded the counters 44 to 49 crossings behind the present, and the next track fell out of range.
     - serious
     - The window reaches past ``bx_live`` by the 32 crossings by which a load can trail the later hit of its pair and the time for which a hit was sent late, 159 crossings since row P17.
     - bench run timebase (the theta hit 28, 30, 31 and 32 crossings behind)
     - passed at commit 304bdb2; on the RTL of commit 6c9d27e record 1 lost the next track in each run

   * - P15
     - A track-finder stall of more than about 131,000 cycles held ``bx_live`` once ``lag`` had reached 65,535, so the first hits after it read as out of range and a track was lost.
     - serious
     - An advance past a ``lag`` of 65,535 takes an orbit off ``lag`` and off every ``reach`` of an orbit or more, so ``bx_live`` never stops and no crossing number changes.
     - bench run backpressure (stalls of 132,000 and 134,000 cycles, the second with a track on each station held through it)
     - passed at commit 304bdb2; on the RTL of commit 6c9d27e the first stall lost the track of record 5, and the second left ``BX_NOW`` 1,414 crossings behind

   * - P16
     - After a track-finder stall of more than one orbit of ``lag`` amid traffic, a station whose sender left two idle cycles after each word had its base moved to 40 crossings before ``bx_live`` in an idle cycle while it still held hits that had queued through the stall, so they were dropped as out of range or placed an orbit late.
     - serious
     - An idle link's base moves only once the link has offered nothing for 64 cycles in a row. A receiver that still holds hits from before such a stall must offer the next within 64 cycles (integration notes).
     - bench run timebase (one word in three cycles through stalls of 9,100, 10,027 and 11,000 cycles, records in crossing order)
     - passed at commit 666bd6a; on the RTL of commit 492f664 the stall of 9,100 cycles lost a station from record 35

   * - P17
     - A corrupted first hit 28 to 32 crossings behind a good hit sent 48 to 50 crossings late, with ``LATE_DELAY`` 100, loaded the counters about 80 crossings behind the present, past the 72-crossing window, and the next track was dropped as out of range.
     - serious
     - The window reaches 159 crossings past ``bx_live``: the 32 of the pair and 127 for a good hit sent at the top of ``LATE_DELAY``, after which it is of no use.
     - bench run timebase (the theta hit 28, 30, 31 and 32 crossings behind a partner sent 48 to 50 crossings late)
     - passed at commit 666bd6a; on the RTL of commit 492f664 record 1, the track of crossing C + 60, was missing

   * - P18
     - Two theta hits with ``bx`` 33 to 40 crossings ahead, first after reset on one link with the other links quiet, loaded ``bx_live`` 32 crossings past them, and once ``bx_now`` had caught up every later hit entered its store too old until reset.
     - serious
     - A load by one link sets both counters 32 crossings before the earlier of its two hits with ``lag`` 0, so corrupted hits start ``bx_now`` ahead only when their error exceeds 64 crossings. Until a hit of another station is taken, four ahead hits of that link pull ``bx_live`` to the oldest of them, and a hit 33 to 1,024 crossings behind ``bx_now`` reloads both counters at its crossing.
     - bench run timebase (the two theta hits 33, 34, 38 and 40 crossings ahead on each station in turn, and 100 and 150 ahead with a theta hit of the present crossing after them)
     - passed at commit 666bd6a; on the RTL of commit 492f664 2 of 12 records arrived
