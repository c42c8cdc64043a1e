# Karri-CMP grid current density

import argparse
import collections
import csv
import math
import os
import sys

import odb

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# SG13G2 Process Specification Rev. 1.2, section 2.15 Maximum Current
# Densities. A line from its narrowest width up to the narrow bound may carry
# a fixed current in mA, and a wider one a current in mA per um of width.
LINE_LIMITS = {
    "Metal1": (0.16, 0.36, 0.36, 1.0),
    "Metal2": (0.2, 0.3, 0.6, 2.0),
    "Metal3": (0.2, 0.3, 0.6, 2.0),
    "Metal4": (0.2, 0.3, 0.6, 2.0),
    "Metal5": (0.2, 0.3, 0.6, 2.0),
    "TopMetal1": (0.0, 0.0, 0.0, 15.0),
    "TopMetal2": (0.0, 0.0, 0.0, 16.0),
}
VIA_LIMITS = {"Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4, "TopVia2": 10.0}

BIN_UM = 10.0
EPSILON_UM = 0.0005
VIA_REACH_UM = 10.0


def bins(x0, y0, x1, y1):
    for i in range(math.floor(x0 / BIN_UM), math.floor(x1 / BIN_UM) + 1):
        for j in range(math.floor(y0 / BIN_UM), math.floor(y1 / BIN_UM) + 1):
            yield i, j


class Geometry:
    def __init__(self, block, net):
        self.dbu = block.getDbUnitsPerMicron()
        self.rects = collections.defaultdict(list)
        self.rect_bins = collections.defaultdict(lambda: collections.defaultdict(list))
        self.vias = collections.defaultdict(list)
        self.via_bins = collections.defaultdict(lambda: collections.defaultdict(list))

        # Collect straps, rails, via pads, and cell, macro and block pins
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    self.add_via(box)
                else:
                    self.add_rect(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for iterm in net.getITerms():
            for layer, rect in iterm.getGeometries():
                self.add_rect(layer, rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if not box.isVia():
                        self.add_rect(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())

    def add_rect(self, layer, *corners):
        if layer.getRoutingLevel() == 0:
            return
        rect = tuple(value / self.dbu for value in corners)
        rects = self.rects[layer.getName()]
        for key in bins(*rect):
            self.rect_bins[layer.getName()][key].append(len(rects))
        rects.append(rect)

    def add_via(self, box):
        via = box.getBlockVia() or box.getTechVia()
        x, y = box.getViaXY()
        cuts = collections.Counter()
        for shape in via.getBoxes():
            layer = shape.getTechLayer()
            if layer.getRoutingLevel() == 0:
                cuts[layer.getName()] += 1
            else:
                self.add_rect(layer, shape.xMin() + x, shape.yMin() + y, shape.xMax() + x, shape.yMax() + y)
        for name, count in cuts.items():
            rect = (box.xMin() / self.dbu, box.yMin() / self.dbu, box.xMax() / self.dbu, box.yMax() / self.dbu)
            for key in bins(*rect):
                self.via_bins[name][key].append(len(self.vias[name]))
            self.vias[name].append((rect, count))

    def find_via(self, name, points):
        for x, y in points:
            for index in self.via_bins[name].get((math.floor(x / BIN_UM), math.floor(y / BIN_UM)), []):
                (x0, y0, x1, y1), cuts = self.vias[name][index]
                if x0 - EPSILON_UM <= x <= x1 + EPSILON_UM and y0 - EPSILON_UM <= y <= y1 + EPSILON_UM:
                    return index, cuts

        # Take the nearest array within the reach, since the solver places the
        # nodes of a macro's grid a few um off its vias
        nearest = None
        for x, y in points:
            for key in bins(x - VIA_REACH_UM, y - VIA_REACH_UM, x + VIA_REACH_UM, y + VIA_REACH_UM):
                for index in self.via_bins[name].get(key, []):
                    (x0, y0, x1, y1), cuts = self.vias[name][index]
                    distance = math.hypot(max(x0 - x, 0.0, x - x1), max(y0 - y, 0.0, y - y1))
                    if distance <= VIA_REACH_UM and (nearest is None or distance < nearest[0]):
                        nearest = (distance, index, cuts)
        if nearest:
            return nearest[1], nearest[2]
        return None, 0

    def width(self, layer, x0, y0, x1, y1):
        """Narrowest cross-section of the layer's metal along the segment, in um"""
        horizontal = y0 == y1
        start, end = sorted((x0, x1) if horizontal else (y0, y1))
        level = y0 if horizontal else x0
        found = set()
        for key in bins(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)):
            found.update(self.rect_bins[layer].get(key, []))
        rects = []
        for index in found:
            rect = self.rects[layer][index]
            along = (rect[0], rect[2]) if horizontal else (rect[1], rect[3])
            side = (rect[1], rect[3]) if horizontal else (rect[0], rect[2])
            if along[1] > start and along[0] < end and side[0] - EPSILON_UM <= level <= side[1] + EPSILON_UM:
                rects.append((along, side))
        edges = sorted({start, end} | {edge for along, _ in rects for edge in along if start < edge < end})
        narrowest = math.inf
        for a, b in zip(edges, edges[1:]):
            middle = (a + b) / 2
            spans = []
            for side_low, side_high in sorted(side for along, side in rects if along[0] <= middle <= along[1]):
                if spans and side_low <= spans[-1][1] + EPSILON_UM:
                    spans[-1][1] = max(spans[-1][1], side_high)
                else:
                    spans.append([side_low, side_high])
            across_level = [high - low for low, high in spans if low - EPSILON_UM <= level <= high + EPSILON_UM]
            narrowest = min([narrowest] + across_level) if across_level else 0.0
            if narrowest == 0.0:
                break
        return narrowest


def read_segments(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or [cell.strip() for cell in rows[0]] != HEADER:
        raise ValueError(f"header {rows[0] if rows else 'missing'} is not {HEADER}")
    segments = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(HEADER):
            raise ValueError(f"line {number} has {len(row)} fields")
        try:
            x0, y0, x1, y1, amperes = (float(row[i]) for i in (1, 2, 4, 5, 6))
        except ValueError:
            raise ValueError(f"line {number} is not a number: {','.join(row)}") from None
        if not all(math.isfinite(value) for value in (x0, y0, x1, y1, amperes)):
            raise ValueError(f"line {number} is not finite: {','.join(row)}")
        segments.append((row[0].strip(), x0, y0, row[3].strip(), x1, y1, abs(amperes) * 1000.0))
    if not segments:
        raise ValueError("no segments")
    return segments


def line_limit(layer, width):
    """Density limit in mA per um, or None where the specification gives no figure"""
    narrowest, narrow_bound, narrow_ma, ma_per_um = LINE_LIMITS[layer]
    if width > narrow_bound:
        return ma_per_um
    if width >= narrowest - EPSILON_UM:
        return narrow_ma / width
    return None


def judge(net, segments, geometry, tech):
    """Results per layer as (use, current, size, density, limit, place), and the failures"""
    results = collections.defaultdict(list)
    failures = []
    via_current = collections.defaultdict(float)
    via_place = {}
    for count, (layer0, x0, y0, layer1, x1, y1, current) in enumerate(segments, start=1):
        if count % 100000 == 0:
            print(f"{net}: {count} of {len(segments)} segments")
        place = f"({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})"

        # Lines
        if layer0 == layer1:
            if layer0 not in LINE_LIMITS:
                failures.append(f"{net} {layer0} {place}: the specification gives no figure for {layer0}")
            elif (x0 == x1) == (y0 == y1):
                # A slanted segment is the solver's link from a cell's supply pin to its rail, not a
                # drawn line, so its whole current is held to a line of the layer's narrowest width
                narrow_ma = LINE_LIMITS[layer0][2]
                if narrow_ma <= 0.0:
                    failures.append(f"{net} {layer0} {place}: a slanted segment, and the specification "
                                    f"gives no current for a narrow {layer0} line")
                    continue
                results[layer0].append((current / narrow_ma, current, "pin link", current, narrow_ma, place))
            else:
                width = geometry.width(layer0, x0, y0, x1, y1)
                if not 0 < width < math.inf:
                    failures.append(f"{net} {layer0} {place}: no {layer0} of {net} along the segment")
                    continue
                limit = line_limit(layer0, width)
                if limit is None:
                    failures.append(f"{net} {layer0} {place}: {width:.3f} um wide, for which the "
                                    f"specification gives no figure")
                    continue
                density = current / width
                results[layer0].append((density / limit, current, f"{width:.3f} um", density, limit, place))
            continue

        # Vias, summed over every segment that ends in one via array
        lower, upper = tech.findLayer(layer0), tech.findLayer(layer1)
        cut = lower.getUpperLayer() if lower else None
        if cut is None or upper is None or upper.getLowerLayer() != cut:
            failures.append(f"{net} {layer0} to {layer1} {place}: the layers are not one cut apart")
            continue
        if cut.getName() not in VIA_LIMITS:
            failures.append(f"{net} {cut.getName()} {place}: the specification gives no figure for {cut.getName()}")
            continue
        index, cuts = geometry.find_via(cut.getName(), ((x1, y1), (x0, y0)))
        if index is None:
            failures.append(f"{net} {cut.getName()} {place}: no {cut.getName()} array of {net} at either end")
            continue
        via_current[cut.getName(), index] += current
        via_place[cut.getName(), index] = (cuts, place)

    for (name, index), current in via_current.items():
        cuts, place = via_place[name, index]
        density = current / cuts
        results[name].append((density / VIA_LIMITS[name], current, f"{cuts} cuts", density, VIA_LIMITS[name], place))
    return results, failures


def main():
    parser = argparse.ArgumentParser(description="Check the grid's DC current density against the kit's limits")
    parser.add_argument("--odb", required=True, help="database that the IR check analysed")
    parser.add_argument("--list", type=int, default=3, help="worst segments to list per layer")
    parser.add_argument("currents", nargs="+", help="NET.current.csv, or NET=FILE")
    args = parser.parse_args()

    print(f"current density: {args.odb}")
    print("note: the limits of the SG13G2 Process Specification, section 2.15, hold for 11 years at 105 C. "
          "It gives no rule for 125 C, so they are applied unchanged at the slow corner's 125 C.")

    # Read the database
    database = odb.dbDatabase.create()
    chip = None
    if os.path.isfile(args.odb):
        odb.read_db(database, args.odb)
        chip = database.getChip()
    if chip is None:
        print(f"FAIL  cannot read {args.odb}")
        print("0 passed, 1 failed")
        sys.exit(1)
    block = chip.getBlock()
    tech = database.getTech()

    passed = 0
    failed = 0
    rows = []
    for item in args.currents:
        net, _, path = item.rpartition("=")
        net = net or os.path.basename(path).split(".")[0]

        # Read the currents and the net's metal
        try:
            segments = read_segments(path)
        except (OSError, ValueError) as error:
            print(f"FAIL  {net}: cannot read {path} ({error})")
            failed += 1
            continue
        if block.findNet(net) is None:
            print(f"FAIL  {net}: no such net in {args.odb}")
            failed += 1
            continue
        print(f"{net}: {len(segments)} segments from {path}, {max(s[6] for s in segments):.4f} mA at most")
        geometry = Geometry(block, block.findNet(net))
        print(f"{net}: {sum(len(r) for r in geometry.rects.values())} shapes and "
              f"{sum(len(v) for v in geometry.vias.values())} via arrays in the database")

        # Judge every segment and via array
        results, failures = judge(net, segments, geometry, tech)
        for layer in sorted(results):
            ranked = sorted(results[layer], reverse=True)
            over = [result for result in ranked if result[0] > 1.0]
            for use, current, size, density, limit, place in over:
                failures.append(f"{net} {layer} {place}: {current:.4f} mA on {size}, "
                                f"{density:.4f} against {limit:.4f}, {use:.0%} of the limit")
            rows += [(net, layer) + result for result in ranked[:args.list]]
            if not over:
                print(f"PASS  {net} {layer}: {len(ranked)} items, worst {ranked[0][0]:.0%} of the limit")
                passed += 1
        for failure in failures[:args.list * 10]:
            print(f"FAIL  {failure}")
        if len(failures) > args.list * 10:
            print(f"FAIL  {net}: {len(failures) - args.list * 10} more items, not listed")
        failed += len(failures)

    # Report the worst items of each layer
    print("worst items, with density and limit in mA per um of width for lines and mA per cut for vias:")
    print(f"{'net':4s} {'layer':10s} {'current mA':>11s} {'size':>11s} {'density':>9s} {'limit':>7s} "
          f"{'use':>5s}  segment")
    for net, layer, use, current, size, density, limit, place in rows:
        print(f"{net:4s} {layer:10s} {current:11.4f} {size:>11s} {density:9.4f} {limit:7.3f} {use:5.0%}  {place}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


main()
