# segfit

`segfit` is the drift-tube segment fit and muon velocity block of a barrel
muon sector trigger chip. It takes hits from four stations, subtracts a
per-wire pedestal, groups hits into three- and four-hit candidates, fits each
candidate in one of four fit engines (every left-right laterality, one per
cycle, lowest chi-square kept), matches segments across stations and regresses
their time offsets against flight distance for 1/beta and a common crossing
time. Each crossing leaves as one 64-bit record. It is a flat sky130hd block
with eight SRAM macros at 80.16 MHz.

![placed layout](runs/segfit-place.png)

Placement of commit 4507989 with the placement density shown: the eight
SRAMs in their two banks, the logic between them and the southeast keep-out
(made by `make runs/segfit-place.png`; `runs/segfit-gp.png` shows the global
placement).

The design is **not signed off**. The RTL is frozen. The flow is written from
synthesis through clock trees, routing, the GDS and the hand-off views; the
full design has been taken through the clock trees, global routing (zero
overflow) and detailed routing (no violation after ten passes, before its
antenna rounds), and the route repair, the final database and the whole
sign-off run are the current work. The two late changes follow the base.

RTL freeze: commit 9cce355. From that commit on, an RTL change needs a
reason from a report, a review or a failing test, written in its commit.

## Targets and results

| Target (specification) | Value | Result | Run |
| --- | --- | --- | --- |
| Throughput, workload run | at most 4.0 cycles per four-hit candidate | 4.00 | bench `workload`, commit 0c5912f |
| Bench on the RTL | eight runs pass | 8 of 8 | `signoff --only bench`, commit 0c5912f |
| Coverage | 90% of lines and branches | 99.05% of lines, 98.18% of branches | `signoff --only coverage`, commit 9cce355 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | `signoff --only mutants`, commit 0c5912f |
| Planned size | 74,000 cells, synthesis within 1.5 times (111,000 logic cells) | 113,389 cells, 108,735 without buffers and ties | `make synth`, commit 9cce355 |
| Main clock, setup at ss 1.60 V 100 C with OCV | 12.475 ns, 0.37 ns uncertainty | +0.045 ns on functional paths after the clock tree and repair, placement parasitics | `make cts`, commit 10fe79d |
| Hold at ff 1.95 V -40 C | 0.05 ns uncertainty | +0.041 ns after the clock tree and repair, placement parasitics | `make cts`, commit 10fe79d |
| Clock alignment | registers of each gate with the ungated registers | gated group means 4.97 to 5.42 ns, ungated mean 5.04 ns, SRAM clock pins 4.60 to 5.43 ns (ss) | `make cts`, commit 10fe79d |
| Gate-level simulation, equivalence, crossings, structure | every run on both netlists; proofs | pass on the clock tree database (gatesim 16 of 16, equiv, rtl with 94 of 41,470 points on random cycles, crossings 6 of 6) | partial `signoff run`, commit 10fe79d |
| Global routing, met1 to met4 | no overflow | 0 overflow, 8.53 m of wire | `make global-route`, commit 7eb31a3 |
| Ring clock, scan shift | 100 ns, 50 ns | constrained in `func` and `shift` | `signoff --early` |
| Port budgets | 5.0 ns stations, 6.2 ns track finder, 45 ns ring, 40% in shift | constrained | `signoff --early` |
| Outline | 1.3:1, 44% utilization less the keep-out | 3144.4 x 2418.8 um, 44.76% | `scripts/check_floorplan.py`, commit 9cce355 |
| Keep-out | southeast square, a tenth of the die, no cells or met1 to met4 | 872.1 um side, clear | `scripts/check_floorplan.py` |
| Signal layers | met1 to met4, grid on met4 and met5 | set in the flow | `scripts/check_floorplan.py` |
| Scan | full scan, 8 chains on `clk` and 1 on `ring_clk` | 13,446 flops, chains of 1,672 to 1,673 and 63, shift passes | `scripts/scan_shift.sh` on the placed netlist |
| Static IR drop | 3% per rail | not run yet | |
| Detailed routing | no violation | 0 after 10 passes; 159 antenna nets before the first diode round, which had not ended | `make detail-route`, commit 7eb31a3 |
| Setup, hold, DRC, LVS, antenna after detailed routing | clean | not run yet | |

## Open items and known weaknesses

- The flow's own constraints leave `scan_en` free and time the port to port
  path from `scan_en` through the scan-out gates to `scan_out[0..7]` at the
  functional period, where it misses by up to 1.5 ns. Sign-off holds
  `scan_en` constant in both modes, so the path has no timing there; the
  flow's repair spends effort on it.
- One gated group stays about 0.3 ns late after the clock alignment: a gate
  that has been given a buffer is not moved again.
- The stage scripts repeat their block of summary reports.
- Four mutants survive: the pedestal collision hold (the kit's SRAM model
  returns the old value on a same-cycle read and write, which looks like a
  write one cycle later), a coefficient digit select and a reference-station
  condition that change no output, and a crossing-distance bit that only
  reorders two due passes.
- With all flops started at one, a correlator assertion fires before reset
  has acted in RTL simulation; sign-off does not use that start on RTL.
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
simulation of the synthesized netlist.

`make signoff` builds every stage from a clean checkout to the GDS and the
hand-off views, runs `signoff run signoff/segfit.toml`, then the project's own
scripts: the scan shift through every chain and the four-state simulation on
the final netlist, and the floorplan, keep-out and utilization check on the
final database. It takes hours and runs outside CI.

Other targets: `make cases` regenerates the bench stimulus from the model;
`make synth`, `floorplan`, `global-place`, `place`, `cts`, `global-route`,
`detail-route`, `route-repair`, `final`, `gds` and `views` build the stages into
`build/segfit/`, each from the previous stage's database, and a stage is built
again when the content of its inputs changes. The routing stages use 12
threads, the others 4. `make final ROUTE_REPAIR=0` finishes from the
detailed-route database and leaves out the repair after routing. `runs/segfit-place.png` draws the placed layout.

Hand-off views in `build/segfit/`: `final.gds`, `segfit.lef` (abstract),
`segfit_slow.lib` and `segfit_fast.lib` (timing models, one session per
corner), `final.v` (netlist), `final.spef`, `final.def`, the SDC of each mode
in `constraints/`, and `scan_chains.json` (the scan description: chains,
ports, clock, length and the ordered flops of each chain).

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
