# Bit-exact reference model of fringe_engine

import math
from collections import defaultdict
from dataclasses import dataclass, field

import numpy as np

PERIOD_CYCLES = 512
PERIODS = 32
PLANE_CYCLES = PERIOD_CYCLES * PERIODS
FRAME_CYCLES = 32
FRAMES_PER_PERIOD = 16
LANE_OFFSET = 8
WRITE_DELAY = 5
BANKS = 4
MACRO_WORDS = 512
FFT_LIMIT = 23171

COSINE = (1, 1, 0, -1, -1, -1, 0, 1)
SINE = (0, 1, 1, 1, 0, -1, -1, -1)
SAMPLE_VALUE = (1, 4, -1, -4)

TWIDDLE = (
    (16384, 0), (16069, -3196), (15137, -6270), (13623, -9102),
    (11585, -11585), (9102, -13623), (6270, -15137), (3196, -16069),
    (0, -16384), (-3196, -16069), (-6270, -15137), (-9102, -13623),
    (-11585, -11585), (-13623, -9102), (-15137, -6270), (-16069, -3196),
)

# Core cycles from the start of a ring packet to its effect in the core.
# Every case keeps at least 300 cycles between a packet and the boundary
# that decides its outcome, so any value up to that margin gives the same result.
TRANSFER_LATENCY = 150
HOLD_ARRIVAL = 40

OPCODE_WRITE = 0
OPCODE_READ = 1
OPCODE_APPLY = 2
OPCODE_RESTART = 3


class ModelError(AssertionError):
    pass


@dataclass(frozen=True)
class Settings:
    step0: int = 0
    step1: int = 0
    peak_threshold: int = 0
    valid_threshold: int = 0
    count: int = 0


ZERO_SETTINGS = Settings()


def group_size(lags):
    return (lags + 3) // 4


def cells_per_bank(lags):
    return 2 * group_size(lags)


def cells_in_bank(lags, bank):
    size = group_size(lags)
    return 2 * max(0, min(size, lags - bank * size))


def bitrev5(value):
    result = 0
    for bit in range(5):
        if value >> bit & 1:
            result |= 1 << (4 - bit)
    return result


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack_word(real, imag):
    return (imag & 0xFFFF) << 16 | (real & 0xFFFF)


def unpack_word(word):
    return to_signed16(word), to_signed16(word >> 16)


def saturate16(value):
    if value > 32767:
        return 32767, True
    if value < -32768:
        return -32768, True
    return value, False


def magnitude(word):
    real, imag = unpack_word(word)
    high = max(abs(real), abs(imag))
    low = min(abs(real), abs(imag))
    return (high + (low >> 1)) & 0xFFFF


def sector(phase):
    return ((phase + (1 << 28)) >> 29) & 7


def grid_location(lags, lag, rate):
    size = group_size(lags)
    trial = rate & 1
    k = ((rate >> 1) - 16) % 32
    cell = 2 * (lag % size) + trial
    return lag // size, 32 * cell + bitrev5(k)


def parabolic_offset(peak, lower, upper, edge):
    denominator = 2 * peak - lower - upper
    flat = denominator == 0
    if edge or flat:
        return 0, flat
    numerator = (upper - lower) * 128
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        quotient = -quotient
    return quotient, flat


# Stimulus

class Stimulus:
    def __init__(self, length):
        self.length = length
        self.sample = np.zeros(length, np.uint32)
        self.valid = np.zeros(length, bool)
        self.strobe = np.zeros(length, bool)
        self.ready = np.zeros(length, bool)
        self.core_reset = np.zeros(length, bool)
        self.ring_reset = np.zeros(length, bool)
        self.packets = []

    def words(self):
        return (self.ring_reset.astype(np.uint32) << 20
                | self.core_reset.astype(np.uint32) << 19
                | self.ready.astype(np.uint32) << 18
                | self.strobe.astype(np.uint32) << 17
                | self.valid.astype(np.uint32) << 16
                | (self.sample & 0xFFFF))

    def truncate(self, length):
        for name in ("sample", "valid", "strobe", "ready", "core_reset", "ring_reset"):
            setattr(self, name, getattr(self, name)[:length])
        self.length = length
        self.packets = [packet for packet in self.packets if packet[0] < length]


