"""Bit-exact functional model of one Barbtail-DPU strip (the barbtail macro)."""

from collections import deque
from types import SimpleNamespace

STRIP_COLUMNS = 262
FIRST_OWNED = 3
LAST_OWNED = 258
OWNED_COLUMNS = 256
MAX_LABELS = 512
MAX_DEPTH = 32767
INTEGRAL_MASK = (1 << 21) - 1
RUN_LIMIT = 7

CLASS_INVALID = 0
CLASS_HORIZONTAL = 1
CLASS_VERTICAL = 2
CLASS_INTERMEDIATE = 3

PACKET_REGION_TABLE = 0
PACKET_PAIRS = 1
PACKET_LABEL_MAP = 2
PACKET_RESTART = 3
PACKET_POINT_STREAM = 4

RECORD_ROW = 1
RECORD_FIRST_ROW = 2
RECORD_RESTART = 3

INDEX_MASK = 63

ID_VALUE = 0xBA7B0001


# arithmetic primitives

def rnd(x, s):
    if s == 0:
        return x
    half = 1 << (s - 1)
    if x >= 0:
        return (x + half) >> s
    return -((-x + half) >> s)


def sat(x, n):
    low = -(1 << (n - 1))
    high = (1 << (n - 1)) - 1
    return min(max(x, low), high)


def usat(x, n):
    return min(max(x, 0), (1 << n) - 1)


def wrap(x, n):
    x &= (1 << n) - 1
    if x >> (n - 1):
        return x - (1 << n)
    return x


def bfp(values, n, rounding=rnd):
    low = -(1 << (n - 1))
    high = (1 << (n - 1)) - 1
    # no smaller shift can fit, so the search starts here
    shift = max(0, max(abs(v) for v in values).bit_length() - n)
    while True:
        scaled = [rounding(v, shift) for v in values]
        if min(scaled) >= low and max(scaled) <= high:
            return shift, scaled
        shift += 1


# register map

STAGED_REGISTERS = [
    ("CTRL", 0x004, 0x3, 0),
    ("FRAME_ROWS", 0x010, 0x7FF, 1024),
    ("CHAIN_ID", 0x014, 0x3, 0),
    ("DEPTH_NEAR", 0x018, 0x7FFF, 1500),
    ("DEPTH_FAR", 0x01C, 0x7FFF, 3000),
    ("DEPTH_STEP", 0x020, 0x7FFF, 50),
    ("SIN2_H", 0x024, 0xFFFF, 6258),
    ("COS2_V", 0x028, 0xFFFF, 6258),
    ("KU0", 0x02C, 0xFFFFFFFF, 0xFFBCEDCA),
    ("KU_HSTEP", 0x030, 0xFFFFFFFF, 16777),
    ("KV0", 0x034, 0xFFFFFFFF, 0xFEF9DC00),
    ("KV_HSTEP", 0x038, 0xFFFFFFFF, 16777),
] + [
    ("M%d%d" % (i, j), 0x040 + 4 * (3 * i + j), 0xFFFF, 16384 if i == j else 0)
    for i in range(3)
    for j in range(3)
]

REGISTER_ADDRESS = {name: address for name, address, _, _ in STAGED_REGISTERS}
REGISTER_MASK = {name: mask for name, _, mask, _ in STAGED_REGISTERS}
REGISTER_RESET = {name: reset for name, _, _, reset in STAGED_REGISTERS}
REGISTER_NAME = {address: name for name, address, _, _ in STAGED_REGISTERS}

ADDRESS_ID = 0x000
ADDRESS_COMMIT = 0x008
ADDRESS_STATUS = 0x00C
ADDRESS_FRAME_COUNT = 0x080
ADDRESS_LOST_LINKS = 0x084
ADDRESS_DROPPED_POINTS = 0x088
ADDRESS_EARLY_SOFS = 0x08C

CTRL_POINT_STREAM_EN = 0x1
CTRL_PAIR_EN = 0x2


