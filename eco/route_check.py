"""The router's own check of the ECO's wires after a release, and the nets it names.

  route_check.py tiles DB NET_LIST PREFIX PARTS
  route_check.py named NET_LIST WIRED_LIST OUT_LIST REPORT...

tiles (run under openroad -python): the tiles of TILE nm (widened by MARGIN)
that hold a shape of a net on NET_LIST, split round robin into PARTS files
PREFIX.N.tiles of boxes, one box a line, for eco/route_check.tcl, and the
names of every regular net with a routed wire in PREFIX.wired.

named: reads the check reports. A marker between two nets of which one is
on NET_LIST (the nets just routed) counts; its nets that are on WIRED_LIST
go to OUT_LIST, to be routed again. A marker of one net only, or
between two nets that this round did not route, is counted and left (the
router passed the first kind; a tile's edge also cuts shapes and makes
single-net markers; the second kind is unchanged from the start database).
Prints the markers by type and the number of nets named.

The router's checker does not report corner spacing or end-of-line keep-out
between a routed wire and a special wire, so the route itself cannot see
those against the held nets; with every net a regular net again it does.
"""
import collections
import re
import sys

TILE = 20000    # nm
MARGIN = 1000   # nm on each side of a tile


def tiles(db_path, list_path, prefix, parts):
    import odb
    sys.path.insert(0, __file__.rsplit("/", 1)[0])
    import hold_wires
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    names = [line.split()[0] for line in open(list_path) if line.strip()]
    found = set()
    for name in names:
        net = block.findNet(name)
        if net is None:
            raise SystemExit(f"net {name} on {list_path} is not in the database")
        if net.getWire() is None:
            raise SystemExit(f"net {name} on {list_path} has no routed wire")
        for shape in hold_wires.wire_shapes(net):
            x1, y1, x2, y2 = shape[2:6] if shape[0] == "rect" else shape[4:8]
            for i in range(x1 // TILE, x2 // TILE + 1):
                for j in range(y1 // TILE, y2 // TILE + 1):
                    found.add((i, j))
    boxes = []
    for i, j in sorted(found):
        boxes.append((max(die.xMin(), i * TILE - MARGIN), max(die.yMin(), j * TILE - MARGIN),
                      min(die.xMax(), (i + 1) * TILE + MARGIN), min(die.yMax(), (j + 1) * TILE + MARGIN)))
    with open(f"{prefix}.wired", "w") as out:
        for net in block.getNets():
            if not net.isSpecial() and net.getWire() is not None:
                out.write(net.getName() + "\n")
    for part in range(parts):
        with open(f"{prefix}.{part}.tiles", "w") as out:
            for box in boxes[part::parts]:
                out.write("{} {} {} {}\n".format(*box))
    print(f"Route check: {len(boxes)} tiles of {TILE // 1000} um over the shapes of {len(names)} nets")


def markers(paths):
    """(type, layer, nets, bbox) of each marker in the reports."""
    found = []
    for path in paths:
        kind = nets = None
        for line in open(path):
            line = line.strip()
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
                nets = None
            elif line.startswith("srcs:"):
                nets = []
                for word in line[5:].split():
                    if word.startswith("net:"):
                        nets.append(word[4:])
                    elif word.startswith("obstruction:") or word.startswith("inst:") or word.startswith("iterm:") \
                            or word.startswith("bterm:") or word.startswith("blockage:"):
                        nets.append(None)
                    else:
                        raise SystemExit(f"{path}: unparsed source {word!r}")
            elif line.startswith("bbox"):
                match = re.match(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", line)
                if kind is None or nets is None or not match:
                    raise SystemExit(f"{path}: unparsed marker line {line!r}")
                found.append((kind, match.group(5), tuple(nets), tuple(float(v) for v in match.group(1, 2, 3, 4))))
                kind = nets = None
            elif line:
                raise SystemExit(f"{path}: unparsed line {line!r}")
    return found


def named(list_path, wired_path, out_path, reports):
    routed = {line.split()[0] for line in open(list_path) if line.strip()}
    wired = {line.split()[0] for line in open(wired_path) if line.strip()}
    if not routed <= wired:
        raise SystemExit(f"{len(routed - wired)} nets of {list_path} have no routed wire")
    unique = sorted(set(markers(reports)))
    counted = collections.Counter()
    left = collections.Counter()
    names = set()
    for kind, layer, nets, _ in unique:
        real = {n for n in nets if n is not None}
        if len(real) == 2 and real & routed:
            counted[f"{kind}/{layer}"] += 1
            names |= real & wired
        elif len(real) == 1 and None in nets and real & routed:
            counted[f"{kind}/{layer} (obstruction)"] += 1
            names |= real & routed
        else:
            left[f"{kind}/{layer}"] += 1
    with open(out_path, "w") as out:
        for name in sorted(names):
            out.write(name + "\n")
    print(f"Route check: {sum(counted.values())} markers between a routed net and another: "
          + (", ".join(f"{k} {v}" for k, v in sorted(counted.items())) or "none"))
    print(f"Route check: {sum(left.values())} markers of one net or of two nets not routed here, left: "
          + (", ".join(f"{k} {v}" for k, v in sorted(left.items())) or "none"))
    print(f"Route check: {len(names)} nets to route again")


def main(argv):
    if len(argv) == 5 and argv[0] == "tiles":
        tiles(argv[1], argv[2], argv[3], int(argv[4]))
    elif len(argv) >= 5 and argv[0] == "named":
        named(argv[1], argv[2], argv[3], argv[4:])
    else:
        raise SystemExit(__doc__)


if __name__ == "__main__":
    main(sys.argv[1:])
