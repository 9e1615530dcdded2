# Rosebay-VRC reference model tests

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases as cases
import vrc_model as model
from vrc_model import INACTIVE, LOOKUP, SAMPLE, SKIP, T_INF

ONE = 1 << 16


def volume_of(bricks, hits=()):
    scene = cases.Scene()
    for brick in bricks:
        scene.add(brick, [0x10] * 64)
    for voxel, value in hits:
        cases.set_voxel(scene, voxel, value)
    return model.load_fill(cases.fill_stream(scene))


def march(volume, word, config=None):
    trace = model.Trace()
    message = model.march(word, volume, config or model.Config(), trace)
    return message, trace


def kinds(trace):
    return [step.kind for step in trace.steps]


# Axis-aligned ray: start voxel 0, empty brick 0, hit in brick 1

def test_axis_aligned_ray():
    volume = volume_of([(1, 1, 1)], [((6, 5, 5), 200)])
    word = model.pack_ray(7, (32, 352, 352), (0, 0, 0), (4096, INACTIVE, INACTIVE))

    # setup: tD = 1.0, first x boundary at 0.5, other axes never
    voxel, t_delta, t_max = model.setup_ray(model.unpack_ray(word))
    assert voxel == [0, 5, 5]
    assert t_delta == [65536, T_INF, T_INF]
    assert t_max == [32768, T_INF, T_INF]

    # lookup of brick (0,1,1), 4-skip to x = 4 at t = 3.5, lookup, three samples
    message, trace = march(volume, word)
    assert kinds(trace) == [LOOKUP, SKIP, LOOKUP, SAMPLE, SAMPLE, SAMPLE]
    assert [step.voxel[0] for step in trace.steps] == [0, 0, 4, 4, 5, 6]
    assert (message.hit, message.t, message.voxel, message.density) == (1, 360448, (6, 5, 5), 200)
    assert (message.samples, message.skips, message.lookups, message.reason) == (3, 1, 2, 0)
    assert message.record() == (1 << 31) | (5 << 20) | (5 << 14) | (6 << 8) | 200


# Diagonal ray in x and y: two 16-skips with j = 14 and j = 0, then 4-skips

def test_diagonal_ray_crossing_a_skip():
    volume = volume_of([(5, 5, 10)], [((20, 20, 41), 0x80)])
    word = model.pack_ray(1, (128, 96, 2656), (0, 0, 0), (5793, 5793, INACTIVE))
    voxel, t_delta, t_max = model.setup_ray(model.unpack_ray(word))
    assert voxel == [2, 1, 41]
    assert t_delta[:2] == [92688, 92688]
    assert t_max[:2] == [92688, 46344]

    # x leaves the 16-cell at 14 * 92688; y has crossed 14 of its boundaries by then
    message, trace = march(volume, word)
    assert kinds(trace) == [SKIP, SKIP, LOOKUP, SKIP, LOOKUP, SKIP, LOOKUP, SAMPLE]
    assert [step.voxel for step in trace.steps] == [
        (2, 1, 41), (16, 15, 41), (16, 16, 41), (16, 16, 41),
        (20, 19, 41), (20, 19, 41), (20, 20, 41), (20, 20, 41)]
    assert [step.t for step in trace.steps] == [0, 1297632, 1343976, 1343976, 1668384, 1668384, 1714728, 1714728]
    assert (message.hit, message.t, message.voxel) == (1, 1714728, (20, 20, 41))
    assert (message.samples, message.skips, message.lookups) == (1, 4, 3)


# Saturation of setup products and of level boundaries

def test_saturation():
    ray = model.Ray(0, (640, 672, 672), (0, 0, 0), (0x3FFFF, 0x1FFFFFE, INACTIVE))
    voxel, t_delta, t_max = model.setup_ray(ray)
    assert voxel == [10, 10, 10]
    assert t_delta == [0x3FFFF0, T_INF, T_INF]
    assert t_max == [0x3FFFF0, T_INF, T_INF]

    # every tL saturates, so x is taken at T_INF and the far plane retires the ray
    volume = volume_of([])
    word = model.pack_ray(3, (672, 672, 672), (0, 0, 0), (0x100000, 0x100000, 0x100000))
    _, t_delta, t_max = model.setup_ray(model.unpack_ray(word))
    assert t_delta == [T_INF] * 3 and t_max == [0x800000] * 3
    message, trace = march(volume, word)
    assert kinds(trace) == [SKIP]
    assert (message.hit, message.reason, message.skips, message.t) == (0, model.REASON_FAR, 1, T_INF)


# Start voxel and the outside-origin rule

