# Routed wire length by layer

import sys

import odb

database_file, output_file = sys.argv[-2:]
database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()

# Sum the centre lines of each net's segments by layer, and count its vias by cut layer
routed = 0
with open(output_file, "w") as output:
    output.write("# net use then layer=um and cut=vias, from the routed wires\n")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        lengths = {}
        vias = {}
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            point = path.point
            layer = path.layer
            while paths.getNextShape(shape):
                if shape.shape.isVia():
                    via = shape.shape.getTechVia()
                    cut = via.getBottomLayer().getUpperLayer().getName() if via else "via"
                    vias[cut] = vias.get(cut, 0) + 1
                else:
                    name = shape.layer.getName()
                    step = abs(shape.point.getX() - point.getX()) + abs(shape.point.getY() - point.getY())
                    lengths[name] = lengths.get(name, 0.0) + step / scale
                point = shape.point
                layer = shape.layer
        if not lengths and not vias:
            continue
        routed += 1
        fields = [net.getName(), net.getSigType()]
        fields += [f"{name}={value:.3f}" for name, value in sorted(lengths.items())]
        fields += [f"{name}={count}" for name, count in sorted(vias.items())]
        output.write(" ".join(fields) + "\n")
print(f"Wrote the wire lengths of {routed} routed nets to {output_file}")
if routed == 0:
    print(f"WIRE LENGTHS FAIL: {database_file} has no routed wires")
    sys.exit(1)
