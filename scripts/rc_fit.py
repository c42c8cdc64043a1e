#!/usr/bin/env python3
# Karri-CMP layer capacitance fit and estimate comparison

import argparse
import csv
import statistics

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
PLATFORM = [1.69121e-04, 1.82832e-04, 1.66454e-04, 8.57431e-05, 1.11766e-04]


def read_caps(path):
    caps = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            caps[(row["net"].replace("\\", ""), row["corner"])] = float(row["wire_pf"]) * 1e12
    return caps


def read_slacks(path):
    with open(path) as handle:
        return {(row["start"], row["end"]): float(row["slack_ns"]) for row in csv.DictReader(handle)}


parser = argparse.ArgumentParser()
parser.add_argument("--layers", required=True)
parser.add_argument("--extracted", required=True)
parser.add_argument("--estimated", required=True)
args = parser.parse_args()

# Fit the extracted wire capacitance of each net on its routed length per layer
lengths = {}
with open(args.layers) as handle:
    for row in csv.DictReader(handle):
        lengths[row["net"].replace("\\", "")] = [float(row[layer]) for layer in LAYERS]
extracted = read_caps(args.extracted + ".nets.csv")
for corner in ("slow", "fast"):
    rows = [(length, extracted[(net, corner)]) for net, length in lengths.items()
            if (net, corner) in extracted and sum(length) > 20]
    if not rows:
        raise SystemExit(f"RC fit: no net with a length and an extracted capacitance at {corner}")
    matrix = numpy.array([row[0] for row in rows])
    target = numpy.array([row[1] for row in rows])
    fit = numpy.linalg.lstsq(matrix, target, rcond=None)[0]
    error = numpy.median(numpy.abs(matrix @ fit - target) / target)
    print(f"RC fit {corner}: {len(rows)} nets, median error {error:.3f}")
    print("  pF/um   " + "  ".join(f"{layer} {value:.3e}" for layer, value in zip(LAYERS, fit)))
    print("  ratio   " + "  ".join(f"{layer} {value / platform:.2f}" for layer, value, platform in zip(LAYERS, fit, PLATFORM)))

# Compare the estimate with the extraction, net by net and on the worst paths
estimated = read_caps(args.estimated + ".nets.csv")
for corner in ("slow", "fast"):
    for low, high in ((0.005, 0.02), (0.02, 0.05), (0.05, 0.1), (0.1, 100.0)):
        ratios = [extracted[key] / estimated[key] for key in extracted
                  if key[1] == corner and estimated.get(key, 0) > 0 and low <= extracted[key] < high]
        if ratios:
            print(f"RC compare {corner} {low * 1000:.0f}-{high * 1000:.0f} fF: {len(ratios)} nets, "
                  f"extracted / estimated median {statistics.median(ratios):.3f}")
paths = read_slacks(args.extracted + ".paths.csv")
matched = read_slacks(args.estimated + ".matched.csv")
differences = sorted(matched[key] - slack for key, slack in paths.items() if key in matched)
if not differences:
    raise SystemExit("RC compare: no path was timed in both sessions")
count = len(differences)
print(f"RC compare: estimated - extracted slack over {count} paths: mean {statistics.mean(differences):+.3f} "
      f"median {statistics.median(differences):+.3f} p90 {differences[int(0.9 * count)]:+.3f} "
      f"p95 {differences[int(0.95 * count)]:+.3f} max {differences[-1]:+.3f}")
