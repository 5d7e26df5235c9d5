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

The final database of the eleventh build (the RTL of commit c99e086 through
the flow of commit 7782ce0): the eight SRAMs in their two banks, the logic
between them and the southeast keep-out (made by `make
runs/segfit-route.png`; `runs/segfit-place.png` shows an earlier build's
placement).

## Status

The design is **not signed off**, in either revision.

The present RTL differs from the tenth build's (commit 492f664) in the time
base alone. An idle link's base moves to the present crossing only
after 64 idle cycles, the window reaches 159 crossings past `bx_live`, and a
load by one link starts 32 crossings before its hits, pulls by itself and
reloads on a hit behind it (design review rows P16 to P18,
runs/time-base-idle-gaps-late-partner-link-load.rst). The bench passes on
it. The eleventh build lays it out from a clean clone through the final
stage, with the flow of commit 7782ce0 (runs/flow-eleventh.rst). Its
timing ECO ended at -0.319 ns of setup slack on the flow's estimate, on the
time base's `reach` paths, and one antenna net is left. Sign-off's slack,
electrical and clocks groups on its final database read setup -0.359 ns at
52 of 28,237 endpoints (station 1's `head_word` to the time base's
`reach`), hold +0.035 ns, 57 slew pins over at ss (worst 1.071 ns) and 9
clock pins over 150 ps at tt (worst 207.73 ps). Capacitance and the `clk`
port register skew pass there. The other groups were not run.
No `make signoff` has run on it, and neither late change has been made on
it.

The last layout of revision A that `make signoff` ran on is the tenth
build, of the RTL of commit 492f664 with the flow of commit 026daeb
(runs/flow-tenth.rst). Its sign-off misses setup by 0.002 ns at one
endpoint, slew, capacitance, clock pin slew and port register skew, besides
the size bar and the die area goal; its DRC, LVS and goals groups, the project's own scripts and both
late changes were not run to their end on it. The timing ECO was changed
after it (flops and clock wires kept, resizes on nets with a slew or
capacitance miss taken back, a 0.1 ns margin), and that form ran on the
eleventh build only.

The last layout of revision B is the seventh build's (RTL of commit
6793e15), on which the late changes were routed and the sign-off groups
routing, antenna, DRC and LVS passed. The last whole sign-off of revision B
is of the sixth build (RTL of commit 985b58a, runs/eco-scripts.rst), and
the table gives it. Both late changes' patches apply to the present tree
and pass their benches (`make eco-time_window` and `make eco-b`).

The synthesized netlist is three times the specification's estimate of
about 37,000 cells (118,980 by sign-off's count on the present RTL, against
a bar of 55,500), and no change to meet that bar has been made. The die is
3206.8 x 2466.8 um, 43.93% utilization by the plan's definition. The locked
die area goal (7.59 to 7.62 mm2, the outline of 3144.4 x 2418.8 um fixed at
RTL freeze) fails: on that outline the tenth build's synthesis reads 45.66%,
outside the floorplan check's 44% +/- 1, so the two can't both be met with
the present cells.

## Targets and results