def make_packet(opcode, address, data=0, hop=0, broadcast=False, aligned=False, served=False):
    header = 0x80 | int(served) << 6 | int(broadcast) << 5 | (hop & 7) << 2 | int(aligned) << 1
    command = (opcode & 3) << 5 | (address & 31)
    high = data >> 4 & 15
    low = data & 15
    check = (header ^ command ^ high ^ low) & 0x7F
    return (header, command, high, low, check)


# Control: period timing, planes, settings, restart, lock and slip

@dataclass
class Plane:
    index: int
    seq: int
    start: int
    macro: int
    settings: Settings
    kind: str
    end: int = None
    fate: str = "open"
    valid_count: int = 0
    slip: bool = False


@dataclass
class Control:
    planes: list
    owner: np.ndarray
    word_index: np.ndarray
    lock: np.ndarray
    slip: np.ndarray
    reset_starts: list
    transfers: list = field(default_factory=list)
    restarts: list = field(default_factory=list)


class RingState:
    def __init__(self):
        self.reset()

    def reset(self):
        self.staging = [0] * 12
        self.held = ZERO_SETTINGS

    def staged_settings(self, count):
        def field_value(first, size):
            return sum(self.staging[first + i] << (8 * i) for i in range(size))
        return Settings(field_value(0, 4), field_value(4, 4), field_value(8, 2),
                        field_value(10, 2), count)


def decode_packet(payload):
    header, command, high, low, check = payload
    good = header & 0x80 and not (command | high | low | check) & 0x80
    good = good and not (high | low) & 0x70
    good = good and check == (header ^ command ^ high ^ low) & 0x7F
    return dict(good=bool(good), served=header >> 6 & 1, broadcast=header >> 5 & 1,
                hop=header >> 2 & 7, aligned=header >> 1 & 1, opcode=command >> 5 & 3,
                address=command & 31, data=(high & 15) << 4 | (low & 15))


