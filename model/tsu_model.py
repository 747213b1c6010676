from collections import Counter
from dataclasses import dataclass, field

from model.fp32 import fadd, fmul, fsub, int_to_fp, is_nan, is_zero, recip, sign_of, snap

VIEWS = 4
POSITIONS = 128
LANES = 2

POSITION = "position"
PACKET = "packet"


# transaction builders

def pack_position(x, y, z, w):
    return (x & 0xFFFFFFFF) | (y & 0xFFFFFFFF) << 32 | (z & 0xFFFFFFFF) << 64 | (w & 0xFFFFFFFF) << 96


def unpack_position(data):
    return [(data >> (32 * k)) & 0xFFFFFFFF for k in range(4)]


def position_write(index, x, y, z, w):
    return (POSITION, index & 0x7F, pack_position(x, y, z, w))


def primitive_packet(index0, index1, index2, view_mask, layer=0):
    return (index0 & 0x7F) | (index1 & 0x7F) << 7 | (index2 & 0x7F) << 14 | (view_mask & 0xF) << 21 | (layer & 0x7FF) << 25


def config_packet(address, value):
    return 1 << 63 | (address & 0xFF) << 48 | (value & 0xFFFFFFFF)


def packet(data):
    return (PACKET, data & 0xFFFFFFFFFFFFFFFF)


def is_config(data):
    return (data >> 63) & 1 == 1


def primitive_fields(data):
    return {
        "indices": (data & 0x7F, (data >> 7) & 0x7F, (data >> 14) & 0x7F),
        "view_mask": (data >> 21) & 0xF,
        "layer": (data >> 25) & 0x7FF,
    }


def matrix_address(view, row, column):
    return 16 * view + 4 * row + column


def viewport_address(view, register):
    return 0x40 + 8 * view + register


SETUP_CONTROL = 0x60
SCALE_X, OFFSET_X, SCALE_Y, OFFSET_Y, RANGE_X, RANGE_Y = range(6)


def range_value(first, after_last):
    return (first & 0x1FFF) | (after_last & 0x1FFF) << 16


def setup_value(tile_code, cull_mode, view_drop=0):
    return (tile_code & 3) | (cull_mode & 3) << 4 | (view_drop & 0xF) << 8


# configuration registers

def invalidated_view(address):
    # matrix and viewport registers of a view, ranges included
    if address < 0x40:
        return address >> 4
    if address < 0x60 and address & 7 <= RANGE_Y:
        return (address - 0x40) >> 3
    return None


class Config:
    def __init__(self):
        self.matrix = [[0] * 16 for _ in range(VIEWS)]
        self.scale_x = [0] * VIEWS
        self.offset_x = [0] * VIEWS
        self.scale_y = [0] * VIEWS
        self.offset_y = [0] * VIEWS
        self.x0 = [0] * VIEWS
        self.x1 = [0] * VIEWS
        self.y0 = [0] * VIEWS
        self.y1 = [0] * VIEWS
        self.tile_code = 0
        self.cull_mode = 0
        self.view_drop = 0

    def write(self, address, value):
        # returns the view whose TVC part is invalidated, or None
        value &= 0xFFFFFFFF
        if address < 0x40:
            view = address >> 4
            self.matrix[view][address & 15] = value
            return view
        if address < 0x60:
            view = (address - 0x40) >> 3
            register = address & 7
            if register == SCALE_X:
                self.scale_x[view] = value
            elif register == OFFSET_X:
                self.offset_x[view] = value
            elif register == SCALE_Y:
                self.scale_y[view] = value
            elif register == OFFSET_Y:
                self.offset_y[view] = value
            elif register == RANGE_X:
                self.x0[view] = value & 0x1FFF
                self.x1[view] = (value >> 16) & 0x1FFF
            elif register == RANGE_Y:
                self.y0[view] = value & 0x1FFF
                self.y1[view] = (value >> 16) & 0x1FFF
            else:
                return None
            return view
        if address == SETUP_CONTROL:
            self.tile_code = value & 3
            self.cull_mode = (value >> 4) & 3
            self.view_drop = (value >> 8) & 0xF
        return None


# vertex transform, projection and snap

@dataclass
class Vertex:
    clip: list
    rw: int
    nx: int
    ny: int
    px: int
    py: int
    X: int
    Y: int
    z: int
    bad: int


def dot_row(row, position):
    x, y, z, w = position
    return fadd(fadd(fmul(row[0], x), fmul(row[1], y)), fadd(fmul(row[2], z), fmul(row[3], w)))


