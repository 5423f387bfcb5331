import dataclasses
import itertools

FINGERS = 48
USERS = 8
CHIPS = 512
CODE_LENGTH = 16

# STIMULUS KINDS
KIND_END = 0
KIND_SAMPLE = 1
KIND_WRITE = 2
KIND_READ = 3
KIND_RESET = 4
KIND_CFG_RESET = 5
KIND_READY = 6
KIND_WAIT = 7
KIND_WRITE_NOWAIT = 8

# REGISTER MAP
ADDR_CODE = 0x30
ADDR_CONTROL = 0x38
ADDR_STATUS = 0x39
ADDR_DROPPED = 0x3A
ADDR_ID = 0x3B
CONTROL_RESET = 0x5256
FINGER_MASK = 0xFFFF81FF
CODE_MASK = 0xFFFF
CONTROL_MASK = 0xFF7F

STATUS_ALIGN = 1 << 0
STATUS_PARITY = 1 << 1
STATUS_OVERFLOW = 1 << 2
STATUS_OVERRUN = 1 << 3
STATUS_RUNNING = 1 << 8

# TIMING BOUNDS
# Times are kept as lower bounds in clk cycles. Register accesses take at least
# 10 cycles (two synchronizers each way plus the cfg_clk handshake).
WORD_SPACING = 10
REGISTER_ACCESS_CYCLES = 10
CFG_CLK_CYCLES_X10 = 28
HELD_RELEASE_CYCLES = 8            # cfg_clk cycles, rst_n rising to reg_req falling
# A window is read from the sample store at most 440 cycles after it ends (584 at
# LANES = 3) at the nominal rate, and its soft word reaches the FIFO well inside 800 cycles. The model
# uses these bounds only to decide which symbols a resynchronization, a core reset
# or a stall can catch in flight, and which table writes may still be staged.
PENDING_CYCLES = {4: 480, 3: 624}
LATENCY_CYCLES = 800
SLOT_CYCLES = 36

# LANE SCHEDULE
# A write event comes 0 to 9 cycles after its word (bank reads and the deferred
# antenna-1 event), and the lane schedule is followed at cycle level only where a
# decision cannot move within that range. The range is widened by the margin on
# both sides, so that the pipeline offsets need not be known to the cycle.
EVENT_MARGIN = 3
EVENT_SPREAD = 10
RESULT_CYCLES = 80                 # job strobe to the combiner, with margin
LANE_STATES_MAX = 1024


class ModelError(Exception):
    pass


# ARITHMETIC
def rnd(x, s):
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def sat(x, lo, hi):
    if x < lo:
        return lo
    if x > hi:
        return hi
    return x


