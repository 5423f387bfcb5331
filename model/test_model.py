import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import moab_model as mm


# ROUNDING AND SATURATION
def test_rnd_ties_up():
    assert mm.rnd(5, 1) == 3
    assert mm.rnd(-5, 1) == -2
    assert mm.rnd(-6, 2) == -1
    assert mm.rnd(-7, 2) == -2
    assert mm.rnd(3, 2) == 1
    assert mm.rnd(-128, 8) == 0
    assert mm.rnd(-129, 8) == -1
    assert mm.rnd(127, 0) == 127


def test_rnd_is_nearest():
    rng = random.Random(1)
    for _ in range(20000):
        shift = rng.randrange(1, 24)
        x = rng.randrange(-(1 << 35), 1 << 35)
        exact = Fraction(x, 1 << shift)
        result = mm.rnd(x, shift)
        assert abs(exact - result) <= Fraction(1, 2)
        if abs(exact - result) == Fraction(1, 2):
            assert result > exact


def test_sat():
    assert mm.sat_bits(2048, 12) == 2047
    assert mm.sat_bits(-2049, 12) == -2048
    assert mm.sat_bits(-128, 8) == -128
    assert mm.sat_bits(200, 8) == 127
    assert mm.sat(-5000, -2047, 2047) == -2047


def test_later():
    assert mm.later(1, 0)
    assert mm.later(0, 31)
    assert mm.later(15, 0)
    assert not mm.later(16, 0)
    assert not mm.later(5, 5)
    assert not mm.later(4, 5)


# ACCUMULATION BOUND
def test_worst_case_accumulation():
    samples = [(-128, -128)] * 16
    weights = [(-2047, -2047)] * 16
    s = mm.code_chips(0xFFFF)
    z = (sum(s[k] * samples[k][0] for k in range(16)), sum(s[k] * samples[k][1] for k in range(16)))
    acc_i, acc_q = mm.accumulate(samples, z, weights)
    assert acc_i == 4716544
    assert acc_q == 524288
    assert acc_i < 1 << 23


def test_accumulation_never_overflows():
    rng = random.Random(2)
    for _ in range(3000):
        code = rng.getrandbits(16)
        samples = [(rng.choice((-128, 127)), rng.choice((-128, 127))) for _ in range(16)]
        weights = [(rng.choice((-2047, 2047)), rng.choice((-2047, 2047))) for _ in range(16)]
        mm.finger_symbol(samples, code, weights, 0, 0)


# HAND-COMPUTED FINGER-SYMBOL
def test_finger_symbol_by_hand():
    # Chips 0 to 7 of code 0xFF00 are +1 and chips 8 to 15 are -1. The samples follow
    # the code with (3, -1), and chip 0 carries an extra (2, 0).
    code = 0xFF00
    samples = [(5, -1)] + [(3, -1)] * 7 + [(-3, 1)] * 8
    weights = [(0, 0)] * 16
    weights[1] = (100, 0)
    weights[8] = (0, 41)

    # z = (50, -16), p16 = (30, 0), (-2, 0) and (2, 0), c = (100, -41)
    # products (300, -100) and (41, 123), the second one a tie on both parts
    assert mm.accumulate(samples, (50, -16), weights) == (12971, -4084)
    y, updated = mm.finger_symbol(samples, code, weights, mu=0, y_shift=2)
    assert y == (51, -16)

    expected = [(-12, 1), (94, 3)] + [(-6, 3)] * 6 + [(6, 38)] + [(6, -3)] * 7
    assert updated == expected

    s = mm.code_chips(code)
    c_new = (sum(s[k] * updated[k][0] for k in range(16)), sum(s[k] * updated[k][1] for k in range(16)))
    assert c_new == (-2, 5)

    # estimate from H_INIT (3, -1) with BETA 2
    v, g = mm.channel_estimate((3 << 11, -1 << 11), y, beta=2)
    assert v == (11, 0)
    assert g == (5728, -3680)


def test_update_keeps_code_sum_small():
    rng = random.Random(3)
    for _ in range(2000):
        code = rng.getrandbits(16)
        samples = [(rng.randrange(-128, 128), rng.randrange(-128, 128)) for _ in range(16)]
        weights = [(rng.randrange(-1500, 1500), rng.randrange(-1500, 1500)) for _ in range(16)]
        mu = rng.randrange(4, 16)
        _, updated = mm.finger_symbol(samples, code, weights, mu, rng.randrange(0, 8))
        if any(abs(part) == 2047 for weight in updated for part in weight):
            continue
        s = mm.code_chips(code)
        for part in range(2):
            assert abs(sum(s[k] * updated[k][part] for k in range(16))) <= 8


