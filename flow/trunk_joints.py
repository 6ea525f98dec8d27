# Brenta-SMI trunk ECO: joints of an assembled trunk wire, as the detailed router reads them
#
# The trunk ECO (flow/trunk_eco.py) puts each trunk net's wire together from the wires of two routes:
# the via stack of each pin, which ends on an M6 landing, and the top wire, which the router joined to
# that landing somewhere inside it. The metal of the two touches, but the router's own connectivity
# check (at the end of each pass: DRT-0206, "pin not visited") follows path points, not metal: two
# wires are joined only where a point of one lies on the centre line of the other. Where the top wire
# starts a few nanometres past the stack's last point, inside the stack's line end, the router reads
# the net as broken and stops. The joints here are the short paths that close those gaps along the
# track, drawn with no line-end extension, so that each lies inside metal that is already there: the
# drawn shapes do not change.
#
# A wire is a list of encoding steps, as flow/trunk_eco.py reads and writes them: ["path", layer,
# wire type], ["point", x, y], ["point_ext", x, y, extension], ["tech_via", name], ["via", name] and
# ["rect", x0, y0, x1, y1] (a patch, which carries no connectivity).



class Piece:
    """A path segment or one layer's end of a via: its layer, the centre line from (x0, y0) to
    (x1, y1) (a point for a via) and its drawn box on that layer"""
    def __init__(self, layer, x0, y0, x1, y1, box):
        self.layer = layer
        self.x0, self.x1 = min(x0, x1), max(x0, x1)
        self.y0, self.y1 = min(y0, y1), max(y0, y1)
        self.box = box

    def horizontal(self):
        return self.y0 == self.y1

    def vertical(self):
        return self.x0 == self.x1

    def holds(self, x, y):
        return self.x0 <= x <= self.x1 and self.y0 <= y <= self.y1

    def ends(self):
        return ((self.x0, self.y0), (self.x1, self.y1))


def pieces(steps, tech, block):
    """The pieces of a wire, and the pairs of pieces that a via joins"""
    found, via_pairs = [], []
    layer, last = None, None

    def width(name):
        return tech.findLayer(name).getWidth()

    def segment(name, p0, p1):
        half = width(name) // 2
        e0 = half if p0[2] is None else p0[2]
        e1 = half if p1[2] is None else p1[2]
        if p0[1] == p1[1]:
            lo, hi = (p0, e0), (p1, e1)
            if lo[0][0] > hi[0][0]:
                lo, hi = hi, lo
            box = (lo[0][0] - lo[1], p0[1] - half, hi[0][0] + hi[1], p0[1] + half)
        else:
            lo, hi = (p0, e0), (p1, e1)
            if lo[0][1] > hi[0][1]:
                lo, hi = hi, lo
            box = (p0[0] - half, lo[0][1] - lo[1], p0[0] + half, hi[0][1] + hi[1])
        return Piece(name, p0[0], p0[1], p1[0], p1[1], box)

    for step in steps:
        kind = step[0]
        if kind == "path":
            layer, last = step[1], None
        elif kind in ("point", "point_ext"):
            point = (step[1], step[2], step[3] if kind == "point_ext" else None)
            if last is not None and (last[0], last[1]) != (point[0], point[1]):
                if last[0] != point[0] and last[1] != point[1]:
                    raise ValueError(f"a diagonal segment on {layer} from {last[:2]} to {point[:2]}")
                found.append(segment(layer, last, point))
            last = point
        elif kind in ("tech_via", "via"):
            via = tech.findVia(step[1]) if kind == "tech_via" else block.findVia(step[1])
            if last is None:
                raise ValueError(f"via {step[1]} without a point")
            x, y = last[0], last[1]
            ends = []
            for name in (via.getBottomLayer().getName(), via.getTopLayer().getName()):
                boxes = [b for b in via.getBoxes() if b.getTechLayer() is not None and b.getTechLayer().getName() == name]
                box = (min(b.xMin() for b in boxes) + x, min(b.yMin() for b in boxes) + y,
                       max(b.xMax() for b in boxes) + x, max(b.yMax() for b in boxes) + y)
                ends.append(Piece(name, x, y, x, y, box))
            via_pairs.append((len(found), len(found) + 1))
            found += ends
            layer = via.getTopLayer().getName() if layer == via.getBottomLayer().getName() else via.getBottomLayer().getName()
            last = (x, y, None)
        elif kind == "rect":
            pass
        else:
            raise ValueError(f"unknown step {kind}")
    return found, via_pairs


