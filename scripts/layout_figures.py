#!/usr/bin/env -S openroad -python -exit
# ==============================================================================
# layout_figures.py : outlines, utilization and channels of both levels
# ==============================================================================

import argparse
import os
import re
import sys

import odb

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
PARTITION = "corr_part"
TOP = "forth_corr"

# Utilization and the partition's outline are judged with the bands of the
# floorplan check, so that the two scripts never disagree on one layout.
UTILIZATION_PCT = 52.0
ROUTED_BAND_PCT = (UTILIZATION_PCT - 2.0, UTILIZATION_PCT + 2.0)
PLACED_BAND_PCT = (UTILIZATION_PCT - 6.0, UTILIZATION_PCT + 2.0)
PART_RATIO = 1.3
PART_RATIO_TOLERANCE = 0.03

TOP_RATIO = 2.2
TOP_RATIO_TOLERANCE = 0.05 * TOP_RATIO
CHANNEL_MAX_UM = 25.0

SRAM_MASTERS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]
FILLER = re.compile(r"^sg13g2_(fill|decap)")

results = []
figures = []


def record(name, passed, text):
    results.append((name, passed))
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")


def figure(key, value):
    figures.append((key, value))


def stop(text):
    print(f"ERROR  {text}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def read_layout(path, lefs, design):
    for lef in lefs:
        if not os.path.isfile(lef):
            stop(f"LEF {lef} not found")
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        stop(f"layout {path} not found or empty")
    text = open(path, errors="replace").read()
    if not re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M) or not re.search(r"^\s*END\s+DESIGN\b", text, re.M):
        stop(f"{path} is not a complete DEF (no DESIGN line or no END DESIGN)")

    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), path)
    if chip is None or chip.getBlock() is None:
        stop(f"{path} could not be read as DEF")
    block = chip.getBlock()
    if block.getName() != design:
        stop(f"{path} holds {block.getName()}, not {design}")
    return block, text


def microns(block, value):
    return value / block.getDefUnits()


def is_routed(text):
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.M | re.S)
    return bool(section and re.search(r"\bROUTED\s+\w+", section[1]))


def outline(block, level):
    die = block.getDieArea()
    width = microns(block, die.dx())
    height = microns(block, die.dy())
    figure(f"{level}_die_width_um", f"{width:.2f}")
    figure(f"{level}_die_height_um", f"{height:.2f}")
    figure(f"{level}_die_area_mm2", f"{width * height / 1e6:.4f}")
    return width, height


# ------------------------------------------------------------------------------
# Partition: utilization and outline
# ------------------------------------------------------------------------------
def partition_figures(block, text):
    width, height = outline(block, "part")
    ratio = height / width
    figure("part_aspect", f"{ratio:.3f}")
    record("partition/aspect", abs(ratio - PART_RATIO) <= PART_RATIO_TOLERANCE,
           f"{width:.2f} um x {height:.2f} um, height over width {ratio:.3f} "
           f"(target {PART_RATIO} +- {PART_RATIO_TOLERANCE})")

    # Standard-cell area over the core less the macros, as the floorplan
    # check counts it: fill and decap cells are left out, taps and ties kept.
    macro_area = 0.0
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macro_area += area
        elif not FILLER.match(master.getName()):
            cell_area += area
    core = block.getCoreArea()
    free = microns(block, core.dx()) * microns(block, core.dy()) - macro_area
    if free <= 0.0:
        stop(f"the partition's core ({core.dx()} x {core.dy()}) holds no room beside its macros")
    utilization = 100.0 * cell_area / free
    routed = is_routed(text)
    low, high = ROUTED_BAND_PCT if routed else PLACED_BAND_PCT
    stage = "routed" if routed else "placed"
    figure("part_stage", stage)
    figure("part_cell_area_um2", f"{cell_area:.0f}")
    figure("part_free_area_um2", f"{free:.0f}")
    figure("part_utilization_pct", f"{utilization:.1f}")
    record("partition/utilization", low <= utilization <= high,
           f"{utilization:.1f}% of the core less macros ({cell_area:.0f} um2 of {free:.0f} um2), "
           f"{stage} band {low:.0f} to {high:.0f}%")


