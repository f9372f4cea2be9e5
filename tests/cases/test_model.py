# ==============================================================================
# test_model.py  Tests of the reference model
# ==============================================================================

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import fse_model as fse  # noqa: E402


# ------------------------------------------------------------------------------
# Translation
# ------------------------------------------------------------------------------

@pytest.mark.parametrize("page, offset, die_bits, expected", [
    (0x12345, 0, 0, (5, 0, 0x2468)),
    (0xFFFFF, 0xFFFF_FFF0, 2, (7, 1, 0x7FFF)),
    (100, 3, 4, (7, 12, 0)),
    (0, 0xFFFF_FFFF, 4, (7, 15, 0x1FF_FFFF)),
])
def test_translate_by_hand(page, offset, die_bits, expected):
    assert fse.translate(page, offset, die_bits) == expected


def test_request_word_and_tag():
    assert fse.make_tag(5, 1, 2, 1, 17) == 0xBB1
    assert fse.split_tag(0xBB1) == {"slice": 5, "window": 1, "slot": 2,
                                    "epoch": 1, "request_id": 17}
    assert fse.request_word(0xABC, 1, 0x7FFF) == 0x7FFF_1ABC


def test_command_word():
    word = fse.encode_command(0x12345, 4, 1, 9)
    assert word == 0x4F1_2345
    assert fse.decode_command(word) == {"start": 0x12345, "count": 4,
                                        "window": 1, "namespace": 9}


def test_offsets_sampled_at_first_page():
    registers = fse.NamespaceRegisters()
    registers.write_offset(3, 8)
    translator = fse.Translator(registers)
    slice_model = fse.SliceModel(0)
    slice_model.push_command(fse.encode_command(0xFFFFF, 2, 0, 3))
    first, second = slice_model.start_head()

    # Offset update between the two pages of one command
    assert translator.translate(first)[0] == (0xFFFFF + 8) & 7
    registers.write_offset(3, 1)
    assert not registers.write_die_bits(5)
    registers.write_die_bits(2)
    channel, word = translator.translate(second)
    assert (second >> 12) & 0xFFFFF == 0
    assert channel == 0
    assert (word >> 16) == 1 and ((word >> 12) & 0xF) == 0

    # The next command takes the new values
    slice_model.push_command(fse.encode_command(0x1E, 1, 1, 3))
    (third,) = slice_model.start_head()
    channel, word = translator.translate(third)
    assert channel == 7
    assert (word >> 12) & 0xF == 3 and (word >> 16) == 0


# ------------------------------------------------------------------------------
# Slice windows
# ------------------------------------------------------------------------------

def fill(slice_model, requests, data=0):
    for req_data in requests:
        tag = req_data & 0xFFF
        for beat in range(fse.BEATS_PER_PAGE):
            assert slice_model.beat(tag, data + beat)


def test_window_cycle_and_queue():
    slice_model = fse.SliceModel(2)
    assert slice_model.push_command(fse.encode_command(0, 4, 0))
    assert slice_model.push_command(fse.encode_command(4, 4, 0))
    assert not slice_model.push_command(fse.encode_command(8, 4, 1))

    requests = slice_model.start_head()
    assert len(requests) == 4
    assert slice_model.start_head() == []
    fill(slice_model, requests[:3])
    assert slice_model.windows[0].state == fse.FILLING
    fill(slice_model, requests[3:], data=7)
    assert slice_model.windows[0].state == fse.READY
    assert slice_model.read(3 << 8 | 5) == 12

    assert slice_model.release(0)
    assert slice_model.windows[0].state == fse.FREE
    assert len(slice_model.start_head()) == 4


def test_stale_beats_and_errors():
    slice_model = fse.SliceModel(1)
    slice_model.push_command(fse.encode_command(0, 2, 1))
    old = slice_model.start_head()
    assert slice_model.read(1 << 10) == 0
    assert slice_model.read_errors == 1
    assert not slice_model.release(1)
    assert slice_model.release_errors == 1

    # Refill of the same window rejects the old request IDs
    fill(slice_model, old)
    slice_model.release(1)
    slice_model.push_command(fse.encode_command(0, 2, 1))
    new = slice_model.start_head()
    assert not slice_model.beat(old[0] & 0xFFF)
    assert slice_model.stale == 1
    assert slice_model.beat(new[0] & 0xFFF)
    assert not slice_model.beat(fse.make_tag(2, 1, 0, 0, 2))