def run_control(stimulus, latency_override=None):
    latency_override = latency_override or {}
    length = stimulus.length
    owner = np.full(length, -1, np.int32)
    word_index = np.zeros(length, np.int32)
    lock = np.zeros(length + 1, np.uint8)
    slip = np.zeros(length + 1, np.uint8)
    planes = []
    reset_starts = []
    core_events = defaultdict(list)
    ring = RingState()
    packets = sorted(stimulus.packets, key=lambda packet: packet[0])
    packet_number = 0
    hold_armed = None
    transfers = []
    restarts = []

    acquired = False
    acquire_cycle = 0
    plane = None
    pending = ZERO_SETTINGS
    restart_waiting = False
    lock_state = 0
    stage = (0, 0)
    output = (0, 0)
    ring_was_reset = False
    core_was_reset = False
    transfer_end = None
    apply_waiting = False

    def schedule_transfer(cycle, settings):
        core_events[cycle].append(("transfer", settings))
        transfers.append((cycle, settings))

    # A transfer stays in progress until the core takes it
    def start_transfer(cycle, latency=TRANSFER_LATENCY):
        nonlocal transfer_end
        transfer_end = cycle + latency
        schedule_transfer(transfer_end, ring.held)

    def apply_staging():
        ring.held = ring.staged_settings((ring.held.count + 1) & 0xFF)

    def new_plane(seq, start, macro, kind):
        created = Plane(len(planes), seq, start, macro, pending, kind)
        planes.append(created)
        return created

    for t in range(length):

        # ring domain
        if stimulus.ring_reset[t]:
            ring.reset()
            hold_armed = None
            ring_was_reset = True
            transfer_end = None
            apply_waiting = False
            while packet_number < len(packets) and packets[packet_number][0] <= t:
                packet_number += 1
        else:
            if ring_was_reset:
                start_transfer(t)
                ring_was_reset = False

            # applies that waited start one transfer
            if transfer_end is not None and t >= transfer_end:
                transfer_end = None
                if apply_waiting:
                    apply_waiting = False
                    apply_staging()
                    start_transfer(t)

            while packet_number < len(packets) and packets[packet_number][0] <= t:
                cycle, payload = packets[packet_number][0], packets[packet_number][1]
                latency = latency_override.get(packet_number, TRANSFER_LATENCY)
                packet_number += 1
                fields = decode_packet(payload)
                if not fields["good"] or fields["served"]:
                    continue
                if fields["broadcast"]:
                    if fields["opcode"] == OPCODE_READ:
                        continue
                elif fields["hop"] != 0:
                    continue
                if fields["opcode"] == OPCODE_WRITE and fields["address"] < 12:
                    ring.staging[fields["address"]] = fields["data"]
                elif fields["opcode"] == OPCODE_APPLY:
                    if transfer_end is None:
                        apply_staging()
                        start_transfer(cycle, latency)
                    else:
                        apply_waiting = True
                elif fields["opcode"] == OPCODE_RESTART:
                    if fields["broadcast"] and not fields["aligned"]:
                        hold_armed = cycle + HOLD_ARRIVAL
                    else:
                        core_events[cycle + latency].append(("restart", None))

        # core reset
        if stimulus.core_reset[t]:
            if plane is not None:
                plane.end = t
                plane.fate = "reset"
            if not core_was_reset:
                reset_starts.append(t)
            for cycle in [cycle for cycle in core_events if cycle > t]:
                core_events[cycle] = [event for event in core_events[cycle] if event[0] != "transfer"]
            acquired = False
            plane = None
            pending = ZERO_SETTINGS
            restart_waiting = False
            lock_state = 0
            stage = (0, 0)
            output = (0, 0)
            lock[t + 1] = 0
            slip[t + 1] = 0
            core_was_reset = True
            core_events.pop(t, None)

            # the transfer that the reset forces waits for the release
            transfer_end = math.inf
            continue
        if core_was_reset:
            start_transfer(t)
            core_was_reset = False

        # period timing and planes
        strobe = bool(stimulus.strobe[t])
        fault = False
        if not acquired:
            if strobe:
                acquired = True
                acquire_cycle = t
                restart_waiting = False
                lock_state = 1
                plane = new_plane(0, t, 0, "acquire")
        elif (t - acquire_cycle) % PERIOD_CYCLES == 0:
            closing = t - plane.start == PLANE_CYCLES
            if strobe and restart_waiting:
                plane.end = t
                plane.fate = "restarted"
                plane = new_plane(0, t, plane.macro, "restart")
                restart_waiting = False
                restarts.append(t)
            elif closing:
                plane.end = t
                plane.fate = "closed"
                plane = new_plane((plane.seq + 1) & 0xFFFF, t, 1 - plane.macro, "close")
            if strobe:
                lock_state = 1
            else:
                fault = True
        elif strobe:
            fault = True
        if fault:
            lock_state = 0
            plane.slip = True

        if plane is not None:
            owner[t] = plane.index
            word_index[t] = t - plane.start
            if stimulus.valid[t]:
                plane.valid_count += 1

        # broadcast restart held until a strobe
        if hold_armed is not None and strobe and t >= hold_armed:
            core_events[t + 1].append(("restart", None))
            hold_armed = None

        # transfers and restart requests, after the boundary
        for kind, settings in core_events.pop(t, []):
            if kind == "transfer":
                pending = settings
            else:
                restart_waiting = True

        # two-stage output registers
        output = stage
        stage = (lock_state, int(fault))
        lock[t + 1], slip[t + 1] = output

    for open_plane in planes:
        if open_plane.end is None:
            open_plane.end = length
    return Control(planes, owner, word_index, lock[:length], slip[:length], reset_starts,
                   transfers, restarts)


def status_changes(control):
    changes = []
    previous = (0, 0)
    for t in range(len(control.lock)):
        value = (int(control.lock[t]), int(control.slip[t]))
        if value != previous:
            changes.append((t, value[0], value[1]))
            previous = value
    return changes


# Front end: rotators, lag products and frame sums

def station_values(stimulus, shift):
    codes = np.stack([(stimulus.sample >> (shift + 2 * k)) & 3 for k in range(4)], axis=1)
    values = np.array(SAMPLE_VALUE, np.int64)[codes]
    accepted = stimulus.valid & ~stimulus.core_reset
    return (values * accepted[:, None]).reshape(-1)