class Sets:
    def __init__(self, count):
        self.parent = list(range(count))

    def find(self, item):
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def join(self, a, b):
        self.parent[self.find(a)] = self.find(b)


def joined(a, b):
    """Whether the router's connectivity check joins two pieces of one layer: a point of one on the
    centre line of the other"""
    if a.layer != b.layer:
        return False
    return any(b.holds(x, y) for x, y in a.ends()) or any(a.holds(x, y) for x, y in b.ends())


def layer_pairs(found):
    """Each pair of indices of two pieces on one layer, layer by layer in the order of the pieces"""
    by_layer = {}
    for index, piece in enumerate(found):
        by_layer.setdefault(piece.layer, []).append(index)
    for indices in by_layer.values():
        for i, a in enumerate(indices):
            for b in indices[i + 1:]:
                yield a, b


def groups(found, via_pairs):
    sets = Sets(len(found))
    for a, b in via_pairs:
        sets.join(a, b)
    for a, b in layer_pairs(found):
        if joined(found[a], found[b]):
            sets.join(a, b)
    return sets


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def joint(a, b, tech):
    """The joint between two pieces of one layer on one track whose metal overlaps, as a step list, or
    None: it runs between their nearest centre-line points, with no extension, and must lie inside
    their metal"""
    if a.layer != b.layer or not overlap(a.box, b.box):
        return None
    half = tech.findLayer(a.layer).getWidth() // 2
    if a.horizontal() and b.horizontal() and a.y0 == b.y0:
        (lo, hi) = (a, b) if a.x1 < b.x0 else (b, a)
        if not lo.x1 < hi.x0:
            return None
        y = a.y0
        span = (lo.x1, hi.x0)
        # inside the metal: both boxes cover the wire's width, and together the span
        if any(p.box[1] > y - half or p.box[3] < y + half for p in (a, b)):
            return None
        if not (lo.box[0] <= span[0] and lo.box[2] >= hi.box[0] and hi.box[2] >= span[1]):
            return None
        return [["path", a.layer, "ROUTED"], ["point_ext", span[0], y, 0], ["point_ext", span[1], y, 0]]
    if a.vertical() and b.vertical() and a.x0 == b.x0:
        (lo, hi) = (a, b) if a.y1 < b.y0 else (b, a)
        if not lo.y1 < hi.y0:
            return None
        x = a.x0
        span = (lo.y1, hi.y0)
        if any(p.box[0] > x - half or p.box[2] < x + half for p in (a, b)):
            return None
        if not (lo.box[1] <= span[0] and lo.box[3] >= hi.box[1] and hi.box[3] >= span[1]):
            return None
        return [["path", a.layer, "ROUTED"], ["point_ext", x, span[0], 0], ["point_ext", x, span[1], 0]]
    return None


def add_joints(steps, tech, block):
    """The joints that the wire needs, until no two groups of its pieces touch along a track"""
    added = []
    while True:
        found, via_pairs = pieces(steps + [s for j in added for s in j], tech, block)
        sets = groups(found, via_pairs)
        new = next((step_list for a, b in layer_pairs(found) if sets.find(a) != sets.find(b)
                    for step_list in [joint(found[a], found[b], tech)] if step_list), None)
        if new is None:
            return added
        added.append(new)


def pin_boxes(net):
    """(pin name, [(layer name, box)]) of each of the net's pins"""
    pins = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        # the pin's shapes in the block's coordinates
        shapes = [(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
                  for layer, rect in iterm.getGeometries() if layer.getType() == "ROUTING"]
        pins.append((f"{inst.getName()}/{iterm.getMTerm().getName()}", shapes))
    for bterm in net.getBTerms():
        shapes = [(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                  for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        pins.append((bterm.getName(), shapes))
    return pins


def broken(net, steps, tech, block):
    """How the router's connectivity check would read the wire: the number of groups of its pieces, and
    the pins that no piece's point reaches or that lie apart from the first pin's group"""
    found, via_pairs = pieces(steps, tech, block)
    sets = groups(found, via_pairs)
    roots = {sets.find(i) for i in range(len(found))}
    reached = {}
    for name, shapes in pin_boxes(net):
        reached[name] = None
        for index, piece in enumerate(found):
            for layer, box in shapes:
                if piece.layer == layer and any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for x, y in piece.ends()):
                    reached[name] = sets.find(index)
                    break
            if reached[name] is not None:
                break
    first = next((root for root in reached.values() if root is not None), None)
    apart = sorted(name for name, root in reached.items() if root is None or root != first)
    return len(roots), apart
