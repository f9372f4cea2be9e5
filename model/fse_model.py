#!/usr/bin/env python3
# ==============================================================================
# fse_model.py  Reference model of Cinclodes-FSE
# ==============================================================================

import argparse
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
AVAIL_CYCLES      = 3   # back-end output, top input and readiness registers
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
        window.slot_ids, requests = self.page_requests(command)
        return requests

    def page_requests(self, command):
        """One request a page, with IDs in sequence."""
        slot_ids = [None] * PAGES_PER_WINDOW
        requests = []
        for slot in range(command["count"]):
            identity = (self.epoch, self.next_id)
            slot_ids[slot] = identity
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
        return slot_ids, requests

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


def update_matching(eligible, previous, weight, policy="maximum", kept=None,
                    order=None):
    """Return channel -> slice (or None) from slice -> channel sets.

    kept, when given, holds the pairs that a previous pair may stay on,
    and eligible then holds only the pairs that may be newly formed.
    order, when given, sorts the free slices in place of the most weight.
    """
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
    if kept is None:
        kept = eligible
    for c, s in enumerate(previous):
        if s is not None and c in kept[s]:
            channel_owner[c] = s

    # A kept pair can move to another channel only under the maximum policy
    matched = {s for s in channel_owner if s is not None}
    locked = set(matched) if policy == "kept" else set()

    free_slices = [s for s in range(slices) if s not in matched and eligible[s]]
    free_slices.sort(key=order or (lambda s: -max(weight[c][s] for c in eligible[s])))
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
        return steady_period(self.ready_rises, skip)


def steady_period(ready_rises, skip=4):
    periods = []
    for rises in ready_rises:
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
# Amended pipeline: request ahead and pipelined crossings
# ------------------------------------------------------------------------------

READY_NEXT = "ready, next requested"

# Stage counts of the amended pipeline, in clk cycles unless named otherwise
AHEAD_STAGES = {
    "ready":         4,  # last beat at the slice pin to core_win_ready
    "read":          4,  # core_rd_en to core_rd_data
    "release":       2,  # core_rel_valid to core_rel_ready
    "release_pin":   0,  # core_rel_ready to win_release at the slice pin
    "crossing":      1,  # channel stage between west band and slice, each way
    "top_input":     1,  # top input register (link entry, window open, beat)
    "search":        3,  # pair seen eligible to a new pair in the matching
    "grant":         1,  # matching to flash_rsp_grant at the port
    "beat_stage":    1,  # added stage of the beat bus
    "link_credits":  6,  # request link credits per slice
    "channel_slots": 8,  # back-end request slots per channel
}


class AheadSliceModel(SliceModel):

    def start_head(self):
        if not self.queue:
            return []
        command = self.queue[0]
        window = self.windows[command["window"]]
        if window.state not in (FREE, READY):
            return []
        self.queue.popleft()

        slot_ids, requests = self.page_requests(command)
        if window.state == FREE:
            window.state = FILLING
            window.count = command["count"]
            window.beats = [0] * PAGES_PER_WINDOW
            window.slot_ids = slot_ids
        else:
            window.state = READY_NEXT
            window.next_fill = (command["count"], slot_ids)
        return requests

    def read(self, address):
        window = self.windows[(address >> 10) & 1]
        if window.state == READY_NEXT:
            return window.data[(address >> 8) & 3][address & 0xFF]
        return super().read(address)

    def release(self, window_index):
        window = self.windows[window_index]
        if window.state != READY_NEXT:
            return super().release(window_index)
        window.state = FILLING
        window.count, window.slot_ids = window.next_fill
        window.beats = [0] * PAGES_PER_WINDOW
        return True


