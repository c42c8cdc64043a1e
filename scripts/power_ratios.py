#!/usr/bin/env python3
"""Standard-cell power at full load, and of the idle and partial workloads against it"""

import argparse
import json
import math
import sys

FULL_LIMIT_MW = 30.4
IDLE_LIMIT = 0.15
PARTIAL_LIMIT = 0.58


def cell_power(label, path):
    """Sign-off's power less the macros' power, in mW, or an error text"""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, f"{label}: cannot read {path} ({error})"
    figures = report.get("figures") or {}
    values = {}
    for name in ("power_mw", "macro_power_mw"):
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            return None, f"{label}: {path} has no figure {name}"
        values[name] = float(value)
    check = (report.get("checks") or {}).get("power", {})
    status = check.get("status", "absent")
    if status not in ("pass", "fail"):
        return None, f"{label}: the power check in {path} is {status}"
    power = values["power_mw"] - values["macro_power_mw"]
    if power <= 0.0:
        return None, f"{label}: {path} gives {values['power_mw']} mW in all and {values['macro_power_mw']} mW in macros"
    print(f"{label:8s} {path}: {values['power_mw']:.3f} mW in all, {values['macro_power_mw']:.3f} mW in macros, "
          f"{power:.3f} mW in standard cells (power check {status})")
    return power, None


def main():
    parser = argparse.ArgumentParser(description="Check the full-load standard-cell power and the idle and partial ratios")
    parser.add_argument("--full", default="build/signoff/power-workload/report.json")
    parser.add_argument("--idle", default="build/signoff/power-idle/report.json")
    parser.add_argument("--partial", default="build/signoff/power-partial/report.json")
    args = parser.parse_args()

    # Read the three runs
    powers = {}
    errors = []
    for label, path in (("full", args.full), ("idle", args.idle), ("partial", args.partial)):
        power, error = cell_power(label, path)
        if error:
            print(f"FAIL  {error}")
            errors.append(error)
        else:
            powers[label] = power
    if errors:
        print(f"0 passed, {len(errors)} failed")
        return 1

    # Compare each against its limit
    results = []
    ok = powers["full"] <= FULL_LIMIT_MW
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'}  full: {powers['full']:.3f} mW (at most {FULL_LIMIT_MW:.1f} mW)")
    for label, limit in (("idle", IDLE_LIMIT), ("partial", PARTIAL_LIMIT)):
        ratio = powers[label] / powers["full"]
        ok = ratio <= limit
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'}  {label}/full: {powers[label]:.3f} / {powers['full']:.3f} mW = "
              f"{100 * ratio:.1f}% (at most {100 * limit:.0f}%)")
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
