# Rosebay-VRC reference model

from dataclasses import dataclass, field

T_INF = 0xFFFFFF
INACTIVE = 0x1FFFFFF
EMPTY = 0xFF
MAX_SLOTS = 255
MAP_BEATS = 128
PIXELS = 1024
DEPTH_BEATS = 128
RESULT_BEATS = 256

FILL_SHORT = 1
FILL_LONG = 2
FILL_ODD = 4
DEPTH_SHORT = 8
DEPTH_LONG = 16

REASON_HIT = 0
REASON_EXIT = 1
REASON_LIMIT = 2
REASON_FAR = 3

SKIP = "skip"
LOOKUP = "lookup"
SAMPLE = "sample"
OUTSIDE = "outside"


class UndefinedRead(Exception):
    pass


def sat(value):
    return T_INF if value > T_INF else value


# Ray word

@dataclass
class Ray:
    pixel: int
    origin: tuple
    sign: tuple
    magnitude: tuple


def pack_ray(pixel, origin, sign, magnitude):
    word = pixel & 0x3FF
    for axis in range(3):
        word |= (origin[axis] & 0x1FFF) << (10 + 13 * axis)
    for axis in range(3):
        field_value = ((sign[axis] & 1) << 25) | (magnitude[axis] & INACTIVE)
        word |= field_value << (49 + 26 * axis)
    return word


def unpack_ray(word):
    pixel = word & 0x3FF
    origin = tuple((word >> (10 + 13 * axis)) & 0x1FFF for axis in range(3))
    sign = tuple((word >> (74 + 26 * axis)) & 1 for axis in range(3))
    magnitude = tuple((word >> (49 + 26 * axis)) & INACTIVE for axis in range(3))
    return Ray(pixel, origin, sign, magnitude)


# Memory mapping

def brick_index(bx, by, bz):
    return (bz << 8) | (by << 4) | bx


def brick_coords(index):
    return index & 15, (index >> 4) & 15, (index >> 8) & 15


def map_location(bx, by, bz):
    macro = (bx ^ by ^ bz) & 3
    address = (bz << 4) | by
    byte = bx >> 2
    return macro, address, byte


def slot_hash(slot):
    return (slot & 7) ^ ((slot >> 3) & 7) ^ ((slot >> 6) & 3)


def subcube(lx, ly, lz):
    return ((lz >> 1) << 2) | ((ly >> 1) << 1) | (lx >> 1)


def bank_location(slot, lx, ly, lz):
    bank = subcube(lx, ly, lz) ^ slot_hash(slot)
    byte = ((lz & 1) << 2) | ((ly & 1) << 1) | (lx & 1)
    return bank, slot, byte


def voxel_offset(lx, ly, lz):
    return (lz << 4) | (ly << 2) | lx


# Decoded volume of one tile

@dataclass
class Volume:
    brick_map: list
    bricks: dict
    occ8: list
    occ16: list
    errors: int = 0
    slots_loaded: int = 0
    beats_taken: int = 0


def build_occupancy(brick_map, cleared):
    occ8 = [0] * 512
    occ16 = [0] * 64
    if cleared:
        return occ8, occ16
    for index, entry in enumerate(brick_map):
        if entry is None or entry == EMPTY:
            continue
        bx, by, bz = brick_coords(index)
        occ8[((bz >> 1) << 6) | ((by >> 1) << 3) | (bx >> 1)] = 1
        occ16[((bz >> 2) << 4) | ((by >> 2) << 2) | (bx >> 2)] = 1
    return occ8, occ16


