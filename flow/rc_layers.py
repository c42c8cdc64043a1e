# Karri-CMP routed length of each net by layer

import csv
import sys

import odb

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Sum each signal net's wire segments by layer, in microns
with open(sys.argv[2], "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["net"] + LAYERS)
    count = 0
    for net in block.getNets():
        if net.getSigType() != "SIGNAL" or net.getWire() is None:
            continue
        lengths = dict((layer, 0.0) for layer in LAYERS)
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia() or path_shape.layer is None:
                    continue
                layer = path_shape.layer.getName()
                if layer in lengths:
                    lengths[layer] += abs(shape.getDX() - shape.getDY()) / dbu
        writer.writerow([net.getName()] + ["%.2f" % lengths[layer] for layer in LAYERS])
        count += 1
print(f"RC layers: {count} nets written to {sys.argv[2]}")
