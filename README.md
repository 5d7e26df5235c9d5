# segfit

`segfit` is the drift-tube segment fit and muon velocity block of a barrel
muon sector trigger chip. It takes hits from four stations, subtracts a
per-wire pedestal, groups hits into three- and four-hit candidates, fits each
candidate in one of four fit engines (every left-right laterality, one per
cycle, lowest chi-square kept), matches segments across stations and regresses
their time offsets against flight distance for 1/beta and a common crossing
time. Each crossing leaves as one 64-bit record. It is a flat sky130hd block
with eight SRAM macros at 80.16 MHz.

![routed layout](runs/segfit-route.png)

The final database of the tenth build (the RTL of commit 492f664 through
the flow of commit 026daeb): the eight SRAMs in their two banks, the logic
between them and the southeast keep-out (made by `make
runs/segfit-route.png`; `runs/segfit-place.png` shows an earlier build's
placement).

The design is **not signed off**, in either revision. The tenth build lays
out the present RTL (commit 492f664) from a clean clone, with the flow of
commit 026daeb (runs/flow-tenth.rst). Placement ends at -0.135 ns and the
tree stage at +0.010 ns setup and +0.031 ns hold. The global route has no
overflow, and the detailed route, the route repair's route and the timing
ECO's route end with no violation and no antenna net. The routed database
read -0.188 ns of setup slack on its own extraction before the timing ECO,
on a correlator clock gate's enable and the time base's `lag`, `reach` and
`window_end`, and the ECO sized up 78 cells to +0.051 ns on its estimate.
Its whole sign-off of revision A (`make signoff`) misses setup at ss by
0.002 ns at one of 28,124 endpoints (station 3's `head_word` to the time
base's `window_end`), with 109 pins over the slew limit at ss (worst
1.57 ns) and 2 over the capacitance limit (worst 200.2 fF against 194.1 fF),
besides the size bar and the die area goal. The `clk` port registers lie
up to 0.600 ns from their mean at ss (70 of 471 over 0.5 ns), and 3 clock
pins exceed 150 ps at tt (worst 343.58 ps at a station 3 out-of-time buffer
register). Hold, the bench on the RTL and both netlists, equivalence,
crossings, coverage, mutants, antennas, power, IR drop, the grid, macros,
constraints, parasitics and routing pass. DRC, LVS and the goals were
still running when this README was written. Neither late change has been made on the tenth build, so
the table below is of the seventh build for revision A and of the sixth for
revision B.

The RTL of commit 985b58a mends six faults that were shown at the ports with
legal traffic on the RTL of commit 9cce355: hits lost after a corrupted crossing number, after
a long track-finder stall and around a shorter one, records lost after a
long quiet time, an out-of-time buffer read at a third of its rate, and
records out of crossing order after an early close (runs/port-faults.rst,
design review rows P1 to P6). Commit 6793e15 mends two more faults of the
time base shown on the RTL of commit 985b58a: four hits with a wrong crossing
number on one link shifted the time base for good, and a track-finder stall
of more than about 3,400 cycles amid traffic lost most tracks
(runs/time-base-bursts-stalls.rst, rows P7 and P8). A pull and a reload need
hits of two stations.

Commit 6c9d27e mends three more, shown on the RTL of commit
6793e15 (runs/time-base-load-idle-links.rst, rows P9 to P11). A corrupted
first hit after reset loaded the time base ahead for good, a freeze of more
than about 8,200 cycles held `bx_live` once `lag` reached 4,095 and cost hits
after it, and the first hit of a link idle through a freeze of more than one
orbit of `lag` was timed one orbit early. That commit loaded the counters
only on two hits of different stations within 32 crossings, gave `lag` 16
bits, and placed each station's hits from a base of its own. The time base
grew from about 3,400 to about 7,900 cells in synthesis alone. Its step selection sits in front of its registers (commit
428f0a2, proven equivalent to the RTL before it), which takes `freeze` off
its long paths.