class Config:
    """One register set as held by the core (field values as written, unsigned)."""

    def __init__(self, **fields):
        self.fields = dict(REGISTER_RESET)
        self.derived = {}
        for name, value in fields.items():
            self.set(name, value)

    def set(self, name, value):
        self.fields[name] = value & REGISTER_MASK[name]
        self.derived = {}

    def copy(self):
        other = Config()
        other.fields = dict(self.fields)
        return other

    def ku(self, h):
        key = ("ku", h)
        if key not in self.derived:
            self.derived[key] = operand(factor(self.ku0, self.ku_hstep, h))
        return self.derived[key]

    def kv(self, h):
        key = ("kv", h)
        if key not in self.derived:
            self.derived[key] = operand(factor(self.kv0, self.kv_hstep, h))
        return self.derived[key]

    @property
    def frame_rows(self):
        return min(max(self.fields["FRAME_ROWS"], 8), 1024)

    @property
    def chain_id(self):
        return self.fields["CHAIN_ID"]

    @property
    def point_stream(self):
        return bool(self.fields["CTRL"] & CTRL_POINT_STREAM_EN)

    @property
    def pair_enable(self):
        return bool(self.fields["CTRL"] & CTRL_PAIR_EN)

    @property
    def depth_near(self):
        return self.fields["DEPTH_NEAR"]

    @property
    def depth_far(self):
        return self.fields["DEPTH_FAR"]

    @property
    def depth_step(self):
        return self.fields["DEPTH_STEP"]

    @property
    def sin2_h(self):
        return self.fields["SIN2_H"]

    @property
    def cos2_v(self):
        return self.fields["COS2_V"]

    @property
    def ku0(self):
        return wrap(self.fields["KU0"], 32)

    @property
    def ku_hstep(self):
        return wrap(self.fields["KU_HSTEP"], 32)

    @property
    def kv0(self):
        return wrap(self.fields["KV0"], 32)

    @property
    def kv_hstep(self):
        return wrap(self.fields["KV_HSTEP"], 32)

    @property
    def matrix(self):
        if "matrix" not in self.derived:
            self.derived["matrix"] = [[wrap(self.fields["M%d%d" % (i, j)], 16) for j in range(3)] for i in range(3)]
        return self.derived["matrix"]


# integral image

def clamp_depth(raw):
    return min(raw, MAX_DEPTH)


def integral_image(depth):
    """I(x, y) at table[y + 1][x + 1]; the extra first row and column hold I(-1, y) = I(x, -1) = 0."""
    table = [[0] * (STRIP_COLUMNS + 1)]
    for row in depth:
        previous = table[-1]
        running = 0
        current = [0]
        for x in range(STRIP_COLUMNS):
            running += row[x]
            current.append((previous[x + 1] + running) & INTEGRAL_MASK)
        table.append(current)
    return table


def run_counts(depth):
    counts = []
    previous = [0] * STRIP_COLUMNS
    for row in depth:
        current = [0 if row[x] == 0 else min(previous[x] + 1, RUN_LIMIT) for x in range(STRIP_COLUMNS)]
        counts.append(current)
        previous = current
    return counts


def box_sum(table, x0, x1, y0, y1):
    low = table[y0 + 1]
    high = table[y1 + 1]
    return (high[x1 + 1] - high[x0 + 1] - low[x1 + 1] + low[x0 + 1]) & INTEGRAL_MASK


def own_depth(table, x, y):
    return box_sum(table, x - 1, x, y - 1, y)


# window

def half_size(d, config):
    if d < config.depth_near:
        return 3
    if d < config.depth_far:
        return 2
    return 1


def window_valid(counts, x, y, r):
    return all(counts[y + r][column] >= 2 * r + 1 for column in range(x - r, x + r + 1))


def box_sums(table, x, y, r):
    left = box_sum(table, x - r - 1, x - 1, y - r - 1, y + r)
    right = box_sum(table, x, x + r, y - r - 1, y + r)
    upper = box_sum(table, x - r - 1, x + r, y - r - 1, y - 1)
    lower = box_sum(table, x - r - 1, x + r, y, y + r)
    return left, right, upper, lower


def common_shift(sums, rounding=rnd):
    shift = max(0, max(sums).bit_length() - 17)
    while rounding(max(sums), shift) > 65535:
        shift += 1
    return shift, [rounding(v, shift) for v in sums]


# normal

def operand(k):
    return sat(rnd(k, 10), 17)


def factor(base, step, h):
    return wrap(base + h * step, 32)


def factors(config, x, y, r):
    return (config.ku(2 * x - r - 1), config.ku(2 * x), config.ku(2 * x + r + 1),
            config.kv(2 * y - r - 1), config.kv(2 * y), config.kv(2 * y + r + 1))


def tangents(scaled, k):
    left, right, upper, lower = scaled
    ku_left, ku_centre, ku_right, kv_upper, kv_centre, kv_lower = k
    horizontal = (right * ku_right - left * ku_left,
                  (right - left) * kv_centre,
                  (right - left) * 16384)
    vertical = ((lower - upper) * ku_centre,
                lower * kv_lower - upper * kv_upper,
                (lower - upper) * 16384)
    return horizontal, vertical