class FrontEnd:
    def __init__(self, real_sums, imag_sums):
        self.real_sums = real_sums
        self.imag_sums = imag_sums

    def frame_sum(self, first_cycle):
        last = first_cycle + FRAME_CYCLES
        real = self.real_sums[:, :, last] - self.real_sums[:, :, first_cycle]
        imag = self.imag_sums[:, :, last] - self.imag_sums[:, :, first_cycle]
        return real, imag


def front_end(stimulus, control, lags):
    length = stimulus.length
    samples = 4 * length
    station_a = station_values(stimulus, 0)
    station_b = station_values(stimulus, 8)
    epoch = np.repeat(np.cumsum(stimulus.core_reset.astype(np.int64)), 4)

    steps = np.zeros((2, length), np.int64)
    for plane in control.planes:
        span = slice(plane.start, plane.end)
        steps[0, span] = plane.settings.step0
        steps[1, span] = plane.settings.step1
    active = np.repeat(control.owner >= 0, 4)
    sample_index = (4 * np.repeat(control.word_index.astype(np.int64), 4)
                    + np.tile(np.arange(4, dtype=np.int64), length))
    cosine_table = np.array(COSINE, np.int64)
    sine_table = np.array(SINE, np.int64)
    cosine = []
    sine = []
    for rate in range(2):
        phase = (np.repeat(steps[rate], 4) * sample_index) & 0xFFFFFFFF
        sectors = ((phase + (1 << 28)) >> 29) & 7
        cosine.append(cosine_table[sectors] * active)
        sine.append(sine_table[sectors] * active)

    real = np.zeros((lags, 2, length + 1), np.int64)
    imag = np.zeros((lags, 2, length + 1), np.int64)
    for lag in range(lags):
        delayed = np.zeros(samples, np.int64)
        if lag:
            same_epoch = epoch[lag:] == epoch[:-lag]
            delayed[lag:] = station_b[:-lag] * same_epoch
        else:
            delayed[:] = station_b
        product = station_a * delayed
        for rate in range(2):
            real[lag, rate, 1:] = np.cumsum((product * cosine[rate]).reshape(length, 4).sum(axis=1))
            imag[lag, rate, 1:] = np.cumsum(-(product * sine[rate]).reshape(length, 4).sum(axis=1))
    return FrontEnd(real, imag)


def word_products(a_samples, b_history, step0, step1, word, lags):
    """Products of one word, written plainly to check front_end.

    b_history holds station B from the oldest sample up to sample 3 of this word."""
    result = []
    for lag in range(lags):
        row = []
        for rate, step in enumerate((step0, step1)):
            real = 0
            imag = 0
            for k in range(4):
                phase = step * (4 * word + k) % (1 << 32)
                product = a_samples[k] * b_history[len(b_history) - 4 + k - lag]
                real += product * COSINE[sector(phase)]
                imag -= product * SINE[sector(phase)]
            row.append((real, imag))
        result.append(row)
    return result


# Memory organisations

class FourBankMemory:
    name = "four banks of 1024x32"

    def __init__(self):
        self.words = [[0] * (2 * MACRO_WORDS) for _ in range(BANKS)]

    def port(self, bank, plane, port):
        return (bank, port)

    def location(self, bank, plane, address):
        return (bank, plane << 9 | address)

    def read(self, bank, plane, address):
        return self.words[bank][plane << 9 | address]

    def write(self, bank, plane, address, value):
        self.words[bank][plane << 9 | address] = value


class EightMacroMemory:
    name = "eight macros of 512x32"

    def __init__(self, seed=0x5EED):
        generator = np.random.default_rng(seed)
        self.words = [[[int(word) for word in generator.integers(0, 1 << 32, MACRO_WORDS)]
                       for _ in range(2)] for _ in range(BANKS)]

    def port(self, bank, plane, port):
        return (bank, plane, port)

    def location(self, bank, plane, address):
        return (bank, plane, address)

    def read(self, bank, plane, address):
        return self.words[bank][plane][address]

    def write(self, bank, plane, address, value):
        self.words[bank][plane][address] = value


# Slot-level schedule