The present RTL (commit 492f664) mends four more, shown on the RTL of commit
6c9d27e (runs/time-base-one-link-slow-sender-lag-top.rst, rows P12 to P15).
Tracks on one station alone never loaded the counters, a sender that left
valid low between words lost the hits that queued at it through a stall, a
corrupted first hit behind a good one sent late loaded the counters too far
back for the next track, and a stall of more than about 131,000 cycles held
`bx_live`. One link now loads the counters alone when its first hit has
waited 64 cycles with an agreeing hit behind it, an idle link keeps its base
until its window would cover the whole orbit, the window reaches 72 crossings
past `bx_live`, and past its top `lag` loses an orbit.

The ninth build's synthesis of the present RTL (commit 492f664) has
123,662 cells, 118,521 without buffers and ties by the synthesis report,
three times the specification's estimate of about 37,000 and more than twice
the 55,500 that sign-off allows (the Size row below gives sign-off's count
on the seventh build). No change to meet that bar has been made. The eighth
build's synthesis, of commit 6c9d27e, had 124,340. On the outline of the RTL
freeze that build's placement ended with a worst setup slack of
-0.118 ns, on the correlator, where the first start of the build on commit
b725e75, before the step selection, ended at -0.607 ns with the time base
on its worst paths.

The die is 3206.8 x 2466.8 um, 43.93% utilization by the plan's
definition. The specification fixes the outline at RTL freeze, and the
locked die area goal (7.59 to 7.62 mm2, the outline of 3144.4 x 2418.8 um)
fails for every revision. On that outline the present RTL reads 45.66%,
outside the floorplan check's 44% +/- 1 (a floorplan of the tenth build's
synthesis), so the two targets can't both be met with the present cells.
The goal's upper bound stands in `signoff/pending` with its figure.

Both late changes' patches apply to the present tree and pass their benches
(`make eco-time_window`, 15 of 15 runs, and `make eco-b`, 16 of 16, at
commit f8299b3). On the sixth
build both were made and run through sign-off (runs/eco-scripts.rst): the
time window ended SIGNOFF FAIL with setup +0.061 ns and hold +0.014 ns, 234
cells added against the goal of 160, and the overflow flags on its result,
revision B, with setup +0.065 ns and hold +0.008 ns, 25 cells added against
60, and one restitched scan net routed over an SRAM's edge that failed
routing, DRC and LVS. On the seventh build both changes were routed with the
route repair of commit 65aa741, which removes a change's guides and wires
before its repair, and on revision B the sign-off groups routing, antenna,
DRC and LVS found nothing, that scan net included. Neither was signed off
as a whole, since the RTL has changed since.

## Targets and results

Revision A is the whole `signoff run` made by `make signoff` on the seventh
build's final database (RTL of commit 6793e15, flow of commit 10033e7,
runs/flow-seventh.rst). Revision B is the whole run of the overflow flags'
configuration on its final database, made on the time window's result on
the sixth build (RTL of commit 985b58a, runs/eco-scripts.rst).