def transform_vertex(config, view, position):
    matrix = config.matrix[view]
    clip = [dot_row(matrix[4 * r:4 * r + 4], position) for r in range(4)]
    rw = recip(clip[3])
    nx = fmul(clip[0], rw)
    ny = fmul(clip[1], rw)
    nz = fmul(clip[2], rw)
    px = fadd(fmul(nx, config.scale_x[view]), config.offset_x[view])
    py = fadd(fmul(ny, config.scale_y[view]), config.offset_y[view])
    X, bad_x = snap(px)
    Y, bad_y = snap(py)
    bad_w = is_nan(clip[3]) or sign_of(clip[3]) == 1 or is_zero(clip[3])
    bad = 1 if bad_w or bad_x or bad_y else 0
    return Vertex(clip, rw, nx, ny, px, py, X, Y, nz, bad)


# setup of one triangle-view

def word(value):
    return value & 0xFFFFFFFF


def plane(b1, b2, q0, q1, q2):
    d1 = fsub(q1, q0)
    d2 = fsub(q2, q0)
    return fadd(fmul(b1, d1), fmul(b2, d2))


def setup_triangle(config, view, vertices, layer):
    # reason stays None for a visible triangle-view
    if any(v.bad for v in vertices):
        return "contract", None, None
    v0, v1, v2 = vertices
    dx1 = v1.X - v0.X
    dy1 = v1.Y - v0.Y
    dx2 = v2.X - v0.X
    dy2 = v2.Y - v0.Y
    area2 = dx1 * dy2 - dx2 * dy1
    if area2 == 0:
        return "zero_area", None, None
    if (config.cull_mode & 1 and area2 < 0) or (config.cull_mode & 2 and area2 > 0):
        return "orientation", None, None

    x0 = config.x0[view]
    x1 = config.x1[view]
    y0 = config.y0[view]
    y1 = config.y1[view]
    if x1 <= x0 or y1 <= y0:
        return "empty_range", None, None
    xs = [v.X for v in vertices]
    ys = [v.Y for v in vertices]
    if max(xs) < 256 * x0 or min(xs) >= 256 * x1 or max(ys) < 256 * y0 or min(ys) >= 256 * y1:
        return "outside", None, None

    shift = 11 + config.tile_code
    tile_x0 = max(min(xs), 256 * x0) >> shift
    tile_x1 = min(max(xs), 256 * x1 - 1) >> shift
    tile_y0 = max(min(ys), 256 * y0) >> shift
    tile_y1 = min(max(ys), 256 * y1 - 1) >> shift
    descriptor = (view << 8 | tile_x0 << 10 | tile_x1 << 20 | tile_y0 << 30 | tile_y1 << 40 | (layer & 0x7FF) << 50)

    ra = recip(int_to_fp(area2))
    b1a = fmul(int_to_fp(dy2), ra)
    b1b = fmul(int_to_fp(-dx2), ra)
    b2a = fmul(int_to_fp(-dy1), ra)
    b2b = fmul(int_to_fp(dx1), ra)
    z = [v.z for v in vertices]
    rw = [v.rw for v in vertices]
    words = [
        b1a, b1b, b2a, b2b,
        plane(b1a, b2a, *z), plane(b1b, b2b, *z), z[0],
        plane(b1a, b2a, *rw), plane(b1b, b2b, *rw), rw[0],
        word(v0.X), word(v0.Y), word(dx1), word(dy1), word(dx2), word(dy2),
    ]
    entry = 0
    for k, value in enumerate(words):
        entry |= value << (32 * k)
    return None, descriptor, entry


# functional model of the block

@dataclass
class TriangleView:
    primitive: int
    view: int
    descriptor: int
    entry: int

    def words(self):
        return [(self.entry >> (32 * k)) & 0xFFFFFFFF for k in range(16)]


@dataclass
class Result:
    visible: list = field(default_factory=list)
    culled: Counter = field(default_factory=Counter)
    trace: list = field(default_factory=list)
    primitives: int = 0
    configs: int = 0
    writes: int = 0

    def view(self, view):
        return [t for t in self.visible if t.view == view]


def dispatched_views(view_mask, config):
    # a dropped view goes the way of a view outside the mask
    return view_mask & ~config.view_drop


def dispatch_cull(indices, written):
    if not all(written[i] for i in indices):
        return "unwritten"
    if len(set(indices)) < 3:
        return "repeated"
    return None