class LaneFlush:
    __slots__ = ("plane", "overwrite", "real", "imag", "old", "read_cycle", "flags", "latencies")

    def __init__(self, plane, overwrite, real, imag, flags, latencies):
        self.plane = plane
        self.overwrite = overwrite
        self.real = real
        self.imag = imag
        self.flags = flags
        self.latencies = latencies
        self.old = None
        self.read_cycle = None

    def take(self, value, cycle, slot):
        self.old = value
        self.read_cycle = cycle

    def result(self, cycle, slot):
        self.latencies.add(cycle - self.read_cycle)
        if self.overwrite:
            return pack_word(self.real, self.imag)
        old_real, old_imag = unpack_word(self.old)
        real, clipped_real = saturate16(old_real + self.real)
        imag, clipped_imag = saturate16(old_imag + self.imag)
        if clipped_real or clipped_imag:
            self.flags.add(self.plane)
        return pack_word(real, imag)


class Butterfly:
    __slots__ = ("shift", "twiddle", "top", "bottom")

    def __init__(self, shift, twiddle):
        self.shift = shift
        self.twiddle = twiddle
        self.top = None
        self.bottom = None

    def take(self, value, cycle, slot):
        if slot == 0:
            self.top = unpack_word(value)
        else:
            self.bottom = unpack_word(value)

    def result(self, cycle, slot):
        (top_real, top_imag), (bottom_real, bottom_imag) = self.top, self.bottom
        if slot == 0:
            real = (top_real + bottom_real) >> self.shift
            imag = (top_imag + bottom_imag) >> self.shift
        else:
            diff_real = top_real - bottom_real
            diff_imag = top_imag - bottom_imag
            twiddle_real, twiddle_imag = TWIDDLE[self.twiddle]
            shift = 14 + self.shift
            real = (diff_real * twiddle_real - diff_imag * twiddle_imag) >> shift
            imag = (diff_real * twiddle_imag + diff_imag * twiddle_real) >> shift
        if max(abs(real), abs(imag)) > FFT_LIMIT:
            raise ModelError(f"FFT word ({real}, {imag}) beyond {FFT_LIMIT} in cycle {cycle}")
        return pack_word(real, imag)


class PeakSearch:
    def __init__(self, lags):
        self.lags = lags
        self.best = None
        self.neighbours = [0, 0, 0, 0]
        self.edges = [False, False, False, False]

    def take(self, value, cycle, slot):
        bank, address = slot
        size = group_size(self.lags)
        cell = address // 32
        lag = bank * size + cell // 2
        if cell // 2 >= size or lag >= self.lags:
            return
        rate = 2 * ((bitrev5(address % 32) + 16) % 32) + cell % 2
        key = (magnitude(value), -lag, -rate)
        if self.best is None or key > self.best:
            self.best = key

    def peak(self):
        value, lag, rate = self.best
        return -lag, -rate, value

    def neighbour_location(self, index):
        lag, rate, _ = self.peak()
        target_lag = lag + (-1, 1, 0, 0)[index]
        target_rate = rate + (0, 0, -1, 1)[index]
        if not 0 <= target_lag < self.lags or not 0 <= target_rate < 64:
            self.edges[index] = True
            return None
        return grid_location(self.lags, target_lag, target_rate)


class NeighbourRead:
    __slots__ = ("search", "index")

    def __init__(self, search, index):
        self.search = search
        self.index = index

    def take(self, value, cycle, slot):
        self.search.neighbours[self.index] = magnitude(value)


@dataclass
class Access:
    cycle: int
    order: int
    write: bool
    bank: int
    plane: int
    address: int
    handler: object
    slot: object = 0
    locate: object = None
    commit: int = None


@dataclass
class Drain:
    plane: Plane
    start: int
    search: PeakSearch
    complete: int
    aborted: bool = False


def drain_complete(closing, lags):
    return closing + FRAME_CYCLES * (12 * cells_per_bank(lags) + 2) + 16 - 1


def report_completions(control, lags):
    """Completions as run() gives them, with the plane in place of its report.
    Only for runs that take no beat, which need no report contents."""
    completions = []
    for plane in control.planes:
        if plane.fate != "closed":
            continue
        complete = drain_complete(plane.end, lags)
        limit = next_reset(control.reset_starts, plane.end)
        if limit is None or limit > complete:
            completions.append((complete, plane))
    return completions


