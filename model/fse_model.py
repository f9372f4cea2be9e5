#!/usr/bin/env python3
# ==============================================================================
# fse_model.py  Reference model of Cinclodes-FSE
# ==============================================================================

import random
from collections import deque

# ------------------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------------------

NUM_SLICES       = 8
NUM_CHANNELS     = 8
NUM_WINDOWS      = 2
PAGES_PER_WINDOW = 4
BEATS_PER_PAGE   = 256
WORDS_PER_WINDOW = PAGES_PER_WINDOW * BEATS_PER_PAGE
QUEUE_DEPTH      = 2
NUM_NAMESPACES   = 16
NUM_REQUEST_IDS  = 32
MAX_CREDITS      = 63

# ------------------------------------------------------------------------------
# Latencies in clk cycles
# ------------------------------------------------------------------------------

SLICE_REQ_CYCLES  = 2   # command or release transfer to req_valid
TOP_REQ_CYCLES    = 4   # req_valid to flash_req_valid, no contention
AVAIL_CYCLES      = 2   # back-end output register and top input register
GRANT_BEAT_CYCLES = 2   # flash_rsp_grant to flash_rsp_valid
TOP_BEAT_CYCLES   = 2   # flash_rsp_data to beat_valid
READY_CYCLES      = 6   # last beat_valid to core_win_ready, worst case
READ_CYCLES       = 3   # core_rd_addr to core_rd_data
CORE_REACT_CYCLES = 1   # core_win_ready seen to first core_rd_en
RELEASE_CYCLES    = 2   # core_rel_valid to transfer, win_ready low first
CREDIT_CYCLES     = 1   # flash_req_credit to a usable credit
CHANNEL_SLOTS     = 8   # back-end request slots per channel


# ------------------------------------------------------------------------------
# Command, tag and request words
# ------------------------------------------------------------------------------

def encode_command(start, count, window, namespace=0):
    assert 1 <= count <= PAGES_PER_WINDOW
    return ((start & 0xFFFFF)
            | (count - 1) << 20
            | (window & 1) << 22
            | (namespace & 0xF) << 23)


def decode_command(word):
    return {
        "start":     word & 0xFFFFF,
        "count":     ((word >> 20) & 3) + 1,
        "window":    (word >> 22) & 1,
        "namespace": (word >> 23) & 0xF,
    }


def make_tag(slice_index, window, slot, epoch, request_id):
    return ((slice_index & 7) << 9
            | (window & 1) << 8
            | (slot & 3) << 6
            | (epoch & 1) << 5
            | (request_id & 31))


def split_tag(tag):
    return {
        "slice":      (tag >> 9) & 7,
        "window":     (tag >> 8) & 1,
        "slot":       (tag >> 6) & 3,
        "epoch":      (tag >> 5) & 1,
        "request_id": tag & 31,
    }


def translate(logical_page, offset, die_bits):
    total = (logical_page + offset) & 0xFFFF_FFFF
    channel = total & 7
    quotient = total >> 3
    die = quotient & ((1 << die_bits) - 1)
    flash_page = quotient >> die_bits
    return channel, die, flash_page


def request_word(tag, die, flash_page):
    return (tag & 0xFFF) | (die & 0xF) << 12 | (flash_page & 0x1FFF_FFFF) << 16


def slice_request_data(tag, logical_page, namespace, first):
    return ((tag & 0xFFF)
            | (logical_page & 0xFFFFF) << 12
            | (namespace & 0xF) << 32
            | (1 if first else 0) << 36)


# ------------------------------------------------------------------------------
# Namespace registers and translator
# ------------------------------------------------------------------------------

class NamespaceRegisters:

    def __init__(self):
        self.offsets = [0] * NUM_NAMESPACES
        self.die_bits = 0

    def write_offset(self, namespace, value):
        self.offsets[namespace] = value & 0xFFFF_FFFF

    def write_die_bits(self, value):
        if not 0 <= value <= 4:
            return False
        self.die_bits = value
        return True