def run(transactions):
    config = Config()
    positions = [None] * POSITIONS
    written = [False] * POSITIONS
    result = Result()
    for transaction in transactions:
        if transaction[0] == POSITION:
            _, index, data = transaction
            positions[index] = unpack_position(data)
            written[index] = True
            result.writes += 1
            continue
        data = transaction[1]
        if is_config(data):
            config.write((data >> 48) & 0xFF, data & 0xFFFFFFFF)
            result.configs += 1
            continue
        fields = primitive_fields(data)
        indices = fields["indices"]
        number = result.primitives
        result.primitives += 1
        views = dispatched_views(fields["view_mask"], config)
        for view in range(VIEWS):
            if not (views >> view) & 1:
                continue
            reason = dispatch_cull(indices, written)
            if reason is None:
                vertices = [transform_vertex(config, view, positions[i]) for i in indices]
                reason, descriptor, entry = setup_triangle(config, view, vertices, fields["layer"])
            if reason is None:
                result.visible.append(TriangleView(number, view, descriptor, entry))
            else:
                result.culled[reason] += 1
            result.trace.append((number, view, reason or "visible"))
    return result


# transformed-vertex cache occupancy, for throughput only

def lane_of(view, lanes):
    return view % lanes


def sets_per_view(view, lanes):
    sharing = sum(1 for other in range(VIEWS) if lane_of(other, lanes) == lane_of(view, lanes))
    return POSITIONS // sharing // 2


class TvcTags:
    def __init__(self, lanes):
        self.lanes = lanes
        self.sets = [sets_per_view(v, lanes) for v in range(VIEWS)]
        self.tags = [[[None, None] for _ in range(self.sets[v])] for v in range(VIEWS)]
        self.lru = [[0] * self.sets[v] for v in range(VIEWS)]

    def invalidate_index(self, index):
        for view in range(VIEWS):
            ways = self.tags[view][index % self.sets[view]]
            for way in range(2):
                if ways[way] == index:
                    ways[way] = None

    def invalidate_view(self, view):
        for ways in self.tags[view]:
            ways[0] = ways[1] = None

    def lookup(self, view, indices):
        # hits become most recent first, then misses take ways in corner order. gives the corners that miss
        misses = []
        for index in indices:
            number = index % self.sets[view]
            ways = self.tags[view][number]
            if index in ways:
                self.lru[view][number] = 1 - ways.index(index)
            else:
                misses.append(index)
        for index in misses:
            number = index % self.sets[view]
            ways = self.tags[view][number]
            # the least recent way is taken even when the other way is invalid
            way = self.lru[view][number]
            ways[way] = index
            self.lru[view][number] = 1 - way
        return [corner for corner, index in enumerate(indices) if index in misses]


@dataclass
class TvcResult:
    misses: list = field(default_factory=list)
    slots: list = field(default_factory=list)
    histogram: list = field(default_factory=list)
    first: list = field(default_factory=list)
    paced: list = field(default_factory=list)


# issue timing of the lanes, in cycles, for the paced checks of the testbench. a primitive is looked
# up once the one before it has left the packet queue and every beat of the last primitive with
# triangle-views has been loaded. its new positions are read once for all lanes, one a cycle in
# corner order, and the packet leaves after the last read. a lane loads a beat once the beat's
# position has arrived and the lane's previous beat has issued, and issues at most one beat every
# four cycles. a configuration packet waits until the lanes are empty. holds, position writes and
# the west port are left out, so the times hold only while the plane cache keeps up. its one access
# a cycle takes a write and a read for every visible triangle-view, so a backlog of writes builds up
# wherever descriptors come faster than one every two cycles, and the lanes hold once it fills the
# write queue.
SLOT_CYCLES = 4
POSITION_CYCLES = 3
LANE_DRAIN_CYCLES = 100
PORT_CYCLES = 2
PORT_BACKLOG = 4


