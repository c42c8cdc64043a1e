#!/usr/bin/env python3
"""Power table of the three workloads"""

import argparse
import csv
import hashlib
import json
import math
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from power_ratios import IDLE_LIMIT, PARTIAL_LIMIT  # noqa: E402

WORKLOADS = (
    ("full load", "workload", None),
    ("idle", "idle", IDLE_LIMIT),
    ("partial load", "partial", PARTIAL_LIMIT),
)


def read_report(path):
    """Figures, power check status and database of one power run"""
    report = json.loads(path.read_text())
    figures = report.get("figures") or {}
    values = {}
    for name in ("power_mw", "macro_power_mw"):
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise ValueError(f"{path} has no figure {name}")
        values[name] = float(value)
    status = (report.get("checks") or {}).get("power", {}).get("status", "absent")
    databases = [(name, digest) for name, digest in (report.get("inputs") or {}).items() if name.endswith(".odb")]
    return values, status, databases


def main():
    parser = argparse.ArgumentParser(description="Collect the power runs' figures into one table")
    parser.add_argument("--reports", default="build/signoff", help="folder holding power-workload, power-idle and power-partial")
    parser.add_argument("--database", help="the database that the views come from, to compare with the runs' own")
    parser.add_argument("--out", default="build/views/karri_cmp_power.csv")
    args = parser.parse_args()

    # Read the three runs
    runs = {}
    for label, test, _ in WORKLOADS:
        path = pathlib.Path(args.reports) / f"power-{test}" / "report.json"
        try:
            runs[test] = read_report(path)
        except (OSError, ValueError) as error:
            print(f"power table: cannot read the {label} run: {error}")
            return 1
        values, status, databases = runs[test]
        print(f"power table: {label:12s} {path}: {values['power_mw']:.3f} mW in all, "
              f"{values['macro_power_mw']:.3f} mW in macros (power check {status})")

    # Name the database of each run, and whether it is the views' own
    digest = None
    if args.database:
        digest = hashlib.sha256(pathlib.Path(args.database).read_bytes()).hexdigest()
    for label, test, _ in WORKLOADS:
        if not runs[test][2]:
            print(f"power table: {label:12s} names no database inside the project, so its source is not shown")
        for name, run_digest in runs[test][2]:
            same = "" if digest is None else (", the views' database" if run_digest == digest else ", not the views' database")
            print(f"power table: {label:12s} ran on {name} ({run_digest[:12]}{same})")

    # Write one row a workload, standard-cell power against the full load
    full = runs["workload"][0]["power_mw"] - runs["workload"][0]["macro_power_mw"]
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with out.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["workload", "bench_test", "total_mw", "macro_mw", "cell_mw", "cell_share_pct", "limit_pct",
                         "power_check", "database"])
        for label, test, limit in WORKLOADS:
            values, status, databases = runs[test]
            cell = values["power_mw"] - values["macro_power_mw"]
            writer.writerow([label, f"test={test}", f"{values['power_mw']:.2f}", f"{values['macro_power_mw']:.2f}",
                             f"{cell:.2f}", f"{100 * cell / full:.1f}", "" if limit is None else f"{100 * limit:.0f}",
                             status, " ".join(name for name, _ in databases)])
    print(f"power table: written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
