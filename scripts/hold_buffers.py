#!/usr/bin/env python3
import argparse
import os
import re
import sys

import odb

# LIMITS
# The specification's limits, over the whole block
HOLD_SHARE_MAX = 0.10          # hold buffers against standard-cell area, below
SLVT_SHARE_MAX = 0.25          # SLVT cells, count and area, at most

# repair_timing -hold names each buffer it inserts hold<N>.
HOLD_NAME = re.compile(r"hold\d+")
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
PARTITIONS = ("ltm_lane", "ltm_grid")

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def measure(level, path):
    if not os.path.isfile(path):
        fail(f"{level}: no database {path}")
        return None
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        fail(f"{path}: {error}")
        return None
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path}: no block")
        return None
    block = chip.getBlock()
    if block.getName() != level:
        fail(f"{path} holds {block.getName()}, not {level}")
    dbu = block.getDbUnitsPerMicron()
    figures = {"cells": 0, "area": 0.0, "hold_cells": 0, "hold_area": 0.0, "slvt_cells": 0, "slvt_area": 0.0,
               "used_area": 0.0, "instances": {}}
    odd_hold = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.getType() != "CORE_SPACER":
            figures["used_area"] += area
        if master.getName() in PARTITIONS:
            figures["instances"][master.getName()] = figures["instances"].get(master.getName(), 0) + 1
        if master.isBlock() or master.getType() in PHYSICAL_TYPES:
            continue
        figures["cells"] += 1
        figures["area"] += area
        if master.getName().endswith("_SL"):
            figures["slvt_cells"] += 1
            figures["slvt_area"] += area
        if HOLD_NAME.fullmatch(inst.getName()):
            if not re.match(r"(BUF|HB)", master.getName()):
                odd_hold.append(f"{inst.getName()} ({master.getName()})")
            figures["hold_cells"] += 1
            figures["hold_area"] += area
    if odd_hold:
        fail(f"{level}: {len(odd_hold)} cells named like hold buffers are no buffers, first {odd_hold[0]}")
    if figures["cells"] == 0:
        fail(f"{level}: no standard cells in {path}")
    core = block.getCoreArea()
    figures["core_area"] = core.dx() * core.dy() / dbu / dbu
    return figures


def share(part, whole):
    return part / whole if whole else float("nan")


def main():
    parser = argparse.ArgumentParser(description="hold-buffer area and SLVT share per level and for the block")
    parser.add_argument("--db", default="build/{level}/final.odb", help="database of each level ({level})")
    parser.add_argument("--out", default="build/flat/final/hold_buffers.rpt")
    parser.add_argument("levels", nargs="+", choices=("ltm_lane", "ltm_grid", "ltm_top"))
    args = parser.parse_args()

    rows = {}
    paths = {}
    for level in args.levels:
        paths[level] = args.db.replace("{level}", level)
        figures = measure(level, paths[level])
        if figures is not None:
            rows[level] = figures

    # BLOCK
    # Each partition counts as often as the top places it.
    if set(rows) == {"ltm_lane", "ltm_grid", "ltm_top"}:
        copies = rows["ltm_top"]["instances"]
        for partition in PARTITIONS:
            if copies.get(partition, 0) == 0:
                fail(f"the top places no {partition}")
        block = {key: 0.0 for key in ("cells", "area", "hold_cells", "hold_area", "slvt_cells", "slvt_area")}
        for level, figures in rows.items():
            weight = copies.get(level, 0) if level in PARTITIONS else 1
            for key in block:
                block[key] += weight * figures[key]
        rows["block"] = block
        if block["hold_cells"] == 0:
            fail("no hold buffers in any level: hold repair did not run, or its buffers are no longer named hold<N>")

    lines = ["Hold buffers and SLVT cells of these databases", ""]
    for level, path in paths.items():
        lines.append(f"{level:9} {path}")
    lines += ["", "Standard cells leave out macros, partitions, fillers and taps. Utilization counts every cell, "
              "tap and block over the core.", ""]
    lines.append(f"| {'level':9} | {'cells':>7} | {'area um2':>10} | {'hold cells':>10} | {'hold area':>9} | "
                 f"{'SLVT cells':>10} | {'SLVT area':>9} | {'utilization':>11} |")
    lines.append("|" + "|".join("-" * width for width in (11, 9, 12, 12, 11, 12, 11, 13)) + "|")
    for level, figures in rows.items():
        hold = share(figures["hold_area"], figures["area"])
        slvt_cells = share(figures["slvt_cells"], figures["cells"])
        slvt_area = share(figures["slvt_area"], figures["area"])
        utilization = (f"{100 * figures['used_area'] / figures['core_area']:.1f}%" if "core_area" in figures
                       else "-")
        lines.append(f"| {level:9} | {figures['cells']:7.0f} | {figures['area']:10.1f} | "
                     f"{figures['hold_cells']:10.0f} | {100 * hold:8.2f}% | {100 * slvt_cells:9.2f}% | "
                     f"{100 * slvt_area:8.2f}% | {utilization:>11} |")
        if not hold < HOLD_SHARE_MAX:
            fail(f"{level}: hold buffers take {100 * hold:.2f}% of the standard-cell area, under "
                 f"{100 * HOLD_SHARE_MAX:.0f}% allowed")
        if not slvt_cells <= SLVT_SHARE_MAX or not slvt_area <= SLVT_SHARE_MAX:
            fail(f"{level}: SLVT cells are {100 * slvt_cells:.2f}% of the count and {100 * slvt_area:.2f}% of the "
                 f"area, at most {100 * SLVT_SHARE_MAX:.0f}% allowed")
    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("RESULT FAIL" if failures else "RESULT PASS")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


main()