class LaneTiming:
    def __init__(self, lanes):
        self.lanes = lanes
        self.head = 0
        self.loaded = 0
        self.last = [None] * lanes
        self.first = [None] * lanes
        self.start = None
        self.done = []

    def config(self):
        ready = [issue + LANE_DRAIN_CYCLES for issue in self.last if issue is not None]
        applied = max([self.head, self.loaded] + ready)
        self.head = applied + 1

    def culled(self):
        lookup = self.head + 1
        self.head = lookup + 2

    def primitive(self, corners, visible):
        # corners: the missing corners of each view that takes part, by view. the issue of the last
        # beat of a visible triangle-view stands for its descriptor
        lookup = max(self.head + 1, self.loaded)
        reads = sorted(set(c for missing in corners.values() for c in missing))
        arrival = {corner: lookup + POSITION_CYCLES + rank for rank, corner in enumerate(reads)}
        loads = []
        for view in sorted(corners):
            lane = lane_of(view, self.lanes)
            for corner in corners[view] or [None]:
                load = lookup + 1 if corner is None else arrival[corner]
                if self.last[lane] is None:
                    issue = load + 1
                else:
                    load = max(load, self.last[lane] + 1)
                    issue = max(load + 1, self.last[lane] + SLOT_CYCLES)
                if self.start is None:
                    self.start = issue
                self.last[lane] = issue
                loads.append(load)
            if view in visible:
                if self.first[lane] is None:
                    self.first[lane] = self.last[lane]
                self.done.append((self.last[lane], lane))
        self.loaded = max(loads)
        self.head = lookup + max(1, len(reads)) + 1

    def port_bound(self):
        backlog = 0.0
        previous = None
        for issue in sorted(issue for issue, _ in self.done):
            if previous is not None:
                backlog = max(0.0, backlog - (issue - previous) / PORT_CYCLES)
            backlog += 1
            previous = issue
            if backlog > PORT_BACKLOG:
                return True
        return False

    def offsets(self):
        # the first and last descriptor of every lane, one slot after the issue of its last beat,
        # from the first issue of the case. zero for a lane without descriptors, and for every lane
        # when the plane cache sets the pace
        if not self.done or self.port_bound():
            return [0] * self.lanes, [0] * self.lanes
        last = [None] * self.lanes
        for issue, lane in self.done:
            last[lane] = issue
        first = [0 if issue is None else issue - self.start + SLOT_CYCLES for issue in self.first]
        paced = [0 if issue is None else issue - self.start + SLOT_CYCLES for issue in last]
        return first, paced


def tvc_misses(transactions, lanes, visible=None):
    # one (primitive, view, misses) record for every triangle-view issued to a lane. visible holds the
    # (primitive, view) pairs that give descriptors, all of them when it is None
    tags = TvcTags(lanes)
    timing = LaneTiming(lanes)
    config = Config()
    written = [False] * POSITIONS
    result = TvcResult(slots=[0] * lanes, histogram=[Counter() for _ in range(VIEWS)])
    number = 0
    for transaction in transactions:
        if transaction[0] == POSITION:
            index = transaction[1]
            written[index] = True
            tags.invalidate_index(index)
            continue
        data = transaction[1]
        if is_config(data):
            config.write((data >> 48) & 0xFF, data & 0xFFFFFFFF)
            view = invalidated_view((data >> 48) & 0xFF)
            if view is not None:
                tags.invalidate_view(view)
            timing.config()
            continue
        fields = primitive_fields(data)
        indices = fields["indices"]
        corners = {}
        views = dispatched_views(fields["view_mask"], config)
        for view in range(VIEWS):
            if not (views >> view) & 1:
                continue
            if dispatch_cull(indices, written) is not None:
                continue
            corners[view] = tags.lookup(view, indices)
            count = len(corners[view])
            result.misses.append((number, view, count))
            result.slots[lane_of(view, lanes)] += max(1, count)
            result.histogram[view][count] += 1
        if corners:
            timing.primitive(corners, {view for view in corners if visible is None or (number, view) in visible})
        else:
            timing.culled()
        number += 1
    result.first, result.paced = timing.offsets()
    return result


# stimulus files

def read_stim(path):
    transactions = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            value = int(line, 16)
            kind = value >> 196
            if kind == 0xF:
                break
            if kind == 1:
                transactions.append((POSITION, (value >> 128) & 0x7F, value & ((1 << 128) - 1)))
            elif kind == 2:
                transactions.append((PACKET, value & 0xFFFFFFFFFFFFFFFF))
            else:
                raise ValueError(f"{path}: unknown record kind {kind:x}")
    return transactions


def main(argv):
    transactions = read_stim(argv[1])
    result = run(transactions)
    tvc = {(number, view): misses for number, view, misses in tvc_misses(transactions, LANES).misses}
    visible = {(t.primitive, t.view): t for t in result.visible}
    for number, view, reason in result.trace:
        line = f"{number:5d} view {view} {reason:12s} misses {tvc.get((number, view), '-')}"
        if (number, view) in visible:
            triangle = visible[(number, view)]
            line += f" desc {triangle.descriptor:016x} words " + " ".join(f"{w:08x}" for w in triangle.words())
        print(line)


if __name__ == "__main__":
    import sys
    main(sys.argv)