def cross(a, b):
    return (a[1] * b[2] - a[2] * b[1],
            a[2] * b[0] - a[0] * b[2],
            a[0] * b[1] - a[1] * b[0])


def normal(scaled, k, rounding=rnd):
    horizontal, vertical = tangents(scaled, k)
    _, horizontal = bfp(horizontal, 16, rounding)
    _, vertical = bfp(vertical, 16, rounding)
    _, n = bfp(cross(horizontal, vertical), 16, rounding)
    return tuple(n)


# classification and height

def rotate(matrix, n, rounding=rnd):
    return tuple(sat(rounding(sum(matrix[i][j] * n[j] for j in range(3)), 15), 16) for i in range(3))


def classify(w, config):
    qx = w[0] * w[0]
    qy = w[1] * w[1]
    qz = w[2] * w[2]
    norm = qx + qy + qz
    norm16 = rnd(norm, 16)
    if norm16 == 0:
        return CLASS_INVALID
    if norm - qy <= config.sin2_h * norm16:
        return CLASS_HORIZONTAL
    if qy <= config.cos2_v * norm16:
        return CLASS_VERTICAL
    return CLASS_INTERMEDIATE


def height(d, ku_centre, kv_centre, matrix):
    x = sat(rnd(d * ku_centre, 15), 16)
    y = sat(rnd(d * kv_centre, 15), 16)
    z = rnd(d, 1)
    return sat(rnd(matrix[1][0] * x + matrix[1][1] * y + matrix[1][2] * z, 14), 16)


class Point:
    __slots__ = ("x", "y", "depth", "radius", "sums", "shift", "scaled", "factors",
                 "normal", "rotated", "cls", "height")

    def __init__(self, x, y, depth):
        self.x = x
        self.y = y
        self.depth = depth
        self.radius = None
        self.sums = None
        self.shift = None
        self.scaled = None
        self.factors = None
        self.normal = None
        self.rotated = (0, 0, 0)
        self.cls = CLASS_INVALID
        self.height = 0

    @property
    def owned_index(self):
        return self.x - FIRST_OWNED

    def stream_value(self):
        value = self.cls << 48
        for i, component in enumerate(self.rotated):
            value |= (component & 0xFFFF) << (32 - 16 * i)
        return value


def evaluate_point(table, counts, x, y, rows, config, roundings=None):
    roundings = roundings or {}
    d = own_depth(table, x, y)
    point = Point(x, y, d)
    if d == 0:
        return point
    k_centre = factors(config, x, y, 0)
    point.height = height(d, k_centre[1], k_centre[4], config.matrix)
    if y < 3 or y > rows - 4:
        return point
    r = half_size(d, config)
    point.radius = r
    if not window_valid(counts, x, y, r):
        return point
    point.sums = box_sums(table, x, y, r)
    point.shift, point.scaled = common_shift(point.sums, roundings.get("shift", rnd))
    point.factors = factors(config, x, y, r)
    point.normal = normal(point.scaled, point.factors, roundings.get("bfp", rnd))
    if point.normal == (0, 0, 0):
        return point
    rotated = rotate(config.matrix, point.normal, roundings.get("rotate", rnd))
    point.cls = classify(rotated, config)
    if point.cls != CLASS_INVALID:
        point.rotated = rotated
    return point


def evaluate_frame(pixels, config):
    rows = config.frame_rows
    depth = [[clamp_depth(value) for value in row] for row in pixels]
    table = integral_image(depth)
    counts = run_counts(depth)
    return [[evaluate_point(table, counts, x, y, rows, config) for x in range(FIRST_OWNED, LAST_OWNED + 1)]
            for y in range(rows)]


# region growing