def test_outside_origin():
    def start(origin, sign):
        state = model.setup_ray(model.Ray(0, origin, sign, (4096, 4096, 4096)))
        return None if state is None else state[0]

    assert start((4096, 100, 100), (0, 0, 0)) is None
    assert start((4096, 100, 100), (1, 0, 0)) == [63, 1, 1]
    assert start((0, 100, 100), (1, 0, 0)) is None
    assert start((0, 100, 100), (0, 0, 0)) == [0, 1, 1]
    assert start((640, 640, 641), (1, 1, 1)) == [9, 9, 10]
    assert start((8191, 100, 100), (1, 0, 0)) is None

    # an outside ray takes one empty step and retires with zero counters
    volume = volume_of([(0, 0, 0)])
    message, trace = march(volume, model.pack_ray(9, (4096, 32, 32), (0, 0, 0), (4096, INACTIVE, INACTIVE)))
    assert len(trace.steps) == 1
    assert (message.hit, message.reason, message.samples, message.skips, message.lookups) == (0, 1, 0, 0, 0)


# Ties go to x, then y, then z; a boundary met exactly at t_new is not crossed

def test_tie_breaking():
    volume = volume_of([(0, 0, 0)])
    word = model.pack_ray(0, (32, 32, 32), (0, 0, 0), (5793, 5793, INACTIVE))
    _, trace = march(volume, word)
    samples = [step.voxel for step in trace.steps if step.kind == SAMPLE]
    assert samples == [(0, 0, 0), (1, 0, 0), (1, 1, 0), (2, 1, 0), (2, 2, 0), (3, 2, 0), (3, 3, 0)]

    word = model.pack_ray(0, (32, 32, 32), (0, 0, 0), (INACTIVE, 5793, 5793))
    _, trace = march(volume, word)
    samples = [step.voxel for step in trace.steps if step.kind == SAMPLE]
    assert samples[:3] == [(0, 0, 0), (0, 1, 0), (0, 1, 1)]

    # equal tL in a 16-skip: x wins, y stops one short, then y steps at the same t
    empty = volume_of([(15, 15, 15)])
    word = model.pack_ray(0, (32, 32, 32), (0, 0, 0), (5793, 5793, INACTIVE))
    _, trace = march(empty, word)
    assert [step.voxel for step in trace.steps[:3]] == [(0, 0, 0), (16, 15, 0), (16, 16, 0)]
    assert trace.steps[1].t == trace.steps[2].t == 46344 + 15 * 92688


# Merge: smaller t wins, then smaller record, and opaque depth wins a tie

def test_merge_tie_rule():
    record_a = (1 << 31) | (6 << 8) | 0x90
    record_b = (1 << 31) | (6 << 14) | 0x91
    assert model.merge_wins(100, record_a, 101, 0)
    assert not model.merge_wins(100, record_a, 100, 0)
    assert not model.merge_wins(101, record_a, 100, 0)
    assert model.merge_wins(100, record_a, 100, record_b)
    assert not model.merge_wins(100, record_b, 100, record_a)

    # both orders of arrival give the same pixel
    hit_a = model.Message(4, 1, 100, 0x90, (6, 0, 0), 0)
    hit_b = model.Message(4, 1, 100, 0x91, (0, 6, 0), 0)
    depth = [T_INF] * model.PIXELS
    depth[5] = 100
    hit_c = model.Message(5, 1, 100, 0x90, (6, 0, 0), 0)
    for order in ([hit_a, hit_b, hit_c], [hit_c, hit_b, hit_a]):
        merged, records = model.merge(depth, order)
        assert (merged[4], records[4]) == (100, record_a)
        assert (merged[5], records[5]) == (100, 0)


# Step limit compares nine bits, and 0 means 512

def test_step_limit():
    volume = volume_of([(bx, 0, 0) for bx in range(16)])
    word = model.pack_ray(0, (32, 32, 32), (0, 0, 0), (4096, INACTIVE, INACTIVE))
    message, trace = march(volume, word, model.Config(step_limit=5))
    assert (message.reason, len(trace.steps), message.samples, message.lookups) == (model.REASON_LIMIT, 5, 4, 1)
    message, trace = march(volume, word, model.Config(step_limit=0x101))
    assert (message.reason, len(trace.steps), message.samples) == (model.REASON_EXIT, 65, 64)
    message, _ = march(volume, word, model.Config(step_limit=0))
    assert message.reason == model.REASON_EXIT


# Malformed fill and depth streams