def load_fill(beats):
    brick_map = [None] * 4096
    bricks = {}
    errors = 0
    slots = 0
    taken = 0

    for number, (last, data) in enumerate(beats):
        taken = number + 1

        # map beats
        if number < MAP_BEATS:
            for entry in range(32):
                brick_map[32 * number + entry] = (data >> (8 * entry)) & 0xFF
            if last and number < MAP_BEATS - 1:
                errors |= FILL_SHORT
            if last:
                break
            continue

        # brick beats; a beat past slot 254 is dropped and judged for FILL_LONG only
        slot, half = divmod(number - MAP_BEATS, 2)
        if slot >= MAX_SLOTS:
            errors |= FILL_LONG
            if last:
                break
            continue
        densities = bricks.setdefault(slot, [None] * 64)
        for byte in range(32):
            lx, ly, lz = byte & 3, (byte >> 2) & 3, (half << 1) | (byte >> 4)
            densities[voxel_offset(lx, ly, lz)] = (data >> (8 * byte)) & 0xFF
        slots = slot + 1
        if last and half == 0:
            errors |= FILL_ODD
        if last:
            break

    occ8, occ16 = build_occupancy(brick_map, errors & FILL_SHORT)
    return Volume(brick_map, bricks, occ8, occ16, errors, slots, taken)


def macro_images(volume):
    banks = [[None] * 256 for _ in range(8)]
    maps = [[None] * 256 for _ in range(4)]

    # map words
    for index, entry in enumerate(volume.brick_map):
        if entry is None:
            continue
        macro, address, byte = map_location(*brick_coords(index))
        word = maps[macro][address] or 0
        maps[macro][address] = word | (entry << (8 * byte))

    # bank words, one sub-cube each
    for slot, densities in volume.bricks.items():
        for lz in range(4):
            for ly in range(4):
                for lx in range(4):
                    value = densities[voxel_offset(lx, ly, lz)]
                    if value is None:
                        continue
                    bank, address, byte = bank_location(slot, lx, ly, lz)
                    word = banks[bank][address] or 0
                    banks[bank][address] = word | (value << (8 * byte))
    return banks, maps


# Configuration and messages

@dataclass
class Config:
    density_lo: int = 0x40
    density_hi: int = 0xFF
    step_limit: int = 0
    t_far: int = T_INF


@dataclass
class Message:
    pixel: int
    hit: int = 0
    t: int = T_INF
    density: int = 0
    voxel: tuple = (0, 0, 0)
    reason: int = REASON_EXIT
    samples: int = 0
    skips: int = 0
    lookups: int = 0
    replays: int = 0

    def record(self):
        if not self.hit:
            return 0
        x, y, z = self.voxel
        return (1 << 31) | (z << 20) | (y << 14) | (x << 8) | self.density

    def pack(self):
        x, y, z = self.voxel
        word = self.pixel | (self.hit << 10) | (self.t << 11) | (self.density << 35)
        word |= (x << 43) | (y << 49) | (z << 55) | (self.reason << 61)
        word |= (self.samples << 63) | (self.skips << 72) | (self.lookups << 80) | (self.replays << 88)
        return word


# Step record: bank and map macro read (-1 for none), voxel and t_cur at issue

@dataclass
class Step:
    kind: str
    bank: int
    map_macro: int
    voxel: tuple = (0, 0, 0)
    t: int = 0


@dataclass
class Trace:
    steps: list = field(default_factory=list)


# Ray setup

def setup_ray(ray):

    # start voxel; an inactive axis follows the same rule, so 64.0 with sign 0 is outside
    voxel = []
    for axis in range(3):
        start = ray.origin[axis] >> 6
        if ray.sign[axis] and (ray.origin[axis] & 63) == 0:
            start -= 1
        voxel.append(start)
    if any(not 0 <= value <= 63 for value in voxel):
        return None

    t_delta = []
    t_max = []
    for axis in range(3):
        magnitude = ray.magnitude[axis]
        if magnitude == INACTIVE:
            t_delta.append(T_INF)
            t_max.append(T_INF)
            continue
        if ray.sign[axis]:
            distance = ray.origin[axis] - voxel[axis] * 64
        else:
            distance = (voxel[axis] + 1) * 64 - ray.origin[axis]
        assert 1 <= distance <= 64
        t_delta.append(sat(magnitude << 4))
        t_max.append(sat((distance * magnitude) >> 2))
    return voxel, t_delta, t_max


# March of one ray

