#!/usr/bin/env -S openroad -python -exit
# ==============================================================================
# check_floorplan.py : partition floorplan and scan targets
# ==============================================================================

import argparse
import fnmatch
import os
import re
import sys
import tempfile

import odb

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
UTILIZATION_PCT = 52.0
# A placed layout still lacks the clock tree and the timing repair, for which
# the outline holds a reserve, so its band reaches 6 points below the target.
PLACED_BAND_PCT = (UTILIZATION_PCT - 6.0, UTILIZATION_PCT + 2.0)
ROUTED_BAND_PCT = (UTILIZATION_PCT - 2.0, UTILIZATION_PCT + 2.0)

ASPECT_RATIO     = 1.3
ASPECT_TOLERANCE = 0.03
SCAN_CHAINS      = 4
CHAIN_SPREAD     = 0.10
TOP_SIGNAL_LAYER = "Metal5"
KEEP_OUT_LAYERS  = ["Metal1", "Metal2", "Metal3", "Metal4"]
CLOCK_PIN_SPREAD = 0.02

# SRAMs from north to south: name pattern, master, orientation.
SRAM_PLAN = [
    ("*code_even*", "RM_IHPSG13_1P_512x64_c2_bm_bist", "R0"),
    ("*code_odd*",  "RM_IHPSG13_1P_512x64_c2_bm_bist", "MX"),
    ("*acc_i*",     "RM_IHPSG13_2P_256x32_c2_bm_bist", "R0"),
    ("*acc_q*",     "RM_IHPSG13_2P_256x32_c2_bm_bist", "MX"),
]

PIN_PLAN = {
    "north": ["clk", "ring_clk", "rst_n", "ring_rst_n", "part_id*", "smp_*", "code_*",
              "nco_*", "dump_*", "bist_*"],
    "south": ["test_mode", "scan_en", "scan_in*", "scan_out*"],
    "west":  ["ring_in_*"],
    "east":  ["ring_out_*"],
}

SETTINGS = {
    "CELL_UTILIZATION":  lambda value: abs(float(value) - UTILIZATION_PCT / 100.0) < 1e-6,
    "ASPECT_RATIO":      lambda value: abs(float(value) - ASPECT_RATIO) < 1e-6,
    "MAX_ROUTING_LAYER": lambda value: value == TOP_SIGNAL_LAYER,
    "SCAN_CHAINS":       lambda value: int(value) == SCAN_CHAINS,
    "MACRO_PLACE_HALO":  lambda value: len(value.split()) == 2 and min(map(float, value.split())) > 0.0,
}

SCAN_FLOP    = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP   = re.compile(r"^sg13g2_df")
CHAIN_BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
FILLER       = re.compile(r"^sg13g2_(fill|decap)")
SCAN_IN      = re.compile(r"scan_in\[(\d+)\]")
SCAN_OUT     = re.compile(r"scan_out\[(\d+)\]")

results = []


def record(name, passed, text):
    results.append((name, passed, text))
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")


def stop(text):
    print(f"ERROR  {text}")
    print("0 passed, 1 failed")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def read_settings(path):
    if not os.path.isfile(path):
        stop(f"flow settings {path} not found")
    text = open(path).read().replace("\\\n", " ")
    found = {}
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*(?:#.*)?$", line)
        if match:
            found[match[1]] = " ".join(match[2].split())
    return found


def read_layout(path, lefs):
    for lef in lefs:
        if not os.path.isfile(lef):
            stop(f"LEF {lef} not found")
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        stop(f"layout {path} not found or empty")

    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
        chip = db.getChip()
        if chip is None or chip.getBlock() is None:
            stop(f"{path} holds no block")
        text_path = os.path.join(tempfile.mkdtemp(), "layout.def")
        odb.write_def(chip.getBlock(), text_path)
        return db, chip.getBlock(), open(text_path).read()

    text = open(path, errors="replace").read()
    if not re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M) or not re.search(r"^\s*END\s+DESIGN\b", text, re.M):
        stop(f"{path} is not a complete DEF (no DESIGN line or no END DESIGN)")
    for lef in lefs:
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), path)
    if chip is None or chip.getBlock() is None:
        stop(f"{path} could not be read as DEF")
    return db, chip.getBlock(), text


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
def microns(block, value):
    return value / block.getDefUnits()


def area_um2(block, box):
    return microns(block, box.dx()) * microns(block, box.dy())