def next_reset(reset_starts, cycle):
    for start in reset_starts:
        if start >= cycle:
            return start
    return None


def build_schedule(control, front, lags, flags, latencies,
                   lane_delay=WRITE_DELAY, drain_delay=WRITE_DELAY):
    accesses = []
    drains = []
    size = group_size(lags)
    cells = cells_per_bank(lags)
    order = 0

    def add(cycle, write, bank, plane, address, handler, slot=0, locate=None, commit=None):
        nonlocal order
        accesses.append(Access(cycle, order, write, bank, plane, address, handler, slot, locate,
                               commit))
        order += 1

    # lane flushes
    for plane in control.planes:
        limit = next_reset(control.reset_starts, plane.start)
        for period in range(PERIODS):
            for frame in range(FRAMES_PER_PERIOD):
                first = plane.start + PERIOD_CYCLES * period + FRAME_CYCLES * frame
                last = first + FRAME_CYCLES
                if last > plane.end or (last == plane.end and plane.fate != "closed"):
                    break
                slot_zero = last + LANE_OFFSET
                real, imag = front.frame_sum(first)
                for bank in range(BANKS):
                    for cell in range(cells_in_bank(lags, bank)):
                        lag = bank * size + cell // 2
                        rate = cell % 2
                        flush = LaneFlush(plane.index, frame == 0, int(real[lag, rate]),
                                          int(imag[lag, rate]), flags, latencies)
                        address = 32 * cell + period
                        read_cycle = slot_zero + cell
                        write_cycle = read_cycle + lane_delay
                        if limit is not None and write_cycle >= limit:
                            continue
                        add(read_cycle, False, bank, plane.macro, address, flush,
                            commit=write_cycle)
                        add(write_cycle, True, bank, plane.macro, address, flush)

    # drains of planes that closed normally
    for plane in control.planes:
        if plane.fate != "closed":
            continue
        closing = plane.end
        limit = next_reset(control.reset_starts, closing)
        search = PeakSearch(lags)
        complete = drain_complete(closing, lags)
        drain = Drain(plane, closing, search, complete,
                      aborted=limit is not None and limit <= complete)
        drains.append(drain)

        def drain_slot(frame, slot):
            return closing + FRAME_CYCLES * (frame + 1) + LANE_OFFSET + slot

        def drain_add(cycle, write, bank, address, handler, slot=0, locate=None, commit=None):
            if limit is not None and cycle >= limit:
                return
            add(cycle, write, bank, plane.macro, address, handler, slot, locate, commit)

        for cell in range(cells):
            for stage in range(5):
                half = 16 >> stage
                shift = 2 if stage == 0 else 1
                butterfly_number = 0
                for group in range(1 << stage):
                    for local in range(half):
                        top = 2 * half * group + local
                        frame = 10 * cell + 2 * stage + butterfly_number // 8
                        top_cycle = drain_slot(frame, 16 + 2 * (butterfly_number % 8))
                        for bank in range(BANKS):
                            if cell >= cells_in_bank(lags, bank):
                                continue
                            butterfly = Butterfly(shift, local << stage)
                            drain_add(top_cycle, False, bank, 32 * cell + top, butterfly, 0,
                                      commit=top_cycle + drain_delay)
                            drain_add(top_cycle + 1, False, bank, 32 * cell + top + half,
                                      butterfly, 1, commit=top_cycle + 1 + drain_delay)
                            drain_add(top_cycle + drain_delay, True, bank, 32 * cell + top, butterfly, 0)
                            drain_add(top_cycle + 1 + drain_delay, True, bank,
                                      32 * cell + top + half, butterfly, 1)
                        butterfly_number += 1

        for window in range(2 * cells):
            for offset in range(16):
                cycle = drain_slot(10 * cells + window, 16 + offset)
                for bank in range(BANKS):
                    address = 16 * window + offset
                    drain_add(cycle, False, bank, address, search, (bank, address))

        for index in range(4):
            cycle = drain_slot(12 * cells, 16 + index)
            drain_add(cycle, False, None, None, NeighbourRead(search, index),
                      locate=lambda search=search, index=index: search.neighbour_location(index))

    accesses.sort(key=lambda access: (access.cycle, access.order))
    return accesses, drains