def test_stream_errors():
    scene = cases.Scene()
    scene.add((3, 3, 3), [0x80] * 64)
    fill = cases.fill_stream(scene)
    word = model.pack_ray(0, (12 * 64 + 32, 12 * 64 + 32, 32), (0, 0, 0), (INACTIVE, INACTIVE, 4096))

    # short map: occupancy cleared, the ray leaves through four 16-skips
    short = fill[:40]
    short[-1] = (1, short[-1][1])
    volume = model.load_fill(short)
    assert volume.errors == model.FILL_SHORT and sum(volume.occ16) == 0
    message, trace = march(volume, word)
    assert (message.reason, kinds(trace)) == (model.REASON_EXIT, [SKIP] * 4)

    # last on the first beat of a brick keeps the upper half unknown
    odd = fill[:-1]
    odd[-1] = (1, odd[-1][1])
    volume = model.load_fill(odd)
    assert volume.errors == model.FILL_ODD
    assert volume.bricks[0][:32] == [0x80] * 32 and volume.bricks[0][32:] == [None] * 32

    # beats past slot 254 are dropped
    long_fill = [(0, 0)] * 128 + [(0, 0x11)] * 510 + [(0, 0x22), (1, 0x22)]
    volume = model.load_fill(long_fill)
    assert volume.errors == model.FILL_LONG and volume.slots_loaded == 255
    assert volume.bricks[254][0] == 0x11

    # depth: short fills T_INF, long takes beat 127 as the last
    beats = cases.depth_stream([ONE] * model.PIXELS)
    depth, errors, taken = model.load_depth(beats[:9] + [(1, beats[9][1])])
    assert (errors, taken, depth[79], depth[80]) == (model.DEPTH_SHORT, 10, ONE, T_INF)
    beats[-1] = (0, beats[-1][1])
    depth, errors, taken = model.load_depth(beats + [(1, 0)])
    assert (errors, taken, depth[1023]) == (model.DEPTH_LONG, 128, ONE)


# Memory mapping of the map and the bricks

def test_memory_mapping():
    assert model.slot_hash(0xAB) == 0b100
    assert model.map_location(5, 9, 14) == ((5 ^ 9 ^ 14) & 3, (14 << 4) | 9, 1)
    assert model.bank_location(0xAB, 3, 2, 1) == (0b011 ^ 0b100, 0xAB, 0b101)

    # a brick beat writes four banks, a map beat two words of every map macro
    for slot in range(255):
        for half in range(2):
            banks = {model.bank_location(slot, byte & 3, (byte >> 2) & 3, (half << 1) | (byte >> 4))[0] for byte in range(32)}
            assert len(banks) == 4
    for beat in range(128):
        words = {}
        for entry in range(32):
            macro, address, byte = model.map_location(*model.brick_coords(32 * beat + entry))
            words.setdefault((macro, address), set()).add(byte)
        assert sorted(macro for macro, _ in words) == [0, 0, 1, 1, 2, 2, 3, 3]
        assert all(bytes_ == {0, 1, 2, 3} for bytes_ in words.values())


# The level skips visit the same voxels as a plain voxel walk

def flat_walk(volume, word):
    voxel, t_delta, t_max = model.setup_ray(model.unpack_ray(word))
    positive = [1 - sign for sign in model.unpack_ray(word).sign]
    visited = []
    while all(0 <= value <= 63 for value in voxel):
        entry = volume.brick_map[model.brick_index(*(value >> 2 for value in voxel))]
        if entry != model.EMPTY:
            visited.append(tuple(voxel))
        axis = min(range(3), key=lambda index: (t_max[index], index))
        voxel[axis] += 1 if positive[axis] else -1
        t_max[axis] = model.sat(t_max[axis] + t_delta[axis])
    return visited


def test_skips_match_plain_walk():
    rng = random.Random(5)
    bricks = {(rng.randrange(16), rng.randrange(16), rng.randrange(16)) for _ in range(120)}
    volume = volume_of(sorted(bricks))
    for _ in range(300):
        origin = tuple(rng.randrange(1, 4095) for _ in range(3))
        sign = tuple(rng.randrange(2) for _ in range(3))
        magnitude = tuple(rng.randrange(4096, 40000) for _ in range(3))
        word = model.pack_ray(0, origin, sign, magnitude)
        _, trace = march(volume, word)
        sampled = [step.voxel for step in trace.steps if step.kind == SAMPLE]
        assert sampled == flat_walk(volume, word)


# Cases for the dispatch, the merge, the word cache and saturated boundaries

def case_result(case):
    return model.run_tile(case["fill"], case["rays"], case["depth"], case["config"])


def test_balance_rays_are_alike():
    result = case_result(cases.case_balance())
    assert len(result.messages) == 4 * cases.LANES * 8
    assert {len(trace.steps) for trace in result.traces} == {65}
    assert {message.reason for message in result.messages} == {model.REASON_EXIT}


