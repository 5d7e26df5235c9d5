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

The design is **not signed off**. The repository holds the full-size RTL,
its reference model and testbench, the constraints of both modes and the
flow through placement. Clock trees, routing, the GDS and a whole sign-off
run are the next stage, and the two late changes follow the base.

## Targets and results

| Target (specification) | Value | Result | Run |
| --- | --- | --- | --- |
| Throughput, workload run | at most 4.0 cycles per four-hit candidate | 4.00 | bench `workload`, commit f274207 |
| Bench on the RTL | eight runs pass | 8 of 8 | `signoff --only bench`, commit f274207 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | `signoff --only mutants`, commit 4a91773 |
| Planned size | 74,000 cells, synthesis within 1.5 times (111,000 logic cells) | 107,616 cells, 103,314 without buffers and ties | `make synth`, commit 4507989 |
| Main clock, setup at ss 1.60 V 100 C with OCV | 12.475 ns, 0.37 ns uncertainty | -0.008 ns after placement repair (one endpoint), ideal clocks | `make place`, RTL of commit 4507989, flow of the commit that adds full repair |
| Hold at ff 1.95 V -40 C | 0.05 ns uncertainty | not run (no clock tree yet) | |
| Ring clock, scan shift | 100 ns, 50 ns | constrained in `func` and `shift` | `signoff --early` |
| Port budgets | 5.0 ns stations, 6.2 ns track finder, 45 ns ring, 40% in shift | constrained | `signoff --early` |
| Outline | 1.3:1, 44% utilization less the keep-out | 3144.4 x 2418.8 um, 44.40% | `scripts/check_floorplan.py`, commit 4507989 |
| Keep-out | southeast square, a tenth of the die, no cells or met1 to met4 | 872.1 um side, clear | `scripts/check_floorplan.py` |
| Signal layers | met1 to met4, grid on met4 and met5 | set in the flow | `scripts/check_floorplan.py` |
| Static IR drop | 3% per rail | not run (no routed database) | |
| Setup, hold, DRC, LVS, antenna | clean | not run (no routed database) | |

## Open items and known weaknesses

- Placement ends 8 ps short of the period at the slow corner, on one
  correlator endpoint behind a register with about 540 loads, with the
  engines' row-sum adder trees within 40 ps of it; clocks are ideal.
  Clock trees, hold at the fast corner and routing are not built yet.
- The scan stitcher connects `scan_out` straight to the chain ends, so
  `scan_out` toggles in functional mode, while the interface description and
  the bench require it low. Gate-level simulation of the final netlist will
  fail until the stitcher gates `scan_out` with `scan_en`.
- Four mutants survive: the pedestal collision hold (the kit's SRAM model
  returns the old value on a same-cycle read and write, which looks like a
  write one cycle later), a coefficient digit select and a reference-station
  condition that change no output, and a crossing-distance bit that only
  reorders two due passes.
- Review row O7 (a pedestal above the TDC value) has no directed case named
  in the bench yet.
- `rst_n` and `ring_rst_n` are timed by `set_max_delay` alone, with no port
  budget, as the early sign-off run notes.
- Coverage is not measured yet; it joins CI at RTL freeze.
- The SRAM timing and power rest on their typical views only and are
  estimates.

## Use

The project needs these tools on the path: `signoff` (the sign-off command,
which judges what the project builds), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3.
The sky130A kit with `sky130_fd_sc_hd` and `sky130_sram_macros` is expected in
`$PDK_ROOT`.

The test command is

    make ci

which `.ci/run` calls. It runs the model's own checks, the sign-off groups
lock, design, bench and mutants, synthesis through global placement with the
flow's checks of constraints, macros, supplies and the floorplan, the sign-off
command's early checks on the placed database, and a four-state simulation of
the synthesized netlist.

Other targets: `make cases` regenerates the bench stimulus from the model,
`make synth`, `make floorplan`, `make place` build the stages into
`build/segfit/`, each from the previous stage's database, and
`runs/segfit-place.png` draws the placed layout.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; top `segfit` |
| `tb/` | the testbench `segfit_tb` and the four-state bench |
| `model/` | the reference model and the case generator |
| `tests/cases/` | generated bench stimulus and expected records |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | synthesis settings and the OpenROAD stages |
| `signoff/` | sign-off configuration, locked limits and open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and the layout picture |
