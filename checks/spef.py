# SPEF and wire length readers

UNITS = {"FF": 1.0, "PF": 1000.0, "OHM": 0.001, "KOHM": 1.0}


def plain(name):
    return name.replace("\\", "")


def read_nets(path):
    """Wire capacitance (fF, ground and coupling) and summed resistance (kohm) of each net."""
    names = {}
    nets = {}
    scale = {"C": 1.0, "R": 1.0}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key in ("*C_UNIT", "*R_UNIT"):
                scale[key[1]] = float(fields[1]) * UNITS[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                name = names.get(fields[1], fields[1])
                current = nets.setdefault(plain(name), [0.0, 0.0])
                section = None
            elif key in ("*CAP", "*RES", "*CONN"):
                section = key
            elif key == "*END":
                current, section = None, None
            elif section == "map" and key.startswith("*") and len(fields) == 2:
                names[key] = fields[1]
            elif current is not None and section == "*CAP" and len(fields) in (3, 4):
                current[0] += float(fields[-1]) * scale["C"]
            elif current is not None and section == "*RES" and len(fields) == 4:
                current[1] += float(fields[-1]) * scale["R"]
    return nets


def net_capacitance(path):
    return dict((name, values[0]) for name, values in read_nets(path).items())


def read_lengths(path):
    """Routed length by layer (um) and via count by cut layer of each net, with its use."""
    nets = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.split()
            entry = {"use": fields[1], "layers": {}, "vias": {}}
            for field in fields[2:]:
                name, value = field.split("=")
                if name.startswith("V"):
                    entry["vias"][name] = int(value)
                else:
                    entry["layers"][name] = float(value)
            nets[plain(fields[0])] = entry
    return nets