def occupancy_index8(voxel):
    x, y, z = voxel
    return ((z >> 3) << 6) | ((y >> 3) << 3) | (x >> 3)


def occupancy_index16(voxel):
    x, y, z = voxel
    return ((z >> 4) << 4) | ((y >> 4) << 2) | (x >> 4)


def read_map(volume, voxel):
    entry = volume.brick_map[brick_index(voxel[0] >> 2, voxel[1] >> 2, voxel[2] >> 2)]
    if entry is None:
        raise UndefinedRead("map entry of brick %s not loaded" % (tuple(v >> 2 for v in voxel),))
    return entry


def read_density(volume, slot, voxel):
    densities = volume.bricks.get(slot)
    lx, ly, lz = voxel[0] & 3, voxel[1] & 3, voxel[2] & 3
    value = None if densities is None else densities[voxel_offset(lx, ly, lz)]
    if value is None:
        raise UndefinedRead("density of slot %d voxel %s not loaded" % (slot, tuple(voxel)))
    return value


def map_macro_of(voxel):
    return map_location(voxel[0] >> 2, voxel[1] >> 2, voxel[2] >> 2)[0]


def march(word, volume, config, trace=None):
    ray = unpack_ray(word)
    state = setup_ray(ray)

    # outside origin: one empty step slot, then a miss
    if state is None:
        if trace is not None:
            trace.steps.append(Step(OUTSIDE, -1, -1))
        return Message(ray.pixel)

    voxel, t_delta, t_max = state
    positive = [1 - sign for sign in ray.sign]
    limit = config.step_limit & 0x1FF
    t_cur = 0
    slot = 0
    slot_valid = False
    cache_valid = False
    cache_tag = 0
    steps = samples = skips = lookups = 0

    while True:

        # classify
        if not volume.occ16[occupancy_index16(voxel)]:
            kind, size = SKIP, 16
        elif not volume.occ8[occupancy_index8(voxel)]:
            kind, size = SKIP, 8
        elif not slot_valid:
            kind, size = LOOKUP, 1
        elif slot == EMPTY:
            kind, size = SKIP, 4
        else:
            kind, size = SAMPLE, 1

        # boundary of the level on each axis
        mask = size - 1
        cells = [((~voxel[axis] if positive[axis] else voxel[axis]) & mask) for axis in range(3)]
        t_leave = [sat(t_max[axis] + cells[axis] * t_delta[axis]) for axis in range(3)]

        # select, ties to x then y then z
        axis = min(range(3), key=lambda index: (t_leave[index], index))
        t_new = t_leave[axis]

        # advance
        new_voxel = list(voxel)
        new_t_max = list(t_max)
        if kind != LOOKUP:
            if positive[axis]:
                new_voxel[axis] = (voxel[axis] | mask) + 1
            else:
                new_voxel[axis] = (voxel[axis] & ~mask) - 1
            new_t_max[axis] = sat(t_leave[axis] + t_delta[axis])
            for other in range(3):
                if other == axis:
                    continue
                remaining = t_new - t_max[other]
                crossings = 0 if remaining <= 0 else (remaining - 1) // t_delta[other] + 1
                assert 0 <= crossings <= cells[other], "boundary count outside the level cell"
                new_voxel[other] = voxel[other] + (crossings if positive[other] else -crossings)
                new_t_max[other] = sat(t_max[other] + crossings * t_delta[other])
        exit_volume = kind != LOOKUP and not 0 <= new_voxel[axis] <= 63
        new_brick = [value >> 2 for value in new_voxel] != [value >> 2 for value in voxel]

        # memory reads of the step
        bank = -1
        map_macro = -1
        density = 0
        entry = None
        if kind == LOOKUP:
            entry = read_map(volume, voxel)
            map_macro = map_macro_of(voxel)
        elif kind == SAMPLE:
            lx, ly, lz = voxel[0] & 3, voxel[1] & 3, voxel[2] & 3
            tag = subcube(lx, ly, lz)
            if not (cache_valid and cache_tag == tag):
                bank = tag ^ slot_hash(slot)
                cache_valid = True
                cache_tag = tag
            density = read_density(volume, slot, voxel)
            if not exit_volume and new_brick:
                entry = read_map(volume, new_voxel)
                map_macro = map_macro_of(new_voxel)
        if trace is not None:
            trace.steps.append(Step(kind, bank, map_macro, tuple(voxel), t_cur))

        # counters; the retiring step counts as well, a hit included
        steps = (steps + 1) & 0x1FF
        if kind == SAMPLE:
            samples = (samples + 1) & 0x1FF
        elif kind == SKIP:
            skips = min(skips + 1, 255)
        else:
            lookups = min(lookups + 1, 255)

        # outcome
        if kind == SAMPLE and config.density_lo <= density <= config.density_hi:
            return Message(ray.pixel, 1, t_cur, density, tuple(voxel), REASON_HIT, samples, skips, lookups)
        if exit_volume:
            return Message(ray.pixel, 0, T_INF, 0, (0, 0, 0), REASON_EXIT, samples, skips, lookups)
        if kind != LOOKUP and t_new >= config.t_far:
            return Message(ray.pixel, 0, T_INF, 0, (0, 0, 0), REASON_FAR, samples, skips, lookups)
        if steps == limit:
            return Message(ray.pixel, 0, T_INF, 0, (0, 0, 0), REASON_LIMIT, samples, skips, lookups)

        # write back; every map read reloads the slot and drops the word cache
        if kind == LOOKUP:
            slot, slot_valid, cache_valid = entry, True, False
            continue
        if kind == SKIP:
            slot_valid, cache_valid = False, False
        elif new_brick:
            slot, slot_valid, cache_valid = entry, True, False
        voxel, t_max, t_cur = new_voxel, new_t_max, t_new