class Regions:
    """Union-find labels with the smallest label as root, and per-label statistics."""

    def __init__(self, depth_step):
        self.depth_step = depth_step
        self.parent = []
        self.stats = []
        self.dropped = 0

    def root(self, label):
        while self.parent[label] != label:
            label = self.parent[label]
        return label

    def qualifies(self, point, neighbour, label):
        return (label is not None and neighbour.cls == point.cls
                and abs(point.depth - neighbour.depth) <= self.depth_step)

    def assign(self, candidates):
        roots = sorted({self.root(label) for label in candidates})
        if not roots:
            if len(self.parent) == MAX_LABELS:
                self.dropped += 1
                return None
            label = len(self.parent)
            self.parent.append(label)
            self.stats.append(None)
            return label
        label = roots[0]
        for other in roots[1:]:
            self.parent[other] = label
        return label

    def account(self, label, point, row):
        o = point.owned_index
        record = self.stats[label]
        if record is None:
            self.stats[label] = [1, point.depth, o, o, row, row, point.height, point.cls]
            return
        record[0] += 1
        record[1] = min(record[1], point.depth)
        record[2] = min(record[2], o)
        record[3] = max(record[3], o)
        record[4] = min(record[4], row)
        record[5] = max(record[5], row)
        record[6] += point.height

    def resolve(self):
        roots = [self.root(label) for label in range(len(self.parent))]
        merged = {}
        for label, root in enumerate(roots):
            record = self.stats[label]
            if record is None:
                continue
            if root not in merged:
                merged[root] = list(record)
                continue
            total = merged[root]
            total[0] += record[0]
            total[1] = min(total[1], record[1])
            total[2] = min(total[2], record[2])
            total[3] = max(total[3], record[3])
            total[4] = min(total[4], record[4])
            total[5] = max(total[5], record[5])
            total[6] += record[6]
        return roots, merged


def grow_regions(points, depth_step):
    regions = Regions(depth_step)
    labels = [[None] * OWNED_COLUMNS for _ in points]
    for y, row in enumerate(points):
        for o, point in enumerate(row):
            if point.cls == CLASS_INVALID:
                continue
            candidates = []
            if y > 0 and regions.qualifies(point, points[y - 1][o], labels[y - 1][o]):
                candidates.append(labels[y - 1][o])
            if o > 0 and regions.qualifies(point, row[o - 1], labels[y][o - 1]):
                candidates.append(labels[y][o - 1])
            label = regions.assign(candidates)
            labels[y][o] = label
            if label is not None:
                regions.account(label, point, y)
    return labels, regions


# boundary link

def boundary_record(kind, point, label):
    if label is None:
        return kind << 22
    depth16 = min(rnd(point.depth, 4), 2047)
    return (kind << 22) | (label << 13) | (point.cls << 11) | depth16


def record_fields(record):
    return {
        "type": record >> 22,
        "label": (record >> 13) & 0x1FF,
        "class": (record >> 11) & 0x3,
        "depth16": record & 0x7FF,
    }


RESTART_RECORD = RECORD_RESTART << 22


def restart_record(count):
    """Restart record with the count of frames that the reset dropped before their first-row records left."""
    return RESTART_RECORD | (count & INDEX_MASK)


def earlier(index, reference):
    """Whether frame index comes before reference, modulo 64."""
    return (index - reference) & INDEX_MASK >= 32


LINK_IDLE = "idle"
LINK_WAIT_FIRST = "wait_first"
LINK_LIVE = "live"
LINK_DEAD = "dead"


def pair_word(own, west, row, depth_step):
    own_fields = record_fields(own)
    west_fields = record_fields(west)
    if own_fields["class"] == CLASS_INVALID or west_fields["class"] == CLASS_INVALID:
        return None
    if own_fields["class"] != west_fields["class"]:
        return None
    if 16 * abs(own_fields["depth16"] - west_fields["depth16"]) > depth_step:
        return None
    return own_fields["label"] | (west_fields["label"] << 9) | ((row & 0x3FF) << 18)


# packets

def header(kind, chain_id, frame, index, length):
    return (1 << 31) | (kind << 28) | (chain_id << 26) | ((frame & 63) << 20) | (index << 5) | length


def header_fields(word):
    return {
        "type": (word >> 28) & 0x7,
        "chain_id": (word >> 26) & 0x3,
        "frame": (word >> 20) & 0x3F,
        "index": (word >> 5) & 0x7FFF,
        "length": word & 0x1F,
    }


def restart_header():
    return header(PACKET_RESTART, 0, 0, 0, 0)