def execute(accesses, memory, check_ports, probes=()):
    usage = {}
    usage_cycle = None
    in_flight = {}
    probes = sorted(probes, key=lambda probe: probe[0])
    for access in accesses:
        while probes and probes[0][0] <= access.cycle:
            probes.pop(0)[1](memory)
        bank, address = access.bank, access.address
        if access.locate is not None:
            target = access.locate()
            if target is None:
                continue
            bank, address = target
        if access.cycle != usage_cycle:
            usage = {}
            usage_cycle = access.cycle
        location = memory.location(bank, access.plane, address)

        # one access per port and cycle
        port = memory.port(bank, access.plane, "B" if access.write else "A")
        if port in usage and check_ports:
            raise ModelError(f"{memory.name}: port {port} used twice in cycle {access.cycle}")
        usage[port] = location

        if access.write:
            other = memory.port(bank, access.plane, "A")
            if usage.get(other) == location:
                raise ModelError(f"{memory.name}: read and write of {location} in cycle {access.cycle}")
            memory.write(bank, access.plane, address, access.handler.result(access.cycle, access.slot))
            if in_flight.get(location) == access.cycle:
                del in_flight[location]
        else:
            if in_flight.get(location, -1) > access.cycle:
                raise ModelError(f"{memory.name}: read of {location} in cycle {access.cycle} "
                                 f"before its write in cycle {in_flight[location]}")
            access.handler.take(memory.read(bank, access.plane, address), access.cycle, access.slot)
            if access.commit is not None:
                in_flight[location] = access.commit
    for _, probe in probes:
        probe(memory)
    return memory