class Translator:

    def __init__(self, registers):
        self.registers = registers
        self.offset = 0
        self.die_bits = 0

    def translate(self, req_data):
        tag = req_data & 0xFFF
        logical_page = (req_data >> 12) & 0xFFFFF
        namespace = (req_data >> 32) & 0xF
        first = (req_data >> 36) & 1

        # Offset and die_bits are held from the first page of a command
        if first:
            self.offset = self.registers.offsets[namespace]
            self.die_bits = self.registers.die_bits

        channel, die, flash_page = translate(logical_page, self.offset,
                                             self.die_bits)
        return channel, request_word(tag, die, flash_page)


# ------------------------------------------------------------------------------
# Slice windows, queue and beat checks
# ------------------------------------------------------------------------------

FREE, FILLING, READY = "free", "filling", "ready"


class Window:

    def __init__(self):
        self.state = FREE
        self.count = 0
        self.slot_ids = [None] * PAGES_PER_WINDOW
        self.beats = [0] * PAGES_PER_WINDOW
        self.data = [[0] * BEATS_PER_PAGE for _ in range(PAGES_PER_WINDOW)]


class SliceModel:

    def __init__(self, index):
        self.index = index
        self.queue = deque()
        self.windows = [Window() for _ in range(NUM_WINDOWS)]
        self.next_id = 0
        self.epoch = 0
        self.scoreboard = {}
        self.stale = 0
        self.read_errors = 0
        self.release_errors = 0

    def cmd_ready(self):
        return len(self.queue) < QUEUE_DEPTH

    def push_command(self, word):
        if not self.cmd_ready():
            return False
        self.queue.append(decode_command(word))
        return True

    def start_head(self):
        if not self.queue:
            return []
        command = self.queue[0]
        window = self.windows[command["window"]]
        if window.state != FREE:
            return []
        self.queue.popleft()

        window.state = FILLING
        window.count = command["count"]
        window.beats = [0] * PAGES_PER_WINDOW
        window.slot_ids = [None] * PAGES_PER_WINDOW

        # One request a page, with IDs in sequence
        requests = []
        for slot in range(command["count"]):
            identity = (self.epoch, self.next_id)
            window.slot_ids[slot] = identity
            tag = make_tag(self.index, command["window"], slot, *identity)
            logical_page = (command["start"] + slot) & 0xFFFFF
            self.scoreboard[identity] = {"page": logical_page,
                                         "slot": command["window"] * 4 + slot,
                                         "status": 1}
            requests.append(slice_request_data(tag, logical_page,
                                               command["namespace"],
                                               slot == 0))
            self.next_id = (self.next_id + 1) % NUM_REQUEST_IDS
            if self.next_id == 0:
                self.epoch ^= 1
        return requests

    def beat(self, tag, data=0):
        fields = split_tag(tag)
        window = self.windows[fields["window"]]
        slot = fields["slot"]
        identity = (fields["epoch"], fields["request_id"])

        # Stale: slot not filling, wrong epoch or ID, or page already whole
        if (fields["slice"] != self.index
                or window.state != FILLING
                or slot >= window.count
                or window.slot_ids[slot] != identity
                or window.beats[slot] >= BEATS_PER_PAGE):
            self.stale += 1
            return False

        window.data[slot][window.beats[slot]] = data
        window.beats[slot] += 1
        if window.beats[slot] == BEATS_PER_PAGE:
            self.scoreboard[identity]["status"] = 2
        if all(window.beats[p] == BEATS_PER_PAGE for p in range(window.count)):
            window.state = READY
        return True

    def read(self, address):
        window_index = (address >> 10) & 1
        page = (address >> 8) & 3
        word = address & 0xFF
        window = self.windows[window_index]
        if window.state != READY:
            self.read_errors += 1
            return 0
        return window.data[page][word]

    def release(self, window_index):
        window = self.windows[window_index]
        if window.state != READY:
            self.release_errors += 1
            return False
        window.state = FREE
        return True

    def idle(self):
        return (not self.queue
                and all(w.state == FREE for w in self.windows))


# ------------------------------------------------------------------------------
# Matching
# ------------------------------------------------------------------------------

def _augment(slice_index, eligible, weight, channel_owner, locked, visited):
    order = sorted(eligible[slice_index],
                   key=lambda c: -weight[c][slice_index])
    for channel in order:
        if channel in visited:
            continue
        visited.add(channel)
        owner = channel_owner[channel]
        if owner is None:
            channel_owner[channel] = slice_index
            return True
        if owner in locked:
            continue
        if _augment(owner, eligible, weight, channel_owner, locked, visited):
            channel_owner[channel] = slice_index
            return True
    return False


