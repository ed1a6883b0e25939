# ------------------------------------------------------------------------------
# vsu_model.py  Reference model of the slide and segment-shift unit
# ------------------------------------------------------------------------------
"""Register groups are held as 64-bit words by beat and lane, the form in
which the lanes present and take them."""

from dataclasses import dataclass
import random

# ------------------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------------------
LANES_PER_TILE = 8
TILES = 8
VLEN = 16384


def lanes(lpt=LANES_PER_TILE):
    return TILES * lpt


def words_per_register(lpt=LANES_PER_TILE):
    return VLEN // (64 * lanes(lpt))


N = lanes()
W = words_per_register()

SLIDE_UP = 0
SLIDE_DOWN = 1
SEGMENT_UP = 2
SEGMENT_DOWN = 3

MAX_PASSES_IN_FLIGHT = 8
CREDIT_DELAY_MAX = 8
LATENCY_MAX = 14


# ------------------------------------------------------------------------------
# Operation descriptor
# ------------------------------------------------------------------------------
@dataclass
class Operation:
    op: int
    sew: int          # issue_sew encoding, SEW = 8 << sew
    lmul: int         # issue_lmul encoding, m = 1 << lmul
    seg: int = 1      # issue_seg encoding, G = 1 << seg
    offset: int = 0   # k
    vstart: int = 0
    vl: int = 0
    vd: int = 0

    @property
    def element_bytes(self):
        return 1 << self.sew

    @property
    def m(self):
        return 1 << self.lmul

    @property
    def vlmax(self):
        return self.m * VLEN // (8 << self.sew)

    @property
    def segment(self):
        return 1 << self.seg

    @property
    def is_segment(self):
        return self.op in (SEGMENT_UP, SEGMENT_DOWN)

    @property
    def is_up(self):
        return self.op in (SLIDE_UP, SEGMENT_UP)

    def illegal(self):
        if self.vl > self.vlmax:
            return True
        if self.is_segment and self.seg in (0, 7):
            return True
        return self.vd % self.m != 0

    def beats(self):
        return 0 if self.illegal() else self.m * W

    def passes(self):
        return 1 if self.illegal() else self.m

    def clipped_offset(self):
        return min(self.offset, self.vlmax)

    # split of a slide, k' = a*N + s and B = a*SEW/8 = 8q + r
    def split(self):
        if self.is_segment:
            return 0, self.offset % N, 0, 0
        k = self.clipped_offset()
        a, s = divmod(k, N)
        q, r = divmod(a * self.element_bytes, 8)
        if self.offset >= self.vlmax:
            q = self.m * W
        return a, s, q, r

    def word_shift(self):
        return self.split()[2]

    def slots(self):
        if self.illegal():
            return 0
        return self.beats() + self.word_shift() + int(self.has_lead_lanes())

    def lane_shift(self):
        return self.split()[1]

    def distance(self):
        s = self.lane_shift()
        return min(s, N - s)

    def eastbound(self):
        s = self.lane_shift()
        short = s <= N - s
        return short if self.is_up else not short

    def spacing(self, lpt=LANES_PER_TILE):
        return spacing_for_distance(self.distance(), lpt)

    def has_lead_lanes(self, lpt=LANES_PER_TILE):
        """In a far slide up with r + SEW/8 = 8 the carry lanes take every
        byte of each word from the source word before the one that the other
        lanes need. They are presented one launch earlier, which costs the
        operation one more slot."""
        if self.illegal() or self.op != SLIDE_UP:
            return False
        _, _, q, r = self.split()
        if hops_for_distance(self.distance(), lpt) < 2 or q >= self.m * W:
            return False
        return r + self.element_bytes == 8

    def lead_lanes(self):
        """Destination lanes that lead, as a list of booleans."""
        s = self.lane_shift()
        return [self.has_lead_lanes() and lane < s for lane in range(N)]

    def register_cycles(self):
        """Cycles a register in a stream of equal operations, one beat
        spacing a slot."""
        return self.slots() * self.spacing() / self.m