def test_request_id_wrap_toggles_epoch():
    slice_model = fse.SliceModel(0)
    tags = []
    for k in range(9):
        slice_model.push_command(fse.encode_command(4 * k, 4, 0))
        requests = slice_model.start_head()
        tags += [r & 0xFFF for r in requests]
        fill(slice_model, requests)
        slice_model.release(0)
    fields = [fse.split_tag(t) for t in tags]
    assert [f["request_id"] for f in fields[30:34]] == [30, 31, 0, 1]
    assert [f["epoch"] for f in fields[30:34]] == [0, 0, 1, 1]


# ------------------------------------------------------------------------------
# Matching
# ------------------------------------------------------------------------------

def random_graph(rng, density):
    eligible = [{c for c in range(8) if rng.random() < density} for _ in range(8)]
    weight = [[rng.randrange(1, 257) for _ in range(8)] for _ in range(8)]

    # Earlier matching, with some pairs that are no longer eligible
    previous = [None] * 8
    for s in rng.sample(range(8), 8):
        free = [c for c in range(8) if previous[c] is None]
        options = [c for c in free if c in eligible[s]]
        if options and rng.random() < 0.6:
            previous[rng.choice(options)] = s
        elif free and rng.random() < 0.2:
            previous[rng.choice(free)] = s
    return eligible, weight, previous


def check_matching(eligible, matching):
    slices = [s for s in matching if s is not None]
    assert len(slices) == len(set(slices))
    for c, s in enumerate(matching):
        if s is not None:
            assert c in eligible[s]
    return len(slices)


def test_maximum_matches_brute_force():
    rng = random.Random(11)
    for trial in range(600):
        eligible, weight, previous = random_graph(rng, rng.choice([0.15, 0.3, 0.5]))
        matching = fse.update_matching(eligible, previous, weight, "maximum")
        size = check_matching(eligible, matching)
        assert size == fse.brute_force_matching_size(eligible, 8), trial


def test_brute_force_finds_greedy_short():
    rng = random.Random(11)
    short = 0
    for _ in range(600):
        eligible, weight, previous = random_graph(rng, 0.3)
        matching = fse.update_matching(eligible, previous, weight, "greedy")
        if check_matching(eligible, matching) < fse.brute_force_matching_size(eligible, 8):
            short += 1
    assert short > 0


def test_brute_force_by_hand():
    assert fse.brute_force_matching_size([set(range(8))] * 8, 8) == 8
    assert fse.brute_force_matching_size([{0}, {0}, {0, 1}, set()], 8) == 2
    ring = [{(s + k) % 8 for k in range(4)} for s in range(8)]
    assert fse.brute_force_matching_size(ring, 8) == 8


def test_six_of_eight():
    assert fse.six_of_eight_static("greedy") == 6
    assert fse.six_of_eight_static("kept") == 6
    assert fse.six_of_eight_static("maximum") == 8
    assert fse.six_of_eight_beats("maximum") > fse.six_of_eight_beats("kept")


def test_staggered_page_ends():
    kept = fse.stagger_case("kept")
    maximum = fse.stagger_case("maximum")
    assert kept["slice0_idle"] >= 200 and kept["channel5_idle"] >= 200
    assert maximum["slice0_idle"] <= 2 and maximum["channel5_idle"] <= 2


# ------------------------------------------------------------------------------
# Window periods
# ------------------------------------------------------------------------------

def test_sustained_period():
    assert fse.window_cycles("sustained") <= 1040


def test_aligned_period():
    period = fse.window_cycles("aligned")
    assert abs(period - 1550) <= 155


# ------------------------------------------------------------------------------
# Request ahead: slice windows
# ------------------------------------------------------------------------------

def test_command_for_ready_window_requests_ahead():
    slice_model = fse.AheadSliceModel(3)
    slice_model.push_command(fse.encode_command(0, 4, 0))
    first = slice_model.start_head()
    slice_model.push_command(fse.encode_command(8, 4, 0))
    slice_model.push_command(fse.encode_command(16, 2, 1))

    # Filling window: the next command for it waits, and so does the one behind
    assert slice_model.start_head() == []
    fill(slice_model, first, data=5)
    assert slice_model.windows[0].state == fse.READY

    # Ready window: requests leave at once, the data stays readable
    ahead = slice_model.start_head()
    assert len(ahead) == 4
    assert slice_model.windows[0].state == fse.READY_NEXT
    assert slice_model.read(2 << 8 | 9) == 14
    assert not slice_model.beat(ahead[0] & 0xFFF)
    assert slice_model.stale == 1
    assert not slice_model.idle()

    # Window 1 is free, so its command starts and fills at once
    assert len(slice_model.start_head()) == 2
    assert slice_model.windows[1].state == fse.FILLING

    # The release starts the fill that was requested ahead
    assert slice_model.release(0)
    assert slice_model.windows[0].state == fse.FILLING
    assert slice_model.read(0) == 0 and slice_model.read_errors == 1
    fill(slice_model, ahead, data=100)
    assert slice_model.windows[0].state == fse.READY
    assert slice_model.read(3 << 8 | 1) == 101