class WindowBackEnd(BackEndChannel):

    def __init__(self, slots):
        super().__init__()
        self.slots = slots

    def request(self, slice_index, tag, ready_cycle):
        assert len(self.pages) < self.slots, "no free request slot"
        page = Page(slice_index, tag, ready_cycle)
        page.window = split_tag(tag)["window"]
        self.pages.append(page)

    def avail(self, cycle):
        mask = 0
        for page in self.pages:
            if page.ready_cycle <= cycle and page.reserved < page.beats:
                mask |= 1 << (NUM_WINDOWS * page.slice_index + page.window)
        return mask

    def grant(self, cycle, slice_index, window=0):
        chosen = None
        for page in self.pages:
            if (page.slice_index == slice_index and page.window == window
                    and page.ready_cycle <= cycle
                    and page.reserved < page.beats):
                page.reserved += 1
                chosen = page
                break
        self.answers.append((cycle + GRANT_BEAT_CYCLES, slice_index, window, chosen))

    def answer(self, cycle):
        """Return (slice, window, page) for the answer due now."""
        if not self.answers or self.answers[0][0] != cycle:
            return None
        _, slice_index, window, page = self.answers.popleft()
        if page is not None:
            page.sent += 1
            if page.sent == page.beats:
                self.pages.remove(page)
                self.credit_cycles.append(cycle + 1)
        return slice_index, window, page


# Priority rules of the return scheduler
WAIT_LIMIT    = 512  # cycles eligible without a grant before a slice is late
KEEP_CYCLES   = 32   # a late slice's pair is kept from other late slices
SOON_BEATS    = 16   # a pair each of whose windows owes fewer is never taken
HEAVY_BEATS   = 128  # a window owing this many makes its pair heavy


