# usage: openroad -python -exit scripts/check_floorplan.py FLOORPLAN.odb PLACED.odb [SCAN_CHAINS.json]

import json
import math
import re
import subprocess
import sys
import tomllib
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
SETTINGS = ROOT / "flow" / "settings.tcl"
LIMITS = ROOT / "signoff" / "segfit.limits.toml"
TARGET_UTILIZATION = 44.0
UTILIZATION_TOLERANCE = 1.0
NORTH_ORDER = ["ped0", "ped1", "oot0", "oot1"]
MACRO_KIND = {"sky130_sram_1kbyte_1rw1r_8x1024_8": "ped", "sky130_sram_2kbyte_1rw1r_32x512_8": "oot"}
KEEPOUT_LAYERS = ["met1", "met2", "met3", "met4"]

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def settings():
    names = ["north_channel", "south_channel", "west_channel", "stack_gap", "signal_layers", "sync_first_stage"]
    script = f"source {{{SETTINGS}}}\n" + "".join(f"puts [list {name} ${name}]\n" for name in names)
    out = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    values = {}
    for line in out.splitlines():
        name, _, value = line.partition(" ")
        values[name] = value.strip("{}")
    return values


def load(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, str(path))
    return db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def keepout(block):
    die = block.getDieArea()
    side = math.sqrt(0.1 * die.dx() * die.dy())
    return (round(die.xMax() - side), die.yMin(), die.xMax(), round(die.yMin() + side))


def macros(block):
    found = {}
    for inst in block.getInsts():
        kind = MACRO_KIND.get(inst.getMaster().getName())
        station = re.search(r"station\\?\[(\d+)\\?\]", inst.getName())
        if kind and station:
            found[f"{kind}{station.group(1)}"] = inst
    return found


def utilization(block):
    dbu = block.getDbUnitsPerMicron()
    cells = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in block.getInsts())
    core = block.getCoreArea()
    box = keepout(block)
    cut = max(0, min(core.xMax(), box[2]) - max(core.xMin(), box[0])) * max(0, min(core.yMax(), box[3]) - max(core.yMin(), box[1]))
    return 100.0 * cells / (core.dx() * core.dy() - cut), (core.dx() * core.dy() - cut) / dbu / dbu


