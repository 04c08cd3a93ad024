"""Hold the routed wires of the nets that the ECO leaves alone, or give them back.

  hold_wires.py hold IN.odb OUT.odb PATCH REROUTE_LIST HELD_LIST ROUTED_LIST
  hold_wires.py repair IN.odb OUT.odb GUIDE_DB REROUTE_LIST HELD_LIST ROUTED_LIST
  hold_wires.py release IN.odb OUT.odb HELD_LIST

hold: the nets on REROUTE_LIST (the nets that the patch touched, and nets
that an earlier route named in a violation) lose their routed wires and are
routed again. So is every net with a wire on M1 or M2, or a via between them,
over a cell that PATCH adds, or a buffer that eco/patch.tcl adds (widened
by HALO on each side): such a wire
can cover the new cell's pins, which the router could then not reach.
Every other routed signal net is held: it becomes a special net whose
special wires copy its routed wire shape by shape, so that the detailed
router takes those shapes as fixed, routes only the other nets, and never
opens a held net's pins (which it would otherwise reconnect through
recomputed access points). The routed wire itself is kept off the net
meanwhile, untouched, since the router drops the routed wires of the
special nets that it reads. The held net's route guides and its pins'
stored access points are dropped: no router reads them again, and the
router would otherwise carry the stored access points of pins that it no
longer gives access to, and stop when it writes them back. ROUTED_LIST gets
the names of the nets to be routed.

The router's checker reports no corner spacing and no end-of-line
keep-out violation between a routed wire and a special wire (run 13 left
262 such net pairs). It does against an obstruction, so each held shape
that lies within NEAR_GUIDE of a guide of a net to be routed is also given
as an obstruction on its layers; the obstructions' first id and count go
to HELD_LIST.obstructions.

repair: as hold, on a routed and released database, for the nets on
REROUTE_LIST only (the nets that the route check after a release names);
no new cell is looked for. A listed net that lost its guides at an earlier
hold gets them back from GUIDE_DB (the patched database, whose global route
gave every net its guides).

release: the held nets lose the copies and are regular nets again, with
their kept routed wires put back, and the obstructions are removed. The
release fails if any held net's routed wire differs from what it was at
hold time.
"""
import collections
import hashlib
import re
import sys

import odb

HALO = 100          # nm on each side of a new cell
NEAR_GUIDE = 300    # nm around a guide of a routed net
NEAR_LAYERS = {"M1", "M2"}
BUCKET = 2000       # nm, grid of the search for new cells