def overlaps(one, other):
    return one.xMin() < other.xMax() and other.xMin() < one.xMax() and one.yMin() < other.yMax() and other.yMin() < one.yMax()


def contains(outer, inner):
    return outer.xMin() <= inner.xMin() and outer.yMin() <= inner.yMin() and outer.xMax() >= inner.xMax() and outer.yMax() >= inner.yMax()


def grown(box, dx, dy):
    return odb.Rect(box.xMin() - dx, box.yMin() - dy, box.xMax() + dx, box.yMax() + dy)


def is_placed(inst):
    return inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "FIXED", "COVER")


# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------
def check_settings(settings):
    for name, rule in SETTINGS.items():
        value = settings.get(name)
        try:
            passed = value is not None and rule(value)
        except ValueError:
            passed = False
        record(f"setting/{name}", passed, f"{value if value is not None else 'not set'}")


# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------
def check_outline(block):
    die = block.getDieArea()
    ratio = die.dy() / die.dx() if die.dx() else 0.0
    record("outline/aspect", abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE,
           f"height over width {ratio:.3f} (target {ASPECT_RATIO} +- {ASPECT_TOLERANCE})")


def check_utilization(block, routed):
    core = block.getCoreArea()
    macro_area = 0.0
    cell_area = 0.0
    unplaced = []
    for inst in block.getInsts():
        master = inst.getMaster()
        box_area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macro_area += box_area
        elif not FILLER.match(master.getName()):
            cell_area += box_area
        if not is_placed(inst):
            unplaced.append(inst.getName())
    record("placement/placed", not unplaced,
           f"{len(unplaced)} instances unplaced" + (f", such as {unplaced[0]}" if unplaced else ""))

    free = area_um2(block, core) - macro_area
    utilization = 100.0 * cell_area / free if free > 0 else 0.0
    low, high = ROUTED_BAND_PCT if routed else PLACED_BAND_PCT
    stage = "routed" if routed else "placed"
    record("utilization", low <= utilization <= high,
           f"{utilization:.1f}% of the core less macros ({cell_area:.0f} um2 of {free:.0f} um2), "
           f"{stage} band {low:.0f} to {high:.0f}%")


# ------------------------------------------------------------------------------
# SRAM order, orientation and keep-outs
# ------------------------------------------------------------------------------
def check_srams(block, settings):
    srams = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    record("sram/count", len(srams) == len(SRAM_PLAN), f"{len(srams)} macros (plan {len(SRAM_PLAN)})")

    placed = []
    for pattern, master, orient in SRAM_PLAN:
        found = [inst for inst in srams if fnmatch.fnmatchcase(inst.getName(), pattern)]
        if len(found) != 1:
            record(f"sram/{pattern}", False, f"{len(found)} macros match")
            continue
        inst = found[0]
        passed = inst.getMaster().getName() == master and inst.getOrient() == orient and is_placed(inst)
        record(f"sram/{inst.getName()}", passed,
               f"{inst.getMaster().getName()} {inst.getOrient()} {inst.getPlacementStatus()} (plan {master} {orient})")
        placed.append(inst)

    if len(placed) == len(SRAM_PLAN):
        heights = [inst.getBBox().yMin() for inst in placed]
        record("sram/order", heights == sorted(heights, reverse=True), "north to south as planned"
               if heights == sorted(heights, reverse=True) else "not in the planned north to south order")
        west = block.getCoreArea().xMin()
        flush = [inst.getName() for inst in placed if inst.getBBox().xMin() != west]
        record("sram/west", not flush, "flush with the core's west edge" if not flush else f"off the west edge: {', '.join(flush)}")

    halo = [float(part) for part in settings.get("MACRO_PLACE_HALO", "0 0").split()[:2]]
    dbu = block.getDefUnits()
    reach = [int(round(value * dbu)) - 1 for value in halo]
    rows = [row.getBBox() for row in block.getRows()]
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and is_placed(inst)]
    spans = {}
    for row in rows:
        spans.setdefault(row.yMin(), []).append((row.xMin(), row.xMax()))
    off_row = sum(not any(low <= cell.getBBox().xMin() and cell.getBBox().xMax() <= high
                          for low, high in spans.get(cell.getBBox().yMin(), [])) for cell in cells)
    legal = off_row == 0
    obstructions = [item for item in block.getObstructions()]
    for inst in srams:
        box = inst.getBBox()
        zone = grown(box, max(reach[0], 0), max(reach[1], 0))
        row_hits = sum(overlaps(zone, row) for row in rows)
        # Before legalization cells may still stand off their rows, so only the rows are judged then.
        if legal:
            cell_hits = [cell.getName() for cell in cells if overlaps(zone, cell.getBBox())]
            record(f"keep_out/{inst.getName()}/cells", row_hits == 0 and not cell_hits,
                   f"{row_hits} rows and {len(cell_hits)} cells within {halo[0]:g} x {halo[1]:g} um of the macro")
        else:
            record(f"keep_out/{inst.getName()}/rows", row_hits == 0,
                   f"{row_hits} rows within {halo[0]:g} x {halo[1]:g} um of the macro "
                   f"(cells not judged: {off_row} stand off the rows before legalization)")

        inner = grown(box, -dbu, -dbu)
        master = inst.getMaster()
        full = odb.Rect(dbu, dbu, master.getWidth() - dbu, master.getHeight() - dbu)
        open_layers = []
        for layer in KEEP_OUT_LAYERS:
            own = any(obs.getTechLayer() is not None and obs.getTechLayer().getName() == layer and contains(obs, full)
                      for obs in master.getObstructions())
            added = any(item.getBBox().getTechLayer() is not None and item.getBBox().getTechLayer().getName() == layer
                        and contains(item.getBBox(), inner) for item in obstructions)
            if not (own or added):
                open_layers.append(layer)
        record(f"keep_out/{inst.getName()}/routing", not open_layers,
               "Metal1 to Metal4 blocked over the macro" if not open_layers else f"open to signals on {', '.join(open_layers)}")


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
def planned_edge(name):
    for edge, patterns in PIN_PLAN.items():
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return edge
    return None