def check_utilization(block):
    value, area = utilization(block)
    check("utilization", abs(value - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"{value:.2f}% of {area:.0f} um2 (core less keep-out) on the floorplan, target {TARGET_UTILIZATION}% +/- {UTILIZATION_TOLERANCE}")


def check_keepout(block):
    box = keepout(block)
    cells = [i.getName() for i in block.getInsts() if overlaps(rect(i.getBBox()), box)]
    check("keepout_cells", not cells, f"{len(cells)} instances in the keep-out {[round(um(block, v), 1) for v in box]} um"
          + (f", e.g. {cells[:3]}" if cells else ""))
    rows = [r.getName() for r in block.getRows() if overlaps(rect(r.getBBox()), box)]
    check("keepout_rows", not rows, f"{len(rows)} rows reach into the keep-out")
    shapes = []
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    via = wire.getBlockVia() or wire.getTechVia()
                    layers = [via.getBottomLayer().getName(), via.getTopLayer().getName()]
                else:
                    layers = [wire.getTechLayer().getName()]
                if any(name in KEEPOUT_LAYERS for name in layers) and overlaps(rect(wire), box):
                    shapes.append(f"{net.getName()} {'/'.join(layers)}")
    for term in block.getBTerms():
        for pin in term.getBPins():
            for shape in pin.getBoxes():
                if shape.getTechLayer() and shape.getTechLayer().getName() in KEEPOUT_LAYERS and overlaps(rect(shape), box):
                    shapes.append(f"pin {term.getName()}")
    check("keepout_metal", not shapes, f"{len(shapes)} met1 to met4 shapes in the keep-out" + (f", e.g. {shapes[:3]}" if shapes else ""))
    blocked = {o.getBBox().getTechLayer().getName() for o in block.getObstructions()
               if o.getBBox().getTechLayer() and rect(o.getBBox()) == box}
    missing = [name for name in KEEPOUT_LAYERS if name not in blocked]
    check("keepout_obstruction", not missing, "routing obstructions over the keep-out on " + ", ".join(sorted(blocked)) + (f"; missing {missing}" if missing else ""))


def check_macros(block, values):
    found = macros(block)
    dbu = block.getDbUnitsPerMicron()
    core = rect(block.getCoreArea())
    missing = [key for key in NORTH_ORDER + ["ped2", "ped3", "oot2", "oot3"] if key not in found]
    check("macros_found", not missing and len(found) == 8, f"{len(found)} SRAMs found" + (f", missing {missing}" if missing else ""))
    if missing:
        return
    boxes = {key: rect(inst.getBBox()) for key, inst in found.items()}
    bad = [key for key, inst in found.items() if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    check("macros_fixed", not bad, "every SRAM placed and fixed" if not bad else f"not fixed: {bad}")
    outside = [key for key, b in boxes.items() if b[0] < core[0] or b[1] < core[1] or b[2] > core[2] or b[3] > core[3]]
    overlap = [f"{a}/{b}" for a in boxes for b in boxes if a < b and overlaps(boxes[a], boxes[b])]
    into_keepout = [key for key, b in boxes.items() if overlaps(b, keepout(block))]
    grid = [key for key, inst in found.items() if any(v % 5 for v in inst.getLocation())]
    check("macros_legal", not (outside or overlap or into_keepout or grid),
          f"outside core {outside}, overlapping {overlap}, in keep-out {into_keepout}, off the 5 nm grid {grid}")
    wrong = {key: found[key].getOrient() for key in NORTH_ORDER if found[key].getOrient() != "MX"}
    wrong |= {key: found[key].getOrient() for key in ["ped2", "ped3", "oot2", "oot3"] if found[key].getOrient() != "R0"}
    check("macro_orientation", not wrong, "north bank MX, south bank R0" + (f"; wrong {wrong}" if wrong else ""))
    west_to_east = sorted(NORTH_ORDER, key=lambda key: boxes[key][0])
    north_ok = west_to_east == NORTH_ORDER and min(boxes[k][1] for k in NORTH_ORDER) > max(boxes[k][3] for k in ["oot2", "oot3"])
    stacks_ok = all(boxes[f"oot{s}"][1] > boxes[f"ped{s}"][3] for s in (2, 3)) and boxes["oot3"][2] < boxes["oot2"][0]
    check("macro_order", north_ok and stacks_ok, f"north row {west_to_east}; south stacks station 3 west of station 2, pedestals under buffers: {stacks_ok}")
    gaps = {
        "north": (core[3] - max(boxes[k][3] for k in NORTH_ORDER)) / dbu,
        "west": (min(boxes[k][0] for k in boxes) - core[0]) / dbu,
        "south": (min(boxes[k][1] for k in ["ped2", "ped3"]) - core[1]) / dbu,
        "stack": min(boxes[f"oot{s}"][1] - boxes[f"ped{s}"][3] for s in (2, 3)) / dbu,
    }
    neighbours = [(NORTH_ORDER[i], NORTH_ORDER[i + 1]) for i in range(3)] + [("oot3", "oot2")]
    bank = [(boxes[b][0] - boxes[a][2]) / dbu for a, b in neighbours]
    wanted = {"north": float(values["north_channel"]), "west": float(values["west_channel"]),
              "south": float(values["south_channel"]), "stack": float(values["stack_gap"])}
    short = {name: round(gaps[name], 1) for name in gaps if gaps[name] < wanted[name] - 0.01}
    check("macro_channels", not short and all(60 <= g <= 80 for g in bank),
          ", ".join(f"{name} {gaps[name]:.1f} um" for name in gaps) + f", between bank neighbours {[round(g, 1) for g in bank]} um"
          + (f"; under the plan: {short}" if short else ""))
    soft = [b for b in block.getBlockages() if b.isSoft()]
    covered = [f"{a}/{b}" for a, b in neighbours if any(overlaps(rect(s.getBBox()), (boxes[a][2], max(boxes[a][1], boxes[b][1]), boxes[b][0], min(boxes[a][3], boxes[b][3]))) for s in soft)]
    check("channel_blockages", len(covered) == len(neighbours), f"soft blockages between {covered}")


def pin_boxes(block, pattern):
    found = []
    for term in block.getBTerms():
        if re.fullmatch(pattern, term.getName()):
            for pin in term.getBPins():
                for box in pin.getBoxes():
                    found.append((term.getName(), rect(box), box.getTechLayer().getName()))
    return found


def check_pins(block):
    die = rect(block.getDieArea())
    box = keepout(block)
    found = macros(block)
    north_east = max(rect(found[k].getBBox())[2] for k in NORTH_ORDER if k in found) if found else 0
    sides = {
        "station ports west, station 0 northmost": (r"st\d_.*", lambda b: b[0] == die[0]),
        "track ports east, above the keep-out": (r"trk_.*", lambda b: b[2] == die[2] and b[1] > box[3]),
        "ring and scan ports north, east of the SRAM row": (r"(ring_.*|scan_.*|test_mode)", lambda b: b[3] == die[3] and b[0] > north_east),
        "clk and rst_n south, west of the keep-out": (r"(clk|rst_n)", lambda b: b[1] == die[1] and box[0] - 200 * block.getDbUnitsPerMicron() < b[0] and b[2] < box[0]),
    }
    for label, (pattern, where) in sides.items():
        pins = pin_boxes(block, pattern)
        wrong = [name for name, b, _ in pins if not where(b)]
        ok = bool(pins) and not wrong
        if pattern.startswith("st") and ok:
            lowest = {s: min(b[1] for name, b, _ in pins if name.startswith(f"st{s}_")) for s in range(4)}
            highest = {s: max(b[3] for name, b, _ in pins if name.startswith(f"st{s}_")) for s in range(4)}
            ok = all(lowest[s] > highest[s + 1] for s in range(3))
        check("pins", ok, f"{label}: {len(pins)} pins" + (f", misplaced {wrong[:4]}" if wrong else ""))


def check_layers(block, values):
    limits = tomllib.loads(LIMITS.read_text())
    top = limits["routing"]["top_layer"]
    flow_top = values["signal_layers"].split("-")[-1]
    check("routing_layers", flow_top == top, f"flow routes signals to {flow_top}, the specification's top layer is {top}")
    tech = block.getTech()
    allowed = {f"met{n}" for n in range(1, int(top[-1]) + 1)}
    high = [term.getName() for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")
            for pin in term.getBPins() for box in pin.getBoxes() if box.getTechLayer().getName() not in allowed]
    check("pin_layers", not high, f"signal pins on {sorted({p[2] for p in pin_boxes(block, '.*') if p[0] not in ('VDD', 'VSS')})}"
          + (f"; above {top}: {high[:3]}" if high else ""))


def check_scan(block, path, values):
    if not path.exists():
        check("scan_chains", False, f"{path} is missing")
        return
    description = json.loads(path.read_text())
    chains = description["chains"]
    first_stage = re.compile(values["sync_first_stage"])
    by_clock = {}
    for chain in chains:
        by_clock.setdefault(chain["clock"], []).append(chain)
    counts = {clock: len(group) for clock, group in by_clock.items()}
    check("scan_chain_count", counts == {"clk": 8, "ring_clk": 1}, f"chains per clock {counts}")
    lengths = {clock: [c["length"] for c in group] for clock, group in by_clock.items()}
    balanced = all(max(v) - min(v) <= 1 for v in lengths.values())
    check("scan_balance", balanced, f"lengths {lengths}")
    flops = [cell for chain in chains for cell in chain["cells"]]
    first = [cell for cell in flops if first_stage.search(cell)]
    check("scan_first_stages", not first, f"{len(first)} synchronizer first stages on chains")
    scan_masters = {i.getName(): i.getMaster().getName() for i in block.getInsts() if "__sdf" in i.getMaster().getName() or "__sedf" in i.getMaster().getName()}
    left_out = sorted(set(scan_masters) - set(flops))
    check("scan_coverage", not left_out and len(flops) == len(set(flops)),
          f"{len(flops)} flops on chains of {len(scan_masters)} scan flops" + (f", left out {left_out[:3]}" if left_out else ""))
    broken = []
    for chain in chains:
        net = block.findBTerm(chain["scan_in"]).getNet()
        for cell in chain["cells"]:
            inst = block.findInst(cell)
            if inst is None or not reaches(net, inst.findITerm("SCD")):
                broken.append(f"{chain['name']} at {cell}")
                break
            net = inst.findITerm("Q").getNet()
        else:
            port = block.findBTerm(chain["scan_out"])
            if not reaches(net, port):
                broken.append(f"{chain['name']} at {chain['scan_out']}")
    check("scan_connected", not broken, f"{len(chains)} chains traced from scan_in to scan_out through buffers" + (f"; broken {broken}" if broken else ""))


def reaches(net, target, depth=0):
    """Whether the net reaches the pin or port, directly or through buffers."""
    if net is None or depth > 40:
        return False
    if hasattr(target, "getBPins"):
        if any(term.getName() == target.getName() for term in net.getBTerms()):
            return True
    elif any(iterm.getInst().getName() == target.getInst().getName() and iterm.getMTerm().getName() == target.getMTerm().getName() for iterm in net.getITerms()):
        return True
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        buffer = re.search(r"__(clk)?buf_|__dlygate|__dlymetal", master)
        # the scan-out gate passes the chain's end on A while scan_en is high
        out_gate = iterm.getInst().getName().startswith("scan_out_gate") and iterm.getMTerm().getName() == "A"
        if iterm.isInputSignal() and (buffer or out_gate):
            if reaches(iterm.getInst().findITerm("X").getNet(), target, depth + 1):
                return True
    return False


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    floorplan, placed = Path(sys.argv[1]), Path(sys.argv[2])
    chains = Path(sys.argv[3]) if len(sys.argv) > 3 else placed.parent / "scan_chains.json"
    values = settings()
    check_utilization(load(floorplan))
    block = load(placed)
    check_keepout(block)
    check_macros(block, values)
    check_pins(block)
    check_layers(block, values)
    check_scan(block, chains, values)
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    sys.exit(0 if all(results) else 1)


main()