def wire_shapes(net):
    """The shapes of a net's routed wire: segments by layer, vias by position."""
    shapes = []
    itr = odb.dbWirePathItr()
    itr.begin(net.getWire())
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while itr.getNextPath(path):
        while itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia()
                kind = "tech_via"
                if via is None:
                    via = shape.getVia()
                    kind = "block_via"
                x, y = shape.getViaXY()
                shapes.append((kind, via, x, y, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
            else:
                shapes.append(("rect", shape.getTechLayer(), shape.xMin(), shape.yMin(),
                               shape.xMax(), shape.yMax()))
    return shapes


def digest(net):
    text = []
    for shape in wire_shapes(net):
        text.append(" ".join(str(v.getName() if hasattr(v, "getName") else v) for v in shape))
    return hashlib.sha1("\n".join(text).encode()).hexdigest()


def via_layers(via):
    if hasattr(via, "getBottomLayer"):
        return {via.getBottomLayer().getName(), via.getTopLayer().getName()}
    return set()


class NewCells:
    """The boxes of the patch's new cells, widened by HALO, on a grid."""

    def __init__(self, block, patch_path):
        self.grid = collections.defaultdict(list)
        count = 0
        with open(patch_path) as patch:
            for line in patch:
                words = [a or b for a, b in re.findall(r"\{([^}]*)\}|(\S+)", line)]
                if not words or words[0] != "add":
                    continue
                inst = block.findInst(words[1])
                if inst is None:
                    raise SystemExit(f"new cell {words[1]} is not in the database")
                box = inst.getBBox()
                rect = (box.xMin() - HALO, box.yMin() - HALO, box.xMax() + HALO, box.yMax() + HALO)
                for key in self.keys(rect):
                    self.grid[key].append(rect)
                count += 1
        if count == 0:
            raise SystemExit(f"no new cell in {patch_path}")
        # The buffers that eco/patch.tcl adds on a new net of high fanout
        for inst in block.getInsts():
            if inst.getName().startswith("eco_sat_buf_"):
                box = inst.getBBox()
                rect = (box.xMin() - HALO, box.yMin() - HALO, box.xMax() + HALO, box.yMax() + HALO)
                for key in self.keys(rect):
                    self.grid[key].append(rect)
                count += 1
        self.count = count

    @staticmethod
    def keys(rect):
        for i in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
            for j in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
                yield (i, j)

    def covers(self, rect):
        for key in self.keys(rect):
            for cell in self.grid.get(key, ()):
                if rect[0] < cell[2] and cell[0] < rect[2] and rect[1] < cell[3] and cell[1] < rect[3]:
                    return True
        return False


class RouteGuides:
    """The guides of the nets to be routed, widened by NEAR_GUIDE, by layer."""

    def __init__(self, block, names):
        self.grid = collections.defaultdict(list)
        self.count = 0
        for name in names:
            net = block.findNet(name)
            if net is None:
                continue
            for guide in net.getGuides():
                box = guide.getBox()
                rect = (box.xMin() - NEAR_GUIDE, box.yMin() - NEAR_GUIDE,
                        box.xMax() + NEAR_GUIDE, box.yMax() + NEAR_GUIDE)
                layer = guide.getLayer().getName()
                for key in NewCells.keys(rect):
                    self.grid[(layer,) + key].append(rect)
                self.count += 1

    def near(self, layer, rect):
        for key in NewCells.keys(rect):
            for guide in self.grid.get((layer,) + key, ()):
                if rect[0] < guide[2] and guide[0] < rect[2] and rect[1] < guide[3] and guide[1] < rect[3]:
                    return True
        return False


def obstruct(block, shape, guides):
    """Obstructions for one held shape near a routed net's guide; their number."""
    if shape[0] == "rect":
        _, layer, x1, y1, x2, y2 = shape
        if not guides.near(layer.getName(), (x1, y1, x2, y2)):
            return 0
        odb.dbObstruction_create(block, layer, x1, y1, x2, y2)
        return 1
    via, x, y = shape[1], shape[2], shape[3]
    if not any(guides.near(name, shape[4:8]) for name in via_layers(via)):
        return 0
    count = 0
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is None:
            continue
        odb.dbObstruction_create(block, layer, box.xMin() + x, box.yMin() + y,
                                 box.xMax() + x, box.yMax() + y)
        count += 1
    return count


def over_new_cell(shapes, cells):
    for shape in shapes:
        if shape[0] == "rect":
            if shape[1].getName() in NEAR_LAYERS and cells.covers(shape[2:6]):
                return True
        elif via_layers(shape[1]) <= NEAR_LAYERS and cells.covers(shape[4:8]):
            return True
    return False


def copy_guides(block, guide_path, names):
    """Give each listed net without guides the guides of its namesake in guide_path."""
    ref_db = odb.dbDatabase.create()
    odb.read_db(ref_db, guide_path)
    ref = ref_db.getChip().getBlock()
    tech = block.getTech()
    copied = 0
    for name in sorted(names):
        net = block.findNet(name)
        if net is None:
            raise SystemExit(f"net {name} to route again is not in the database")
        if net.getGuides():
            continue
        ref_net = ref.findNet(name)
        guides = list(ref_net.getGuides()) if ref_net is not None else []
        if not guides:
            raise SystemExit(f"net {name} to route again has no guides here or in {guide_path}")
        for guide in guides:
            via_layer = guide.getViaLayer()
            if via_layer is not None:
                via_layer = tech.findLayer(via_layer.getName())
            new = odb.dbGuide.create(net, tech.findLayer(guide.getLayer().getName()), via_layer,
                                     guide.getBox(), guide.isCongested())
            new.setIsConnectedToTerm(guide.isConnectedToTerm())
            new.setIsJumper(guide.isJumper())
        copied += 1
    print(f"Guides copied for {copied} nets from {guide_path}")


def hold(block, patch_path, reroute, held_path, routed_path):
    cells = NewCells(block, patch_path) if patch_path else None
    held = []
    routed = []
    near = 0
    counts = {"rect": 0, "tech_via": 0, "block_via": 0}
    near_shapes = []
    for net in block.getNets():
        if net.isSpecial():
            continue
        name = net.getName()
        wire = net.getWire()
        if wire is None:
            if name in reroute:
                routed.append(name)
            continue
        shapes = wire_shapes(net)
        again = name in reroute
        if not again and cells is not None and over_new_cell(shapes, cells):
            again = True
            near += 1
        if again:
            odb.dbWire_destroy(wire)
            routed.append(name)
            continue
        if not shapes:
            continue
        swire = odb.dbSWire_create(net, "ROUTED")
        for shape in shapes:
            kind = shape[0]
            counts[kind] += 1
            if kind == "rect":
                _, layer, x1, y1, x2, y2 = shape
                odb.dbSBox_create(swire, layer, x1, y1, x2, y2, "NONE")
            else:
                odb.dbSBox_create(swire, shape[1], shape[2], shape[3], "NONE")
        near_shapes.append(shapes)
        sha = digest(net)
        net.setSpecial()
        net.clearGuides()
        for iterm in net.getITerms():
            iterm.clearPrefAccessPoints()
        # The router rewrites or drops the routed wire of every net that it
        # reads, special ones too, so the wire is kept off the net meanwhile
        held.append((name, sha, wire.getId()))
        wire.detach()
    # Obstructions beside the routes to come
    guides = RouteGuides(block, routed)
    first_id = max((obstruction.getId() for obstruction in block.getObstructions()), default=0) + 1
    obstructions = 0
    for shapes in near_shapes:
        for shape in shapes:
            obstructions += obstruct(block, shape, guides)
    with open(held_path + ".obstructions", "w") as out:
        out.write(f"{first_id} {obstructions}\n")
    with open(held_path, "w") as out:
        for name, sha, wire_id in held:
            out.write(f"{name} {sha} {wire_id}\n")
    with open(routed_path, "w") as out:
        for name in sorted(routed):
            out.write(name + "\n")
    if cells is None and len(routed) != len(reroute):
        raise SystemExit(f"{len(reroute)} nets listed to route again, {len(routed)} found with a routed wire")
    print(f"New cells: {cells.count if cells else 'not looked for'}; nets to route: {len(routed)} "
          f"({len(reroute)} listed, {near} more with a wire over a new cell)")
    print(f"Held nets: {len(held)}, with {counts['rect']} wire shapes, "
          f"{counts['tech_via']} tech vias, {counts['block_via']} generated vias")
    print(f"Obstructions: {obstructions} from the held shapes near {guides.count} guides "
          f"of the nets to route")


def release(block, held_path):
    changed = 0
    count = 0
    with open(held_path) as held:
        for line in held:
            name, sha, wire_id = line.split()
            net = block.findNet(name)
            if net is None:
                raise SystemExit(f"held net {name} is missing")
            net.destroySWires()
            net.clearSpecial()
            count += 1
            if net.getWire() is not None:
                changed += 1
                print(f"held net {name}: the router wrote a wire on it")
                continue
            wire = odb.dbWire.getWire(block, int(wire_id))
            if wire is None or wire.getNet() is not None:
                raise SystemExit(f"held net {name}: its kept wire {wire_id} is missing")
            wire.attach(net)
            if digest(net) != sha:
                changed += 1
                print(f"held net {name}: routed wire changed")
    # Obstructions of the hold
    with open(held_path + ".obstructions") as numbers:
        first_id, expected = (int(word) for word in numbers.read().split())
    removed = 0
    for obstruction in list(block.getObstructions()):
        if obstruction.getId() >= first_id:
            odb.dbObstruction_destroy(obstruction)
            removed += 1
    if removed != expected:
        raise SystemExit(f"{removed} obstructions removed, {expected} made at hold time")
    print(f"Obstructions removed: {removed}")
    print(f"Released nets: {count}, routed wires changed: {changed}")
    if changed:
        raise SystemExit("a held net's routed wire changed")


def main(argv):
    guide_path = None
    if len(argv) == 7 and argv[0] == "hold":
        _, src, dst, patch_path, reroute_path, held_path, routed_path = argv
    elif len(argv) == 7 and argv[0] == "repair":
        _, src, dst, guide_path, reroute_path, held_path, routed_path = argv
        patch_path = None
    elif len(argv) == 4 and argv[0] == "release":
        _, src, dst, held_path = argv
    else:
        raise SystemExit(__doc__)
    db = odb.dbDatabase.create()
    odb.read_db(db, src)
    block = db.getChip().getBlock()
    if argv[0] in ("hold", "repair"):
        with open(reroute_path) as f:
            reroute = set(line.strip() for line in f if line.strip())
        if guide_path:
            if not reroute:
                raise SystemExit(f"no net listed in {reroute_path}")
            copy_guides(block, guide_path, reroute)
        hold(block, patch_path, reroute, held_path, routed_path)
    else:
        release(block, held_path)
    odb.write_db(db, dst)


if __name__ == "__main__":
    main(sys.argv[1:])
