# Rosebay-VRC tile cycle estimate

from collections import deque
from dataclasses import dataclass, field

PARTITIONS = 4
RAYS_PER_LANE = 8
LOOP_CYCLES = 7
REQUEST_STAGE = 4
WRITE_BACK_STAGE = 6
RAY_CREDITS = 8
HIT_CREDITS = 8

# The latencies and depths below are estimates of the planned pipeline, in clk cycles.

# ray_ready rises this long after the last fill beat is accepted
FIRST_RAY_DELAY = 2

# dispatch register, top port flop, partition port flop
PORT_DELAY = 3

# partition credit flop, top flop, counter update
CREDIT_DELAY = 3

# FIFO read and three multiplier stages of the ray setup
SETUP_LATENCY = 4
SETUP_DEPTH = 4

# write back into the hit queue, and the queue's own depth
HIT_QUEUE_DELAY = 1
HIT_QUEUE_DEPTH = 4

# merge read, data, compare, write; a hit waits while an older hit of the
# same pixel is still in these stages
MERGE_LATENCY = 4

# cycles between messages entering the merge (3 for an unpipelined merge)
MERGE_INTERVAL = 1

# result read issue, macro data, output register
RESULT_LATENCY = 3


@dataclass
class Entry:
    ray: int
    steps: list
    index: int = 0
    ready: int = 0
    replays: int = 0


@dataclass
class Lane:
    entries: list = field(default_factory=lambda: [None] * RAYS_PER_LANE)
    pointer: int = 0
    retiring: deque = field(default_factory=deque)

    def inflight(self):
        return sum(entry is not None for entry in self.entries)


@dataclass
class Partition:
    lanes: list
    fifo: deque = field(default_factory=deque)
    setup: deque = field(default_factory=deque)
    hit_queue: deque = field(default_factory=deque)
    hit_credits: int = HIT_CREDITS
    credit_returns: deque = field(default_factory=deque)
    hit_credit_returns: deque = field(default_factory=deque)
    messages_out: deque = field(default_factory=deque)
    queue_pointer: int = 0


@dataclass
class Estimate:
    tile_cycles: int
    replays: int
    ray_replays: list
    retire_order: list
    issued: list
    full_issue: list
    samples_granted: list
    num_lanes: int