def hops_for_distance(d, lpt=LANES_PER_TILE):
    return -(-d // lpt)


def spacing_for_distance(d, lpt=LANES_PER_TILE):
    h = hops_for_distance(d, lpt)
    return 1 if h <= 1 else h + 1


# ------------------------------------------------------------------------------
# Element semantics
# ------------------------------------------------------------------------------
def source_element(o, i):
    """Source element index of destination element i, None for a vacated
    element that keeps its value, or -1 for one that is written with zero."""
    vlmax = o.vlmax
    if o.op == SLIDE_UP:
        k = o.clipped_offset()
        return i - k if i >= k else None
    if o.op == SLIDE_DOWN:
        k = o.clipped_offset()
        return i + k if i + k < vlmax else -1
    g = o.segment
    if o.op == SEGMENT_UP:
        return i - o.offset if i % g >= o.offset else None
    return i + o.offset if i % g + o.offset < g else -1


def element_place(o, i):
    """Lane and stream byte offset of element i."""
    return i % N, (i // N) * o.element_bytes


def execute(o, source):
    """Destination beats of a legal operation.

    source[beat][lane] holds 64-bit words. The result is a list of beats,
    each a list per lane of (data, byte_enable)."""
    beats = o.beats()
    esize = o.element_bytes
    data = [[bytearray(8) for _ in range(N)] for _ in range(beats)]
    enable = [[0] * N for _ in range(beats)]
    if beats == 0:
        return []

    def src_byte(lane, offset):
        return (source[offset // 8][lane] >> (8 * (offset % 8))) & 0xFF

    for i in range(o.vlmax):
        if i < o.vstart or i >= o.vl:
            continue
        j = source_element(o, i)
        if j is None:
            continue
        lane, offset = element_place(o, i)
        for b in range(esize):
            byte = 0
            if j >= 0:
                src_lane, src_offset = element_place(o, j)
                byte = src_byte(src_lane, src_offset + b)
            beat, pos = divmod(offset + b, 8)
            data[beat][lane][pos] = byte
            enable[beat][lane] |= 1 << pos
    return [[(int.from_bytes(data[t][l], "little"), enable[t][l])
             for l in range(N)] for t in range(beats)]


def dependencies(o):
    """Latest source word that supplies a byte of each destination word, or
    -1 when none does. Masking by vstart and vl is ignored."""
    beats = o.beats()
    dep = [[-1] * N for _ in range(beats)]
    esize = o.element_bytes
    for i in range(o.vlmax):
        j = source_element(o, i)
        if j is None or j < 0:
            continue
        lane, offset = element_place(o, i)
        _, src_offset = element_place(o, j)
        for b in range(esize):
            beat = (offset + b) // 8
            dep[beat][lane] = max(dep[beat][lane], (src_offset + b) // 8)
    return dep


def credits(o):
    """(vd, last, error) for each pass, in order."""
    if o.illegal():
        return [(o.vd, 1, 1)]
    return [(o.vd + p, int(p == o.m - 1), 0) for p in range(o.m)]


def random_source(o, rng):
    return [[rng.getrandbits(64) for _ in range(N)] for _ in range(o.beats())]


# ------------------------------------------------------------------------------
# Register map
# ------------------------------------------------------------------------------
ID_VALUE = 0x5653_0000 + (LANES_PER_TILE << 8) + N

REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_ERROR = 0x00C
REG_OP_COUNT = 0x010
REG_CREDIT_COUNT = 0x014

OKAY = 0
ERROR = 1


class Registers:
    """AHB-Lite register map as seen from the bus."""

    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.issue_enable = 1
        self.illegal = 0
        self.lane_sync = 0
        self.op_count = 0
        self.credit_count = 0
        self.passes = 0
        self.core_in_reset = False

    # core events
    def accept(self, o):
        self.op_count = (self.op_count + 1) & 0xFFFFFFFF
        self.passes += o.passes()
        if o.illegal():
            self.illegal = 1

    def credit(self):
        self.credit_count = (self.credit_count + 1) & 0xFFFFFFFF
        self.passes -= 1

    def status(self):
        return int(self.passes > 0) | (self.passes << 8) | (self.issue_enable << 16)

    def access(self, address, write, size=2, wdata=0):
        """Returns (response, read data, wait states allowed)."""
        address &= 0xFFF
        if size != 2:
            return ERROR, 0, False
        if address == REG_ID:
            return OKAY, ID_VALUE, False
        if address not in (REG_CTRL, REG_STATUS, REG_ERROR, REG_OP_COUNT,
                           REG_CREDIT_COUNT):
            return OKAY, 0, False
        if self.core_in_reset:
            return ERROR, 0, True
        value = {REG_CTRL: self.issue_enable,
                 REG_STATUS: self.status(),
                 REG_ERROR: self.illegal | (self.lane_sync << 1),
                 REG_OP_COUNT: self.op_count,
                 REG_CREDIT_COUNT: self.credit_count}[address]
        if write:
            if address == REG_CTRL:
                self.issue_enable = wdata & 1
            elif address == REG_ERROR:
                self.illegal &= ~wdata & 1
                self.lane_sync &= ~(wdata >> 1) & 1
            elif address == REG_OP_COUNT:
                self.op_count = 0
            elif address == REG_CREDIT_COUNT:
                self.credit_count = 0
            return OKAY, 0, True
        return OKAY, value, True


def random_operation(rng, legal=True):
    """A random operation, legal unless asked otherwise."""
    op = rng.randrange(4)
    sew = rng.randrange(4)
    lmul = rng.randrange(4)
    o = Operation(op, sew, lmul, seg=rng.randint(1, 6))
    o.offset = rng.choice([rng.randrange(8), rng.randrange(64),
                           rng.randrange(o.vlmax + 2)])
    o.vl = rng.choice([o.vlmax, rng.randrange(o.vlmax + 1)])
    o.vstart = rng.choice([0, 0, rng.randrange(o.vl + 1)])
    o.vd = rng.randrange(32 // o.m) * o.m
    if not legal:
        o.vl = o.vlmax + 1
    return o
