from dataclasses import dataclass, field

# LAYOUTS AND STATUS
P, X, T = 0, 1, 2
RESERVED_LAYOUT = 3

CONVERTED = 0
NO_TRAFFIC = 1
FIT_FAILED = 2
REJECTED = 3

DEPTH_MAX = 0xFFFFFF
WORD_MASK = 0xFFFFFFFF
SECTOR_MASK = (1 << 256) - 1
GRADIENT_MIN = -(1 << 31)
GRADIENT_MAX = (1 << 31) - 1
C0_MAX = (1 << 32) - 1
PLANES = 4
ROUNDING = 0x80


# PIXELS AND WORDS

def pixel(x, y):
    return 8 * y + x


def morton(x, y):
    index = 0
    for bit in range(3):
        index |= ((x >> bit) & 1) << (2 * bit)
        index |= ((y >> bit) & 1) << (2 * bit + 1)
    return index


MORTON = [morton(i % 8, i // 8) for i in range(64)]


def words_to_beats(words):
    beats = [0] * (len(words) // 8)
    for w, word in enumerate(words):
        beats[w // 8] |= (word & WORD_MASK) << (32 * (w % 8))
    return beats


def beats_to_words(beats):
    return [(beats[w // 8] >> (32 * (w % 8))) & WORD_MASK for w in range(8 * len(beats))]


def stencil_to_beats(stencils):
    beats = [0, 0]
    for i, value in enumerate(stencils):
        beats[i // 32] |= (value & 0xFF) << (8 * (i % 32))
    return beats


def beats_to_stencil(beats):
    return [(beats[i // 32] >> (8 * (i % 32))) & 0xFF for i in range(64)]


# EXPANDED AND TEXTURE

def x_pack(depths, stencils):
    words = [0] * 64
    for i in range(64):
        words[MORTON[i]] = (stencils[i] << 24) | depths[i]
    return words_to_beats(words)


def x_unpack(beats):
    words = beats_to_words(beats)
    depths = [words[MORTON[i]] & DEPTH_MAX for i in range(64)]
    stencils = [words[MORTON[i]] >> 24 for i in range(64)]
    return depths, stencils


def t_pack(depths):
    return words_to_beats(list(depths))


def t_unpack(beats):
    # bits 31:24 of a texture word are ignored on read
    return [word & DEPTH_MAX for word in beats_to_words(beats)]


# PLANE RECORD

def to_signed(value, bits=32):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass(frozen=True)
class Plane:
    c0: int = 0
    gx: int = 0
    gy: int = 0

    def value(self, x, y):
        total = self.c0 + x * self.gx + y * self.gy + ROUNDING
        return min(max(total >> 8, 0), DEPTH_MAX)


ZERO_PLANE = Plane()


def encode_record(planes, selectors):
    planes = list(planes) + [ZERO_PLANE] * (PLANES - len(planes))
    record = 0
    for p, plane in enumerate(planes):
        record |= (plane.c0 & WORD_MASK) << (96 * p)
        record |= (plane.gx & WORD_MASK) << (96 * p + 32)
        record |= (plane.gy & WORD_MASK) << (96 * p + 64)
    for i, selector in enumerate(selectors):
        record |= (selector & 3) << (384 + 2 * i)
    return record


def decode_record(record):
    planes = []
    for p in range(PLANES):
        planes.append(Plane(
            (record >> (96 * p)) & WORD_MASK,
            to_signed(record >> (96 * p + 32)),
            to_signed(record >> (96 * p + 64)),
        ))
    selectors = [(record >> (384 + 2 * i)) & 3 for i in range(64)]
    return planes, selectors


def record_to_beats(record):
    return [record & SECTOR_MASK, record >> 256]


def beats_to_record(beats):
    return beats[0] | (beats[1] << 256)


def record_depths(record):
    planes, selectors = decode_record(record)
    return [planes[selectors[i]].value(i % 8, i // 8) for i in range(64)]


# RE-FIT

def divide_round(numerator, divisor):
    quotient, remainder = divmod(abs(numerator), abs(divisor))
    if 2 * remainder >= abs(divisor):
        quotient += 1
    if (numerator < 0) != (divisor < 0):
        quotient = -quotient
    return quotient


def far_end(seed, end_uncovered):
    if end_uncovered:
        return 7
    return 7 if seed <= 3 else 0


@dataclass
class Fit:
    planes: list
    selectors: list
    iterations: int
    failure: str = None     # "gradient", "c0" or "coverage"
    seeds: list = field(default_factory=list)

    @property
    def success(self):
        return self.failure is None

    @property
    def record(self):
        return encode_record(self.planes, self.selectors)


def derive_plane(depths, covered, seed):
    sx, sy = seed % 8, seed // 8
    fx = far_end(sx, not covered[pixel(7, sy)] and sx != 7)
    fy = far_end(sy, not covered[pixel(sx, 7)] and sy != 7)
    dx = fx - sx
    dy = fy - sy
    gx = divide_round((depths[pixel(fx, sy)] - depths[seed]) * 256, dx)
    gy = divide_round((depths[pixel(sx, fy)] - depths[seed]) * 256, dy)
    c0 = depths[seed] * 256 - gx * sx - gy * sy
    return c0, gx, gy


def fit(depths):
    covered = [False] * 64
    selectors = [0] * 64
    planes = []
    seeds = []

    while len(planes) < PLANES and not all(covered):
        seed = covered.index(False)
        seeds.append(seed)
        c0, gx, gy = derive_plane(depths, covered, seed)

        if not (GRADIENT_MIN <= gx <= GRADIENT_MAX and GRADIENT_MIN <= gy <= GRADIENT_MAX):
            return Fit([ZERO_PLANE] * PLANES, [0] * 64, len(seeds), "gradient", seeds)
        if not 0 <= c0 <= C0_MAX:
            return Fit([ZERO_PLANE] * PLANES, [0] * 64, len(seeds), "c0", seeds)

        plane = Plane(c0, gx, gy)
        for i in range(64):
            if not covered[i] and plane.value(i % 8, i // 8) == depths[i]:
                covered[i] = True
                selectors[i] = len(planes)
        planes.append(plane)

    iterations = len(planes)
    planes += [ZERO_PLANE] * (PLANES - len(planes))
    if not all(covered):
        return Fit(planes, selectors, iterations, "coverage", seeds)
    return Fit(planes, selectors, iterations, None, seeds)


# DESCRIPTORS AND COMPLETIONS

@dataclass(frozen=True)
class Descriptor:
    source: int
    destination: int
    surface: int
    tile: int
    tag: int = 0

    def encode(self):
        return ((self.source & 3)
                | (self.destination & 3) << 2
                | (self.surface & 3) << 4
                | (self.tile & 0xFFFFFF) << 8
                | (self.tag & 0xFFF) << 32)

    @classmethod
    def decode(cls, word):
        return cls(word & 3, (word >> 2) & 3, (word >> 4) & 3,
                   (word >> 8) & 0xFFFFFF, (word >> 32) & 0xFFF)


def encode_completion(tag, layout, status):
    return (tag & 0xFFF) | (layout & 3) << 12 | (status & 3) << 14


def decode_completion(word):
    return word & 0xFFF, (word >> 12) & 3, (word >> 14) & 3


# ADDRESSES

def depth_sector(depth_base, tile, beat=0):
    return ((depth_base + tile) % (1 << 33)) * 8 + beat


def stencil_sector(stencil_base, tile, beat=0):
    return (((stencil_base + tile) % (1 << 35)) * 2 + beat) % (1 << 36)


# STREAM

@dataclass(frozen=True)
class Request:
    write: bool
    sector: int
    beats: int

    def encode(self):
        return int(self.write) << 39 | (self.beats - 1) << 36 | self.sector


@dataclass
class Outcome:
    completion: int
    status: int
    layout: int
    source: int
    iterations: int = 0
    fit: Fit = None
    requests: list = field(default_factory=list)


class Stream:
    # Every descriptor takes its source from the last completion for its
    # tile. The block does so only while the older descriptor is in flight,
    # and the case streams are built so that both agree.
    def __init__(self, memory=None, table=None):
        self.memory = {} if memory is None else memory
        self.table = [(0, 0)] * 4 if table is None else list(table)
        self.layouts = {}

    def load_table(self, table):
        self.table = list(table)
        self.layouts.clear()

    def read(self, sector, count):
        return [self.memory.get(sector + beat, 0) for beat in range(count)]

    def write(self, sector, beats):
        for beat, value in enumerate(beats):
            self.memory[sector + beat] = value & SECTOR_MASK

    def run(self, descriptor):
        depth_base, stencil_base = self.table[descriptor.surface]
        depth = depth_sector(depth_base, descriptor.tile)
        stencil = stencil_sector(stencil_base, descriptor.tile)
        key = (descriptor.surface, descriptor.tile)
        destination = descriptor.destination

        # rejected
        if RESERVED_LAYOUT in (descriptor.source, destination):
            return Outcome(encode_completion(descriptor.tag, descriptor.source, REJECTED),
                           REJECTED, descriptor.source, descriptor.source)

        source = self.layouts.get(key, descriptor.source)

        # no-op
        if source == destination:
            self.layouts[key] = source
            return Outcome(encode_completion(descriptor.tag, source, NO_TRAFFIC),
                           NO_TRAFFIC, source, source)

        requests = []
        outcome = Outcome(0, CONVERTED, destination, source, requests=requests)

        def read(sector, count):
            requests.append(Request(False, sector, count))
            return self.read(sector, count)

        def write(sector, beats):
            requests.append(Request(True, sector, len(beats)))
            self.write(sector, beats)

        # reads
        if source == P:
            record = beats_to_record(read(depth, 2))
            depths = record_depths(record)
            if destination == X:
                stencils = beats_to_stencil(read(stencil, 2))
        elif source == X:
            depths, stencils = x_unpack(read(depth, 8))
        else:
            depths = t_unpack(read(depth, 8))
            if destination == X:
                stencils = beats_to_stencil(read(stencil, 2))

        # writes
        if destination == X:
            write(depth, x_pack(depths, stencils))
        elif destination == T:
            write(depth, t_pack(depths))
            if source == X:
                write(stencil, stencil_to_beats(stencils))
        else:
            outcome.fit = fit(depths)
            outcome.iterations = outcome.fit.iterations
            if outcome.fit.success:
                write(depth, record_to_beats(outcome.fit.record))
                if source == X:
                    write(stencil, stencil_to_beats(stencils))
            else:
                outcome.status = FIT_FAILED
                outcome.layout = source

        outcome.completion = encode_completion(descriptor.tag, outcome.layout, outcome.status)
        self.layouts[key] = outcome.layout
        return outcome


def run_stream(memory, table, descriptors):
    stream = Stream(memory, table)
    return [stream.run(descriptor) for descriptor in descriptors]