def update_matching(eligible, previous, weight, policy="maximum"):
    """Return channel -> slice (or None) from slice -> channel sets."""
    slices = len(eligible)
    channels = len(weight)
    channel_owner = [None] * channels

    if policy == "greedy":
        pairs = [(weight[c][s], -s, -c, s, c)
                 for s in range(slices) for c in eligible[s]]
        busy_slices = set()
        for *_, s, c in sorted(pairs, reverse=True):
            if channel_owner[c] is None and s not in busy_slices:
                channel_owner[c] = s
                busy_slices.add(s)
        return channel_owner

    # Keep every pair that is still eligible
    for c, s in enumerate(previous):
        if s is not None and c in eligible[s]:
            channel_owner[c] = s

    # A kept pair can move to another channel only under the maximum policy
    matched = {s for s in channel_owner if s is not None}
    locked = set(matched) if policy == "kept" else set()

    free_slices = [s for s in range(slices) if s not in matched and eligible[s]]
    free_slices.sort(key=lambda s: -max(weight[c][s] for c in eligible[s]))
    for s in free_slices:
        _augment(s, eligible, weight, channel_owner, locked, set())
    return channel_owner


def brute_force_matching_size(eligible, channels):
    best = [0]

    def search(s, used, size):
        if size + (len(eligible) - s) <= best[0]:
            return
        if s == len(eligible):
            best[0] = max(best[0], size)
            return
        for c in eligible[s]:
            if not used & (1 << c):
                search(s + 1, used | (1 << c), size + 1)
        search(s + 1, used, size)

    search(0, 0, 0)
    return best[0]


# ------------------------------------------------------------------------------
# Flash back end, one channel
# ------------------------------------------------------------------------------

class Page:

    def __init__(self, slice_index, tag, ready_cycle, beats=BEATS_PER_PAGE):
        self.slice_index = slice_index
        self.tag = tag
        self.ready_cycle = ready_cycle
        self.beats = beats
        self.reserved = 0
        self.sent = 0


class BackEndChannel:

    def __init__(self):
        self.pages = []
        self.answers = deque()
        self.credit_cycles = deque()

    def request(self, slice_index, tag, ready_cycle):
        assert len(self.pages) < CHANNEL_SLOTS
        self.pages.append(Page(slice_index, tag, ready_cycle))

    def avail(self, cycle):
        mask = 0
        for page in self.pages:
            if page.ready_cycle <= cycle and page.reserved < page.beats:
                mask |= 1 << page.slice_index
        return mask

    def grant(self, cycle, slice_index):
        chosen = None
        for page in self.pages:
            if (page.slice_index == slice_index and page.ready_cycle <= cycle
                    and page.reserved < page.beats):
                page.reserved += 1
                chosen = page
                break
        self.answers.append((cycle + GRANT_BEAT_CYCLES, slice_index, chosen))

    def answer(self, cycle):
        """Return (slice, page) for the answer due now, page None if idle."""
        if not self.answers or self.answers[0][0] != cycle:
            return None
        _, slice_index, page = self.answers.popleft()
        if page is not None:
            page.sent += 1
            if page.sent == page.beats:
                self.pages.remove(page)
                self.credit_cycles.append(cycle + 1)
        return slice_index, page


# ------------------------------------------------------------------------------
# Return scheduler
# ------------------------------------------------------------------------------

class ReturnScheduler:

    def __init__(self, policy="maximum", priority="most"):
        self.policy = policy
        self.priority = priority
        self.owed = [[0] * NUM_SLICES for _ in range(NUM_CHANNELS)]
        self.pending = [[0] * NUM_SLICES for _ in range(NUM_CHANNELS)]
        self.matching = [None] * NUM_CHANNELS

    def step(self, avail_seen):
        eligible = [set() for _ in range(NUM_SLICES)]
        for c in range(NUM_CHANNELS):
            for s in range(NUM_SLICES):
                if (avail_seen[c] >> s) & 1 and self.owed[c][s] > self.pending[c][s]:
                    eligible[s].add(c)
        if self.priority == "most":
            rank = self.owed
        else:
            rank = [[-beats for beats in row] for row in self.owed]
        self.matching = update_matching(eligible, self.matching, rank,
                                        self.policy)
        grants = []
        for c, s in enumerate(self.matching):
            if s is not None:
                self.pending[c][s] += 1
                grants.append((c, s))
        return grants

    def answered(self, channel, slice_index, beat):
        self.pending[channel][slice_index] -= 1
        if beat:
            self.owed[channel][slice_index] -= 1