def check_pins(block, tech):
    die = block.getDieArea()
    top_level = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    wrong, unplanned, high = [], [], []
    for term in block.getBTerms():
        name = term.getName()
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        edge = planned_edge(name)
        if edge is None:
            unplanned.append(name)
            continue
        boxes = [box for pin in term.getBPins() if pin.getPlacementStatus() != "NONE" for box in pin.getBoxes()]
        sides = set()
        for box in boxes:
            if box.yMax() >= die.yMax():
                sides.add("north")
            if box.yMin() <= die.yMin():
                sides.add("south")
            if box.xMin() <= die.xMin():
                sides.add("west")
            if box.xMax() >= die.xMax():
                sides.add("east")
            layer = box.getTechLayer()
            if layer is None or layer.getRoutingLevel() > top_level:
                high.append(name)
        if sides != {edge}:
            wrong.append(f"{name} ({'/'.join(sorted(sides)) or 'unplaced'}, plan {edge})")
    record("pins/edges", not wrong, f"{len(wrong)} pins off their planned edge" + (f": {', '.join(wrong[:4])}" if wrong else ""))
    record("pins/planned", not unplanned, f"{len(unplanned)} pins have no planned edge" + (f": {', '.join(unplanned[:4])}" if unplanned else ""))
    record("pins/layers", not high, f"{len(high)} pins above {TOP_SIGNAL_LAYER}" + (f": {', '.join(high[:4])}" if high else ""))

    clock = block.findBTerm("clk")
    boxes = [box for pin in clock.getBPins() for box in pin.getBoxes()] if clock else []
    if not boxes:
        record("pins/clk", False, "clk has no pin shape")
        return
    middle = (die.xMin() + die.xMax()) / 2.0
    offset = abs((boxes[0].xMin() + boxes[0].xMax()) / 2.0 - middle) / die.dx()
    record("pins/clk", offset <= CLOCK_PIN_SPREAD,
           f"clk {100.0 * offset:.1f}% of the width from the middle of the edge (at most {100.0 * CLOCK_PIN_SPREAD:.0f}%)")


# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
def routed_layers(text):
    """Layer names used by regular (signal) net wiring in the DEF's NETS section."""
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.M | re.S)
    if not section:
        return set()
    return set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", section[1]))