class WindowScheduler:

    def __init__(self, stages, owed_by_window=True):
        self.search = stages["search"]
        self.owed_by_window = owed_by_window
        self.owed = [[[0] * NUM_WINDOWS for _ in range(NUM_SLICES)]
                     for _ in range(NUM_CHANNELS)]
        self.pending = [[[0] * NUM_WINDOWS for _ in range(NUM_SLICES)]
                        for _ in range(NUM_CHANNELS)]
        self.matching = [None] * NUM_CHANNELS
        self.since = [[None] * NUM_SLICES for _ in range(NUM_CHANNELS)]
        self.ending = set()
        self.waited = [0] * NUM_SLICES
        self.formed = [0] * NUM_CHANNELS
        self.late_pair = [False] * NUM_CHANNELS
        self.turn = [0] * NUM_CHANNELS
        self.longest_wait = 0

    def left(self, c, s, w):
        return self.owed[c][s][w] - self.pending[c][s][w]

    def counted(self, c, s, open_seen):
        """Beats left as the end-of-page rules see them."""
        if self.owed_by_window:
            return sum(self.left(c, s, w) for w in range(NUM_WINDOWS)
                       if open_seen[s][w])
        return sum(self.left(c, s, w) for w in range(NUM_WINDOWS))

    def key(self, c, s, open_seen):
        """Rank of a proposer at a channel, turn aside: late, heavy, then
        the beats owed in steps of 128."""
        windows = [self.left(c, s, w) for w in range(NUM_WINDOWS) if open_seen[s][w]]
        heavy = any(beats >= HEAVY_BEATS for beats in windows)
        return (self.waited[s] >= WAIT_LIMIT, heavy,
                min(sum(windows) // HEAVY_BEATS, 3))

    def soon(self, c, s, open_seen):
        return all(self.left(c, s, w) < SOON_BEATS for w in range(NUM_WINDOWS)
                   if open_seen[s][w])

    def step(self, cycle, avail_seen, open_seen, arriving):

        # Eligibility and priority
        eligible = [set() for _ in range(NUM_SLICES)]
        rank = [[0] * NUM_SLICES for _ in range(NUM_CHANNELS)]
        choice = {}
        for c in range(NUM_CHANNELS):
            for s in range(NUM_SLICES):
                offered = [w for w in range(NUM_WINDOWS)
                           if open_seen[s][w]
                           and (avail_seen[c] >> (NUM_WINDOWS * s + w)) & 1]
                if self.owed_by_window:
                    offered = [w for w in offered if self.left(c, s, w) > 0]
                    rank[c][s] = sum(self.owed[c][s][w] for w in range(NUM_WINDOWS)
                                     if open_seen[s][w])
                else:
                    rank[c][s] = sum(self.owed[c][s])
                if offered and self.counted(c, s, open_seen) > 0:
                    eligible[s].add(c)
                    choice[c, s] = min(offered, key=lambda w: (arriving[s][w], w))
                    if self.since[c][s] is None:
                        self.since[c][s] = cycle
                else:
                    self.since[c][s] = None

        # A pair that stops without a counted end was not foreseen by the
        # search, so its slice and channel wait a cycle for new partners.
        blocked_slices = set()
        blocked_channels = set()
        for c, s in enumerate(self.matching):
            if s is not None and c not in eligible[s] and (c, s) not in self.ending:
                blocked_slices.add(s)
                blocked_channels.add(c)

        fresh = [set() for _ in range(NUM_SLICES)]
        for s in range(NUM_SLICES):
            if s in blocked_slices:
                continue
            fresh[s] = {c for c in eligible[s]
                        if c not in blocked_channels
                        and cycle - self.since[c][s] >= self.search}

        # Free slices go in rank order, and on a tie in the turn of the
        # channel that each would take first
        def order(s):
            first = max(sorted(fresh[s], key=lambda c: (c - s) % NUM_CHANNELS),
                        key=lambda c: self.key(c, s, open_seen))
            late, heavy, weight = self.key(first, s, open_seen)
            return (-late, -heavy, -weight, (s - self.turn[first]) % NUM_SLICES)

        previous = list(self.matching)
        self.matching = update_matching(fresh, previous, rank, "maximum",
                                        kept=eligible, order=order)

        # A late slice left free takes a channel from a pair that is not
        # near its end and is not another late slice's pair in its first
        # KEEP_CYCLES.
        late = [s for s in range(NUM_SLICES) if self.waited[s] >= WAIT_LIMIT
                and s not in self.matching and fresh[s]]
        for s in sorted(late, key=order):
            for k in range(NUM_CHANNELS):
                c = (s + k) % NUM_CHANNELS
                owner = self.matching[c]
                if c not in fresh[s] or owner is None:
                    continue
                age = cycle - self.formed[c]
                if (previous[c] == owner
                        and not self.soon(c, owner, open_seen)
                        and not (self.late_pair[c] and age < KEEP_CYCLES)):
                    self.matching[c] = s
                    break

        # New pairs, waits, grants, and the pairs that grant their last
        # counted beat
        for c, s in enumerate(self.matching):
            if s is not None and previous[c] != s:
                self.formed[c] = cycle
                self.late_pair[c] = self.waited[s] >= WAIT_LIMIT
                self.turn[c] = (s + 1) % NUM_SLICES
        for s in range(NUM_SLICES):
            if s in self.matching:
                self.waited[s] = 0
            elif not eligible[s]:
                # A late slice stays late until its next grant
                if self.waited[s] < WAIT_LIMIT:
                    self.waited[s] = 0
            else:
                self.waited[s] += 1
                self.longest_wait = max(self.longest_wait, self.waited[s])
        grants = []
        self.ending = set()
        for c, s in enumerate(self.matching):
            if s is None:
                continue
            w = choice[c, s]
            self.pending[c][s][w] += 1
            grants.append((c, s, w))
            if self.counted(c, s, open_seen) <= 0:
                self.ending.add((c, s))
        return grants

    def sent(self, c, s, w):
        self.owed[c][s][w] += BEATS_PER_PAGE

    def answered(self, c, s, w, beat):
        self.pending[c][s][w] -= 1
        if beat:
            self.owed[c][s][w] -= 1


class AheadCore(Core):

    def __init__(self, starts, stages):
        super().__init__(starts)
        self.stages = stages
        self.drains = []

    def plan_drain(self):
        while self.drain_order and self.drain_order[0] in self.ready_seen:
            window = self.drain_order.popleft()
            seen = self.ready_seen.pop(window)
            first_read = max(seen + CORE_REACT_CYCLES, self.read_free)
            last_read = first_read + WORDS_PER_WINDOW - 1
            self.read_free = last_read + 1
            last_data = last_read + self.stages["read"]
            release_valid = last_data + 1
            release = release_valid + self.stages["release"]
            self.releases[release] = window
            self.drains.append({"window": window, "first_read": first_read,
                                "last_read": last_read, "last_data": last_data,
                                "release_valid": release_valid,
                                "release": release})


# Events of one loop, from the last beat of a fill to the first beat of the
# window's next fill
LOOP_EVENTS = [
    ("last_beat",     "last beat of the fill at the slice pin"),
    ("ready",         "core_win_ready"),
    ("first_read",    "first core_rd_en"),
    ("last_read",     "last core_rd_en"),
    ("last_data",     "data of the last read"),
    ("release_valid", "core_rel_valid"),
    ("release",       "core_rel_ready"),
    ("release_pin",   "win_release at the slice pin"),
    ("open",          "window open at the top"),
    ("grant",         "first grant at flash_rsp_grant"),
    ("flash_beat",    "first beat at flash_rsp_valid"),
    ("slice_beat",    "first beat at the slice pin"),
]


class AheadSystem:

    def __init__(self, workload, seed=1, windows=24, stages=None,
                 owed_by_window=True, page_latency=None,
                 pages=PAGES_PER_WINDOW):
        self.stages = dict(AHEAD_STAGES)
        self.stages.update(stages or {})
        unknown = set(self.stages) - set(AHEAD_STAGES)
        assert not unknown, f"unknown stages {sorted(unknown)}"
        stage = self.stages

        if isinstance(workload, str):
            workload = WORKLOADS[workload]
        starts_of, self.latency_of = workload
        self.pages = pages
        if page_latency is not None:
            self.latency_of = lambda rng: page_latency
        self.rng = random.Random(seed)
        self.windows = windows
        self.registers = NamespaceRegisters()
        self.translators = [Translator(self.registers) for _ in range(NUM_SLICES)]
        self.slices = [AheadSliceModel(s) for s in range(NUM_SLICES)]
        self.cores = [AheadCore(starts_of(s, windows, self.rng), stage)
                      for s in range(NUM_SLICES)]
        self.channels = [WindowBackEnd(stage["channel_slots"])
                         for _ in range(NUM_CHANNELS)]
        self.scheduler = WindowScheduler(stage, owed_by_window)

        # Request path: slice queue, link, translation stage, offer queue
        self.slice_requests = [deque() for _ in range(NUM_SLICES)]
        self.link_credits = [stage["link_credits"]] * NUM_SLICES
        self.link_returns = [deque() for _ in range(NUM_SLICES)]
        self.links = [deque() for _ in range(NUM_SLICES)]
        self.translating = [None] * NUM_SLICES
        self.offers = [deque() for _ in range(NUM_SLICES)]
        self.credits = [stage["channel_slots"]] * NUM_CHANNELS
        self.round_robin = [0] * NUM_CHANNELS
        self.requests_sent = deque()

        # Window-open state at the top
        self.top_left = [[0] * NUM_WINDOWS for _ in range(NUM_SLICES)]
        self.open_seen = [[True] * NUM_WINDOWS for _ in range(NUM_SLICES)]
        self.open_changes = []

        # Return path
        self.avail_pipe = deque([0] * NUM_CHANNELS for _ in range(AVAIL_CYCLES))
        self.grants_in_flight = deque()
        self.answers_in_flight = deque()
        self.beats_in_flight = deque()
        self.ready_events = deque()
        self.ready_rises = [[] for _ in range(NUM_SLICES)]
        self.idle_answers = 0
        self.most_pages = 0

        # Loop records per slice and window
        self.loop = [[None] * NUM_WINDOWS for _ in range(NUM_SLICES)]
        self.loops = [[] for _ in range(NUM_SLICES)]
        self.drained = [0] * NUM_SLICES

    def note(self, s, w, event, cycle, first_only=True):
        record = self.loop[s][w]
        if record is None or "last_beat" not in record:
            return
        if first_only and event in record:
            return
        record[event] = cycle
        if event == "slice_beat":
            self.loops[s].append(record)
            self.loop[s][w] = None

    def step(self, cycle):
        stage = self.stages

        # Beats at the slice ports
        while self.beats_in_flight and self.beats_in_flight[0][0] <= cycle:
            _, s, tag = self.beats_in_flight.popleft()
            w = split_tag(tag)["window"]
            self.note(s, w, "slice_beat", cycle)
            assert self.slices[s].beat(tag), "beat dropped"
            if self.slices[s].windows[w].state == READY:
                self.loop[s][w] = {"last_beat": cycle}
                self.ready_events.append((cycle + stage["ready"], s, w))

        # Answers at the top input register
        while self.answers_in_flight and self.answers_in_flight[0][0] <= cycle:
            _, c, s, w, beat = self.answers_in_flight.popleft()
            self.scheduler.answered(c, s, w, beat)
            if beat:
                self.top_left[s][w] -= 1
                if self.top_left[s][w] == 0:
                    self.open_changes.append((cycle + 1, s, w, False))

        # Window ready at the core port
        while self.ready_events and self.ready_events[0][0] <= cycle:
            _, s, w = self.ready_events.popleft()
            self.ready_rises[s].append(cycle)
            self.note(s, w, "ready", cycle)
            core = self.cores[s]
            core.ready_seen[w] = cycle
            core.plan_drain()
            for drain in core.drains[self.drained[s]:]:
                for event in ("first_read", "last_read", "last_data",
                              "release_valid", "release"):
                    self.note(s, drain["window"], event, drain[event])
            self.drained[s] = len(core.drains)

        # Releases, commands and starts at the slices
        for s, core in enumerate(self.cores):
            window = core.releases.pop(cycle, None)
            if window is not None:
                assert self.slices[s].release(window)
                pin = cycle + stage["release_pin"]
                self.note(s, window, "release_pin", pin)
                arrival = pin + stage["crossing"] + stage["top_input"]
                self.open_changes.append((arrival, s, window, True))
            if core.commands and self.slices[s].cmd_ready():
                window = core.issued % NUM_WINDOWS
                word = encode_command(core.commands.popleft(), self.pages, window)
                self.slices[s].push_command(word)
                core.drain_order.append(window)
                core.issued += 1
            requests = self.slices[s].start_head()
            for k, req_data in enumerate(requests):
                count = len(requests) if k == 0 else 0
                self.slice_requests[s].append((cycle + SLICE_REQ_CYCLES + k,
                                               req_data, count))

        # Request link, one request a cycle with a credit
        for s in range(NUM_SLICES):
            returns = self.link_returns[s]
            while returns and returns[0] <= cycle:
                returns.popleft()
                self.link_credits[s] += 1
            queue = self.slice_requests[s]
            if queue and queue[0][0] <= cycle and self.link_credits[s] > 0:
                _, req_data, count = queue.popleft()
                self.link_credits[s] -= 1
                arrival = cycle + stage["crossing"] + stage["top_input"]
                self.links[s].append((arrival, req_data, count))

        # Channel arbiters take the offers in round robin, with a credit
        for c, back_end in enumerate(self.channels):
            while back_end.credit_cycles and back_end.credit_cycles[0] + CREDIT_CYCLES <= cycle:
                back_end.credit_cycles.popleft()
                self.credits[c] += 1
            if self.credits[c] == 0:
                continue
            for k in range(NUM_SLICES):
                s = (self.round_robin[c] + k) % NUM_SLICES
                offers = self.offers[s]
                if offers and offers[0][0] <= cycle and offers[0][1] == c:
                    _, _, word = offers.popleft()
                    self.credits[c] -= 1
                    self.requests_sent.append((cycle + 1, c, s, word))
                    self.round_robin[c] = (s + 1) % NUM_SLICES
                    break

        # Translation stage and offer queue of each slice
        for s in range(NUM_SLICES):
            held = self.translating[s]
            if held is not None and held[0] <= cycle and len(self.offers[s]) < 2:
                self.offers[s].append((cycle + 1, held[1], held[2]))
                self.translating[s] = held = None
            link = self.links[s]
            if held is None and link and link[0][0] <= cycle:
                _, req_data, count = link.popleft()
                channel, word = self.translators[s].translate(req_data)
                self.translating[s] = (cycle + 1, channel, word)
                # Credit register, channel stage, then the slice's credit
                # input register and request register
                self.link_returns[s].append(cycle + 1 + stage["crossing"] + 2)
                if count:
                    window = split_tag(req_data)["window"]
                    self.top_left[s][window] += count * BEATS_PER_PAGE

        # Requests at flash_req_valid
        while self.requests_sent and self.requests_sent[0][0] <= cycle:
            _, c, s, word = self.requests_sent.popleft()
            tag = word & 0xFFF
            self.channels[c].request(s, tag, cycle + self.latency_of(self.rng))
            self.scheduler.sent(c, s, split_tag(tag)["window"])
            self.most_pages = max(self.most_pages, len(self.channels[c].pages))

        # Grants reach the back end, and answers leave it
        while self.grants_in_flight and self.grants_in_flight[0][0] <= cycle:
            _, c, s, w = self.grants_in_flight.popleft()
            self.channels[c].grant(cycle, s, w)
            self.note(s, w, "grant", cycle)
        for c, back_end in enumerate(self.channels):
            answer = back_end.answer(cycle)
            if answer is None:
                continue
            s, w, page = answer
            if page is None:
                self.idle_answers += 1
            self.answers_in_flight.append((cycle + stage["top_input"], c, s, w,
                                           page is not None))
            if page is not None:
                self.note(s, w, "flash_beat", cycle)
                slice_cycle = cycle + TOP_BEAT_CYCLES + stage["beat_stage"]
                self.beats_in_flight.append((slice_cycle, s, page.tag))

        # Window-open register, read by the matching in the same cycle
        due = [change for change in self.open_changes if change[0] <= cycle]
        for _, s, w, value in sorted(due):
            self.open_seen[s][w] = value
            if value:
                self.note(s, w, "open", cycle)
        self.open_changes = [change for change in self.open_changes
                             if change[0] > cycle]

        # Matching and grants
        for c, s, w in self.scheduler.step(cycle, self.avail_pipe[0],
                                           self.open_seen, self.top_left):
            self.grants_in_flight.append((cycle + stage["grant"], c, s, w))

        # Availability as the scheduler will see it
        self.avail_pipe.popleft()
        self.avail_pipe.append([back_end.avail(cycle) for back_end in self.channels])

    def run(self, cycles=None):
        cycles = cycles or self.windows * 2200
        for cycle in range(cycles):
            self.step(cycle)
            if all(len(rises) == self.windows for rises in self.ready_rises):
                break
        assert all(len(rises) == self.windows for rises in self.ready_rises), \
            "windows left unfinished"

    def window_period(self, skip=4):
        return steady_period(self.ready_rises, skip)

    def loop_breakdown(self, skip=4):
        """Mean cycles between the loop events in steady state."""
        records = [r for loops in self.loops for r in loops[skip // 2:]]
        assert records, "no loop in steady state"
        names = [name for name, _ in LOOP_EVENTS]
        segments = []
        for before, after in zip(names, names[1:]):
            mean = sum(r[after] - r[before] for r in records) / len(records)
            segments.append((before, after, mean))
        gaps = [(r["first_read"] - r["last_beat"] - 1)
                + (r["slice_beat"] - r["last_read"] - 1) for r in records]
        return segments, sum(gaps) / len(gaps)


    def loop_table(self, skip=4):
        """Mean cycle of each loop event from the last beat, and the loop
        cycles since the event before, for the loops in steady state."""
        records = [r for loops in self.loops for r in loops[skip // 2:]]
        assert records, "no loop in steady state"
        rows = []
        previous = None
        for name, text in LOOP_EVENTS:
            cycle = sum(r[name] - r["last_beat"] for r in records) / len(records)
            if previous is None or name == "last_read":
                gap = 0.0
            elif name in ("first_read", "slice_beat"):
                gap = cycle - previous - 1
            else:
                gap = cycle - previous
            rows.append((name, text, cycle, gap))
            previous = cycle
        return rows


def ahead_run(workload, seed=1, windows=24, stages=None, owed_by_window=True,
              page_latency=None):
    system = AheadSystem(workload, seed, windows, stages, owed_by_window,
                         page_latency)
    system.run()
    return system


# ------------------------------------------------------------------------------
# Page requested ahead on the channel of an ending page
# ------------------------------------------------------------------------------

def ending_page_case(owed_by_window=True, stages=None, left=20, cycles=120):
    """Slice 0 fills window 1 and ends a page on channel 1, whose next page
    for window 0 is already requested and ready. Return the idle cycles of
    slice 0 at flash_rsp_valid between that page and its next page, on
    channel 2, and the grants answered idle."""
    stage = dict(AHEAD_STAGES)
    stage.update(stages or {})
    scheduler = WindowScheduler(stage, owed_by_window)
    channels = [WindowBackEnd(stage["channel_slots"]) for _ in range(NUM_CHANNELS)]

    pages = [(1, 1, 0, left), (2, 1, 1, BEATS_PER_PAGE), (1, 0, 0, BEATS_PER_PAGE)]
    for channel, window, slot, beats in pages:
        tag = make_tag(0, window, slot, 0, 4 * window + slot)
        channels[channel].request(0, tag, 0)
        channels[channel].pages[-1].beats = beats
        scheduler.owed[channel][0][window] += beats
    scheduler.matching[1] = 0

    open_seen = [[False, True]] + [[True, True] for _ in range(NUM_SLICES - 1)]
    arriving = [[BEATS_PER_PAGE, left + BEATS_PER_PAGE]] + \
        [[0, 0] for _ in range(NUM_SLICES - 1)]
    avail_pipe = deque([back_end.avail(0) for back_end in channels]
                       for _ in range(AVAIL_CYCLES))
    grants = deque()
    answers = deque()
    beats = []
    idle = 0
    for cycle in range(cycles):
        while answers and answers[0][0] <= cycle:
            _, c, s, w, beat = answers.popleft()
            scheduler.answered(c, s, w, beat)
        while grants and grants[0][0] <= cycle:
            _, c, s, w = grants.popleft()
            channels[c].grant(cycle, s, w)
        for c, back_end in enumerate(channels):
            answer = back_end.answer(cycle)
            if answer is None:
                continue
            s, w, page = answer
            answers.append((cycle + stage["top_input"], c, s, w, page is not None))
            if page is None:
                idle += 1
            else:
                beats.append((cycle, c, w))
        for c, s, w in scheduler.step(cycle, avail_pipe[0], open_seen, arriving):
            grants.append((cycle + stage["grant"], c, s, w))
        avail_pipe.popleft()
        avail_pipe.append([back_end.avail(cycle) for back_end in channels])

    ending = [cycle for cycle, c, w in beats if c == 1 and w == 1]
    following = [cycle for cycle, c, w in beats if c == 2]
    assert len(ending) == left and following, "pages not served"
    assert not any(w == 0 for _, _, w in beats), "closed window granted"
    return {"idle_cycles": following[0] - ending[-1] - 1, "idle_answers": idle}


# ------------------------------------------------------------------------------
# Slices sharing a channel
# ------------------------------------------------------------------------------

def shared_channel_case(channel, slices, pages=1, cycles=64000, measure=60000):
    """Every core in slices streams commands of the given page count whose
    first page maps to channel, with two request slots a slice on each
    channel and every page ready 8 cycles after its request. Return the
    fills of each of those slices in the last measure cycles, and the
    longest wait of a slice."""
    def starts(s, count, rng):
        return [channel + 8 * k for k in range(count)] if s in slices else []

    system = AheadSystem((starts, lambda rng: 8), windows=cycles // 128,
                         stages={"channel_slots": 2 * NUM_SLICES}, pages=pages)
    for cycle in range(cycles):
        system.step(cycle)
    fills = [sum(1 for rise in system.ready_rises[s] if rise >= cycles - measure)
             for s in sorted(slices)]
    return fills, system.scheduler.longest_wait


def channel_choice_case(channel, first, second, second_left, pause=0, lag=0,
                        cycles=40):
    """Slice second's page on channel is granted down to second_left beats,
    then is not ready for pause cycles. Slice first's page of 256 beats
    becomes ready, and second's again lag cycles later. Return the slice of
    the first grant on the channel after that."""
    stage = dict(AHEAD_STAGES)
    scheduler = WindowScheduler(stage)
    channels = [WindowBackEnd(stage["channel_slots"]) for _ in range(NUM_CHANNELS)]
    open_seen = [[True, True] for _ in range(NUM_SLICES)]
    arriving = [[0, 0] for _ in range(NUM_SLICES)]
    avail_pipe = deque([0] * NUM_CHANNELS for _ in range(AVAIL_CYCLES))
    grants = deque()
    answers = deque()

    channels[channel].request(second, make_tag(second, 0, 0, 0, 0), 0)
    scheduler.sent(channel, second, 0)
    paused = channels[channel].pages[0]
    resume = None
    granted = 0
    cycle = 0
    while True:
        while answers and answers[0][0] <= cycle:
            _, c, s, w, beat = answers.popleft()
            scheduler.answered(c, s, w, beat)
        while grants and grants[0][0] <= cycle:
            _, c, s, w = grants.popleft()
            channels[c].grant(cycle, s, w)
        for c, back_end in enumerate(channels):
            answer = back_end.answer(cycle)
            if answer is not None:
                s, w, page = answer
                answers.append((cycle + stage["top_input"], c, s, w, page is not None))
        for c, s, w in scheduler.step(cycle, avail_pipe[0], open_seen, arriving):
            grants.append((cycle + stage["grant"], c, s, w))
            if resume is not None and c == channel and cycle >= resume:
                return s
            if s == second:
                granted += 1
        if resume is None and granted >= BEATS_PER_PAGE - second_left:
            resume = cycle + pause + 8
            paused.ready_cycle = resume + lag
            channels[channel].request(first, make_tag(first, 0, 0, 0, 1), resume)
            scheduler.sent(channel, first, 0)
        assert resume is None or cycle < resume + cycles, "channel not granted"
        avail_pipe.popleft()
        avail_pipe.append([back_end.avail(cycle) for back_end in channels])
        cycle += 1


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

def print_current():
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


def print_ahead(workloads, seed, stages, owed_by_window, page_latency, table):
    label = " ".join(f"{name}={value}" for name, value in sorted(stages.items()))
    if not owed_by_window:
        label += " owed_per_pair"
    if page_latency is not None:
        label += f" page_latency={page_latency}"
    label = f" [{label.strip()}]" if label.strip() else ""
    for workload in workloads:
        system = ahead_run(workload, seed, stages=stages,
                           owed_by_window=owed_by_window,
                           page_latency=page_latency)
        rows = system.loop_table()
        loop = sum(gap for *_, gap in rows)
        print(f"MODEL ahead {workload}{label} window_cycles "
              f"{system.window_period():.1f} loop_cycles {loop:.1f}"
              f" idle_answers {system.idle_answers}"
              f" most_pages_a_channel {system.most_pages}")
        if table:
            for name, text, cycle, gap in rows:
                print(f"MODEL ahead {workload} loop {name:<14} {cycle:8.1f}"
                      f" {gap:5.1f}  {text}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", choices=("current", "ahead", "both"),
                        default="both")
    parser.add_argument("--workload", action="append",
                        choices=sorted(WORKLOADS))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stage", action="append", default=[],
                        metavar="NAME=CYCLES")
    parser.add_argument("--page-latency", type=int)
    parser.add_argument("--owed-per-pair", action="store_true")
    parser.add_argument("--table", action="store_true")
    args = parser.parse_args()

    stages = {}
    for item in args.stage:
        name, _, value = item.partition("=")
        if name not in AHEAD_STAGES or not value.isdigit():
            parser.error(f"bad stage {item!r}, names: {', '.join(AHEAD_STAGES)}")
        stages[name] = int(value)

    if args.design in ("current", "both"):
        print_current()
    if args.design in ("ahead", "both"):
        workloads = args.workload or ["sustained", "aligned", "random"]
        print_ahead(workloads, args.seed, stages, not args.owed_per_pair,
                    args.page_latency, args.table)
        for owed_by_window in (True, False):
            result = ending_page_case(owed_by_window)
            counts = "window" if owed_by_window else "pair"
            print(f"MODEL ahead ending_page owed_per_{counts}"
                  f" idle_cycles {result['idle_cycles']}"
                  f" idle_answers {result['idle_answers']}")


if __name__ == "__main__":
    main()