# ------------------------------------------------------------------------------
# Workloads
# ------------------------------------------------------------------------------

def sustained_starts(slice_index, count, rng):
    return [slice_index + 8 * k for k in range(count)]


def aligned_starts(slice_index, count, rng):
    return [64 * slice_index + 4 * k for k in range(count)]


def channel_zero_starts(slice_index, count, rng):
    return [64 * slice_index + 8 * k for k in range(count)]


def random_starts(slice_index, count, rng):
    return [rng.randrange(1 << 20) for _ in range(count)]


WORKLOADS = {
    "sustained":    (sustained_starts, lambda rng: 8),
    "aligned":      (aligned_starts, lambda rng: 8),
    "channel_zero": (channel_zero_starts, lambda rng: 8),
    "random":       (random_starts, lambda rng: rng.randint(1, 8)),
}


# ------------------------------------------------------------------------------
# Cycle model of the request and return paths
# ------------------------------------------------------------------------------

class Core:

    def __init__(self, starts):
        self.commands = deque(starts)
        self.issued = 0
        self.drain_order = deque()
        self.ready_seen = {}
        self.read_free = 0
        self.releases = {}

    def plan_drain(self):
        while self.drain_order and self.drain_order[0] in self.ready_seen:
            window = self.drain_order.popleft()
            seen = self.ready_seen.pop(window)
            first_read = max(seen + CORE_REACT_CYCLES, self.read_free)
            last_read = first_read + WORDS_PER_WINDOW - 1
            self.read_free = last_read + 1
            release_valid = last_read + READ_CYCLES + 1
            self.releases[release_valid + RELEASE_CYCLES - 1] = window