def check_layers(block, tech, layers):
    top_level = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    high = sorted(name for name in layers if tech.findLayer(name) is not None
                  and tech.findLayer(name).getRoutingLevel() > top_level)
    unknown = sorted(name for name in layers if tech.findLayer(name) is None)
    record("layers/signals", not high and not unknown,
           (f"signal wires on {', '.join(sorted(layers))}" if layers else "no signal wires yet")
           + (f"; above {TOP_SIGNAL_LAYER}: {', '.join(high)}" if high else "")
           + (f"; unknown layers: {', '.join(unknown)}" if unknown else ""))


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
def next_in_chain(net, lockup, seen):
    """The scan flops and scan outputs that a net feeds as chain data, through buffers and lock-up latches."""
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for term in current.getBTerms():
            if SCAN_OUT.fullmatch(term.getName()):
                found.append(("port", term.getName()))
        for iterm in current.getITerms():
            master = iterm.getInst().getMaster().getName()
            pin = iterm.getMTerm().getName()
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append(("flop", iterm.getInst()))
            elif (CHAIN_BUFFER.match(master) and pin == "A") or (master == lockup and pin == "D"):
                for out in iterm.getInst().getITerms():
                    if out.isOutputSignal():
                        pending.append(out.getNet())
    return found


def check_chains(block, settings):
    flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    plain = [inst.getName() for inst in block.getInsts() if PLAIN_FLOP.match(inst.getMaster().getName())]
    record("scan/replaced", not plain, f"{len(flops)} scan flops, {len(plain)} plain flops"
           + (f", such as {plain[0]}" if plain else ""))

    lockup = settings.get("LOCKUP_CELL", "")
    inputs = sorted((term for term in block.getBTerms() if SCAN_IN.fullmatch(term.getName())),
                    key=lambda term: int(SCAN_IN.fullmatch(term.getName())[1]))
    record("scan/ports", len(inputs) == SCAN_CHAINS, f"{len(inputs)} scan inputs (plan {SCAN_CHAINS})")

    on_chain, lengths, faults = set(), [], []
    for term in inputs:
        seen, count, net, end = set(), 0, term.getNet(), None
        while True:
            found = next_in_chain(net, lockup, seen)
            if len(found) != 1:
                faults.append(f"{term.getName()} after {count} flops: {len(found)} next elements")
                break
            kind, item = found[0]
            if kind == "port":
                end = item
                break
            if item.getId() in on_chain:
                faults.append(f"{term.getName()}: {item.getName()} is on two chains or in a loop")
                break
            on_chain.add(item.getId())
            count += 1
            outputs = [iterm.getNet() for iterm in item.getITerms() if iterm.getMTerm().getName() in ("Q", "Q_N") and iterm.getNet()]
            net = outputs[0] if len(outputs) == 1 else None
            if net is None:
                faults.append(f"{term.getName()}: {item.getName()} drives {len(outputs)} outputs")
                break
        if end is not None and SCAN_OUT.fullmatch(end)[1] != SCAN_IN.fullmatch(term.getName())[1]:
            faults.append(f"{term.getName()} ends on {end}")
        lengths.append(count)

    stitched = len(on_chain)
    record("scan/stitched", not faults and stitched == len(flops),
           f"{stitched} of {len(flops)} scan flops on {len(inputs)} chains" + (f"; {'; '.join(faults[:3])}" if faults else ""))
    if lengths and min(lengths) > 0:
        mean = sum(lengths) / len(lengths)
        spread = (max(lengths) - min(lengths)) / mean
        record("scan/balance", spread <= CHAIN_SPREAD,
               f"lengths {', '.join(map(str, lengths))} (spread {100.0 * spread:.0f}%, at most {100.0 * CHAIN_SPREAD:.0f}%)")
    else:
        record("scan/balance", False, f"lengths {', '.join(map(str, lengths)) or 'none'}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    platform = os.path.join(flow_home, "platforms", "ihp-sg13g2", "lef")
    srams = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef")]
    lefs += [os.path.join(srams, f"{name}.lef") for name in sorted({master for _, master, _ in SRAM_PLAN})]

    parser = argparse.ArgumentParser(prog="check_floorplan.py")
    parser.add_argument("layout", help="placed or routed partition, DEF (or an OpenROAD .odb)")
    parser.add_argument("--config", default="flow/corr_part/config.mk", help="the partition's flow settings")
    parser.add_argument("--lef", action="append", default=None, help="LEF files in place of the kit's")
    arguments = parser.parse_args(sys.argv[1:])

    settings = read_settings(arguments.config)
    db, block, text = read_layout(arguments.layout, arguments.lef or lefs)
    if block.getName() != "corr_part":
        stop(f"{arguments.layout} holds {block.getName()}, not corr_part")
    layers = routed_layers(text)

    check_settings(settings)
    check_outline(block)
    check_utilization(block, routed=bool(layers))
    check_srams(block, settings)
    check_pins(block, db.getTech())
    check_layers(block, db.getTech(), layers)
    check_chains(block, settings)

    failed = sum(not passed for _, passed, _ in results)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