def sat_bits(x, bits):
    return sat(x, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def code_chips(code):
    return [-1 if (code >> k) & 1 else 1 for k in range(CODE_LENGTH)]


def later(a, b):
    return 1 <= (a - b) % 32 <= 15


def check_range(name, value, lo, hi):
    if not lo <= value <= hi:
        raise ModelError(f"{name} = {value} outside {lo} to {hi}")


def accumulate(samples, z, weights):
    """Filter sum, checked against the 24-bit range at every partial sum."""
    acc_i = 256 * z[0]
    acc_q = 256 * z[1]
    for k in range(16):
        w_i, w_q = weights[k]
        r_i, r_q = samples[k]
        acc_i += rnd(w_i * r_i + w_q * r_q, 1)
        acc_q += rnd(w_i * r_q - w_q * r_i, 1)
        check_range("acc", acc_i, -(1 << 23), (1 << 23) - 1)
        check_range("acc", acc_q, -(1 << 23), (1 << 23) - 1)
    return acc_i, acc_q


def finger_symbol(samples, code, weights, mu, y_shift):
    """One window: returns (y, new weights). Samples and weights are (I, Q) pairs."""
    s = code_chips(code)
    z_i = sum(s[k] * samples[k][0] for k in range(16))
    z_q = sum(s[k] * samples[k][1] for k in range(16))
    check_range("z", z_i, -2048, 2048)
    check_range("z", z_q, -2048, 2048)

    p = [(16 * samples[k][0] - s[k] * z_i, 16 * samples[k][1] - s[k] * z_q) for k in range(16)]
    acc_i, acc_q = accumulate(samples, (z_i, z_q), weights)

    c_i = sum(s[k] * weights[k][0] for k in range(16))
    c_q = sum(s[k] * weights[k][1] for k in range(16))

    y_i = sat_bits(rnd(acc_i, y_shift + 6), 12)
    y_q = sat_bits(rnd(acc_q, y_shift + 6), 12)

    shift = mu + 8
    code_scale = 1 << (shift - 4)
    updated = []
    for k in range(16):
        p_i, p_q = p[k]
        e_i = -(code_scale * s[k] * c_i + (y_i * p_i + y_q * p_q))
        e_q = -(code_scale * s[k] * c_q + (y_i * p_q - y_q * p_i))
        check_range("e", e_i, -(1 << 35), (1 << 35) - 1)
        check_range("e", e_q, -(1 << 35), (1 << 35) - 1)
        w_i, w_q = weights[k]
        updated.append((sat(w_i + rnd(e_i, shift), -2047, 2047),
                        sat(w_q + rnd(e_q, shift), -2047, 2047)))
    return (y_i, y_q), updated


def channel_estimate(g, y, beta):
    """Returns (v, new g) for one finger output y."""
    g_i, g_q = g
    y_i, y_q = y
    h_i = sat_bits(rnd(g_i, 7), 12)
    h_q = sat_bits(rnd(g_q, 7), 12)
    v_i = rnd(h_i * y_i + h_q * y_q, 8)
    v_q = rnd(h_i * y_q - h_q * y_i, 8)
    a_i = 1 if v_i >= 0 else -1
    a_q = 1 if v_q >= 0 else -1
    q_i = y_i * a_i + y_q * a_q
    q_q = y_q * a_i - y_i * a_q
    g_i += rnd(128 * q_i - g_i, beta)
    g_q += rnd(128 * q_q - g_q, beta)
    check_range("g", g_i, -(1 << 19), 1 << 19)
    check_range("g", g_q, -(1 << 19), 1 << 19)
    return (v_i, v_q), (g_i, g_q)


# ENTRY CODING
def sample_entry(word, idle):
    return (KIND_SAMPLE << 60) | ((idle & 0xFFFF) << 40) | (word & ((1 << 36) - 1))


def write_entry(addr, data, wait=True):
    kind = KIND_WRITE if wait else KIND_WRITE_NOWAIT
    return (kind << 60) | ((addr & 0xFF) << 32) | (data & 0xFFFFFFFF)


def read_entry(addr, data, dropped_check=False):
    return (KIND_READ << 60) | (int(dropped_check) << 40) | ((addr & 0xFF) << 32) | (data & 0xFFFFFFFF)


def reset_entry(cycles, first_cycle=False, access=False, after_request_ns=0, held=False):
    return (KIND_RESET << 60) | ((after_request_ns & 0xFF) << 20) | (int(held) << 19) | \
        (int(after_request_ns > 0) << 18) | (int(access) << 17) | (int(first_cycle) << 16) | (cycles & 0xFFFF)


def cfg_reset_entry(cycles, first_cycle=False, during_write=False, during_read=False):
    return (KIND_CFG_RESET << 60) | (int(during_read) << 18) | (int(during_write) << 17) | \
        (int(first_cycle) << 16) | (cycles & 0xFFFF)


def ready_entry(level, seed=0):
    return (KIND_READY << 60) | ((seed & 0xFFFF) << 16) | (level & 1)


def wait_entry(cycles):
    return (KIND_WAIT << 60) | (cycles & 0xFFFFFFFF)


def end_entry(drain):
    return (KIND_END << 60) | (drain & 0xFFFFFFFF)


def pack_word(on_time, late, antenna, parity, slot_start=False, frame_start=False):
    word = (on_time[0] & 0xFF) | ((on_time[1] & 0xFF) << 8)
    word |= ((late[0] & 0xFF) << 16) | ((late[1] & 0xFF) << 24)
    word |= (antenna << 32) | (parity << 33) | (int(slot_start) << 34) | (int(frame_start) << 35)
    return word


def unpack_word(word):
    return ((signed(word, 8), signed(word >> 8, 8)),
            (signed(word >> 16, 8), signed(word >> 24, 8)))


# STATE
@dataclasses.dataclass
class Finger:
    enable: bool = False
    delay: int = 0
    h_init: tuple = (0, 0)
    last_n: int = None
    last_end: int = None
    restart_weights: bool = True
    restart_estimate: bool = True
    code_mark: bool = False
    weights: list = None
    g: tuple = (0, 0)
    served: list = dataclasses.field(default_factory=list)   # (time, event) of recent served windows
    write_time: int = None
    write_enable: bool = None


@dataclasses.dataclass
class User:
    code: int = 0
    next_code: int = None
    n_new: int = None
    user_last: int = None
    gap: bool = False
    held_code: int = None
    staged_time: int = None
    accumulators: list = dataclasses.field(default_factory=list)
    in_flight: list = dataclasses.field(default_factory=list)   # (expected entry, members) emitted early


@dataclasses.dataclass
class Accumulator:
    number: int
    owed: set = dataclasses.field(default_factory=set)
    total: list = dataclasses.field(default_factory=lambda: [0, 0])
    last_index: int = -1
    members: list = dataclasses.field(default_factory=list)   # (finger, event, time)


@dataclasses.dataclass
class Expected:
    user: int
    number: int
    soft: tuple
    gap: bool
    index: int
    emitted: int
    droppable: bool = False

    def word(self, last=False):
        soft_word = (self.soft[0] & 0xFF) | ((self.soft[1] & 0xFF) << 8)
        soft_word |= (self.user << 16) | ((self.number & 15) << 19) | (int(self.gap) << 23)
        return (self.index << 40) | (int(last) << 33) | (int(self.droppable) << 32) | soft_word


class LaneSchedule:
    """Every schedule of one lane that agrees with the stimulus.

    The frame phase is unknown, so the lane is followed for all 36 phases, and a
    write event whose cycle decides a pick splits a schedule in two. A state is
    (phase, pointer, pending, recent): pending holds (slot, finger, event, lo, hi)
    for windows that wait, with the bounds of their event cycle, and recent holds
    (finger, event, tick) of the last picks. A lane whose schedules are lost (an
    access of unknown length or a resynchronization while windows wait, or too
    many schedules) is marked unknown until the next core reset, and the model
    then decides nothing from it.
    """

    def __init__(self, lanes, lane):
        self.lanes = lanes
        self.lane = lane
        self.slots = FINGERS // lanes
        self.reset()

    def reset(self):
        self.states = {(phase, self.slots - 1, (), ()) for phase in range(SLOT_CYCLES)}
        self.time = None
        self.known = True

    def lose(self):
        self.states = None
        self.known = False

    def idle(self):
        return self.known and all(not state[2] for state in self.states)

    def unknown_delay(self, time):
        """An entry of unknown length: only a lane that is idle at its start keeps its schedules."""
        self.advance(time)
        if not self.known:
            return
        if not self.idle():
            self.lose()
            return
        pointers = {state[1] for state in self.states}
        self.states = {(phase, pointer, (), ()) for phase in range(SLOT_CYCLES) for pointer in pointers}
        self.time = None

    def resynchronize(self):
        if self.known and not self.idle():
            self.lose()

    def advance(self, time):
        """Runs the picks of every tick up to and including the given cycle."""
        if not self.known:
            return
        if self.time is None or all(not state[2] for state in self.states):
            self.time = time
            return
        start = self.time
        result = set()
        for state in self.states:
            result |= self.run_state(state, start, time)
        self.time = time
        self.states = result
        if len(self.states) > LANE_STATES_MAX:
            self.lose()

    def run_state(self, state, start, end):
        phase = state[0]
        tick = start + 1 + (-(start + 1 + phase)) % SLOT_CYCLES
        current = {state}
        while tick <= end:
            following = set()
            for item in current:
                following |= self.pick(item, tick)
            current = following
            tick += SLOT_CYCLES
        return {(p, q, pending, tuple(r for r in recent if r[2] >= end - 4 * SLOT_CYCLES))
                for p, q, pending, recent in current}

    def pick(self, state, tick):
        phase, pointer, pending, recent = state
        if not pending:
            return {state}
        # Words of one antenna are written in order, so the events of an
        # antenna that have happened by the tick are always its earliest ones.
        events = [sorted({(event, lo, hi) for _, finger, event, lo, hi in pending
                          if lo < tick <= hi and (finger // 3) % 2 == antenna})
                  for antenna in range(2)]
        outcomes = set()
        for cut in itertools.product(range(len(events[0]) + 1), range(len(events[1]) + 1)):
            seen = {}
            for antenna in range(2):
                for position, (event, lo, hi) in enumerate(events[antenna]):
                    seen[event] = (lo, tick - 1) if position < cut[antenna] else (tick, hi)
            bounded = tuple((slot, finger, event) + seen.get(event, (lo, hi))
                            for slot, finger, event, lo, hi in pending)
            visible = [item for item in bounded if item[4] < tick]
            if not visible:
                outcomes.add((phase, pointer, bounded, recent))
                continue
            chosen = min(visible, key=lambda item: (item[0] - pointer - 1) % self.slots)
            rest = tuple(item for item in bounded if item is not chosen)
            outcomes.add((phase, chosen[0], rest, recent + ((chosen[1], chosen[2], tick),)))
        return outcomes

    def room(self, finger, time):
        """Room for a window of the finger whose word came at the given time.

        Returns True or False when every schedule agrees, else None. A pick frees
        the store two cycles after its tick.
        """
        if not self.known or self.lanes != 4:
            return None
        lo = time - EVENT_MARGIN
        hi = time + EVENT_SPREAD + EVENT_MARGIN
        self.advance(lo - 1)
        if not self.known:
            return None
        answers = set()
        for state in self.states:
            answers.add(self.room_in(state, finger, lo, hi))
            if len(answers) > 1:
                return None
        return answers.pop()

    def room_in(self, state, finger, lo, hi):
        phase, pointer, pending, recent = state
        own = [item for item in pending if item[1] == finger]
        if not own:
            picked = [tick for other, _, tick in recent if other == finger]
            if picked and max(picked) + 2 + EVENT_MARGIN > lo:
                return None
            return True
        tick = lo + (-(lo + phase)) % SLOT_CYCLES
        if tick > hi + EVENT_MARGIN:
            return False
        ahead = [item for item in pending if item[4] < tick and
                 (item[0] - pointer - 1) % self.slots < (own[0][0] - pointer - 1) % self.slots]
        return False if ahead else None

    def add(self, finger, event, time, choices):
        """Adds the window of an event to the schedules in which it is served.

        choices is True when the window is served in every schedule, or None when
        the room decision is open, in which case each schedule keeps both cases.
        """
        if not self.known:
            return
        item = (finger // self.lanes, finger, event, time - EVENT_MARGIN, time + EVENT_SPREAD + EVENT_MARGIN)
        result = set()
        for state in self.states:
            served = state[:2] + (tuple(sorted(state[2] + (item,))),) + state[3:]
            result.add(served)
            if choices is None:
                result.add(state)
        self.states = result
        if self.time is None:
            self.time = item[3] - 1

    def may_wait(self, finger, event, since):
        """True when the window may still wait, or may have been picked after since."""
        for _, _, pending, recent in self.states:
            if any(item[1] == finger and item[2] == event for item in pending):
                return True
            if any(other == finger and other_event == event and tick >= since
                   for other, other_event, tick in recent):
                return True
        return False


class Model:
    """Chip-level model of moab_mud, stepped one stimulus entry at a time.

    Timing assumptions, all held by the generated stimulus and checked where the
    model can see them:

    - The model processes every served window completely at its write event.
      A finger's windows are read in order and fingers do not share state, so
      only the combiner can see when a result arrives. Where a result may come
      late enough to keep an accumulator busy, check_in_flight marks the
      symbols concerned droppable.
    - A finger table write is applied when it lands. A write that lands while the
      finger still has a window waiting is applied in the hardware only after the
      read, but no window of the old entry can end in between, and a window of the
      new entry that ends in between lies within 16 chips of last_end and is not
      served either way. Only user_last can differ, so the model refuses an enable,
      a code write or a second enable change of that user while such a write may
      be staged. At LANES = 3 a window can wait longer than 16 chips, so the model
      refuses such a write altogether.
    - A register write lands after the write events of every earlier sample word.
      The generator puts a short wait in front of every access in mid-stream.
    """

    def __init__(self, lanes=4):
        if lanes not in (3, 4):
            raise ModelError("LANES must be 3 or 4")
        self.lanes = lanes
        self.accumulators = 2 if lanes == 4 else 3
        self.depth = 1 if lanes == 4 else 2
        self.pending_cycles = PENDING_CYCLES[lanes]
        self.expected = []
        self.time = 0
        self.exact_since = 0
        self.index = 0
        self.ready_low = False
        self.stall_end = None
        self.held_access = False
        self.unpredictable = False
        self.bit40_valid = True
        self.access_in_reset = False
        self.lane_schedules = [LaneSchedule(lanes, lane) for lane in range(lanes)]
        self.core_reset()
        self.release = None

    # CORE RESET
    def core_reset(self):
        self.mark_in_flight()
        self.fingers = [Finger(weights=[(0, 0)] * 16) for _ in range(FINGERS)]
        self.users = [User() for _ in range(USERS)]
        self.finger_regs = [0] * FINGERS
        self.finger_unknown = [False] * FINGERS
        self.code_regs = [0] * USERS
        self.control = CONTROL_RESET
        self.status = 0
        self.dropped = 0
        self.dropped_exact = True
        self.started = False
        self.chip = 0
        self.expect_antenna = 0
        self.fill = 0
        self.last_write = [None, None]
        self.store = [[((0, 0), (0, 0))] * CHIPS for _ in range(2)]
        self.held_access = False
        self.unpredictable = False
        self.status_unknown = False
        for lane in self.lane_schedules:
            lane.reset()
        if any(entry.droppable for entry in self.expected):
            self.bit40_valid = False

    # CONTROL FIELDS
    @property
    def mu(self):
        return self.control & 0xF

    @property
    def beta(self):
        return (self.control >> 4) & 0x7

    @property
    def y_shift(self):
        return (self.control >> 8) & 0xF

    @property
    def soft_shift(self):
        return (self.control >> 12) & 0xF

    @staticmethod
    def user_of(finger):
        return finger // 6

    @staticmethod
    def antenna_of(finger):
        return (finger // 3) % 2

    # ENTRY DISPATCH
    def step(self, entry):
        kind = entry >> 60
        if kind in (KIND_WRITE, KIND_READ, KIND_WRITE_NOWAIT) and self.held_access:
            raise ModelError(f"entry {self.index}: register access while a code write is held")
        # An access raised during a core reset, or held across one, is served
        # on the reset values.
        if self.access_in_reset:
            if kind not in (KIND_WRITE, KIND_READ) or entry >> 40 & 1 or \
                    ADDR_CODE <= (entry >> 32 & 0xFF) < ADDR_CONTROL and kind == KIND_WRITE:
                raise ModelError(f"entry {self.index}: a core reset with bit 17 or 18 needs a plain read or write next")
            self.access_in_reset = False
        if kind in (KIND_WRITE, KIND_READ, KIND_WRITE_NOWAIT, KIND_CFG_RESET):
            for lane in self.lane_schedules:
                lane.unknown_delay(self.time)
        if kind == KIND_SAMPLE:
            self.sample(entry)
        elif kind == KIND_WRITE:
            self.time += REGISTER_ACCESS_CYCLES
            self.exact_since = self.time
            self.write(entry >> 32 & 0xFF, entry & 0xFFFFFFFF)
        elif kind == KIND_WRITE_NOWAIT:
            self.time += 1
            self.write_nowait(entry >> 32 & 0xFF, entry & 0xFFFFFFFF)
        elif kind == KIND_READ:
            self.time += REGISTER_ACCESS_CYCLES
            self.exact_since = self.time
            self.check_read(entry)
        elif kind == KIND_RESET:
            if entry >> 19 & 1:
                self.check_held(entry)
            self.core_reset()
            self.access_in_reset = bool(entry >> 17 & 3)
            self.time += entry & 0xFFFF
            if entry >> 19 & 1:
                self.time += HELD_RELEASE_CYCLES * CFG_CLK_CYCLES_X10 // 10
            self.release = self.time if entry >> 16 & 1 else None
            if self.release is None:
                self.time += 2
        elif kind == KIND_CFG_RESET:
            if entry >> 17 & 1:
                self.uncertain_write()
            self.time += (entry & 0xFFFF) * CFG_CLK_CYCLES_X10 // 10
            self.exact_since = self.time
        elif kind == KIND_READY:
            self.ready(entry & 1, entry >> 16 & 0xFFFF)
        elif kind == KIND_WAIT:
            self.time += entry & 0xFFFFFFFF
        elif kind == KIND_END:
            if (entry & 0xFFFFFFFF) < 3000:
                raise ModelError("drain shorter than 3000 cycles")
            if self.held_access:
                raise ModelError("run ends while a code write is held")
            if self.access_in_reset:
                raise ModelError("run ends after a core reset that waits for its access")
        else:
            raise ModelError(f"entry {self.index}: unknown kind {kind}")
        self.last_entry = entry
        self.index += 1

    # SAMPLE WORDS
    def sample(self, entry):
        idle = entry >> 40 & 0xFFFF
        self.time += idle + 1
        word = entry & ((1 << 36) - 1)
        if self.release is not None:
            if self.time - self.release <= 2:
                return
            self.release = None
        self.input_word(word)

    def input_word(self, word):
        antenna = word >> 32 & 1
        parity = word >> 33 & 1
        slot_start = word >> 34 & 1

        # The first slot start is not a resynchronization, so it sets no gap flag.
        if not self.started:
            if antenna != 0 or not slot_start:
                return
            self.started = True
            self.chip = 0
            self.fill = 0
        else:
            if antenna != self.expect_antenna:
                self.status |= STATUS_ALIGN
                self.resynchronize()
                if antenna == 1:
                    return
            if antenna == 0:
                self.chip = (self.chip + 1) % CHIPS
                if slot_start and self.chip != 0:
                    self.status |= STATUS_ALIGN
                    self.resynchronize()
                    self.chip = 0
        if parity != self.chip & 1:
            self.status |= STATUS_PARITY
            self.resynchronize()
            if antenna == 1:
                self.expect_antenna = 0
                return
            self.chip = (self.chip + 1) % CHIPS

        # Overflow is decided by spacing alone, so that it does not depend on the read
        # schedule. The word has passed the alignment checks, so the chip index and the
        # expected antenna move on although the word is lost.
        self.expect_antenna = 1 - antenna
        previous = self.last_write[antenna]
        if previous is not None and self.time - previous < WORD_SPACING:
            self.status |= STATUS_OVERFLOW
            self.resynchronize()
            return
        self.last_write[antenna] = self.time

        self.store[antenna][self.chip] = unpack_word(word)
        if antenna == 0:
            self.fill = min(16, self.fill + 1)
        self.write_event(antenna, self.chip, self.fill == 16)

    # RESYNCHRONIZATION
    def resynchronize(self):
        self.mark_in_flight()
        self.fill = 0
        for lane in self.lane_schedules:
            lane.resynchronize()
        # last_end goes with last_n. A stale end chip would refuse windows after a jump of the chip index.
        for finger in self.fingers:
            finger.last_n = None
            finger.last_end = None
            finger.restart_weights = True
            finger.restart_estimate = True
        for number, user in enumerate(self.users):
            user.user_last = None
            self.complete_code_change(number)
            for _ in user.accumulators:
                self.count_drop()
            user.accumulators = []
            user.gap = True
        for number in range(USERS):
            self.release_held(number)

    def mark_in_flight(self):
        for entry in reversed(self.expected):
            if self.time - entry.emitted >= LATENCY_CYCLES:
                break
            self.make_droppable(entry)

    def make_droppable(self, entry):
        if not entry.droppable:
            entry.droppable = True
            self.dropped_exact = False

    def count_drop(self):
        self.dropped = min(0xFFFF, self.dropped + 1)
        self.bit40_valid = False

    # SCHEDULER
    def write_event(self, antenna, chip, full):
        event = self.index
        served = []
        for number, finger in enumerate(self.fingers):
            if not finger.enable or self.antenna_of(number) != antenna:
                continue
            offset = finger.delay // 2
            if (chip - offset - 15) % 16:
                continue
            window = ((chip - offset - 15) % CHIPS) // 16
            if self.window_end(number, window, chip, full):
                served.append((number, window))

        for number, window in served:
            self.member(number, window)
        for number, window in served:
            self.process(number, window, chip)
        for user in range(USERS):
            self.release_held(user)
            self.emit(user)

    def window_end(self, number, window, chip, full):
        finger = self.fingers[number]
        user = self.users[self.user_of(number)]
        # code change completion looks at every window end, served or not
        if user.next_code is not None and 2 <= (window - user.n_new) % 32 <= 15:
            self.complete_code_change(self.user_of(number))
        if finger.last_n is not None and not later(window, finger.last_n):
            return False
        previous_end = finger.last_end
        # user_last follows every window that ended, also one that is not served
        finger.last_n = window
        finger.last_end = chip
        if user.user_last is None or later(window, user.user_last):
            user.user_last = window
        if not full:
            return False
        if previous_end is not None and (chip - previous_end) % CHIPS < 16:
            return False

        # The lane schedule decides the pending store's room where every
        # schedule agrees. A refused window is not a member of its symbol.
        lane = self.lane_schedules[number % self.lanes]
        possible = len(finger.served) >= self.depth and \
            self.time - finger.served[-self.depth][0] < self.pending_cycles
        room = lane.room(number, self.time)
        if room is False:
            if not possible:
                raise ModelError(f"entry {self.index}: finger {number} refused outside the pending bound")
            self.status |= STATUS_OVERRUN
            self.status_unknown = False
            return False
        if room is None and possible:
            self.overrun(number)
        lane.add(number, self.index, self.time, None if room is None and possible else True)
        finger.served = (finger.served + [(self.time, self.index)])[-2:]
        return True

    def overrun(self, number):
        """Marks a window that may meet a full pending store.

        Where the lane schedule is lost or its schedules disagree, the model
        cannot tell which window a full store refuses, so from here to the next
        core reset every soft word is droppable. OVERRUN is taken as set when more windows of the lane ended
        together with the finger's oldest waiting window than the lane can have
        read since.
        """
        self.unpredictable = True
        self.mark_in_flight()
        lane = number % self.lanes
        oldest_time, _ = self.fingers[number].served[-self.depth]
        crowd = sum(1 for other, state in enumerate(self.fingers)
                    if other % self.lanes == lane and state.served
                    and any(0 <= time - oldest_time <= SLOT_CYCLES // 2 for time, _ in state.served))
        elapsed = self.time - oldest_time
        if oldest_time >= self.exact_since and crowd > elapsed // SLOT_CYCLES + 1:
            self.status |= STATUS_OVERRUN
        elif not self.status & STATUS_OVERRUN:
            self.status_unknown = True

    def job_code(self, number, window):
        finger = self.fingers[number]
        user = self.users[self.user_of(number)]
        if user.next_code is not None and (later(window, user.n_new) or window == user.n_new):
            return user.next_code, True
        return user.code, user.next_code is None

    def process(self, number, window, chip):
        finger = self.fingers[number]
        code, newest = self.job_code(number, window)
        restart_weights = finger.restart_weights
        if newest:
            restart_weights = restart_weights or finger.code_mark
            finger.code_mark = False
        if restart_weights:
            finger.weights = [(0, 0)] * 16
        if finger.restart_estimate:
            finger.g = (finger.h_init[0] << 11, finger.h_init[1] << 11)
        finger.restart_weights = False
        finger.restart_estimate = False

        antenna = self.antenna_of(number)
        first = (finger.delay // 2 + 16 * window) % CHIPS
        phase = finger.delay % 2
        samples = [self.store[antenna][(first + k) % CHIPS][phase] for k in range(16)]
        y, finger.weights = finger_symbol(samples, code, finger.weights, self.mu, self.y_shift)
        v, finger.g = channel_estimate(finger.g, y, self.beta)
        self.result(number, window, v)

    # FINGER TABLE
    def apply_finger(self, number, value):
        finger = self.fingers[number]
        user_number = self.user_of(number)
        user = self.users[user_number]
        enable = bool(value >> 15 & 1)

        pending = bool(finger.served) and self.time - finger.served[-1][0] < self.pending_cycles
        if pending:
            if self.lanes == 3:
                raise ModelError(f"entry {self.index}: finger {number} written while a window may "
                                 "wait longer than 16 chips")
            if finger.write_time is not None and self.time - finger.write_time < self.pending_cycles \
                    and finger.write_enable != enable:
                raise ModelError(f"finger {number}: enable changed twice while a window may wait")
            finger.write_time = self.time
            finger.write_enable = enable
            user.staged_time = self.time
        if enable and not finger.enable:
            self.check_staged(user_number, "enable")

        was_enabled = finger.enable
        finger.enable = enable
        finger.delay = value & 0x1FF
        finger.h_init = (signed(value >> 16, 8), signed(value >> 24, 8))
        if enable and not was_enabled:
            finger.last_n = user.user_last
            finger.last_end = None
            finger.restart_weights = True
            finger.restart_estimate = True
        elif was_enabled and not enable:
            finger.last_n = None
            finger.last_end = None
            if not any(self.fingers[f].enable for f in range(6 * user_number, 6 * user_number + 6)):
                user.user_last = None
                self.complete_code_change(user_number)

    def check_staged(self, user_number, what):
        user = self.users[user_number]
        if user.staged_time is not None and self.time - user.staged_time < self.pending_cycles:
            raise ModelError(f"entry {self.index}: {what} of user {user_number} "
                             "too soon after a finger write that may still be staged")

    # CODES
    def code_write(self, user_number, value):
        user = self.users[user_number]
        self.check_staged(user_number, "code write")
        self.code_regs[user_number] = value & CODE_MASK
        for number in range(6 * user_number, 6 * user_number + 6):
            self.fingers[number].code_mark = True
        if user.user_last is None:
            user.code = value & CODE_MASK
        else:
            user.next_code = value & CODE_MASK
            user.n_new = (user.user_last + 1) % 32

    def complete_code_change(self, user_number):
        user = self.users[user_number]
        if user.next_code is not None:
            user.code = user.next_code
            user.next_code = None
            user.n_new = None

    def release_held(self, user_number):
        user = self.users[user_number]
        if user.held_code is not None and user.next_code is None:
            value = user.held_code
            user.held_code = None
            self.held_access = False
            self.code_write(user_number, value)

    # COMBINER
    def member(self, number, window):
        user = self.users[self.user_of(number)]
        accumulator = next((a for a in user.accumulators if a.number == window), None)
        if accumulator is None:
            self.check_in_flight(user)
            if len(user.accumulators) == self.accumulators:
                oldest = self.oldest(user)
                user.accumulators.remove(oldest)
                self.count_drop()
                user.gap = True
            accumulator = Accumulator(window)
            user.accumulators.append(accumulator)
        accumulator.owed.add(number)
        accumulator.last_index = self.index
        accumulator.members.append((number, self.index, self.time))

    # A symbol leaves the model when its windows end, but its accumulator stays
    # open in the block until the results are in, and a complete symbol stays
    # open behind an older one that still waits. If a new symbol could then
    # find every accumulator open, the oldest may be closed as dropped.
    def check_in_flight(self, user):
        kept = []
        for entry, members in user.in_flight:
            if kept or any(self.may_wait(*member) for member in members):
                kept.append((entry, members))
        user.in_flight = kept
        if user.in_flight and len(user.accumulators) + len(user.in_flight) >= self.accumulators:
            for entry, _ in user.in_flight:
                self.make_droppable(entry)

    def may_wait(self, number, event, time):
        lane = self.lane_schedules[number % self.lanes]
        if lane.known:
            return lane.may_wait(number, event, self.time - RESULT_CYCLES)
        return self.time - time < self.pending_cycles + RESULT_CYCLES

    def result(self, number, window, v):
        user = self.users[self.user_of(number)]
        for accumulator in user.accumulators:
            if accumulator.number == window and number in accumulator.owed:
                accumulator.owed.discard(number)
                accumulator.total[0] += v[0]
                accumulator.total[1] += v[1]
                check_range("t", accumulator.total[0], -196608, 196608)
                check_range("t", accumulator.total[1], -196608, 196608)
                return

    @staticmethod
    def oldest(user):
        for candidate in user.accumulators:
            if not any(later(candidate.number, other.number) for other in user.accumulators):
                return candidate
        raise ModelError("accumulator numbers do not order")

    def complete(self, user_number, accumulator):
        if accumulator.owed:
            return False
        for number in range(6 * user_number, 6 * user_number + 6):
            finger = self.fingers[number]
            if not finger.enable:
                continue
            if finger.last_n is None or later(accumulator.number, finger.last_n):
                return False
        return True

    def emit(self, user_number):
        user = self.users[user_number]
        while user.accumulators:
            accumulator = self.oldest(user)
            if not self.complete(user_number, accumulator):
                return
            user.accumulators.remove(accumulator)
            soft = tuple(sat_bits(rnd(part, self.soft_shift), 8) for part in accumulator.total)
            entry = Expected(user_number, accumulator.number % 16, soft, user.gap,
                             accumulator.last_index, self.time)
            user.gap = False
            self.expected.append(entry)
            user.in_flight.append((entry, accumulator.members))
            if self.ready_low or self.unpredictable or \
                    (self.stall_end is not None and self.time - self.stall_end < self.pending_cycles):
                self.make_droppable(entry)

    # SOFT PORT
    def ready(self, level, seed):
        stalled = level == 0 and seed == 0
        if stalled and not self.ready_low:
            self.mark_in_flight()
        if self.ready_low and not stalled:
            self.stall_end = self.time
        self.ready_low = stalled

    # REGISTERS
    def write(self, addr, data):
        self.previous_value = self.register_value(addr) if addr < FINGERS and not self.finger_unknown[addr] else None
        if addr < FINGERS:
            self.finger_regs[addr] = data & FINGER_MASK
            self.finger_unknown[addr] = False
            self.apply_finger(addr, data)
            for user in range(USERS):
                self.release_held(user)
                self.emit(user)
        elif addr < ADDR_CONTROL:
            user = addr - ADDR_CODE
            if self.users[user].next_code is not None:
                raise ModelError(f"entry {self.index}: code write to user {user} "
                                 "while a change waits needs kind 8")
            self.code_write(user, data)
        elif addr == ADDR_CONTROL:
            recent = [f.served[-1][0] for f in self.fingers if f.served]
            if any(f.enable for f in self.fingers) or \
                    (recent and self.time - max(recent) < LATENCY_CYCLES):
                raise ModelError(f"entry {self.index}: CONTROL written while fingers run")
            self.control = data & CONTROL_MASK
        elif addr == ADDR_STATUS:
            self.status &= ~(data & 0xF)
            if data & STATUS_OVERRUN:
                self.status_unknown = False
        elif addr == ADDR_DROPPED:
            self.dropped = 0
            self.dropped_exact = True
            if any(entry.droppable for entry in self.expected):
                self.bit40_valid = False

    def write_nowait(self, addr, data):
        if not ADDR_CODE <= addr < ADDR_CONTROL:
            raise ModelError("kind 8 is only for code writes that are held")
        user = self.users[addr - ADDR_CODE]
        if user.next_code is None:
            raise ModelError(f"entry {self.index}: kind 8 code write that would not be held")
        user.held_code = data
        self.held_access = True

    def uncertain_write(self):
        entry = self.last_entry
        if entry >> 60 != KIND_WRITE:
            raise ModelError("register port reset during a write needs a write before it")
        addr = entry >> 32 & 0xFF
        data = entry & 0xFFFFFFFF
        if addr >= FINGERS:
            raise ModelError("the interrupted write must go to a finger table entry")
        if self.previous_value is None or self.previous_value >> 15 & 1 or data >> 15 & 1:
            raise ModelError("the interrupted write must leave its finger disabled")
        # The write may or may not have been performed, so the entry is unknown
        # until it is written again. A disabled entry does not act on anything.
        self.finger_unknown[addr] = True

    # The held access was performed before the reset and is not performed
    # again, so the reset clears what a held write set.
    def check_held(self, entry):
        previous = getattr(self, "last_entry", 0)
        if entry >> 17 & 3:
            raise ModelError(f"entry {self.index}: a held access and bit 17 or 18 in one core reset")
        if previous >> 60 not in (KIND_WRITE, KIND_READ) or previous >> 40 & 1 or \
                ADDR_CODE <= (previous >> 32 & 0xFF) < ADDR_CONTROL and previous >> 60 == KIND_WRITE:
            raise ModelError(f"entry {self.index}: a core reset with bit 19 needs a plain read or write before it")

    def register_value(self, addr):
        if addr < FINGERS:
            if self.finger_unknown[addr]:
                raise ModelError(f"FINGER[{addr}] is unknown after an interrupted write")
            return self.finger_regs[addr]
        if addr < ADDR_CONTROL:
            return self.code_regs[addr - ADDR_CODE]
        if addr == ADDR_CONTROL:
            return self.control
        if addr == ADDR_STATUS:
            if self.status_unknown and not self.status & STATUS_OVERRUN:
                raise ModelError("OVERRUN cannot be predicted here")
            return self.status | (STATUS_RUNNING if self.started else 0)
        if addr == ADDR_DROPPED:
            if not self.dropped_exact:
                raise ModelError("DROPPED cannot be predicted after droppable symbols")
            return self.dropped
        if addr == ADDR_ID:
            return 0x4D4D0100 + self.lanes
        return 0

    def check_read(self, entry):
        addr = entry >> 32 & 0xFF
        if entry >> 40 & 1:
            if addr != ADDR_DROPPED:
                raise ModelError("bit 40 is only for DROPPED")
            if not self.bit40_valid:
                raise ModelError("the testbench count cannot match DROPPED here")
            return
        if self.register_value(addr) != entry & 0xFFFFFFFF:
            raise ModelError(f"entry {self.index}: read of {addr:#04x} expects "
                             f"{entry & 0xFFFFFFFF:#010x}, model has {self.register_value(addr):#010x}")

    # OUTPUT
    def check_matching(self):
        """Fails when the testbench could match a word to the wrong entry.

        The testbench skips entries by the 4-bit symbol number, so a word must never
        have an entry with its own number among the droppable ones just before it.
        """
        for user in range(USERS):
            entries = [e for e in self.expected if e.user == user]
            for position, entry in enumerate(entries):
                back = position - 1
                while back >= 0 and entries[back].droppable:
                    if entries[back].number == entry.number:
                        raise ModelError(f"user {user}: droppable symbol {entries[back].number} "
                                         f"hides the next word (entry {entry.index})")
                    back -= 1

    def expect_words(self):
        self.check_matching()
        words = [entry.word() for entry in self.expected]
        if words:
            words[-1] |= 1 << 33
        return words + [0]


def run(entries, lanes=4):
    model = Model(lanes)
    for entry in entries:
        model.step(entry)
        if entry >> 60 == KIND_END:
            return model.expect_words()
    raise ModelError("stimulus has no end entry")


def read_mem(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def main():
    import argparse
    parser = argparse.ArgumentParser()
    parser.add_argument("stimulus")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--expect", help="compare with this expect.mem")
    args = parser.parse_args()
    words = run(read_mem(args.stimulus), args.lanes)
    if args.expect:
        reference = read_mem(args.expect)
        if reference != words:
            raise SystemExit(f"{args.expect} differs from the model")
        print(f"{args.expect}: {len(words) - 1} soft words agree")
    else:
        for word in words:
            print(f"{word:016x}")


if __name__ == "__main__":
    main()