# Depth stream into the tile buffer

def load_depth(beats):
    depth = [T_INF] * PIXELS
    errors = 0
    taken = 0
    for number, (last, data) in enumerate(beats[:DEPTH_BEATS]):
        taken = number + 1
        for lane in range(8):
            depth[8 * number + lane] = (data >> (32 * lane)) & T_INF
        if last and number < DEPTH_BEATS - 1:
            errors |= DEPTH_SHORT
            break
        if number == DEPTH_BEATS - 1 and not last:
            errors |= DEPTH_LONG
    return depth, errors, taken


# Merge; the order of arrival does not matter

def merge_wins(t, record, stored_t, stored_record):
    if t < stored_t:
        return True
    return t == stored_t and stored_record >> 31 == 1 and record < stored_record


def merge(depth, messages):
    records = [0] * PIXELS
    depth = list(depth)
    for message in messages:
        if not message.hit:
            continue
        pixel = message.pixel
        record = message.record()
        if merge_wins(message.t, record, depth[pixel], records[pixel]):
            depth[pixel] = message.t
            records[pixel] = record
    return depth, records


def result_beats(depth, records):
    beats = []
    for number in range(RESULT_BEATS):
        word = 0
        for lane in range(4):
            pixel = 4 * number + lane
            word |= ((records[pixel] << 32) | depth[pixel]) << (64 * lane)
        beats.append(word)
    return beats


# One tile

@dataclass
class TileResult:
    messages: list
    traces: list
    results: list
    errors: int
    samples: int
    skips: int
    lookups: int
    hits: int
    volume: Volume


def run_tile(fill_beats, rays, depth_beats, config, keep_traces=True):
    volume = load_fill(fill_beats)
    messages = []
    traces = []
    for word in rays:
        trace = Trace() if keep_traces else None
        messages.append(march(word, volume, config, trace))
        traces.append(trace)
    depth, depth_errors, _ = load_depth(depth_beats)
    depth, records = merge(depth, messages)
    return TileResult(
        messages=messages,
        traces=traces,
        results=result_beats(depth, records),
        errors=volume.errors | depth_errors,
        samples=sum(message.samples for message in messages),
        skips=sum(message.skips for message in messages),
        lookups=sum(message.lookups for message in messages),
        hits=sum(message.hit for message in messages),
        volume=volume,
    )
