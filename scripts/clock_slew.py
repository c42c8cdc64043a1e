#!/usr/bin/env python3
"""Clock path slew of the final database against the SDC's clock path limit.

Runs scripts/clock_slew.tcl once for each mode and corner, in sessions of
their own, on sign-off's extracted wires, and prints one line for each with
the name of sign-off's electrical item for that mode and corner. The 140 MHz
grade's functional mode (constraints/func-140.sdc) is read too; its test
modes are the 120 MHz grade's. Exit status 0 only if every session passes.
A session that stops, prints no verdict or prints ERROR fails.
"""

import argparse
import concurrent.futures
import os
import subprocess
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
# (configuration, mode, SDC)
MODES = [
    ("karri_cmp", "func", "constraints/func.sdc"),
    ("karri_cmp", "shift", "constraints/shift.sdc"),
    ("karri_cmp", "capture", "constraints/capture.sdc"),
    ("karri_cmp-140", "func", "constraints/func-140.sdc"),
]
MACROS = ["RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]


def libraries(corner):
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    libs = [f"{flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_{corner}.lib"]
    # The SRAM views name their fast corner at -55 C
    macro_corner = corner.replace("m40C", "m55C")
    libs += [f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{m}_{macro_corner}.lib" for m in MACROS]
    return libs


def run(job, args):
    config, mode, sdc, corner = job
    tag = f"{config}_{mode}_{corner}"
    env = dict(os.environ)
    env.update({
        "PROJECT_DIR": os.getcwd(),
        "CLOCK_SLEW_ODB": os.path.abspath(args.odb),
        "CLOCK_SLEW_SPEF": os.path.abspath(os.path.join(args.spef_dir, f"{corner}.spef")),
        "CLOCK_SLEW_LIBS": " ".join(libraries(corner)),
        "CLOCK_SLEW_SDC": sdc,
        "CLOCK_SLEW_MODE": mode,
        "CLOCK_SLEW_CORNER": corner,
        "CLOCK_SLEW_OUT": os.path.abspath(os.path.join(args.out, f"{tag}.csv")),
        "CLOCK_SLEW_SWAP": args.swap or "",
        "CLOCK_SLEW_SWAP_MASTER": args.swap_master,
    })
    log = os.path.join(args.out, f"{tag}.log")
    with open(log, "w") as handle:
        try:
            status = subprocess.run(
                ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2", "scripts/clock_slew.tcl"],
                env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return job, False, f"ERROR  time-out after {args.timeout} s (log {log})"
    verdict = ""
    with open(log) as handle:
        for line in handle:
            if line.startswith(("PASS  clock slew", "FAIL  clock slew", "ERROR  clock slew")):
                verdict = line.rstrip("\n")
    if not verdict:
        return job, False, f"ERROR  no verdict, exit status {status} (log {log})"
    passed = status == 0 and verdict.startswith("PASS")
    return job, passed, verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef-dir", required=True, help="sign-off's parasitics folder, one SPEF a corner")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--swap", help="bad input: an instance whose master is swapped in every session")
    parser.add_argument("--swap-master", default="sg13g2_buf_1")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    missing = [p for p in [args.odb] + [os.path.join(args.spef_dir, f"{c}.spef") for c in CORNERS]
               if not os.path.exists(p)]
    if missing:
        print("FAIL  clock slew: missing " + ", ".join(missing))
        return 1

    jobs = [(config, mode, sdc, corner) for config, mode, sdc in MODES for corner in CORNERS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run(job, args), jobs))

    failed = 0
    for (config, mode, _sdc, corner), passed, verdict in results:
        print(f"{config}:electrical:slew/{mode}/{corner} (clock path)  {verdict}")
        failed += not passed
    print(f"Clock slew: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