def split_packets(kind, chain_id, frame, payload, words_per_item, items_per_packet):
    packets = []
    step = words_per_item * items_per_packet
    for start in range(0, len(payload), step):
        words = payload[start:start + step]
        packets.append([header(kind, chain_id, frame, start // words_per_item, len(words))] + words)
    return packets


def point_stream_packets(points, chain_id, frame):
    packets = []
    for y, row in enumerate(points):
        for group in range(OWNED_COLUMNS // 8):
            words = [header(PACKET_POINT_STREAM, chain_id, frame, y * 32 + group, 16)]
            for point in row[8 * group:8 * group + 8]:
                value = point.stream_value()
                words.append(value >> 25)
                words.append(value & 0x1FFFFFF)
            packets.append(words)
    return packets


def label_map_words(roots):
    words = []
    for start in range(0, len(roots), 3):
        word = 0
        for k, root in enumerate(roots[start:start + 3]):
            word |= root << (9 * k)
        words.append(word)
    return words


def region_record(label, record):
    count, min_depth, umin, umax, vmin, vmax, height_sum, cls = record
    value = label
    value |= cls << 9
    value |= (count & 0x3FFFF) << 11
    value |= (min_depth & 0x7FFF) << 29
    value |= umin << 44
    value |= umax << 52
    value |= (vmin & 0x3FF) << 60
    value |= (vmax & 0x3FF) << 70
    value |= (height_sum & ((1 << 36) - 1)) << 80
    return [(value >> (31 * j)) & 0x7FFFFFFF for j in range(4)]


# one strip across frames

class Barbtail:
    """Core, register file and chain ports of one macro, frame by frame."""

    def __init__(self):
        self.staged = Config()
        self.committed = Config()
        self.frame_number = 0
        self.frame_count = 0
        self.lost_links = 0
        self.dropped_points = 0
        self.early_sofs = 0
        self.labels_exhausted = False
        self.early_sof_seen = False
        self.link_lost = False
        self.link_state = LINK_IDLE
        self.west_row = 0
        self.west_records = deque()
        self.frame_index = 0
        self.link_index = 0
        self.west_index = 0
        self.frames = []
        self.east_bnd = [RESTART_RECORD]
        self.local_packets = [[restart_header()]]

    # register file

    def write(self, address, data):
        if address == ADDRESS_COMMIT:
            self.committed = self.staged.copy()
        elif address in REGISTER_NAME:
            self.staged.set(REGISTER_NAME[address], data)

    def read(self, address):
        if address == ADDRESS_ID:
            return ID_VALUE
        if address == ADDRESS_COMMIT:
            return 0
        if address == ADDRESS_STATUS:
            return (1 | (self.labels_exhausted << 1) | (self.early_sof_seen << 2)
                    | (self.link_lost << 3))
        if address == ADDRESS_FRAME_COUNT:
            return min(self.frame_count, 0xFFFF)
        if address == ADDRESS_LOST_LINKS:
            return min(self.lost_links, 0xFFFF)
        if address == ADDRESS_DROPPED_POINTS:
            return min(self.dropped_points, 0xFFFFF)
        if address == ADDRESS_EARLY_SOFS:
            return min(self.early_sofs, 0xFFFF)
        if address in REGISTER_NAME:
            return self.staged.fields[REGISTER_NAME[address]]
        return 0

    def fabric_reset(self):
        self.staged = Config()
        self.labels_exhausted = False
        self.early_sof_seen = False
        self.link_lost = False

    # boundary link, west side

    def offer_west_records(self, records):
        self.west_records.extend(records)

    def next_west_record(self):
        return self.west_records[0] if self.west_records else None

    def restart_ends_pairing(self):
        # a restart ahead of the first frame is the power-up one of the west, which came between frames
        return self.link_state == LINK_LIVE or (self.link_state == LINK_WAIT_FIRST and self.frames)

    def lose_link(self, fifo):
        self.link_state = LINK_DEAD
        self.lost_links += 1
        self.link_lost = True
        fifo.clear()

    def take_restart(self, record):
        self.west_index = (self.west_index + (record & INDEX_MASK)) & INDEX_MASK

    def begin_link(self, config):
        """Link state at the grower's frame start; a frame that the west has dropped or passed begins dead."""
        self.link_state = LINK_WAIT_FIRST
        if earlier(self.link_index, self.west_index):
            self.link_state = LINK_DEAD
            if config.pair_enable:
                self.lost_links += 1
                self.link_lost = True

    def drain_link(self, fifo, pairs, config):
        """Takes west records while the link can use them, under the PAIR_EN of the running frame."""
        pair_enable = config.pair_enable
        while True:
            record = self.next_west_record()
            if record is None:
                return
            kind = record >> 22
            if kind == RECORD_FIRST_ROW:
                index = self.west_index
                stale = earlier(index, self.link_index) or (
                    self.link_state == LINK_DEAD and index == self.link_index)
                if not stale and (self.link_state != LINK_WAIT_FIRST or index != self.link_index
                                 or (pair_enable and not fifo)):
                    return
                self.west_records.popleft()
                self.west_index = (index + 1) & INDEX_MASK
                if stale:
                    continue
                self.link_state = LINK_LIVE
                self.west_row = 0
            elif kind == RECORD_ROW and self.link_state == LINK_LIVE and pair_enable:
                if not fifo:
                    return
                self.west_records.popleft()
                self.west_row += 1
            else:
                self.west_records.popleft()
                if kind == RECORD_RESTART:
                    self.take_restart(record)
                    if pair_enable and self.restart_ends_pairing():
                        self.lose_link(fifo)
                continue
            if not pair_enable:
                continue
            row, own = fifo.popleft()
            if row != self.west_row:
                raise RuntimeError("west row %d met own row %d" % (self.west_row, row))
            word = pair_word(own, record, row, config.depth_step)
            if word is not None:
                pairs.append(word)

    def pair_frame(self, own_records, config):
        pairs = []
        fifo = deque()
        self.begin_link(config)
        for row, own in enumerate(own_records):
            if config.pair_enable and self.link_state != LINK_DEAD:
                fifo.append((row, own))
            self.drain_link(fifo, pairs, config)
        if self.link_state == LINK_LIVE and fifo:
            raise RuntimeError("west and own rows of frame %d do not match" % self.frame_number)
        self.link_state = LINK_IDLE
        return pairs

    # frames

    def run_frame(self, pixels, cut=None):
        config = self.committed.copy()
        rows = config.frame_rows
        if len(pixels) != rows * STRIP_COLUMNS:
            raise ValueError("frame holds %d pixels, expected %d" % (len(pixels), rows * STRIP_COLUMNS))
        if cut is not None:
            pixels = list(pixels[:cut]) + [0] * (len(pixels) - cut)
            self.early_sofs += 1
            self.early_sof_seen = True
        grid = [pixels[y * STRIP_COLUMNS:(y + 1) * STRIP_COLUMNS] for y in range(rows)]
        points = evaluate_frame(grid, config)
        labels, regions = grow_regions(points, config.depth_step)
        roots, merged = regions.resolve()
        if regions.dropped:
            self.labels_exhausted = True
            self.dropped_points += regions.dropped

        frame = SimpleNamespace(number=self.frame_number, config=config, points=points, labels=labels,
                                regions=regions, roots=roots, merged=merged)

        frame.east_records = []
        frame.own_records = []
        for y in range(rows):
            kind = RECORD_FIRST_ROW if y == 0 else RECORD_ROW
            frame.east_records.append(boundary_record(kind, points[y][-1], labels[y][-1]))
            frame.own_records.append(boundary_record(kind, points[y][0], labels[y][0]))
        frame.index = self.frame_index
        self.link_index = self.frame_index
        self.frame_index = (self.frame_index + 1) & INDEX_MASK
        frame.pairs = self.pair_frame(frame.own_records, config)

        chain_id = config.chain_id
        number = self.frame_number & 63
        frame.packets = {}
        frame.packets[PACKET_PAIRS] = split_packets(PACKET_PAIRS, chain_id, number, frame.pairs, 1, 16)
        frame.packets[PACKET_LABEL_MAP] = split_packets(
            PACKET_LABEL_MAP, chain_id, number, label_map_words(roots), 1, 16)
        table = []
        for label in sorted(merged):
            table.extend(region_record(label, merged[label]))
        frame.packets[PACKET_REGION_TABLE] = split_packets(PACKET_REGION_TABLE, chain_id, number, table, 4, 4)
        frame.packets[PACKET_POINT_STREAM] = (
            point_stream_packets(points, chain_id, number) if config.point_stream else [])

        self.east_bnd.extend(frame.east_records)
        for kind in (PACKET_PAIRS, PACKET_LABEL_MAP, PACKET_REGION_TABLE, PACKET_POINT_STREAM):
            self.local_packets.extend(frame.packets[kind])
        self.frames.append(frame)
        self.frame_number += 1
        self.frame_count += 1
        return frame


def pass_through(words):
    """West words as they leave east: stray payload dropped, a header closes a packet short."""
    forwarded = []
    due = None
    for word in words:
        if word >> 31:
            forwarded.append(word)
            due = word & 0x1F
        elif due:
            forwarded.append(word)
            due -= 1
    return forwarded


def packet_tags(words):
    """(chain id, type) of every word of a chain stream, taken from its packet header."""
    tags = []
    current = None
    for word in words:
        if word >> 31:
            fields = header_fields(word)
            current = (fields["chain_id"], fields["type"])
        if current is None:
            raise ValueError("payload word before any header")
        tags.append(current)
    return tags