# ------------------------------------------------------------------------------
# Top: outline and channels
# ------------------------------------------------------------------------------
def top_figures(block):
    width, height = outline(block, "top")
    ratio = width / height
    figure("top_aspect", f"{ratio:.3f}")
    record("top/aspect", abs(ratio - TOP_RATIO) <= TOP_RATIO_TOLERANCE,
           f"{width:.2f} um x {height:.2f} um, width over height {ratio:.3f} "
           f"(target {TOP_RATIO} +- {TOP_RATIO_TOLERANCE:.2f})")

    parts = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION),
                   key=lambda inst: (inst.getBBox().xMin(), inst.getBBox().yMin()))
    figure("top_partitions", str(len(parts)))
    if len(parts) < 2:
        record("top/channels", False, f"{len(parts)} instances of {PARTITION} found, so no channel to measure")
        return

    # The nearest partition to the east (rows overlapping) and to the north
    # (columns overlapping) of each one is its neighbour.
    channels = []
    for inst in parts:
        box = inst.getBBox()
        east = [other for other in parts if other is not inst and other.getBBox().xMin() >= box.xMin()
                and other.getBBox().yMin() < box.yMax() and box.yMin() < other.getBBox().yMax()]
        north = [other for other in parts if other is not inst and other.getBBox().yMin() >= box.yMin()
                 and other.getBBox().xMin() < box.xMax() and box.xMin() < other.getBBox().xMax()]
        if east:
            other = min(east, key=lambda item: item.getBBox().xMin())
            channels.append((inst, other, microns(block, other.getBBox().xMin() - box.xMax())))
        if north:
            other = min(north, key=lambda item: item.getBBox().yMin())
            channels.append((inst, other, microns(block, other.getBBox().yMin() - box.yMax())))

    if not channels:
        record("top/channels", False, f"no two of the {len(parts)} partitions face each other")
        return
    for first, second, gap in channels:
        name = f"{first.getName()}_{second.getName()}"
        figure(f"channel_{name}_um", f"{gap:.2f}")
        record(f"channel/{name}", 0.0 <= gap <= CHANNEL_MAX_UM,
               f"{gap:.2f} um between {first.getName()} and {second.getName()} (0 to {CHANNEL_MAX_UM:g} um)")
    figure("channel_max_um", f"{max(gap for _, _, gap in channels):.2f}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    platform = os.path.join(flow_home, "platforms", "ihp-sg13g2", "lef")
    srams = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef")]
    lefs += [os.path.join(srams, f"{name}.lef") for name in SRAM_MASTERS]

    parser = argparse.ArgumentParser(prog="layout_figures.py")
    parser.add_argument("--part", help="routed partition, DEF")
    parser.add_argument("--top", help="routed top, DEF")
    parser.add_argument("--part-lef", help="the partition's abstract, which the top's DEF places")
    parser.add_argument("--figures", help="file for the figures, one key and value a line")
    arguments = parser.parse_args(sys.argv[1:])
    if not arguments.part and not arguments.top:
        stop("give --part, --top or both")
    if arguments.top and not arguments.part_lef:
        stop("--top needs --part-lef")

    if arguments.part:
        figure("part_def", arguments.part)
        block, text = read_layout(arguments.part, lefs, PARTITION)
        partition_figures(block, text)
    if arguments.top:
        figure("top_def", arguments.top)
        block, _ = read_layout(arguments.top, lefs + [arguments.part_lef], TOP)
        top_figures(block)

    failed = sum(not passed for _, passed in results)
    figure("result", "fail" if failed else "pass")
    if arguments.figures:
        with open(arguments.figures, "w") as stream:
            for key, value in figures:
                stream.write(f"{key:<24} {value}\n")
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