class System:

    def __init__(self, workload, policy="maximum", seed=1, windows=24,
                 priority="most"):
        starts_of, self.latency_of = WORKLOADS[workload]
        self.rng = random.Random(seed)
        self.registers = NamespaceRegisters()
        self.translators = [Translator(self.registers) for _ in range(NUM_SLICES)]
        self.slices = [SliceModel(s) for s in range(NUM_SLICES)]
        self.cores = [Core(starts_of(s, windows, self.rng)) for s in range(NUM_SLICES)]
        self.channels = [BackEndChannel() for _ in range(NUM_CHANNELS)]
        self.scheduler = ReturnScheduler(policy, priority)
        self.credits = [CHANNEL_SLOTS] * NUM_CHANNELS
        self.slice_requests = [deque() for _ in range(NUM_SLICES)]
        self.channel_queues = [[deque() for _ in range(NUM_SLICES)]
                               for _ in range(NUM_CHANNELS)]
        self.round_robin = [0] * NUM_CHANNELS
        self.avail_pipe = deque([0] * NUM_CHANNELS for _ in range(AVAIL_CYCLES))
        self.beats_in_flight = deque()
        self.ready_events = deque()
        self.ready_rises = [[] for _ in range(NUM_SLICES)]
        self.beats_delivered = 0
        self.idle_answers = 0

    def start_requests(self, s, cycle):
        requests = self.slices[s].start_head()
        for k, req_data in enumerate(requests):
            self.slice_requests[s].append((cycle + SLICE_REQ_CYCLES + k, req_data))

    def step(self, cycle):

        # Beats at the slice ports
        while self.beats_in_flight and self.beats_in_flight[0][0] == cycle:
            _, s, tag = self.beats_in_flight.popleft()
            window = split_tag(tag)["window"]
            assert self.slices[s].beat(tag), "beat dropped"
            self.beats_delivered += 1
            if self.slices[s].windows[window].state == READY:
                self.ready_events.append((cycle + READY_CYCLES, s, window))

        # Window ready at the core port
        while self.ready_events and self.ready_events[0][0] == cycle:
            _, s, window = self.ready_events.popleft()
            self.ready_rises[s].append(cycle)
            self.cores[s].ready_seen[window] = cycle
            self.cores[s].plan_drain()

        # Releases, then commands
        for s, core in enumerate(self.cores):
            window = core.releases.pop(cycle, None)
            if window is not None:
                assert self.slices[s].release(window)
                self.start_requests(s, cycle)
            if core.commands and self.slices[s].cmd_ready():
                window = core.issued % NUM_WINDOWS
                word = encode_command(core.commands.popleft(), PAGES_PER_WINDOW, window)
                self.slices[s].push_command(word)
                core.drain_order.append(window)
                core.issued += 1
                self.start_requests(s, cycle)

        # Translation into the channel queues
        for s in range(NUM_SLICES):
            queue = self.slice_requests[s]
            if queue and queue[0][0] <= cycle:
                _, req_data = queue.popleft()
                channel, word = self.translators[s].translate(req_data)
                self.channel_queues[channel][s].append((cycle + TOP_REQ_CYCLES, word))

        # Channel arbiters and credits
        for c, back_end in enumerate(self.channels):
            while back_end.credit_cycles and back_end.credit_cycles[0] + CREDIT_CYCLES <= cycle:
                back_end.credit_cycles.popleft()
                self.credits[c] = min(MAX_CREDITS, self.credits[c] + 1)
            if self.credits[c] == 0:
                continue
            for k in range(NUM_SLICES):
                s = (self.round_robin[c] + k) % NUM_SLICES
                queue = self.channel_queues[c][s]
                if queue and queue[0][0] <= cycle:
                    _, word = queue.popleft()
                    self.credits[c] -= 1
                    back_end.request(s, word & 0xFFF, cycle + self.latency_of(self.rng))
                    self.scheduler.owed[c][s] += BEATS_PER_PAGE
                    self.round_robin[c] = (s + 1) % NUM_SLICES
                    break

        # Grants, then answers to grants of two cycles ago
        for c, s in self.scheduler.step(self.avail_pipe[0]):
            self.channels[c].grant(cycle, s)
        for c, back_end in enumerate(self.channels):
            answer = back_end.answer(cycle)
            if answer is None:
                continue
            s, page = answer
            self.scheduler.answered(c, s, page is not None)
            if page is None:
                self.idle_answers += 1
            else:
                self.beats_in_flight.append((cycle + TOP_BEAT_CYCLES, s, page.tag))

        # Availability as the scheduler will see it
        self.avail_pipe.popleft()
        self.avail_pipe.append([back_end.avail(cycle) for back_end in self.channels])

    def run(self, cycles):
        for cycle in range(cycles):
            self.step(cycle)

    def window_period(self, skip=4):
        periods = []
        for rises in self.ready_rises:
            steady = rises[skip:]

            # Whole pairs of windows only, because the two windows of a
            # slice settle at different fill times
            if len(steady) % 2 == 0:
                steady = steady[:-1]
            assert len(steady) >= 3, "too few windows in steady state"
            periods.append((steady[-1] - steady[0]) / (len(steady) - 1))
        return sum(periods) / len(periods)


def window_cycles(workload, policy="maximum", seed=1, windows=24,
                  priority="most"):
    system = System(workload, policy, seed, windows, priority)
    system.run(windows * 2200)
    assert all(len(rises) == windows for rises in system.ready_rises), \
        "windows left unfinished"
    return system.window_period()


# ------------------------------------------------------------------------------
# Matching cases
# ------------------------------------------------------------------------------

def run_return_path(scheduler, channels, cycles):
    """Run grants and answers alone, with every page already ready."""
    avail_pipe = deque([back_end.avail(0) for back_end in channels]
                       for _ in range(AVAIL_CYCLES))
    beats = [[] for _ in range(NUM_SLICES)]
    for cycle in range(cycles):
        for c, s in scheduler.step(avail_pipe[0]):
            channels[c].grant(cycle, s)
        for c, back_end in enumerate(channels):
            answer = back_end.answer(cycle)
            if answer is None:
                continue
            s, page = answer
            scheduler.answered(c, s, page is not None)
            if page is not None:
                beats[s].append((cycle, c))
        avail_pipe.popleft()
        avail_pipe.append([back_end.avail(cycle) for back_end in channels])
    return beats


