#!/usr/bin/env python3
import os
import shutil
import sys

import odb

# Copies a placed level into another folder with one chain cut, for check_floorplan.py to fail on:
#   openroad -no_init -no_splash -exit -python tests/cases/floorplan_broken_chain.py SOURCE TARGET [flop|partition]
# flop leaves the SI pin of the middle flop of chain 0 open, partition the first scan_in pin of the first
# hardened partition instance.
source, target = sys.argv[1], sys.argv[2]
cut = sys.argv[3] if len(sys.argv) > 3 else "flop"

os.makedirs(f"{target}/reports", exist_ok=True)
for name in ("1_floorplan.odb", "reports/floorplan_settings.rpt", "reports/scan_chains.rpt"):
    shutil.copyfile(f"{source}/{name}", f"{target}/{name}")

database = odb.dbDatabase.create()
odb.read_db(database, f"{source}/4_place.odb")
block = database.getChip().getBlock()

if cut == "flop":
    with open(f"{source}/reports/scan_chains.order") as handle:
        chain = [line.split(" ", 1)[1] for line in handle.read().splitlines() if line.startswith("0 ")]
    inst = block.findInst(chain[len(chain) // 2])
    iterm = inst.findITerm("SI")
elif cut == "partition":
    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() in ("ltm_lane", "ltm_grid")),
                        key=lambda inst: inst.getName())
    inst = partitions[0]
    iterm = inst.findITerm("scan_in[0]")
else:
    sys.exit(f"unknown cut {cut}, flop or partition wanted")

print(f"{inst.getName()}/{iterm.getMTerm().getName()} taken off {iterm.getNet().getName()}")
iterm.disconnect()
odb.write_db(database, f"{target}/4_place.odb")