# CHIP LEVEL
def test_stream_gives_one_word_per_symbol():
    model = mm.Model()
    model.step(mm.write_entry(mm.ADDR_CONTROL, 0x5256))
    model.step(mm.write_entry(0, 1 << 15 | 20 << 16 | 6))
    for chip in range(16 * 10):
        for antenna in range(2):
            word = mm.pack_word((chip % 7, 3), (-chip % 5, -2), antenna, chip & 1, slot_start=chip == 0)
            model.step(mm.sample_entry(word, 17))
    model.step(mm.end_entry(3000))
    # delay 6 ends windows at chips 18 + 16n, and the window at chip 2 lacks its fill
    assert [entry.number for entry in model.expected] == list(range(9))
    assert not any(entry.gap for entry in model.expected)


def stream(model, chips, idle=17):
    for chip in range(chips):
        for antenna in range(2):
            word = mm.pack_word((chip % 7, 3), (-chip % 5, -2), antenna, chip & 1, slot_start=chip == 0)
            model.step(mm.sample_entry(word, idle))


def test_fingers_31_half_chips_apart_keep_their_numbers():
    # Delays 232 and 201 end windows n and n + 1 on one chip, and each finger
    # joins the symbol of its own window.
    model = mm.Model()
    model.step(mm.write_entry(0, 1 << 15 | 20 << 16 | 232))
    model.step(mm.write_entry(1, 1 << 15 | 20 << 16 | 201))
    members = []
    member = model.member

    def record(number, window):
        members.append((model.index, number, window))
        member(number, window)

    model.member = record
    stream(model, 16 * 12)
    model.step(mm.end_entry(3000))
    events = {}
    for index, number, window in members:
        events.setdefault(index, {})[number] = window
    shared = [windows for windows in events.values() if len(windows) == 2]
    assert len(shared) >= 8
    assert all(windows[1] == (windows[0] + 1) % 32 for windows in shared)
    numbers = [entry.number for entry in model.expected]
    assert len(numbers) >= 9
    assert all((b - a) % 16 == 1 for a, b in zip(numbers, numbers[1:]))
    assert not any(entry.gap for entry in model.expected)


# COMBINER
def test_symbol_behind_a_waiting_one_stays_in_flight():
    # Symbol 12 waits for finger 8, and symbol 13 is complete but leaves only
    # after 12. A new symbol then finds both accumulators open in the block.
    model = mm.Model()
    user = model.users[1]
    entries = [mm.Expected(1, number, (0, 0), False, 0, 0) for number in (12, 13)]
    user.in_flight = [(entries[0], [(8, 1, 0)]), (entries[1], [(9, 2, 0)])]
    model.may_wait = lambda number, event, time: number == 8
    model.check_in_flight(user)
    assert [entry.droppable for entry in entries] == [True, True]


# LANE SCHEDULE
def crowded_lane(spacing):
    lane = mm.LaneSchedule(4, 2)
    fingers = (2, 6, 14, 18, 26, 30)
    for finger in fingers:
        lane.add(finger, 1, 1000, True)
    return lane, [lane.room(finger, 1000 + spacing) for finger in fingers]


def test_lane_refuses_the_sixth_window():
    # six windows on one event, read one every 36 cycles in slot order
    _, answers = crowded_lane(160)
    assert answers[:3] == [True] * 3
    assert answers[5] is False


def test_lane_serves_when_every_window_is_read():
    _, answers = crowded_lane(260)
    assert answers == [True] * 6


def test_lane_is_lost_on_an_unknown_delay():
    lane, _ = crowded_lane(100)
    lane.unknown_delay(1100)
    assert not lane.known
    assert lane.room(30, 1500) is None


# CORE RESET UNDER A HELD ACCESS
def raises_model_error(entries):
    model = mm.Model(4)
    try:
        for entry in entries:
            model.step(entry)
    except mm.ModelError:
        return True
    return False


def test_held_write_is_not_performed_again():
    write = mm.write_entry(47, 0x0ACE_0011)
    reset = mm.reset_entry(20, held=True)
    assert not raises_model_error([write, reset, mm.read_entry(47, 0)])
    assert raises_model_error([write, reset, mm.read_entry(47, 0x0ACE_0011)])


def test_held_reset_needs_a_plain_access_before_it():
    reset = mm.reset_entry(20, held=True)
    assert raises_model_error([mm.wait_entry(100), reset])
    assert raises_model_error([mm.write_entry(mm.ADDR_CODE, 0x1234), reset])
    assert raises_model_error([mm.read_entry(0, 0), mm.reset_entry(20, access=True, held=True)])


def test_lane_read_before_an_access_is_kept():
    # the six windows are read by cycle 1000 + 13 + 6 * 36 in every schedule
    lane, _ = crowded_lane(100)
    lane.unknown_delay(1300)
    assert lane.known
    assert lane.room(30, 1500) is True


def main():
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAILED {name}: {error!r}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