def plane_words(memory, plane, lags):
    """Words of one macro plane as complex numbers, indexed [lag, rate, address % 32]."""
    size = group_size(lags)
    words = np.zeros((lags, 2, 32), complex)
    for lag in range(lags):
        for rate in range(2):
            cell = 2 * (lag % size) + rate
            for offset in range(32):
                real, imag = unpack_word(memory.read(lag // size, plane, 32 * cell + offset))
                words[lag, rate, offset] = complex(real, imag)
    return words


# Reports and the result stream

@dataclass
class Report:
    plane_index: int
    seq: int
    count: int
    flags: int
    valid_count: int
    lags: int
    peak_lag: int
    peak_rate: int
    peak_magnitude: int
    lag_offset: int
    rate_offset: int
    peak_threshold: int
    lag_minus: int
    lag_plus: int
    valid_threshold: int
    rate_minus: int
    rate_plus: int

    def beats(self, drops):
        beat0 = (1 << 63 | (self.seq & 0xFFFF) << 45 | (self.count & 0xFF) << 37
                 | (drops & 0xFF) << 29 | (self.flags & 0xFF) << 21
                 | (self.valid_count & 0x7FFF) << 6 | (self.lags & 0x3F))
        beat1 = (1 << 61 | self.peak_lag << 56 | self.peak_rate << 50
                 | self.peak_magnitude << 34 | (self.lag_offset & 0x1FF) << 25
                 | (self.rate_offset & 0x1FF) << 16 | self.peak_threshold)
        beat2 = 2 << 61 | self.lag_minus << 45 | self.lag_plus << 29 | self.valid_threshold << 13
        beat3 = 3 << 61 | self.rate_minus << 45 | self.rate_plus << 29
        return [beat0, beat1, beat2, beat3]


def make_report(drain, saturated, lags):
    plane = drain.plane
    search = drain.search
    lag, rate, peak = search.peak()
    lag_minus, lag_plus, rate_minus, rate_plus = search.neighbours
    lag_edge = search.edges[0] or search.edges[1]
    rate_edge = search.edges[2] or search.edges[3]
    lag_offset, lag_flat = parabolic_offset(peak, lag_minus, lag_plus, lag_edge)
    rate_offset, rate_flat = parabolic_offset(peak, rate_minus, rate_plus, rate_edge)
    settings = plane.settings
    flags = (int(peak >= settings.peak_threshold) << 7 | int(plane.slip) << 6
             | int(saturated) << 5 | int(lag_edge) << 4 | int(rate_edge) << 3
             | int(lag_flat) << 2 | int(rate_flat) << 1
             | int(plane.valid_count < settings.valid_threshold))
    return Report(plane.index, plane.seq, settings.count, flags, plane.valid_count, lags,
                  lag, rate, peak, lag_offset, rate_offset, settings.peak_threshold,
                  lag_minus, lag_plus, settings.valid_threshold, rate_minus, rate_plus)


def result_stream(stimulus, completions, drop_totals=None):
    """Beats taken, as (cycle, data, report). From version 1.2 drop_totals, if
    given, receives (cycle, count) for every change of the count of drops
    since core reset (register 0x18), from the first cycle that holds it."""
    by_cycle = defaultdict(list)
    for cycle, report in completions:
        by_cycle[cycle].append(report)
    sending_report = None
    sending_drops = 0
    pending = None
    drops = 0
    total = 0
    beat_number = 0
    taken = []
    for t in range(stimulus.length):
        if stimulus.core_reset[t]:
            sending_report = pending = None
            drops = 0
            if total and drop_totals is not None:
                drop_totals.append((t, 0))
            total = 0
            continue
        if sending_report is not None and stimulus.ready[t]:
            taken.append((t, sending_report.beats(sending_drops)[beat_number], sending_report))
            beat_number += 1
            if beat_number == 4:
                sending_report = None
        for report in by_cycle.get(t, []):
            if pending is not None:
                drops = min(255, drops + 1)
                if total < 255 and drop_totals is not None:
                    drop_totals.append((t + 1, total + 1))
                total = min(255, total + 1)
            pending = report
        if sending_report is None and pending is not None:
            sending_report = pending
            sending_drops = drops
            drops = 0
            beat_number = 0
            pending = None
    return taken


# Whole model

@dataclass
class Result:
    control: Control
    reports: list
    beats: list
    status: list
    loop_latency: int
    report_latencies: list
    snapshots: dict
    drop_totals: list = field(default_factory=list)


def run(stimulus, lags=24, latency_override=None, lane_delay=WRITE_DELAY, drain_delay=WRITE_DELAY):
    control = run_control(stimulus, latency_override)
    front = front_end(stimulus, control, lags)

    outcomes = []
    snapshots = {}
    for memory in (FourBankMemory(), EightMacroMemory()):
        flags = set()
        latencies = set()
        accesses, drains = build_schedule(control, front, lags, flags, latencies,
                                          lane_delay, drain_delay)
        probes = []
        if isinstance(memory, FourBankMemory):
            cells = cells_per_bank(lags)
            for drain in drains:
                def capture(memory, drain=drain, stage="periods"):
                    snapshots[(drain.plane.index, stage)] = plane_words(memory, drain.plane.macro, lags)
                first_read = drain.start + FRAME_CYCLES + LANE_OFFSET + 16
                search_read = drain.start + FRAME_CYCLES * (10 * cells + 1) + LANE_OFFSET + 16
                probes.append((first_read, capture))
                probes.append((search_read, lambda memory, capture=capture: capture(memory, stage="bins")))
        execute(accesses, memory, check_ports=True, probes=probes)
        reports = [(drain.complete, make_report(drain, drain.plane.index in flags, lags))
                   for drain in drains if not drain.aborted]
        outcomes.append((memory.name, reports, latencies))

    (first_name, first_reports, latencies), (second_name, second_reports, _) = outcomes
    if first_reports != second_reports:
        raise ModelError(f"{first_name} and {second_name} give different reports")
    if len(latencies) > 1:
        raise ModelError(f"loop latency is not constant: {sorted(latencies)}")

    drop_totals = []
    beats = result_stream(stimulus, first_reports, drop_totals)
    closing = {report.plane_index: control.planes[report.plane_index].end
               for _, report in first_reports}
    last_beats = [(report, cycle) for cycle, data, report in beats if data >> 61 & 3 == 3]
    report_latencies = [cycle - closing[report.plane_index] for report, cycle in last_beats]
    return Result(control, [report for _, report in first_reports], beats, status_changes(control),
                  latencies.pop() if latencies else 0, report_latencies, snapshots, drop_totals)