Revision A is the sign-off of the tenth build's final database by `make
signoff` at commit 026daeb, as far as it ran; the eleventh build's figures
are in the status above and its run record. Revision B is the whole run
of the overflow flags' configuration on its final database, made on the
time window's result on the sixth build.

| Target (specification) | Value | Revision A (tenth build) | Revision B (sixth build) |
| --- | --- | --- | --- |
| Size (synthesized cells, buffers and ties aside) | about 37,000 (estimate); sign-off allows 1.5 times, 55,500 | **118,510**, 3.2 times the estimate | **111,290** with both late changes on the RTL of commit 985b58a |
| Throughput, workload run | at most 4.0 cycles per four-hit candidate | 4.00 | 4.00 |
| Bench on the RTL and both netlists | every run passes | `bench` and `gatesim` pass | bench 16 of 16, gatesim 24 of 24 |
| Coverage, mutants | 90% of lines and branches; mutants caught | `coverage` and `mutants` pass | 99.68% of lines, 98.75% of branches; 93.3% and 95% killed |
| Equivalence, structure, crossings | proofs on both netlists | pass | pass, against the patched RTL resynthesized and the RTL itself |
| Main clock, setup at ss 1.60 V 100 C with OCV | 12.475 ns, 0.37 ns uncertainty | **-0.002 ns**, 1 of 28,124 endpoints | +0.065 ns |
| Hold at ff 1.95 V -40 C | 0.05 ns uncertainty | passes | +0.008 ns |
| Slew, capacitance | library and SDC limits | **109 pins** over the slew limit at ss, worst 1.57 ns; **2 pins** over capacitance, worst 200.2 fF against 194.1 fF | **94 pins** at ss, worst 1.901 ns; **2 pins** over, worst 171.8 fF against 130.9 fF |
| Clock pin slew | 150 ps at tt | **343.58 ps**, 3 pins over | **176.7 ps**, 69 pins over |
| Port register skew | 0.5 ns (`clk`), 1.5 ns (`ring_clk` in shift) | **0.600 ns**, 70 of 471 `clk` registers over at ss | **1.626 ns** at 2 of 347 `clk` registers at ss (also over at tt, ff and in shift); `ring_clk` passes |
| Ring clock, scan shift | 100 ns, 50 ns | timed in `func` and `shift` | timed in `func` and `shift` |
| Port budgets | 5.0 ns stations, 6.2 ns track finder, 45 ns ring, 40% in shift | `constrained`, `sdc`, `exceptions` pass | `constrained`, `sdc`, `exceptions` pass |
| Outline | 1.3:1, 44% utilization less the keep-out | 3206.8 x 2466.8 um, 43.93% at the floorplan; **die area goal missed** | unchanged (`frozen`) |
| Keep-out | southeast square, a tenth of the die, no cells or met1 to met4 | `placement` passes; the project's check did not run | clear |
| Signal layers | met1 to met4, grid on met4 and met5 | `routing`, `grid` pass | `routing`, `grid` pass |
| Scan | full scan, 8 chains on `clk` and 1 on `ring_clk` | the shift simulation did not run | 13,713 flops, chains of 1,706 to 1,707 and 63; shift passes |
| Static IR drop | 3% per rail | `ir` passes (estimate: SRAM power from the specification's figures) | 0.39% (estimate) |
| Routing, antennas | no violation, no antenna net | 0 violations, no antenna net | **1 short** (a restitched scan net over an SRAM's edge); no antenna net |
| DRC, LVS | clean | **not ended** in that run | **1 met2 spacing fault; 11 faults at that SRAM's edge** |
| Late changes | at most 2% of instances moved; cells near the estimate | not made on this build | the time window: 234 added (**goal 160**), 0 moved; the overflow flags on it: 25 added (goal 60), 0 moved, 0 resized |

Figures in bold miss their target and stand in `signoff/pending`. SRAM
paths and power rest on the macros' typical views and are estimates. The
scan rows and the outline's utilization come from the project's own
scripts (`scripts/scan_shift.sh`, `scripts/check_floorplan.py`) on each
final database, where they ran.

## Open items and known weaknesses

- The synthesized netlist is three times the specification's estimate
  (118,980 cells without buffers and ties by sign-off's count on the RTL of
  commit c99e086, against a bar of 55,500). The
  builders, the engines and the correlator each came out two to four times
  their plan (the specification's cell table). No change to meet the bar has
  been made.
- Revision B on the sixth build fails routing, DRC and LVS on one net. The
  restitch gave station 3's `read_addr[6]` a scan load across its
  out-of-time SRAM, and the route repair kept the net's old guides, so the
  detailed route ran along the macro's met2. The route repair now removes a
  change's guides and wires before its repair, and on the seventh build the
  routing, antenna, DRC and LVS groups of revision B found nothing. The restitch also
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
  first track waits 32 crossings or more. Two agreeing corrupted hits first
  on one link, with the other links quiet for those 64 cycles, load the
  counters on their crossing. In the model's scan of the bench's phase over
  their offset, -50 to 87 crossings cost only the two hits. From 90
  crossings ahead the first good hit reloads the counters, and under the
  model's late timing, where the builders see `bx_now` 12 cycles late, the
  first track after it is lost; 60 or more crossings behind, the next hits
  wait in full stores or fall out of range, and 100 or more behind cost 1
  to 6 of 12 tracks. The RTL was run at 33 to 40, 100 and 150 crossings
  ahead only. The bench's phases of the one-link load and of the drop are
  exact to the cycle: the RTL counts the held cycles from the head of the
  skid buffer and the model from the hit's offer, which agree there only
  because the buffers are empty.
- The time base judges four hits and sets every station's base and `reach`
  in one cycle, through the ahead run's pull and the reloads. Those paths
  are about 45 gates deep and are the worst of the design: on the eleventh
  build, station 1's `head_word` to the time base's `reach` misses setup by
  0.359 ns at sign-off (52 endpoints), where the tenth build's RTL missed by
  0.002 ns. The loads are registered; the pull and the reloads are not, and
  no deeper change has been tried.
- A corrupted hit that agrees with a good one loads at most 32 crossings
  before it, so the hits after it stay in the 159-crossing window while the
  good hit was sent within 127 crossings of its crossing, the top of
  `LATE_DELAY`. A first pair whose good hit was sent later starts the
  counters behind the window, and the first four hits out of range on two
  stations then reload them.
- An idle link keeps the base of its last taken hit, and has it moved to 40
  crossings before `bx_live` only when its window would cover the whole
  orbit and it has offered nothing for 64 cycles. A receiver that, after a
  stall of more than about 3,200 cycles, leaves 64 cycles or more between
  two hits that it held through the stall loses the later ones (integration
  notes); no run covers that. A hit more than 40 crossings older than the
  hit before it on its link is dropped as out of range.
- Whether the bench reaches the cut of `reach` at `lag + 1782` was not
  checked. A random test of the time base alone reached it, the whole window
  and a `lag` of 65,535 while the RTL was written; that test is not kept.
- The reference model judges a hit when it is offered, before backpressure,
  where the RTL judges it when it leaves its skid buffer, and its idle cycles
  run 1 to 3 cycles longer than the RTL's, so its bases can be about 2
  crossings newer. The cases keep 3 to 4 crossings of margin, and the stall
  phases give the same records in both.
- `EARLY_CLOSES` is not read in the `timebase` run's stall phases and its
  phases with a close delay of 127, since there it depends on the close
  time.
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
- The 109 slew pins of the tenth build at ss (worst 1.57 ns, at a station 2
  ingest flop's scan input and a builder gate) are left by the routes after
  the repair; their nets were not read. On the sixth build the worst lay on
  two-pin correlator nets whose routes carried about 1 mm of wire for pins
  127 to 163 um apart.
- The port register balance rewritten per clock, after the slew step and
  with the scan and ring ports, held the port registers within 0.23 ns of
  their mean at the tree, but global routing's repair then stuck at
  -1.063 ns on a track-finder port register's path across the die, so it
  was not kept (runs/flow-cts.rst).
- `make ci` took 13 minutes 23 seconds from a clean clone with an empty
  `HOME` at commit 010aa65, with a global route of the flow running beside
  it.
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
  buffers. At the tenth build's sign-off the `clk` port registers lie within
  0.600 ns of their mean at ss (70 of 471 over 0.5 ns), and 3 clock pins
  exceed 150 ps at tt (worst 343.58 ps); whether the timing ECO's route of
  the nets beside its resized cells moved them was not read. The tree stage
  does not repeat exactly from run to run at 4 threads.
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
- Six mutants survive the mutant run of the present RTL, 27 of 30 and 17
  of 20 caught on the draw of the RTL of commit c99e086 (a crossing-distance
  bit that only reorders two due passes, a coefficient digit select, a
  reference-height load, a bound of the one-link load's test that only
  hits that do not agree could reach, a bit of an idle count that only
  reorders counts below 64, and `bx_loaded` in the time base's hold at the
  wrap of `lag`, which needs a `lag` that is 0 while unloaded). The
  specification's verification plan argues that no port shows them. The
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
sizes up combinational cells on paths under 0.1 ns of setup slack on the
routed database's own extraction, repairs any hold miss, takes back each
resize that adds a slew or capacitance miss, and routes again only the
nets of the cells that it changed and of their neighbours, clock nets
aside. If that route is not clean after 20 passes, the antenna check's
database goes on unchanged.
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