def estimate(traces, pixels, num_lanes=4, merge_interval=MERGE_INTERVAL):
    step_lists = [[(step.kind, step.bank, step.map_macro) for step in trace.steps] for trace in traces]
    partitions = [Partition([Lane() for _ in range(num_lanes)]) for _ in range(PARTITIONS)]
    ray_credits = [RAY_CREDITS] * PARTITIONS
    top_inflight = [0] * PARTITIONS
    top_fifos = [deque() for _ in range(PARTITIONS)]
    merge_pipe = deque()
    merge_pointer = 0
    merge_free = 0
    next_ray = 0
    resolved = 0
    ray_replays = [0] * len(step_lists)
    retire_order = []
    issued_per_cycle = []
    full_issue = []
    samples_granted = []
    total = len(step_lists)
    cycle = 0

    while resolved < total:
        cycle += 1

        # credits and messages arriving at the top
        for number, part in enumerate(partitions):
            while part.credit_returns and part.credit_returns[0] <= cycle:
                part.credit_returns.popleft()
                ray_credits[number] += 1
            while part.hit_credit_returns and part.hit_credit_returns[0] <= cycle:
                part.hit_credit_returns.popleft()
                part.hit_credits += 1
            while part.messages_out and part.messages_out[0][0] <= cycle:
                _, ray = part.messages_out.popleft()
                top_fifos[number].append(ray)
                top_inflight[number] -= 1

        # dispatch one ray to the partition with the fewest in flight
        if next_ray < total and cycle >= FIRST_RAY_DELAY + next_ray:
            choices = [number for number in range(PARTITIONS) if ray_credits[number] > 0]
            if choices:
                number = min(choices, key=lambda index: (top_inflight[index], index))
                ray_credits[number] -= 1
                top_inflight[number] += 1
                partitions[number].fifo.append((cycle + PORT_DELAY, next_ray))
                next_ray += 1

        issued_count = 0
        every_lane_issued = True
        granted_samples = 0
        for part in partitions:

            # ray FIFO into setup
            if part.fifo and part.fifo[0][0] <= cycle and len(part.setup) < SETUP_DEPTH:
                _, ray = part.fifo.popleft()
                part.setup.append((cycle + SETUP_LATENCY, ray))
                part.credit_returns.append(cycle + CREDIT_DELAY)

            # setup into the lane with the fewest rays
            if part.setup and part.setup[0][0] <= cycle:
                counts = [lane.inflight() for lane in part.lanes]
                target = min(range(num_lanes), key=lambda index: (counts[index], index))
                if counts[target] < RAYS_PER_LANE:
                    _, ray = part.setup.popleft()
                    lane = part.lanes[target]
                    free = lane.entries.index(None)
                    lane.entries[free] = Entry(ray, step_lists[ray], ready=cycle + 1)

            # issue, round robin among ready entries
            requests = []
            for lane_number, lane in enumerate(part.lanes):
                chosen = None
                for offset in range(RAYS_PER_LANE):
                    position = (lane.pointer + offset) % RAYS_PER_LANE
                    entry = lane.entries[position]
                    if entry is not None and entry.index < len(entry.steps) and entry.ready <= cycle:
                        chosen = position
                        break
                if chosen is None:
                    every_lane_issued = False
                    continue
                lane.pointer = (chosen + 1) % RAYS_PER_LANE
                requests.append((lane_number, chosen))
            issued_count += len(requests)

            # S4 arbitration, one rotating priority for every bank and map macro
            priority = (cycle + REQUEST_STAGE) % num_lanes
            requests.sort(key=lambda request: (request[0] - priority) % num_lanes)
            banks_taken = set()
            maps_taken = set()
            for lane_number, position in requests:
                lane = part.lanes[lane_number]
                entry = lane.entries[position]
                kind, bank, map_macro = entry.steps[entry.index]
                entry.ready = cycle + LOOP_CYCLES
                if (bank >= 0 and bank in banks_taken) or (map_macro >= 0 and map_macro in maps_taken):
                    entry.replays += 1
                    continue
                if bank >= 0:
                    banks_taken.add(bank)
                if map_macro >= 0:
                    maps_taken.add(map_macro)
                if kind == "sample":
                    granted_samples += 1
                entry.index += 1
                if entry.index == len(entry.steps):
                    lane.retiring.append((cycle + WRITE_BACK_STAGE + HIT_QUEUE_DELAY, position))

            # hit queue takes one message a cycle and frees its entry
            if len(part.hit_queue) < HIT_QUEUE_DEPTH:
                for offset in range(num_lanes):
                    lane_number = (part.queue_pointer + offset) % num_lanes
                    lane = part.lanes[lane_number]
                    if lane.retiring and lane.retiring[0][0] <= cycle:
                        _, position = lane.retiring.popleft()
                        entry = lane.entries[position]
                        lane.entries[position] = None
                        ray_replays[entry.ray] = entry.replays
                        part.hit_queue.append(entry.ray)
                        part.queue_pointer = (lane_number + 1) % num_lanes
                        break

            # hit queue out to the top against hit credits
            if part.hit_queue and part.hit_credits > 0:
                part.hit_credits -= 1
                part.messages_out.append((cycle + PORT_DELAY, part.hit_queue.popleft()))

        issued_per_cycle.append(issued_count)
        full_issue.append(every_lane_issued)
        samples_granted.append(granted_samples)

        # merge completes older messages
        while merge_pipe and merge_pipe[0][0] <= cycle:
            _, ray = merge_pipe.popleft()
            resolved += 1
            retire_order.append(ray)

        # merge takes one message, round robin over partitions
        busy_pixels = {pixels[ray] for _, ray in merge_pipe}
        for offset in range(PARTITIONS if cycle >= merge_free else 0):
            number = (merge_pointer + offset) % PARTITIONS
            if top_fifos[number] and pixels[top_fifos[number][0]] not in busy_pixels:
                ray = top_fifos[number].popleft()
                merge_pipe.append((cycle + MERGE_LATENCY, ray))
                partitions[number].hit_credit_returns.append(cycle + CREDIT_DELAY)
                merge_pointer = (number + 1) % PARTITIONS
                merge_free = cycle + merge_interval
                break

        assert cycle < 200000, "cycle estimate did not finish"

    return Estimate(
        tile_cycles=cycle + RESULT_LATENCY,
        replays=sum(ray_replays),
        ray_replays=ray_replays,
        retire_order=retire_order,
        issued=issued_per_cycle,
        full_issue=full_issue,
        samples_granted=samples_granted,
        num_lanes=num_lanes,
    )


def full_issue_window(result):
    best_start, best_length, start = 0, 0, None
    for cycle, full in enumerate(result.full_issue + [False]):
        if full and start is None:
            start = cycle
        if not full and start is not None:
            if cycle - start > best_length:
                best_start, best_length = start, cycle - start
            start = None
    return best_start, best_length