| Target (specification) | Value | Revision A | Revision B |
| --- | --- | --- | --- |
| Size (synthesized cells, buffers and ties aside) | about 37,000 (estimate); sign-off allows 1.5 times, 55,500 | **110,010** at commit 6793e15, 3.0 times the estimate (114,636 with buffers and ties) | **111,290** with both late changes on the RTL of commit 985b58a |
| Throughput, workload run | at most 4.0 cycles per four-hit candidate | 4.00 | 4.00 |
| Bench on the RTL and both netlists | every run passes | bench 14 of 14, gatesim 20 of 20 | bench 16 of 16, gatesim 24 of 24 |
| Coverage | 90% of lines and branches | 99.69% of lines, 98.28% of branches | 99.68% of lines, 98.75% of branches |
| Mutants | 26 of 30, 14 of 20 in control | 93.3% and 95% killed | 93.3% and 95% killed |
| Equivalence, structure, crossings | proofs on both netlists | pass | pass, against the patched RTL resynthesized and the RTL itself |
| Main clock, setup at ss 1.60 V 100 C with OCV | 12.475 ns, 0.37 ns uncertainty | +0.172 ns | +0.065 ns |
| Hold at ff 1.95 V -40 C | 0.05 ns uncertainty | +0.049 ns | +0.008 ns |
| Slew, capacitance | library and SDC limits | **52 pins** over the slew limit at ss, worst 1.119 ns; capacitance passes | **94 pins** at ss, worst 1.901 ns; **2 pins** over, worst 171.8 fF against 130.9 fF |
| Clock pin slew | 150 ps at tt | **155.65 ps**, 19 pins over | **176.7 ps**, 69 pins over |
| Port register skew | 0.5 ns (`clk`), 1.5 ns (`ring_clk` in shift) | **0.501 ns** at 1 of 347 `clk` registers at ss (tt, ff and shift pass); `ring_clk` passes | **1.626 ns** at 2 of 347 `clk` registers at ss, revision A's register (also over at tt, ff and in shift); `ring_clk` passes |
| Ring clock, scan shift | 100 ns, 50 ns | timed in `func` and `shift` | timed in `func` and `shift` |
| Port budgets | 5.0 ns stations, 6.2 ns track finder, 45 ns ring, 40% in shift | `constrained`, `sdc`, `exceptions` pass | `constrained`, `sdc`, `exceptions` pass |
| Outline | 1.3:1, 44% utilization less the keep-out | 3144.4 x 2418.8 um, 44.94% | unchanged (`frozen`) |
| Keep-out | southeast square, a tenth of the die, no cells or met1 to met4 | 872.1 um side, clear | clear |
| Signal layers | met1 to met4, grid on met4 and met5 | `routing`, `grid` pass | `routing`, `grid` pass |
| Scan | full scan, 8 chains on `clk` and 1 on `ring_clk` | 13,737 flops, chains of 1,709 to 1,710 and 63; shift passes | 13,713 flops, chains of 1,706 to 1,707 and 63; shift passes |
| Static IR drop | 3% per rail | 0.39% (estimate: SRAM power from the specification's figures) | 0.39% (estimate) |
| Routing, antennas | no violation, no antenna net | 0 violations, no antenna net | **1 short** (a restitched scan net over an SRAM's edge); no antenna net |
| DRC, LVS | clean | pass | **1 met2 spacing fault; 11 faults at that SRAM's edge** |
| Late changes | at most 2% of instances moved; cells near the estimate | | the time window: 234 added (**goal 160**), 0 moved; the overflow flags on it: 25 added (goal 60), 0 moved, 0 resized |

Figures in bold miss their target and stand in `signoff/pending`. SRAM
paths and power rest on the macros' typical views and are estimates. The
scan rows and the outline's utilization come from the project's own
scripts (`scripts/scan_shift.sh`, `scripts/check_floorplan.py`) on each
final database.

## Open items and known weaknesses

- The synthesized netlist is three times the specification's estimate
  (118,521 cells without buffers and ties by the synthesis report of commit
  492f664, against a bar of 55,500). The
  builders, the engines and the correlator each came out two to four times
  their plan (the specification's cell table). No change to meet the bar has
  been made.
- Revision B on the sixth build fails routing, DRC and LVS on one net. The
  restitch gave station 3's `read_addr[6]` a scan load across its
  out-of-time SRAM, and the route repair kept the net's old guides, so the
  detailed route ran along the macro's met2. Commit 10033e7 removes a
  change's guides before its repair; no build has run it. The restitch also
  left `wire9153` driving nothing. The route repair also found a clock leaf
  buffer (`clkbuf_leaf_3_clk`) with no sink, which revision A's tree stage
  left on the sixth build. The seventh build has none.
- The time window on the sixth build adds 234 cells by sign-off's count
  against its goal of 160 (156 from the patched netlist, 78 from the route
  repair, 52 of those buffers on 13 of the change's nets), and its clock
  pins over 150 ps rose from revision A's 38 to 69 when the clock wires were
  routed again.
- After a freeze, `bx_now` catches up only while no candidate waits in the
  dispatcher, no crossing is due to close and every out-of-time buffer is
  empty. It does not wait for in-time hits that a full store refuses; no run
  has shown a loss from that.
- Past a `lag` of 65,535 the time base takes an orbit off `lag` and off
  every `reach` of an orbit or more. The `backpressure` run wraps `lag` once in
  each of its two long stalls, the second with a track on each station held
  at its port through the wrap; no run wraps it twice.
- One link loads the counters alone only when its first hit has been held
  64 cycles with an agreeing hit behind it, so with one link alone the
  first track waits 32 crossings. Two agreeing corrupted hits first on one
  link, with the other links quiet for those 64 cycles, load the counters
  wrongly. Loaded ahead of the present by up to 40 crossings, the counters
  then age every later hit past its in-time pass until a reset; no run
  covers it. The bench's phases of the one-link load and of the drop are
  exact to the cycle: the RTL counts the held cycles from the head of the
  skid buffer and the model from the hit's offer, which agree there only
  because the buffers are empty.
- The time base judges four hits and sets every station's base and `reach`
  in one cycle, through the ahead run's pull and the reload. Those paths are
  about 45 gates deep. They are the tenth build's worst after its global
  route (-1.016 ns in the stage's report), and one of them, station 3's
  `head_word` to `window_end[2]`, is the one setup miss at its sign-off
  (-0.002 ns). The loads are registered; the pull and the reload are not,
  and no deeper change has been tried.
- A corrupted hit that agrees with a good one loads at most 32 crossings
  before it, so the hits after it stay in the 72-crossing window while the
  good hit was sent within 40 crossings of its crossing.
- An idle link keeps the base of its last taken hit, and has it moved to 40
  crossings before `bx_live` only when its window would cover the whole
  orbit. A sender that then still holds hits of crossings more than about
  3,450 behind `bx_live` loses them as out of range. A hit more than 40
  crossings older than the hit before it on its link is dropped the same
  way.
- Whether the bench reaches the cut of `reach` at `lag + 1782` was not
  checked. A random test of the time base alone reached it, the whole window
  and a `lag` of 65,535 while the RTL was written; that test is not kept.
- The reference model judges a hit when it is offered, before backpressure,
  where the RTL judges it when it leaves its skid buffer, and its idle cycles
  run 1 to 3 cycles longer than the RTL's, so its bases can be about 2
  crossings newer. The cases keep 3 to 4 crossings of margin, and the stall
  phases give the same records in both.
- `EARLY_CLOSES` is not read in the `timebase` run, since while `bx_now`
  catches up it depends on the close time.
- A route that keeps the other wires, on a routed database read in a new
  session, stalled for the second repair round, whose repair changes about
  1,700 cells (7,286 to 11,450 violations in three builds), for the antenna
  round of the fourth build (986) and for the antenna check stage of the
  sixth (8). The cause is not found. The timing ECO's route of the tenth
  build, 749 nets around 78 resized cells, ended clean in 9 passes. The
  second round is off by default (`ROUTE_SECOND=1` runs it), and the late
  changes route every signal wire again. The antenna check stage gives up
  after 10 passes and hands the repair's database on, so an antenna net
  that the repair's own rounds leave stays, as on the sixth build. The
  timing ECO only sizes cells, so a slew miss that the route after the
  repair leaves is not repaired again.
- The 52 slew pins of the seventh build (worst 1.119 ns, at a dispatcher
  wire buffer and a builder gate) are left by the route after the repair,
  which no repair follows; their nets were not read. On the sixth build the
  worst lay on two-pin correlator nets whose routes carried about 1 mm of
  wire for pins 127 to 163 um apart.
- The port register balance rewritten per clock, after the slew step and
  with the scan and ring ports, held the port registers within 0.23 ns of
  their mean at the tree, but global routing's repair then stuck at
  -1.063 ns on a track-finder port register's path across the die, so it
  was not kept (runs/flow-cts.rst).
- `make ci` took 9 minutes 36 seconds from a clean clone with an empty
  `HOME` at commit 10f1bc1, with a route of 12 threads running beside it.
- The tree builder moves every clock gate from its placement towards its
  registers (all 77, up to 631 um), which stretches the enable nets;
  putting the gates back made the gated groups up to 1.5 ns late and was
  not kept (runs/flow-cts.rst). On the seventh build setup passes at every
  corner.
- A buffer beside each clock port drives the root wire (commit 4b1c47c),
  against the `clk` and `ring_clk` root antennas. Sign-off's antenna group
  found no antenna net on the fourth build finished without the repair
  after routing. Diodes that the antenna rounds put on clock leaves stay.
- The clock tree is the tree builder's with the gated groups, port registers
  and clock pin slew balanced afterwards. From commit 9b8dd44 the tree stage
  gives a lone sink one buffer at most, counts the `scan_in` chain heads
  among the port registers and feeds late port registers from further up,
  against the sixth build's 1.622 ns at a chain head behind four slew
  buffers. On the seventh build the port registers lie within 0.501 ns of
  their mean at ss (one register 0.9 ps over the 0.5 ns limit), and 19 clock
  pins exceed 150 ps at tt. The tree stage does not repeat exactly from run
  to run at 4 threads.
- SRAM write data and read captures still sit where the placer puts them.
  Moved beside the SRAM pins, they hung on clock branches of over 1 mm that
  global routing stretched to 2.29 ns of slew; that needs a leaf per SRAM
  channel, which is not written.
- Long nets are not yet moved to met3 and met4: higher met1 and met2
  adjustments did not converge in global routing, and resistance-aware
  layer assignment moved no wire.
- One gated group stays about 0.3 ns late after the clock alignment: a gate
  that has been given a buffer is not moved again.
- The stage scripts repeat their block of summary reports.
- Five mutants survive the mutant run of the present RTL, 27 of 30 and 18
  of 20 caught on the draw of commit 492f664 (a crossing-distance bit that
  only reorders two due passes, a coefficient digit select, a
  reference-height load, a bound of the one-link load's test that only
  hits that do not agree could reach, and `bx_loaded` in the time base's
  hold at the wrap of `lag`, which needs a `lag` that is 0 while
  unloaded). The specification's verification plan argues that no port
  shows them. The
  `timebase` run catches the wrapped term of the time base's pair range of
  an earlier draw, but some of its out-of-range hits at a reload are lone
  hits, whose wrong judgement shows only in `RANGE_DROPS`.
- The late changes inherit revision A's clock, slew and capacitance
  misses, and the route stage routes every signal wire again for each of
  them (the route that keeps the other wires stalls), so the slew pins
  shift a little from one revision to the next.
- One run of the route stage on the overflow flags stopped after writing
  its database, with `invalid command name "unrouted"` at its last
  `write_db`; the cause was not found, and the next run ended cleanly.
- A drop in the same cycle as a clear of its overflow flag (revision B)
  cannot be placed from the ports, since the clear comes from the
  asynchronous ring clock; the rule rests on one RTL line.
- `rst_n` and `ring_rst_n` are timed by `set_max_delay` alone, with no port
  budget, as the early sign-off run notes.
- The SRAM timing and power rest on their typical views only and are
  estimates.

## Use

The project needs these tools on the path: `signoff` (the sign-off command,
which judges what the project builds and is the project's only sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout (with its Python module in `$PYTHON_EXE`)
and Python 3. The sky130A kit with `sky130_fd_sc_hd` and `sky130_sram_macros`
is expected in `$PDK_ROOT`.

The test command is

    make ci

which `.ci/run` calls. It runs the model's own checks, the sign-off groups
lock, design, bench, coverage and mutants, synthesis through global placement
with the flow's checks of constraints, macros, supplies and the floorplan, the
sign-off command's early checks on the placed database, and a four-state
simulation of the synthesized netlist. One make runs these parts side by side,
three at a time (`CI_JOBS`), and the synthesis is shared by the flow and the
four-state simulation. The flow's stages use 4 threads and each sign-off run
3 cores (`CI_CORES`). A part's output is printed in one block when it ends,
and a failing part fails `make ci`.

`make signoff` builds every stage from a clean checkout to the GDS and the
hand-off views, runs `signoff run signoff/segfit.toml`, then the project's own
scripts: the scan shift through every chain and the four-state simulation on
the final netlist, and the floorplan, keep-out and utilization check on the
final database. It then makes revision B: the time window on revision A's
final database and the overflow flags on that result, each patched,
synthesized, applied, routed and finished in its own build folder and signed
off in its patched tree with its own configuration, followed by the same
scripts. It takes hours and runs outside CI, and a failing verdict does not
stop the steps after it.

Other targets: `make cases` regenerates the bench stimulus from the model;
`make synth`, `floorplan`, `global-place`, `place`, `cts`, `global-route`,
`detail-route`, `route-repair`, `timing-eco`, `final`, `gds` and `views` build
the stages into `build/segfit/`, each from the previous stage's database, and a
stage is built again when the content of its inputs changes. The repair after
routing runs in three sessions: a repair that routes every signal wire again
and then runs its antenna rounds (`5_3_route`), an antenna check that mends
what is left (`5_5_route`), and a timing ECO (`5_6_route`). The timing ECO
sizes up cells on paths under 0.05 ns of setup slack on the routed
database's own extraction, repairs any hold miss, and routes again only the
nets of the cells that it changed and of their neighbours. If that route is
not clean after 20 passes, the antenna check's database goes on unchanged.
`ROUTE_SECOND=1` adds a second repair after the first that routes only the
nets it touched (`5_4_route`). The routing stages use 12 threads, the
others 4. `make final ROUTE_REPAIR=0` finishes from the
detailed-route database and leaves out the repair after routing.
`runs/segfit-place.png` draws the placed layout. `make eco-time_window` and
`make eco-b` copy the tree to `build/eco/`, apply the late changes of `eco/`
and run the model test and the bench there; `make eco-netlist-CHANGE`,
`eco-apply-CHANGE` and `eco-route-CHANGE` synthesize a change's RTL, apply
it to a copy of its start database in `build/segfit_CHANGE/`, and route and
finish it there.

`make handoff` collects the hand-off set of a build folder (`SEGFIT_BUILD`,
`build/segfit/` by default) in its `handoff/` folder: `final.gds`,
`segfit.lef` (abstract), `segfit_slow.lib` and `segfit_fast.lib` (timing
models, one session per corner), `final.v` (netlist), `final.slow.spef` and
`final.fast.spef` (the kit's maximum- and minimum-RC extraction), the SDC of
each mode, and `scan_chains.json` (the scan description: chains, ports,
clock, length and the ordered flops of each chain). Revision B's set is made
in `build/segfit_overflow_flags/handoff/`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; top `segfit` |
| `tb/` | the testbench `segfit_tb`, the four-state bench and the scan shift bench |
| `model/` | the reference model and the case generator |
| `tests/cases/` | generated bench stimulus and expected records |
| `constraints/` | SDC of the `func` and `shift` modes, and the flow's own scan budgets |
| `flow/` | synthesis settings and the OpenROAD stages |
| `signoff/` | sign-off configuration, locked limits and open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and the layout picture |