def test_saturated_skips_stop_at_the_far_plane():
    result = case_result(cases.case_saturate())
    special = 16 * 12
    for message, trace in zip(result.messages[:special], result.traces[:special]):
        assert kinds(trace)[-1] == SKIP and len(trace.steps) <= 2
        assert (message.hit, message.reason, message.t) == (0, model.REASON_FAR, T_INF)
    assert all(message.reason == model.REASON_EXIT for message in result.messages[special:])


def test_held_pixels_pair_a_far_and_a_near_hit():
    result = case_result(cases.case_dup())
    for group, pixel in enumerate(cases.HELD_PIXELS):
        far, first, second, near = result.messages[4 * group:4 * group + 4]
        assert pixel >= 512 and not pixel & 64
        assert far.pixel == near.pixel == pixel and far.hit and near.hit and near.t < far.t
        assert not first.hit and not second.hit and first.pixel < 512 and second.pixel < 512
        assert min(len(trace.steps) for trace in result.traces[4 * group:4 * group + 4]) >= 10
    assert (result.volume.errors, len(cases.HELD_PIXELS)) == (0, 8)


def test_cache_rays_meet_a_dense_voxel_beside_each_crossing():
    case = cases.case_cache()
    volume = model.load_fill(case["fill"])
    oblique = 0
    for word in case["rays"]:
        ray = model.unpack_ray(word)
        if INACTIVE in ray.magnitude:
            continue
        trace = model.Trace()
        message = model.march(word, volume, model.Config(), trace)
        visited = {step.voxel for step in trace.steps if step.kind == SAMPLE}
        axes = set()
        for axis, stale in cases.cache_crossings(trace):
            slot = volume.brick_map[model.brick_index(*cases.brick_of(stale))]
            if volume.bricks[slot][cases.local_offset(stale)] >= 0x40 and stale not in visited:
                axes.add(axis)
        if not message.hit:
            assert axes == {0, 1, 2}
            oblique += 1
    assert oblique >= 300


def test_replay_free_cases_need_one_lane_at_most():
    result = case_result(cases.case_outside())
    assert all(len(trace.steps) >= 60 for trace in result.traces[:4])
    assert all(kinds(trace) == [model.OUTSIDE] for trace in result.traces[4:])
    result = case_result(cases.case_skips())
    for trace in result.traces:
        assert len(trace.steps) >= 14
        assert all(step.kind == SKIP and step.bank < 0 and step.map_macro < 0 for step in trace.steps)



def test_lockstep_lanes_meet_only_on_cached_reads():
    result = case_result(cases.case_lockstep())
    traces = [result.traces[4 * lane] for lane in range(3)]
    for number, trace in enumerate(result.traces):
        assert trace.steps == traces[number // 4].steps
    assert all(len(trace.steps) >= 60 for trace in traces)
    assert not cases.lockstep_conflicts(traces, result.volume)
    assert cases.lockstep_conflicts(traces, result.volume, 1)
    assert cases.lockstep_conflicts(traces, result.volume, 2)

    # two lanes that start together on one ray meet at once
    assert cases.lockstep_conflicts([traces[0], traces[0], traces[2]], result.volume, starts=(0, 0, 8))[0] == 0


# Slots out of map order: slot 0 holds brick (5,0,0) and slot 1 brick (0,0,0), so each sub-cube of
# slot 1 lies in bank q ^ 1, where a writer that took the slots in map order would put brick (0,0,0)'s
def test_slot_order_case_stores_each_slot_by_its_own_hash():
    case = cases.case_slot_order()
    volume = model.load_fill(case["fill"])
    assert volume.brick_map[model.brick_index(5, 0, 0)] == 0
    assert volume.brick_map[model.brick_index(0, 0, 0)] == 1
    banks, _ = model.macro_images(volume)
    for cube in range(8):
        lx, ly, lz = 2 * (cube & 1), 2 * ((cube >> 1) & 1), 2 * (cube >> 2)
        assert banks[cube][0] & 0xFF == volume.bricks[0][model.voxel_offset(lx, ly, lz)]
        assert banks[cube ^ 1][1] & 0xFF == volume.bricks[1][model.voxel_offset(lx, ly, lz)]
    result = case_result(case)
    hit_bricks = {cases.brick_of(message.voxel) for message in result.messages if message.hit}
    assert {(5, 0, 0), (0, 0, 0)} <= hit_bricks

if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        print("running", test.__name__, flush=True)
        test()
    print("%d passed, 0 failed" % len(tests))