def load_page(scheduler, channels, slice_index, channel, beats=BEATS_PER_PAGE):
    slot = sum(1 for c in range(NUM_CHANNELS) for page in channels[c].pages
               if page.slice_index == slice_index) % PAGES_PER_WINDOW
    tag = make_tag(slice_index, 0, slot, 0, slot)
    channels[channel].pages.append(Page(slice_index, tag, 0, beats))
    scheduler.owed[channel][slice_index] += beats


# Six-of-eight state: slice s is owed on channels s to s+3
SIX_OF_EIGHT = [(5, 0), (6, 1), (7, 2), (1, 3), (3, 4), (4, 5)]


def six_of_eight_static(policy):
    eligible = [{(s + k) % NUM_CHANNELS for k in range(4)} for s in range(NUM_SLICES)]
    weight = [[1] * NUM_SLICES for _ in range(NUM_CHANNELS)]
    previous = [None] * NUM_CHANNELS
    for s, c in SIX_OF_EIGHT:
        weight[c][s] = 2
        previous[c] = s
    matching = update_matching(eligible, previous, weight, policy)
    return sum(1 for s in matching if s is not None)


def six_of_eight_beats(policy, cycles=256):
    scheduler = ReturnScheduler(policy)
    channels = [BackEndChannel() for _ in range(NUM_CHANNELS)]
    for s in range(NUM_SLICES):
        for k in range(4):
            load_page(scheduler, channels, s, (s + k) % NUM_CHANNELS)
    for s, c in SIX_OF_EIGHT:
        scheduler.matching[c] = s
    beats = run_return_path(scheduler, channels, cycles)
    return sum(len(b) for b in beats)


# Staggered page ends: the current pages end one cycle apart in this order
STAGGER_ORDER = [7, 1, 2, 3, 4, 5, 6, 0]
STAGGER_NEXT = {7: [1, 5], 1: [2], 2: [3], 3: [4], 4: [6], 5: [7], 6: [0], 0: [1]}


def stagger_case(policy, cycles=600):
    """Idle cycles of slice 0 and channel 5 after the current pages end."""
    scheduler = ReturnScheduler(policy)
    channels = [BackEndChannel() for _ in range(NUM_CHANNELS)]
    for rank, s in enumerate(STAGGER_ORDER):
        load_page(scheduler, channels, s, s, beats=rank + 1)
        scheduler.matching[s] = s
    for s, next_channels in STAGGER_NEXT.items():
        for c in next_channels:
            load_page(scheduler, channels, s, c)

    beats = run_return_path(scheduler, channels, cycles)
    total = sum(len(b) for b in beats)
    assert total == BEATS_PER_PAGE * 9 + sum(range(1, 9)), "pages not drained"

    # Slice 0 waits from its first page end to its next beat
    slice_cycles = [cycle for cycle, _ in beats[0]]
    gaps = [b - a - 1 for a, b in zip(slice_cycles, slice_cycles[1:])]
    channel_cycles = sorted(cycle for b in beats for cycle, c in b if c == 5)
    channel_gaps = [b - a - 1 for a, b in zip(channel_cycles, channel_cycles[1:])]
    last = max(cycle for b in beats for cycle, _ in b)
    return {"slice0_idle": max(gaps),
            "channel5_idle": max(channel_gaps),
            "drain_cycles": last + 1}


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    for workload in ("sustained", "aligned", "random"):
        print(f"MODEL {workload}_window_cycles {window_cycles(workload):.1f}")
    print(f"MODEL channel_zero_window_cycles {window_cycles('channel_zero'):.1f}")

    # Same workloads with priority to the fewest beats owed
    for workload in ("sustained", "aligned", "random"):
        period = window_cycles(workload, priority="fewest")
        print(f"MODEL {workload}_window_cycles_fewest_owed {period:.1f}")

    for policy in ("greedy", "kept", "maximum"):
        print(f"MODEL six_of_eight {policy} pairs {six_of_eight_static(policy)}")
    for policy in ("kept", "maximum"):
        print(f"MODEL six_of_eight {policy} beats_in_256_cycles "
              f"{six_of_eight_beats(policy)}")

    for policy in ("kept", "maximum"):
        result = stagger_case(policy)
        print(f"MODEL stagger {policy} slice0_idle_cycles {result['slice0_idle']}"
              f" channel5_idle_cycles {result['channel5_idle']}"
              f" drain_cycles {result['drain_cycles']}")


if __name__ == "__main__":
    main()
