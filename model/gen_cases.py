import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import moab_model as mm

SLOT_CHIPS = 2560
FRAME_CHIPS = 38400
PERIOD_CYCLES = 1750
PERIOD_WORDS = 96
DRAIN = 4000
SETTLE = 16
QUIET = 1000


# SIGNAL
class FrontEnd:
    """Synthesized uplink: QPSK users with their codes, multipath on two antennas."""

    def __init__(self, seed, paths, codes, noise=4.0):
        self.rng = random.Random(seed)
        self.paths = paths          # paths[user][antenna] = [(delay, gain), ...]
        self.codes = {user: [(None, code)] for user, code in enumerate(codes)}
        self.noise = noise
        self.data = [dict() for _ in codes]
        self.data_rng = [random.Random(seed * 131 + user) for user in range(len(codes))]
        self.chip = 0

    def symbol(self, user, index):
        table = self.data[user]
        if index not in table:
            rng = self.data_rng[user]
            table[index] = complex(rng.choice((-1, 1)), rng.choice((-1, 1)))
        return table[index]

    def code_at(self, user, index):
        code = None
        for start, value in self.codes[user]:
            if start is None or index >= start:
                code = value
        return code

    def change_code(self, user, code, first_symbol):
        self.codes[user].append((first_symbol, code))

    def codes_initial(self):
        return [self.codes[user][0][1] for user in sorted(self.codes)]

    def transmitted(self, user, half_chip):
        index = half_chip // 32
        chip = (half_chip // 2) % 16
        sign = -1 if (self.code_at(user, index) >> chip) & 1 else 1
        return sign * self.symbol(user, index)

    def received(self, half_chip, antenna):
        value = complex(self.rng.gauss(0, self.noise), self.rng.gauss(0, self.noise))
        for user, user_paths in enumerate(self.paths):
            for delay, gain in user_paths[antenna]:
                value += gain * self.transmitted(user, half_chip - delay)
        return (quantize(value.real), quantize(value.imag))

    def word(self, antenna, chip=None):
        chip = self.chip if chip is None else chip
        on_time = self.received(2 * chip, antenna)
        late = self.received(2 * chip + 1, antenna)
        return mm.pack_word(on_time, late, antenna, chip & 1,
                            slot_start=chip % SLOT_CHIPS == 0,
                            frame_start=chip % FRAME_CHIPS == 0)


def quantize(value):
    return mm.sat_bits(int(math.floor(value + 0.5)), 8)


# RUN BUILDER
class Run:
    def __init__(self, name, seed, lanes):
        self.name = name
        self.rng = random.Random(seed)
        self.model = mm.Model(lanes)
        self.entries = []
        self.words = 0
        self.start_chip = None
        self.block_started = False
        self.streaming = False
        self.control = mm.CONTROL_RESET
        self.next_antenna = 0
        self.last_sent = None

    # ENTRIES
    def add(self, entry):
        self.model.step(entry)
        self.entries.append(entry)

    # A word can wait 8 cycles in its write buffer before it ends its windows, so a
    # register access in mid-stream starts 16 cycles after the last word.
    def settle(self):
        if self.streaming:
            self.add(mm.wait_entry(SETTLE))

    def write(self, addr, data, settle=True):
        if settle:
            self.settle()
        self.add(mm.write_entry(addr, data))

    def write_held(self, addr, data):
        self.add(mm.write_entry(addr, data, wait=False))

    def read(self, addr, settle=True):
        if settle:
            self.settle()
        self.add(mm.read_entry(addr, self.model.register_value(addr)))

    def read_dropped_count(self):
        self.settle()
        self.add(mm.read_entry(mm.ADDR_DROPPED, 0, dropped_check=True))

    def wait(self, cycles):
        self.add(mm.wait_entry(cycles))

    def quiet(self):
        self.add(mm.wait_entry(QUIET))

    def reset(self, cycles=20, first_cycle=True, access=False, held=False):
        self.add(mm.reset_entry(cycles, first_cycle, access, held=held))
        self.start_chip = None
        self.block_started = False
        self.streaming = False

    # The next entry's request is raised first, and rst_n falls after_ns
    # after the cfg_clk edge that takes it.
    def reset_in_access(self, cycles, after_ns):
        self.add(mm.reset_entry(cycles, after_request_ns=after_ns))
        self.start_chip = None
        self.block_started = False
        self.streaming = False

    def cfg_reset(self, cycles=8, first_cycle=True, during_write=False, during_read=False):
        self.add(mm.cfg_reset_entry(cycles, first_cycle, during_write, during_read))

    def ready(self, level, seed=0):
        self.add(mm.ready_entry(level, seed))

    # STREAM
    def nominal_idle(self):
        gap = (self.words + 1) * PERIOD_CYCLES // PERIOD_WORDS - self.words * PERIOD_CYCLES // PERIOD_WORDS
        self.words += 1
        return gap - 1

    def send(self, word, idle=None):
        if idle is None:
            idle = self.nominal_idle()
        if word >> 32 & 1 == 0 and word >> 34 & 1 and not self.block_started:
            self.start_chip = self.frontend.chip
            self.block_started = True
        if self.start_chip is None:
            self.start_chip = self.frontend.chip   # provisional until the slot start
        self.add(mm.sample_entry(word, idle))
        self.streaming = True

    def step(self, idle=None, mutate=None):
        """Sends the next word of the stream and moves the cursor on."""
        antenna = self.next_antenna
        word = self.frontend.word(antenna)
        self.send(word if mutate is None else mutate(word), idle)
        self.last_sent = (self.block_chip(), antenna)
        self.skip()

    def skip(self):
        if self.next_antenna == 1:
            self.frontend.chip += 1
        self.next_antenna ^= 1

    def chips(self, count):
        for _ in range(count):
            self.step()
            if self.next_antenna == 1:
                self.step()

    def close_chips(self, count):
        """Sends chips at the nominal rate with each antenna-1 word in the cycle after its antenna-0 word."""
        for _ in range(count):
            idle = self.nominal_idle() + self.nominal_idle() + 1
            self.step(idle=idle)
            self.step(idle=0)

    def block_chip(self):
        """Block chip index of the chip under the cursor, not reduced modulo 512."""
        return self.frontend.chip - self.start_chip

    def until(self, block_chip, antenna=1):
        """Sends words up to and including the given antenna's word of block_chip."""
        while self.last_sent is None or self.last_sent < (block_chip, antenna):
            self.step()

    def absolute_window(self, window):
        base = self.block_chip() // 16 - 8
        return base + (window - base) % 32

    def jump_to_slot(self, chips_before):
        """Moves the front end to a few chips before its next slot start."""
        if self.next_antenna:
            raise ValueError("jump in the middle of a chip")
        target = (self.frontend.chip // SLOT_CHIPS + 1) * SLOT_CHIPS
        self.frontend.chip = target - chips_before
        self.last_sent = None

    def until_clear(self, forbidden=(15, 0, 1)):
        """Moves on until no symbol in flight has a number that restarts after a reset."""
        while any(self.model.time - entry.emitted < mm.LATENCY_CYCLES and entry.number in forbidden
                  for entry in self.model.expected):
            self.chips(1)

    def end(self):
        self.add(mm.end_entry(DRAIN))

    def restart(self, seed, paths, codes):
        """Core reset after a quiet stream, then a new front end from a slot start."""
        self.quiet()
        self.reset(20, first_cycle=False)
        self.frontend = FrontEnd(seed, paths, codes)
        self.frontend.chip = SLOT_CHIPS * 3
        self.next_antenna = 0
        self.last_sent = None

    # CONFIGURATION
    def configure(self, control, codes, fingers):
        self.control = control
        self.write(mm.ADDR_CONTROL, control)
        for user, code in enumerate(codes):
            self.write(mm.ADDR_CODE + user, code)
        for number, value in enumerate(fingers):
            if value is not None:
                self.write(number, value)

    def finger_value(self, number, delay, enable=True):
        user, antenna, path = number // 6, (number // 3) % 2, number % 3
        gain = self.path_gain(user, antenna, delay)
        scale = 2.0 ** (3 - ((self.control >> 8) & 0xF))
        h_i = mm.sat_bits(round(gain.real * scale), 8)
        h_q = mm.sat_bits(round(gain.imag * scale), 8)
        return (h_q & 0xFF) << 24 | (h_i & 0xFF) << 16 | int(enable) << 15 | (delay & 0x1FF)

    def path_gain(self, user, antenna, delay):
        for path_delay, gain in self.frontend.paths[user][antenna]:
            if path_delay == delay:
                return gain
        return 0j

    def window_end(self, delay, window):
        return delay // 2 + 16 * window + 15


def random_paths(rng, bases, magnitude, spread=31):
    paths = []
    for base in bases:
        offsets = sorted(rng.sample(range(spread + 1), 3))
        user_paths = []
        for antenna in range(2):
            user_paths.append([(base + offset,
                                cmath.rect(magnitude * rng.uniform(0.6, 1.2), rng.uniform(0, 2 * math.pi)))
                               for offset in offsets])
        paths.append(user_paths)
    return paths


def moved_paths(paths, delays):
    """Copy of the paths with the delays of the given fingers replaced."""
    paths = [[list(antenna) for antenna in user] for user in paths]
    for number, delay in delays.items():
        user, antenna, path = number // 6, (number // 3) % 2, number % 3
        paths[user][antenna][path] = (delay, paths[user][antenna][path][1])
    return paths


def random_codes(rng):
    return [rng.getrandbits(16) for _ in range(mm.USERS)]


def all_fingers(run, enabled=None):
    values = []
    for number in range(mm.FINGERS):
        user, antenna, path = number // 6, (number // 3) % 2, number % 3
        delay = run.frontend.paths[user][antenna][path][0]
        enable = enabled is None or number in enabled
        values.append(run.finger_value(number, delay, enable))
    return values


def control_word(mu=6, beta=5, y_shift=2, soft_shift=5):
    return mu | beta << 4 | y_shift << 8 | soft_shift << 12


def standard_run(name, seed, lanes, magnitude=10.0, bases=None, codes=None, noise=4.0):
    run = Run(name, seed, lanes)
    rng = run.rng
    if bases is None:
        bases = [rng.randrange(0, 200) for _ in range(mm.USERS)]
    paths = random_paths(rng, bases, magnitude)
    run.frontend = FrontEnd(seed, paths, codes or random_codes(rng), noise)
    run.frontend.chip = SLOT_CHIPS * rng.randrange(1, 14)
    return run


# RUNS
def workload(lanes):
    run = standard_run("workload", 101, lanes)
    run.control = control_word()
    run.configure(run.control, run.frontend.codes_initial(), all_fingers(run))
    run.chips(16 * 48 + 140)
    run.read(mm.ADDR_STATUS)
    run.read(mm.ADDR_DROPPED)
    run.end()
    return run


def core_reset(lanes):
    run = standard_run("core_reset", 202, lanes)
    run.control = control_word()
    fingers = all_fingers(run)
    run.configure(run.control, run.frontend.codes_initial(), fingers)
    run.chips(300)
    run.until_clear()

    # slot start words in the first two cycles after the reset must be ignored
    run.reset(24, first_cycle=True)
    run.send(run.frontend.word(0, chip=0), idle=0)
    run.send(run.frontend.word(1, chip=0), idle=0)
    run.start_chip = None
    run.block_started = False
    run.read(mm.ADDR_STATUS, settle=False)
    run.read(mm.ADDR_CONTROL, settle=False)
    run.configure(run.control, run.frontend.codes_initial(), fingers)
    run.jump_to_slot(24)
    run.chips(24)
    run.read(mm.ADDR_STATUS)
    run.chips(220)
    run.until_clear()

    # register request in the first cycle after the reset
    run.reset(40, first_cycle=True)
    run.write(mm.ADDR_CONTROL, run.control, settle=False)
    run.read(mm.ADDR_CONTROL, settle=False)
    run.read(mm.ADDR_STATUS, settle=False)
    run.read(mm.ADDR_DROPPED, settle=False)
    run.configure(run.control, run.frontend.codes_initial(), fingers)
    run.jump_to_slot(10)
    run.chips(250)
    run.read(mm.ADDR_STATUS)
    run.until_clear()

    # read in the first cycle after the reset, after a read that left data on the port
    run.reset(40, first_cycle=True)
    run.read(7, settle=False)
    run.read(mm.ADDR_ID, settle=False)
    run.read(mm.ADDR_STATUS, settle=False)
    run.configure(run.control, run.frontend.codes_initial(), fingers)
    run.jump_to_slot(16)
    run.chips(180)
    run.read(mm.ADDR_STATUS)
    run.until_clear()

    # read raised halfway through the reset, served on the reset values
    run.reset(60, first_cycle=False, access=True)
    run.read(7, settle=False)
    run.read(mm.ADDR_ID, settle=False)
    run.read(mm.ADDR_CODE + 1, settle=False)
    run.configure(run.control, run.frontend.codes_initial(), fingers)
    run.jump_to_slot(12)
    run.chips(150)
    run.read(mm.ADDR_STATUS)
    run.until_clear()
    reset_in_access(run)
    held_across_reset(run)
    run.end()
    return run


# The core has served the access when rst_n falls. At 50 ns its done flag has
# passed both return synchronizer flops, at 25 ns only the first. The access
# is served again after the reset, so a read returns the reset value and a
# write is kept.
def reset_in_access(run):
    spare = 47
    for after_ns in (50, 25):
        run.reset_in_access(20, after_ns)
        run.read(mm.ADDR_CODE + 6, settle=False)
        run.write(mm.ADDR_CODE + 6, 0x3C5A, settle=False)
    for after_ns, value in ((50, 0x1234_0042), (25, 0x5678_0107)):
        run.reset_in_access(20, after_ns)
        run.write(spare, value, settle=False)
        run.read(spare, settle=False)


# rst_n falls just after reg_ack rises, while the request to the core may
# still be up, and the master lowers reg_req only after the reset. The write
# must not land again, and the read keeps its data on reg_rdata.
def held_across_reset(run):
    spare = 47
    run.write(spare, 0x0ACE_0011, settle=False)
    run.reset(20, first_cycle=False, held=True)
    run.read(spare, settle=False)
    run.write(spare, 0x4B1D_0093, settle=False)
    run.read(spare, settle=False)
    run.reset(20, first_cycle=False, held=True)
    run.read(spare, settle=False)


def cfg_reset(lanes):
    run = standard_run("cfg_reset", 303, lanes)
    run.control = control_word()
    spare = 47
    fingers = all_fingers(run, enabled=set(range(mm.FINGERS)) - {spare})
    run.configure(run.control, run.frontend.codes_initial(), fingers)
    run.chips(200)

    # pulse in mid-traffic, read in the first cycle after it
    run.settle()
    run.cfg_reset(10, first_cycle=True)
    run.read(12, settle=False)
    run.chips(150)

    # pulse while a write to a disabled entry is open
    run.write(spare, fingers[spare] ^ 0x0000_0155)
    run.cfg_reset(6, first_cycle=True, during_write=True)
    for number in range(mm.FINGERS):
        if number != spare:
            run.read(number, settle=False)
    for user in range(mm.USERS):
        run.read(mm.ADDR_CODE + user, settle=False)
    run.read(mm.ADDR_CONTROL, settle=False)
    run.write(spare, fingers[spare], settle=False)
    run.read(spare, settle=False)
    run.chips(150)

    # pulse with a write in the first cycle after it
    run.settle()
    run.cfg_reset(3, first_cycle=True)
    run.write(mm.ADDR_STATUS, 0xF, settle=False)
    run.read(mm.ADDR_STATUS, settle=False)
    run.chips(100)

    # pulse while a read waits for reg_ack after the core has served it, so
    # that the core's done flag is high across the pulse, and reads from the
    # first cycle after it
    run.read(mm.ADDR_CONTROL)
    run.cfg_reset(4, first_cycle=True, during_read=True)
    run.read(12, settle=False)
    run.read(mm.ADDR_CONTROL, settle=False)
    run.chips(100)
    run.end()
    return run


def early_reset(lanes):
    run = standard_run("early_reset", 404, lanes)
    run.control = control_word()
    fingers = all_fingers(run)
    run.configure(run.control, run.frontend.codes_initial(), fingers)
    run.jump_to_slot(420)
    run.chips(40)

    run.reset(30, first_cycle=True)
    run.step(idle=2)
    run.step()
    run.wait(3000)
    run.configure(run.control, run.frontend.codes_initial(), fingers)

    # words before the first slot start are ignored, whatever their order
    run.chips(100)
    run.send(run.frontend.word(1))
    run.send(run.frontend.word(1) | 1 << 34)
    run.chips(100)
    run.read(mm.ADDR_STATUS)
    while run.frontend.chip % SLOT_CHIPS:
        run.chips(1)
    run.chips(20)
    run.read(mm.ADDR_STATUS)
    run.chips(330)
    run.read(mm.ADDR_STATUS)
    run.end()
    return run


def backpressure(lanes):
    run = standard_run("backpressure", 505, lanes)
    run.control = control_word()
    run.configure(run.control, run.frontend.codes_initial(), all_fingers(run))
    run.chips(150)
    run.ready(0)
    run.chips(165)
    run.ready(1, seed=0x2B1D)
    run.chips(120)
    run.ready(1)
    run.chips(60)
    run.read_dropped_count()
    run.read(mm.ADDR_STATUS)
    run.ready(0)
    run.chips(40)
    run.ready(1, seed=0x0E77)
    run.chips(100)
    run.read_dropped_count()

    # A result that comes in the cycle in which its accumulator is taken over.
    # Finger A (8, lane 0) ends its windows 15 chips after finger B (9, alone
    # in lane 1), and its window N ends on the chip of three crowd windows
    # that lane 0 reads first. From there the stream runs at one chip every 10
    # cycles, so B's windows N + 1 and N + 2 end before A's result is in, and
    # symbol N is closed as dropped for N + 2. A round of 48 chips lasts 1265
    # cycles, 5 more than a multiple of the frame, so over 36 rounds the read
    # of A's window takes every frame cycle against the end of B's window
    # N + 2, and in one round A's result meets the takeover. Five idle cycles
    # in the third chip let A's window N + 1 end after the latest read of N.
    a, b, base = 8, 9, 40
    crowd = (12, 20, 24)
    delays = {number: base + 30 for number in crowd + (a,)}
    delays[b] = base
    codes = run.frontend.codes_initial()
    run.restart(506, moved_paths(run.frontend.paths, delays), codes)
    fingers = all_fingers(run)
    run.configure(run.control, codes, [fingers[n] if n in (a, b) else None for n in range(mm.FINGERS)])

    # the crowd joins once lane 0 has read A alone, so that A comes last
    run.until(run.window_end(base + 30, 1) + 8)
    for number in crowd:
        run.write(number, fingers[number])
    run.until(run.window_end(base + 30, 3) - 1)
    for _ in range(36):
        for chip in range(48):
            for antenna in range(2):
                if chip < 18:
                    run.step(idle=9 if (chip, antenna) == (2, 0) else 4)
                else:
                    run.step(idle=17)
    if run.model.unpredictable:
        raise mm.ModelError("backpressure: the model does not settle the crowded lane")
    run.read(mm.ADDR_STATUS)
    run.end()
    return run


def bringup(lanes):
    run = Run("bringup", 606, lanes)
    rng = run.rng
    paths = []
    for user in range(mm.USERS):
        if user == 0:
            delays = [0, 30, 12, 5, 22, 17]
        else:
            base = 30 + 32 * rng.randrange(1, 6)
            delays = [base + rng.randrange(2) for _ in range(6)]
        user_paths = []
        for antenna in range(2):
            user_paths.append([(delays[3 * antenna + path],
                                cmath.rect(10 * rng.uniform(0.6, 1.2), rng.uniform(0, 2 * math.pi)))
                               for path in range(3)])
        paths.append(user_paths)
    run.frontend = FrontEnd(606, paths, random_codes(rng))
    run.frontend.chip = SLOT_CHIPS * 3
    run.control = control_word()

    # lane 0 carries only finger A at first, lane 1 is crowded on the chip where F ends
    a, f = 0, 1
    enabled = {n for n in range(6, mm.FINGERS) if n % 4 != 0} | {a, f}
    fingers = all_fingers(run, enabled)
    run.configure(run.control, run.frontend.codes_initial(), fingers)
    run.until(run.window_end(0, 3))

    # F disabled after A has ended window 5 and before F ends it
    run.until(16 * 5 + 27)
    run.write(f, run.finger_value(f, 30, enable=False))
    run.until(16 * 8 + 20)
    run.write(f, run.finger_value(f, 30))

    # F disabled just after its window 11 ended, while the window waits in a busy lane
    run.until(run.window_end(30, 11), antenna=0)
    run.write(f, run.finger_value(f, 30, enable=False))
    run.until(run.window_end(30, 14))

    # delays reversed, A at 30 and F at 0
    run.until(16 * 15 + 29)
    run.write(a, (fingers[a] & ~0x1FF) | 30)
    run.until(16 * 17 + 20)
    run.write(f, run.finger_value(f, 0))
    run.until(run.window_end(0, 20), antenna=0)
    run.write(f, run.finger_value(f, 0, enable=False))
    run.until(16 * 23 + 20)

    # the rest of user 0 one finger at a time, then lane 0 of the other users
    for number in (2, 3, 4, 5):
        run.write(number, fingers[number] | 1 << 15)
        run.chips(36)
    for number in range(8, mm.FINGERS, 4):
        run.write(number, fingers[number] | 1 << 15)
        run.chips(8)
    run.chips(64)

    # a finger disabled in mid-stream
    run.write(3, fingers[3] & ~(1 << 15))
    run.chips(80)
    run.end()
    return run


def delay_change(lanes):
    run = Run("delay_change", 707, lanes)
    rng = run.rng
    bases = [0] + [rng.randrange(0, 200) for _ in range(mm.USERS - 1)]
    paths = random_paths(rng, bases, 10.0, spread=30)
    paths[0] = [[(0, paths[0][a][0][1]), (14, paths[0][a][1][1]), (30, paths[0][a][2][1])] for a in range(2)]
    base = bases[6]
    paths[6] = [[(base + 5, paths[6][a][0][1]), (base, paths[6][a][1][1]), (base + 25, paths[6][a][2][1])]
                for a in range(2)]
    run.frontend = FrontEnd(707, paths, random_codes(rng))
    run.frontend.chip = SLOT_CHIPS * 5
    run.control = control_word()
    fingers = all_fingers(run)
    run.configure(run.control, run.frontend.codes_initial(), fingers)

    # 0 to 30 while window 5 waits for its lane: window 5 still uses delay 0
    run.until(run.window_end(0, 5), antenna=0)
    run.write(0, (fingers[0] & ~0x1FF) | 30)

    # 14 to 16 in the middle of a window
    run.until(16 * 9 + 12)
    run.write(4, (fingers[4] & ~0x1FF) | 16)

    # 30 to 28 while the window waits, then back to 30 in mid-window
    run.until(run.window_end(30, 11))
    run.write(5, (fingers[5] & ~0x1FF) | 28)
    run.until(16 * 14 + 4)
    run.write(5, fingers[5])

    # 30 to 0 and back, each in mid-window
    run.until(16 * 17 + 22)
    run.write(2, fingers[2] & ~0x1FF)
    run.until(16 * 21 + 9)
    run.write(2, fingers[2])

    # changes of 2 and 30 on other users, and of -2 on fingers 6 and 44
    changes = ((19, 2, 24), (31, -2, 26), (37, 30, 28), (37, -30, 32), (6, -2, 34), (44, -2, 36))
    for number, delta, window in changes:
        delay = fingers[number] & 0x1FF
        run.until(16 * window + rng.randrange(16))
        fingers[number] = (fingers[number] & ~0x1FF) | ((delay + delta) & 0x1FF)
        run.write(number, fingers[number])
    run.chips(120)
    run.end()
    return run


def code_change(lanes):
    run = Run("code_change", 808, lanes)
    rng = run.rng
    bases = [0] + [rng.randrange(0, 200) for _ in range(mm.USERS - 1)]
    paths = random_paths(rng, bases, 10.0)
    paths[0] = [[(0, paths[0][a][0][1]), (30, paths[0][a][1][1]), (15, paths[0][a][2][1])] for a in range(2)]
    codes = random_codes(rng)
    run.frontend = FrontEnd(808, paths, codes)
    run.frontend.chip = SLOT_CHIPS * 7
    run.control = control_word()
    fingers = all_fingers(run)
    run.configure(run.control, codes, fingers)
    run.chips(1)

    def follow(user, code):
        window = run.absolute_window(run.model.users[user].n_new)
        run.frontend.change_code(user, code, run.start_chip // 16 + window)

    # code write between the window-5 ends of the fingers at 0 and 30
    run.until(run.window_end(0, 5) + 4)
    new_code = rng.getrandbits(16)
    run.write(mm.ADDR_CODE + 0, new_code)
    follow(0, new_code)

    # a second write while the first waits is held until the change completes
    second_code = rng.getrandbits(16)
    run.write_held(mm.ADDR_CODE + 0, second_code)
    run.until(run.window_end(0, 8), antenna=0)
    follow(0, second_code)
    run.until(run.window_end(30, 11))
    run.read(mm.ADDR_CODE + 0)

    # the all-ones code on user 3, in mid-stream
    run.write(mm.ADDR_CODE + 3, 0x0000)
    follow(3, 0x0000)
    run.chips(64)

    # a user without enabled fingers takes its code at once
    for number in range(30, 36):
        run.write(number, fingers[number] & ~(1 << 15))
    run.quiet()
    run.write(mm.ADDR_CODE + 5, 0xFFFF)
    fresh = rng.getrandbits(16)
    run.write(mm.ADDR_CODE + 5, fresh)
    run.frontend.change_code(5, fresh, run.frontend.chip // 16 - 16)
    for number in range(30, 36):
        run.write(number, fingers[number])
    run.chips(96)

    # code writes on two users at once
    for user in (1, 2):
        code = rng.getrandbits(16)
        run.write(mm.ADDR_CODE + user, code)
        follow(user, code)
    run.chips(120)
    run.read(mm.ADDR_STATUS)

    # A window below the switch number still waits when the change completes.
    # Finger A (8, lane 0) ends its windows 15 chips after finger B (9, alone
    # in lane 1). The write lands after B's window 12, so the switch number is
    # 13. A's window 12 ends with ten windows of lane 0 that come before it in
    # slot order, and from there the stream runs at one chip every 10 cycles,
    # so B's window 15 completes the change before the lane reads A's window.
    # Each crowd window is read in slot order, and the next one of its finger
    # ends well clear of that read in every frame phase, so the model settles
    # which windows are refused. BETA 0 makes each estimate the last target,
    # so a window taken with the wrong code turns its finger's estimate.
    a, b, base = 8, 9, 40
    crowd = {12: 0, 20: 0, 24: 0, 28: 7, 32: 9, 36: 14, 40: 3, 44: 0, 0: 9, 4: 9}
    delays = {b: base, a: base + 30}
    delays.update({number: base + 30 + 2 * offset for number, offset in crowd.items()})
    codes[1] = 0x346A
    run.restart(809, moved_paths(paths, delays), codes)
    run.control = control_word(beta=0)
    fingers = all_fingers(run)
    run.configure(run.control, codes, [fingers[n] if n in (a, b) else None for n in range(mm.FINGERS)])

    run.until(run.window_end(base + 30, 11) + 14)
    run.wait(100)
    run.write(mm.ADDR_CODE + 1, 0x85AA)
    follow(1, 0x85AA)
    for number in crowd:
        run.write(number, fingers[number])
    while run.block_chip() <= run.window_end(base, 15):
        run.step(idle=4)
    if run.model.unpredictable:
        raise mm.ModelError("code_change: the model does not settle the crowded lane")
    run.wait(600)
    run.chips(100)
    run.read(mm.ADDR_STATUS)
    run.write(mm.ADDR_STATUS, mm.STATUS_OVERRUN)
    run.chips(50)
    run.read(mm.ADDR_STATUS)
    run.end()
    return run


def saturation(lanes):
    run = Run("saturation", 909, lanes)
    rng = run.rng
    bases = [rng.randrange(0, 150) for _ in range(mm.USERS)]
    paths = random_paths(rng, bases, 34.0)
    codes = random_codes(rng)
    run.frontend = FrontEnd(909, paths, codes, noise=12.0)
    run.frontend.chip = SLOT_CHIPS * 2
    numbers = range(6)
    run.configure(0, codes, [None] * mm.FINGERS)
    run.chips(16)

    settings = [(0, 0, 0, 0), (0, 7, 3, 2)]
    settings += [(mu, mu % 8, (7 * mu + 3) % 16, (5 * mu + 1) % 16) for mu in range(1, 16)]
    for index, (mu, beta, y_shift, soft_shift) in enumerate(settings):
        run.control = control_word(mu, beta, y_shift, soft_shift)
        run.write(mm.ADDR_CONTROL, run.control)
        fingers = all_fingers(run)
        for number in numbers:
            value = fingers[number]
            if index % 3 == 1:
                value = (value & 0xFFFF) | (0x7F if index % 2 else 0x80) << 16 | 0x81 << 24
            run.write(number, value)
        run.chips(100 if index == 0 else 36)
        for number in numbers:
            run.write(number, fingers[number] & ~(1 << 15))
        run.quiet()
    run.read(mm.ADDR_STATUS)
    run.end()
    return run


def alignment(lanes):
    run = Run("alignment", 1010, lanes)
    rng = run.rng
    bases = [0] + [rng.randrange(0, 120) for _ in range(mm.USERS - 1)]
    paths = random_paths(rng, bases, 10.0)
    paths[0] = [[(0, paths[0][a][0][1]), (24, paths[0][a][1][1]), (9, paths[0][a][2][1])] for a in range(2)]
    run.frontend = FrontEnd(1010, paths, random_codes(rng))
    run.frontend.chip = SLOT_CHIPS * 9
    run.control = control_word()
    run.configure(run.control, run.frontend.codes_initial(), all_fingers(run))

    def check(exact_dropped=True):
        run.chips(40)
        run.read(mm.ADDR_STATUS)
        if exact_dropped:
            run.read(mm.ADDR_DROPPED)
        run.write(mm.ADDR_STATUS, 0xF)
        run.write(mm.ADDR_DROPPED, 0)
        run.chips(60)

    # slot start at chip index 24: finger A (delay 0) has ended window 0, B (24) has not
    run.until(23)
    run.quiet()
    run.jump_to_slot(0)
    run.start_chip = run.frontend.chip
    check()

    # a chip missing from the stream: antenna-0 parity error
    run.quiet()
    run.skip()
    run.skip()
    check()

    # an antenna-1 word with the wrong parity
    run.quiet()
    run.step()
    run.step(mutate=lambda word: word ^ 1 << 33)
    check()

    # an antenna-1 word missing
    run.quiet()
    run.step()
    run.skip()
    check()

    # an antenna-1 word repeated, in full traffic
    run.chips(1)
    run.send(run.frontend.word(1, chip=run.frontend.chip - 1))
    check(exact_dropped=False)

    # two antenna-0 words 3 cycles apart
    run.quiet()
    run.step()
    run.step(idle=0)
    run.step(idle=1)
    check()
    run.read(mm.ADDR_STATUS)
    run.end()
    return run


def same_chip(lanes):
    run = Run("same_chip", 1111, lanes)
    rng = run.rng
    paths = []
    for user in range(mm.USERS):
        base = 6 + 32 * rng.randrange(0, 8)
        delays = [base + rng.randrange(2) for _ in range(3)]
        paths.append([[(delays[path], cmath.rect(10 * rng.uniform(0.6, 1.2), rng.uniform(0, 2 * math.pi)))
                       for path in range(3)] for _ in range(2)])
    run.frontend = FrontEnd(1111, paths, random_codes(rng))
    run.frontend.chip = SLOT_CHIPS * 11
    run.control = control_word()
    run.configure(run.control, run.frontend.codes_initial(), all_fingers(run))
    run.chips(400)
    run.read(mm.ADDR_STATUS)
    run.read(mm.ADDR_DROPPED)

    # Delays 232 and 201 are 31 half-chips apart, the widest legal spread, and
    # their windows end 16 chips apart. On the chip where the finger at 232
    # ends window n, the finger at 201 ends window n + 1. User 0 has the later
    # delay on its lower finger, on both antennas, so that the antenna-1 event
    # finds both symbols open, and users 1 and 5 have it on the higher finger.
    # Users 2, 3, 4, 6 and 7 have 201 on antenna 0 and 232 on antenna 1 and
    # take a code write after window 12 at 201, so that window 13 reaches the
    # switch number half a chip before window 12 at 232 ends, which must keep
    # the old code.
    delays = {0: 232, 1: 201, 3: 232, 4: 201, 6: 201, 7: 232, 33: 201, 34: 232}
    cross = (2, 3, 4, 6, 7)
    for user in cross:
        delays.update({6 * user: 201, 6 * user + 3: 232})
    codes = run.frontend.codes_initial()
    run.restart(1112, moved_paths(paths, delays), codes)
    run.configure(run.control, codes, all_fingers(run, enabled=set(delays)))
    run.until(run.window_end(201, 12) + 8)
    for user in cross:
        code = run.rng.getrandbits(16)
        run.write(mm.ADDR_CODE + user, code)
        window = run.absolute_window(run.model.users[user].n_new)
        run.frontend.change_code(user, code, run.start_chip // 16 + window)
    run.until(16 * 24)
    run.read(mm.ADDR_STATUS)
    run.read(mm.ADDR_DROPPED)

    # Finger 30 joins user 5 at 201 on antenna 0, and each antenna-1 word now
    # comes one cycle after its antenna-0 word. Finger 30 opens symbol n one
    # cycle before fingers 34 and 33 end n - 1 and n, so the accumulator
    # opened for n must be found by the next cycle's second member strobe.
    # Windows 17 to 24 have bit 4 of their number set.
    run.frontend.paths = moved_paths(run.frontend.paths, {30: 201})
    run.write(30, run.finger_value(30, 201))
    run.close_chips(16 * 8)
    run.read(mm.ADDR_STATUS)
    run.read(mm.ADDR_DROPPED)
    run.end()
    return run


def registers(lanes):
    run = standard_run("registers", 1212, lanes)

    # reset values and unmapped addresses
    for addr in list(range(0x3C)) + [0x3F, 0x40, 0x55, 0x7F, 0x80, 0xC3, 0xFF]:
        run.read(addr)

    # every bit of every writable register
    for pattern in (0xFFFFFFFF, 0x5A5A5A5A, 0xA5A5A5A5):
        for addr in range(0x3B):
            run.write(addr, pattern & ~(1 << 15) if addr < mm.FINGERS else pattern)
            run.read(addr)
    for addr in (0x3B, 0x3C, 0x44, 0x80, 0xFF):
        run.write(addr, 0xFFFFFFFF)
        run.read(addr)
    for number in range(mm.FINGERS):
        run.write(number, (number * 0x01030507) & ~(1 << 15))
    for number in range(mm.FINGERS):
        run.read(number)

    # flags from the stream, cleared one at a time
    run.control = control_word()
    fingers = all_fingers(run, enabled=set(range(6)))
    run.configure(run.control, run.frontend.codes_initial(), fingers)
    run.chips(60)
    run.read(mm.ADDR_STATUS)
    run.step()
    run.skip()
    run.chips(20)
    run.step()
    run.step(mutate=lambda word: word ^ 1 << 33)
    run.chips(20)
    run.step()
    run.step(idle=0)
    run.step(idle=2)
    run.chips(20)
    run.read(mm.ADDR_STATUS)
    for flag in (mm.STATUS_PARITY, 0, mm.STATUS_ALIGN, 0xFFFFFFF0 | mm.STATUS_OVERFLOW):
        run.write(mm.ADDR_STATUS, flag)
        run.read(mm.ADDR_STATUS)

    # DROPPED counts the symbols that a resynchronization closes
    run.write(mm.ADDR_DROPPED, 0)
    run.chips(40)
    while not run.model.users[0].accumulators:
        run.chips(1)
    run.quiet()
    run.skip()
    run.skip()
    run.chips(30)
    run.read(mm.ADDR_DROPPED)
    run.write(mm.ADDR_DROPPED, 0x1234)
    run.read(mm.ADDR_DROPPED)
    run.write(mm.ADDR_STATUS, 0xF)
    run.read(mm.ADDR_STATUS)

    # OVERRUN from a crowded lane with the stream at twice its rate
    run.ready(0)
    for number in range(6):
        run.write(number, fingers[number] & ~(1 << 15))
    run.quiet()
    for number in range(0, mm.FINGERS, run.model.lanes):
        run.write(number, run.finger_value(number, 40 + (number // 6) % 2))
    for _ in range(120):
        run.step(idle=4)
    run.read(mm.ADDR_STATUS)
    run.write(mm.ADDR_STATUS, mm.STATUS_OVERRUN)
    run.reset(10, first_cycle=False)
    run.read(mm.ADDR_STATUS)
    run.ready(1)

    # OVERRUN from one finger of a crowded lane, in an order that the model
    # cannot settle. Lane 2 reads the crowd in slot order, so finger 30 comes
    # sixth, at least 182 cycles after its window ends, while its next window
    # ends after 179. The antenna-1 word of that chip is held back 40 cycles,
    # which leaves finger 22 time to be read. The soft port stays stalled,
    # because the model does not know the words after this overrun.
    crowd = (2, 6, 14, 22, 26, 30)
    run.configure(run.control, run.frontend.codes_initial(),
                  [run.finger_value(number, 40) if number in crowd else None for number in range(mm.FINGERS)])
    run.jump_to_slot(0)
    run.until(run.window_end(40, 3), antenna=0)
    run.ready(0)
    run.step(idle=4)
    for chip in range(16):
        run.step(idle=5 if chip < 15 else 8)
        run.step(idle=4 if chip < 15 else 39)
    run.chips(40)
    run.read(mm.ADDR_STATUS)
    run.write(mm.ADDR_STATUS, mm.STATUS_OVERRUN)
    run.reset(10, first_cycle=False)
    run.ready(1)

    # OVERRUN from one finger of a crowded lane, in an order that the model settles
    crowd = {2: 40, 6: 40, 14: 40, 18: 42, 26: 44, 30: 40}
    run.configure(run.control, run.frontend.codes_initial(),
                  [run.finger_value(number, crowd[number]) if number in crowd else None
                   for number in range(mm.FINGERS)])
    run.jump_to_slot(0)
    run.until(run.window_end(40, 3), antenna=0)

    # Lane 2 reads the crowd in slot order, so finger 30 comes sixth, at least
    # 178 cycles after its window ends, while its next window ends 160 cycles
    # later with the next 16 chips at twice the rate. Fingers 18 and 26 end
    # one and two chips later, and the chips after the fast ones come at the
    # normal rate, so their next windows find room whatever the frame phase.
    # Only window 4 of finger 30 is refused, and the soft port stays open.
    run.step(idle=4)
    for chip in range(16):
        run.step(idle=4)
        run.step(idle=4)
    run.chips(40)
    run.read(mm.ADDR_STATUS)
    run.end()
    return run


RUNS = [workload, core_reset, cfg_reset, early_reset, backpressure, bringup,
        delay_change, code_change, saturation, alignment, same_chip, registers]


def stimulus_cycles(entries):
    cycles = 0
    for entry in entries:
        kind = entry >> 60
        if kind == mm.KIND_SAMPLE:
            cycles += (entry >> 40 & 0xFFFF) + 1
        elif kind in (mm.KIND_WRITE, mm.KIND_READ):
            cycles += 50
        elif kind in (mm.KIND_RESET, mm.KIND_WAIT):
            cycles += entry & 0xFFFFFFFF if kind == mm.KIND_WAIT else entry & 0xFFFF
        elif kind == mm.KIND_CFG_RESET:
            cycles += (entry & 0xFFFF) * 3
        elif kind == mm.KIND_END:
            cycles += entry & 0xFFFFFFFF
    return cycles


def write_mem(path, words):
    with open(path, "w") as handle:
        handle.write("// generated by model/gen_cases.py, do not edit\n")
        for word in words:
            handle.write(f"{word:016x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("runs", nargs="*")
    args = parser.parse_args()

    for build in RUNS:
        if args.runs and build.__name__ not in args.runs:
            continue
        run = build(args.lanes)
        expect = run.model.expect_words()
        folder = os.path.join(args.out, run.name)
        os.makedirs(folder, exist_ok=True)
        write_mem(os.path.join(folder, "stimulus.mem"), run.entries + [0])
        write_mem(os.path.join(folder, "expect.mem"), expect)
        droppable = sum(1 for word in expect if word >> 32 & 1)
        print(f"{run.name:13s} {len(run.entries):6d} entries {stimulus_cycles(run.entries):7d} cycles "
              f"{len(expect) - 1:5d} soft words {droppable:4d} droppable")


if __name__ == "__main__":
    main()
