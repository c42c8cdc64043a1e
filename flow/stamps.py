#!/usr/bin/env python3
# Flow stage stamps

import hashlib
import os
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Inputs of each stage, on top of those of the stages before it
STAGES = [
    ("synth", ["rtl/*.sv", "constraints/*.sdc", "flow/config.mk", "flow/synth.tcl"], ["1_"]),
    ("floorplan", ["flow/geometry.tcl", "flow/outline.tcl", "flow/pins.tcl", "flow/macro_place.tcl",
                   "flow/tapcell.tcl", "flow/pdn.tcl", "flow/scan_replace.tcl", "flow/make_tracks.tcl"], ["2_"]),
    ("place", ["flow/layer_rc.tcl", "flow/global_place_after.tcl", "flow/unit_place.tcl", "flow/scan_stitch.tcl",
               "flow/scan_ports.tcl"], ["3_"]),
    ("cts", ["flow/clock_tree.tcl", "flow/clock_build.tcl", "flow/clock_balance.tcl", "flow/sram_clock.tcl",
             "flow/clock_lead.tcl", "flow/clock_fanout.tcl", "flow/clock_sizing.tcl", "flow/scan_ends.tcl",
             "flow/post_cts.tcl", "flow/clock_slew.tcl"], ["4_"]),
    ("route", ["flow/fastroute.tcl", "flow/antenna.tcl", "flow/decap.tcl"], ["5_", "route.guide"]),
    ("final", ["flow/final_report.tcl", "flow/extract.tcl"], ["6_"]),
]


def stage_hash(index):
    digest = hashlib.sha256()
    for _, patterns, _ in STAGES[: index + 1]:
        for pattern in patterns:
            for path in sorted(ROOT.glob(pattern)):
                digest.update(str(path.relative_to(ROOT)).encode())
                digest.update(path.read_bytes())
    return digest.hexdigest()


def stage_files(work, prefixes):
    folders = [work / kind / "ihp-sg13g2" / "karri_cmp" / "base" for kind in ("results", "logs", "reports", "objects")]
    for folder in folders:
        if folder.is_dir():
            for path in sorted(folder.iterdir()):
                if any(path.name.startswith(prefix) for prefix in prefixes):
                    yield path


def record(work, name):
    index = [stage for stage, _, _ in STAGES].index(name)
    stamps = work / "stamps"
    stamps.mkdir(parents=True, exist_ok=True)
    (stamps / f"{name}.sha").write_text(stage_hash(index) + "\n")
    print(f"stamps: recorded {name}")


# Touch the results of every stage whose inputs are unchanged. A fresh
# checkout gives every source a new date, and the flow's make rules would
# otherwise redo every stage whatever its inputs hold.
def restore(work):
    stamps = work / "stamps"
    start = time.time() - len(STAGES)
    for index, (name, _, prefixes) in enumerate(STAGES):
        stamp = stamps / f"{name}.sha"
        if not stamp.exists() or stamp.read_text().strip() != stage_hash(index):
            print(f"stamps: {name} and later stages are redone")
            return
        moment = start + index
        for path in stage_files(work, prefixes):
            os.utime(path, (moment, moment))
        print(f"stamps: {name} is up to date")
    print("stamps: every stage is up to date")


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("record", "restore"):
        sys.exit("usage: stamps.py record WORK STAGE | restore WORK")
    work = Path(sys.argv[2])
    if sys.argv[1] == "record":
        record(work, sys.argv[3])
    else:
        restore(work)


if __name__ == "__main__":
    main()