# ------------------------------------------------------------------------------
# Request ahead: window periods
# ------------------------------------------------------------------------------

@pytest.fixture(scope="module")
def ahead_sustained():
    return fse.ahead_run("sustained")


def test_ahead_sustained_period(ahead_sustained):
    assert ahead_sustained.window_period() <= 1036
    assert ahead_sustained.idle_answers == 0

    # Event cycles of the loop from the last beat, as in the latency table
    rows = {name: (cycle, gap) for name, _, cycle, gap in ahead_sustained.loop_table()}
    assert [rows[name][0] for name in ("ready", "first_read", "last_data", "release",
                                       "open", "grant", "flash_beat", "slice_beat")] \
        == [4, 5, 1032, 1035, 1037, 1041, 1043, 1046]
    assert sum(gap for _, gap in rows.values()) == 21


def test_ahead_first_request_latency():
    system = fse.AheadSystem("sustained")
    for cycle in range(7):
        system.step(cycle)
    first = [(c, s) for cycle, c, s, _ in system.requests_sent if cycle == 7]
    assert sorted(first) == [(s, s) for s in range(fse.NUM_SLICES)]


def test_ahead_three_cycle_read():
    system = fse.ahead_run("sustained", stages={"read": 3})
    assert system.window_period() == 1034.0


def test_ahead_back_end_holds_eight_pages(ahead_sustained):
    assert ahead_sustained.most_pages == 8


def test_ahead_aligned_period():
    assert fse.ahead_run("aligned").window_period() <= 1550


# ------------------------------------------------------------------------------
# Request ahead: owed counts per window
# ------------------------------------------------------------------------------

def test_page_ahead_on_channel_of_ending_page():
    by_window = fse.ending_page_case(owed_by_window=True)
    by_pair = fse.ending_page_case(owed_by_window=False)
    assert by_window == {"idle_cycles": 0, "idle_answers": 0}
    assert by_pair["idle_cycles"] >= 2


def test_owed_per_pair_costs_period(ahead_sustained):
    by_pair = fse.ahead_run("sustained", owed_by_window=False)
    assert by_pair.window_period() >= ahead_sustained.window_period() + 2


# ------------------------------------------------------------------------------
# Request ahead: back-end request slots
# ------------------------------------------------------------------------------

def test_six_request_slots_cost():
    eight = fse.ahead_run("sustained", page_latency=256)
    six = fse.ahead_run("sustained", page_latency=256,
                        stages={"channel_slots": 6})
    assert eight.window_period() <= 1036
    assert six.most_pages == 6
    assert six.window_period() >= eight.window_period() + 16


# ------------------------------------------------------------------------------
# Return scheduler: slices sharing a channel
# ------------------------------------------------------------------------------

WAIT_BOUND = 1024


@pytest.mark.parametrize("channel, slices, pages, cycles", [
    (6, set(range(8)), 1, 30000),
    (5, {6, 7, 0}, 1, 20000),
    (3, set(range(8)), 2, 40000),
])
def test_shared_channel_serves_every_slice(channel, slices, pages, cycles):
    fills, longest_wait = fse.shared_channel_case(channel, slices, pages,
                                                  cycles + 4000, cycles)
    assert min(fills) * 2 * len(fills) >= sum(fills) > 0, fills
    assert longest_wait <= WAIT_BOUND


@pytest.mark.parametrize("lag", [0, 1, 2])
@pytest.mark.parametrize("left, pause", [(127, 40), (16, 2000), (60, 300)])
def test_paused_pair_dropped(lag, left, pause):
    assert fse.channel_choice_case(2, 6, 3, left, pause, lag) == 6


@pytest.mark.parametrize("channel, near, far, left", [
    (0, 1, 2, 16), (4, 6, 3, 127), (7, 0, 6, 64),
])
def test_free_channel_takes_most_owed(channel, near, far, left):
    assert fse.channel_choice_case(channel, far, near, left) == far
