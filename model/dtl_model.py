#!/usr/bin/env python3
"""Bislig-DTL reference model"""

import argparse
import heapq
import os
import sys
import time
from collections import deque

import numpy as np

DEFAULT_LAGS = 120
INSTANCES = 4
DEPTH = 512
PHASES = 256

SETTLE_LOOP = 32
DELAY_LOW = 1 << 23

CLK_PERIOD_PS = 7520
PCLK_PERIOD_PS = 20000
PCLK_OFFSET_PS = 11000
PCLK_DRIVE_PS = 1000

# register offsets
REG_ID = 0x000
REG_CTRL = 0x004
REG_PERIOD = 0x008
REG_DELAY = 0x00C
REG_GAIN = 0x010
REG_LOOPCFG = 0x014
REG_STATUS = 0x018
REG_LAGIDX = 0x01C
REG_LAGDATA = 0x020
REG_LOOPSTAT = 0x024
REG_COEF = 0x800

CTRL_EN = 1
CTRL_DLOOP = 2
CTRL_GLOOP = 4
CTRL_HOLD = 8

INVALID_SAMPLE = (0, 0, 0)


class ModelError(Exception):
    def __init__(self, message, phase=None):
        super().__init__(message)
        self.phase = phase


def clk_time(edge):
    return CLK_PERIOD_PS // 2 + edge * CLK_PERIOD_PS


def pclk_time(edge):
    return PCLK_OFFSET_PS + edge * PCLK_PERIOD_PS


def first_clk_edge_after(time_ps):
    return (time_ps - CLK_PERIOD_PS // 2) // CLK_PERIOD_PS + 1


def first_pclk_edge_after(time_ps):
    if time_ps < PCLK_OFFSET_PS:
        return 0
    return (time_ps - PCLK_OFFSET_PS) // PCLK_PERIOD_PS + 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def sign_bit(value):
    return 1 if value < 0 else 0


def magnitude(re, im):
    a, b = abs(re), abs(im)
    return max(a, b) + (min(a, b) >> 1)


def normalize(value, leading):
    if leading <= 14:
        shifted = value << (14 - leading)
    else:
        shifted = value >> (leading - 14)
    return saturate(shifted, 16)


def discriminate(early, prompt, late):
    """Return (ed, eg) from the three lags, or None when mag(P) is 0."""
    prompt_magnitude = magnitude(*prompt)
    if prompt_magnitude == 0:
        return None
    leading = prompt_magnitude.bit_length() - 1
    delay_error = normalize(magnitude(*late) - magnitude(*early), leading)
    gain_error = normalize(prompt[1], leading)
    return delay_error, gain_error


def delay_step(dly, integ, delay_error, kp, ki):
    scaled = delay_error << 9
    integ_next = saturate(integ + (scaled >> ki), 32)
    dly_next = dly + (scaled >> kp) + integ_next
    if dly_next < DELAY_LOW or dly_next > DELAY_HIGH:
        return min(max(dly_next, DELAY_LOW), DELAY_HIGH), integ
    return dly_next, integ_next


def gain_step(gi, gq, gain_error, kg):
    shift = 14 + kg
    gi_next = saturate(gi + ((gain_error * gq) >> shift), 16)
    gq_next = saturate(gq - ((gain_error * gi) >> shift), 16)
    return gi_next, gq_next


def pack_word(ref, fb):
    word = ref[0] << 49 | (ref[1] & 0xFFF) << 37 | (ref[2] & 0xFFF) << 25
    return word | fb[0] << 24 | (fb[1] & 0xFFF) << 12 | (fb[2] & 0xFFF)


def unpack_word(word):
    ref = ((word >> 49) & 1, signed(word >> 37, 12), signed(word >> 25, 12))
    fb = ((word >> 24) & 1, signed(word >> 12, 12), signed(word, 12))
    return ref, fb


def decode_address(address):
    """Return (kind, detail) for an APB byte address."""
    address &= 0xFFC
    if address >= REG_COEF:
        return "coef", ((address - REG_COEF) >> 3, (address >> 2) & 1)
    if address <= REG_LOOPSTAT:
        return "reg", address
    return "unmapped", None


class FeedbackPath:
    """Gain multiplier and the feedback pipeline to the east port"""

    def __init__(self):
        self.reset()

    def reset(self):
        self.products = INVALID_SAMPLE
        self.rounded = INVALID_SAMPLE
        self.pipe = [INVALID_SAMPLE] * 5
        self.east = INVALID_SAMPLE

    def edge(self, captured, gi, gq):
        valid, fi, fq = captured
        products = (valid, fi * gi - fq * gq, fi * gq + fq * gi)

        # round and saturate
        valid, yi, yq = self.products
        rounded = (valid, saturate((yi + (1 << 13)) >> 14, 12),
                   saturate((yq + (1 << 13)) >> 14, 12))

        self.east = self.pipe[-1] if self.pipe[-1][0] else INVALID_SAMPLE
        self.pipe = [self.rounded] + self.pipe[:-1]
        self.rounded = rounded
        self.products = products


class DelayMemory:
    """Two parity SRAMs, the bypass, the write counter and the step detector"""

    def __init__(self):
        self.srams = [[None] * (DEPTH // 2), [None] * (DEPTH // 2)]
        self.reset()

    def reset(self):
        self.address = 0
        self.writes = 0
        self.previous_delay = 0

    def _entry(self, distance, word):
        """Entry written distance edges ago; word is the one written at this edge."""
        if distance == 0:
            return word
        if distance > self.writes:
            return (0, 0, 0, 0, 0, 0)
        address = (self.address - distance) % DEPTH
        entry = self.srams[address & 1][address >> 1]
        if entry is None:
            raise ModelError("delay memory read an entry never written")
        return entry

    def edge(self, word, delay):
        """Write one entry and read at the delay before this edge."""
        primary = self._entry(delay, word)
        skipped = None
        if delay == self.previous_delay - 1:
            kind = "down"
            skipped = self._entry(delay + 1, word)
        elif delay == self.previous_delay + 1:
            kind = "up"
        else:
            kind = "normal"
        self.previous_delay = delay

        self.srams[self.address & 1][self.address >> 1] = word
        self.address = (self.address + 1) % DEPTH
        self.writes = min(self.writes + 1, DEPTH)
        return kind, primary, skipped


class CoefficientStore:
    """Coefficient SRAM, staging register and coefficient register"""

    def __init__(self):
        self.words = [None] * PHASES
        self.loaded = set()
        self.reset()

    def reset(self):
        self.staging = (0, 0)
        self.register = (0, 1024, 0, 0)
        self.load_due = False
        self.read_out = None
        self.pins = None

    def edge(self, phase, load_event):
        """Advance the load pipeline; phase is mu before this edge."""
        register = self.pins if self.pins is not None else self.register
        self.pins = self.read_out
        self.read_out = None
        if self.load_due:
            self.read_out = self.words[phase]
            if self.read_out is None:
                raise ModelError("coefficient register load reads unwritten phase %d" % phase, phase)
            self.loaded.add(phase)
        self.register = register
        self.load_due = load_event

    def half(self, phase, upper):
        word = self.words[phase]
        if word is None:
            return None
        low, high = (word[2], word[3]) if upper else (word[0], word[1])
        return (low & 0xFFF) | (high & 0xFFF) << 16


class Interpolator:
    """Four-sample window, products, rounding and the east reference port"""

    def __init__(self):
        self.reset()

    def reset(self):
        self.read_out = ("normal", INVALID_SAMPLE, None)
        self.pins = ("normal", INVALID_SAMPLE, None)
        self.window = [INVALID_SAMPLE] * 4
        self.products = INVALID_SAMPLE
        self.rounded = INVALID_SAMPLE
        self.transport = INVALID_SAMPLE
        self.east = INVALID_SAMPLE

    def edge(self, read, coefficients):
        kind, primary, skipped = self.pins
        if kind == "normal":
            window = [primary] + self.window[:3]
        elif kind == "down":
            window = [primary, skipped] + self.window[:2]
        else:
            window = self.window

        # multiply the window by the coefficient set
        # Only taps with a nonzero coefficient gate the valid bit, so an all-zero set is valid.
        valid = 1
        sum_i = sum_q = 0
        for tap, h in zip(self.window, coefficients):
            if h != 0:
                valid &= tap[0]
            sum_i += h * tap[1]
            sum_q += h * tap[2]
        products = (valid, sum_i, sum_q)

        # round and saturate to 12 bits
        valid, sum_i, sum_q = self.products
        rounded = (valid, saturate((sum_i + (1 << 9)) >> 10, 12),
                   saturate((sum_q + (1 << 9)) >> 10, 12))

        self.east = self.transport if self.transport[0] else INVALID_SAMPLE
        self.transport = self.rounded
        self.rounded = rounded
        self.products = products
        self.window = window
        self.pins = self.read_out
        self.read_out = read
        return rounded


def _product_tables():
    real = np.zeros((8, 8), dtype=np.int8)
    imaginary = np.zeros((8, 8), dtype=np.int8)
    for fb_code in range(4, 8):
        for ref_code in range(4, 8):
            fi = -1 if fb_code & 2 else 1
            fq = -1 if fb_code & 1 else 1
            ri = -1 if ref_code & 2 else 1
            rq = -1 if ref_code & 1 else 1
            real[fb_code, ref_code] = (fi * ri + fq * rq) // 2
            imaginary[fb_code, ref_code] = (fq * ri - fi * rq) // 2
    return real, imaginary


PRODUCT_REAL, PRODUCT_IMAGINARY = _product_tables()


def sign_code(sample):
    valid, i, q = sample
    return (valid << 2 | sign_bit(i) << 1 | sign_bit(q)) if valid else 0


def _sweep_tables():
    lags = np.zeros((PASS_LENGTH, INSTANCES), dtype=np.int64)
    parts = np.zeros((PASS_LENGTH, INSTANCES), dtype=np.int64)
    words = np.zeros((PASS_LENGTH, INSTANCES), dtype=np.int64)
    for slot in range(PASS_LENGTH):
        for instance in range(INSTANCES):
            word = PASS_LENGTH - 1 - slot if instance & 1 else slot
            words[slot, instance] = word
            lags[slot, instance] = instance * LAGS + word // 2
            parts[slot, instance] = word & 1
    return lags, parts, words


def configure(lags):
    """Set the lags per partition and every size that follows from them."""
    global LAGS, TOTAL_LAGS, PASS_LENGTH, ID_VALUE, SETTLE_LONG, DELAY_HIGH, SWEEP_LAG, SWEEP_PART, SWEEP_WORD

    # a lag group holds 8 lags, and a bank word address has 8 bits
    if lags % 8 or not 8 <= lags <= 128:
        raise ValueError("lags per partition must be a multiple of 8 from 8 to 128, not %d" % lags)
    LAGS = lags
    TOTAL_LAGS = INSTANCES * LAGS
    PASS_LENGTH = 2 * LAGS
    ID_VALUE = LAGS | (INSTANCES << 16)
    SETTLE_LONG = 4 * LAGS + 16
    DELAY_HIGH = (TOTAL_LAGS - 1) * (1 << 23) - 1
    SWEEP_LAG, SWEEP_PART, SWEEP_WORD = _sweep_tables()


configure(DEFAULT_LAGS)


def word_slot(instance, word):
    return PASS_LENGTH - 1 - word if instance & 1 else word


class Correlator:
    """Lag chain, counters, sweep and the two accumulator banks of every instance"""

    HISTORY = 1024

    def __init__(self):
        self.banks = [[[None] * PASS_LENGTH for _ in range(INSTANCES)] for _ in range(2)]
        self.reset()

    def reset(self):
        # The chain history is stored twice so that the samples of all lags form one slice.
        self.counters = np.zeros((2, TOTAL_LAGS), dtype=np.int64)
        self.chain = np.zeros(2 * self.HISTORY, dtype=np.int8)
        self.broadcast = deque([0] * 6, maxlen=6)
        self.writes = deque()
        self.written = set()

    def edge(self, edge, broadcast_code, chain_code, sweep):
        """Count one edge; sweep is (slot, bank, first) or None."""
        start = (edge - 3 - (TOTAL_LAGS - 1)) % self.HISTORY
        lags = self.chain[start:start + TOTAL_LAGS][::-1]
        paired = self.broadcast[0]
        increment = np.stack((PRODUCT_REAL[paired][lags], PRODUCT_IMAGINARY[paired][lags])).astype(np.int64)

        # sweep four words and restart their counters
        if sweep is not None:
            slot, bank, first = sweep
            parts, lag_index = SWEEP_PART[slot], SWEEP_LAG[slot]
            swept = self.counters[parts, lag_index].copy()
            self.counters += increment
            self.counters[parts, lag_index] = increment[parts, lag_index]
            for instance in range(INSTANCES):
                value = signed(int(swept[instance]), 10)
                self.writes.append((edge + 4, bank, instance, int(SWEEP_WORD[slot, instance]), value, first))
        else:
            self.counters += increment

        # write back words swept four edges ago
        self.written = set()
        self.write_back(edge)

        position = edge % self.HISTORY
        self.chain[position] = chain_code
        self.chain[position + self.HISTORY] = chain_code
        self.broadcast.append(broadcast_code)

    def write_back(self, edge):
        while self.writes and self.writes[0][0] == edge:
            _, bank, instance, word, value, first = self.writes.popleft()
            old = self.banks[bank][instance][word]
            if not first:
                if old is None:
                    raise ModelError("accumulator add to an unwritten word")
                value = signed(old + value, 32)
            self.banks[bank][instance][word] = value
            self.written.add((bank, instance, word))

    def read(self, bank, lag, part):
        # lags past the last instance are not read and give 0
        if lag >= TOTAL_LAGS:
            return 0
        instance, local = divmod(lag, LAGS)
        if (bank, instance, 2 * local + part) in self.written:
            raise ModelError("port A read and port B write of one word on one edge")
        return self.banks[bank][instance][2 * local + part]


class PeriodController:
    """Pass launches, periods, bank choice and the clean marks"""

    def __init__(self):
        self.reset()

    def reset(self):
        self.passes = {}
        self.index = 0
        self.length = 1
        self.bank = 0
        self.held = 0
        self.clean_current = 0
        self.clean_next = 0
        self.completed = 0
        self.latest = {}
        self.pending_change = None

    def launch(self, edge, number, hold, period):
        """Launch pass number at edge; return (swap, the loops use the completed bank)."""
        swap = False
        use = False
        first = self.index == 0
        if first:
            if number > 0:
                self.completed = (self.completed + 1) & 0xFFFF
                if not (hold and self.held):
                    self.bank ^= 1
                    self.held = 1 if hold else 0
                    swap = True
                    use = bool(self.clean_current)
            self.clean_current = self.clean_next
            self.length = max(1, period)
        if self.index == self.length - 1:
            settled = all(edge - change >= settle for settle, change in self.latest.items())
            self.clean_next = 1 if settled else 0
        self.passes[number] = (self.bank, first)
        self.index = (self.index + 1) % self.length
        return swap, use

    def note_change(self, edge, settle):
        settles = {settle}
        if self.pending_change is not None and self.pending_change[0] == edge:
            settles |= self.pending_change[1]
        self.pending_change = (edge, settles)

    def apply_changes(self, edge):
        """Apply the changes of this edge; return whether there was one."""
        if self.pending_change is not None and self.pending_change[0] == edge:
            # every change must settle, not only the latest
            for settle in self.pending_change[1]:
                self.latest[settle] = edge
            self.clean_current = 0
            self.clean_next = 0
            self.pending_change = None
            return True
        return False


class Loops:
    """Delay and gain registers and both loop filters"""

    def __init__(self):
        self.reset()

    def reset(self):
        self.dly = 0
        self.integ = 0
        self.gi = 1 << 14
        self.gq = 0
        self.kp = 2
        self.ki = 8
        self.kg = 4
        self.updates = 0
        self.skipped = 0

    @property
    def delay(self):
        return self.dly >> 23

    @property
    def phase(self):
        return (self.dly >> 15) & 0xFF

    def update(self, words, delay_enable, gain_enable):
        """Return (dly, integ, gi, gq, ed, eg) after an update, or None when no loop updates."""
        result = discriminate(words[0], words[1], words[2])
        if result is None or not (delay_enable or gain_enable):
            return None
        delay_error, gain_error = result
        dly, integ, gi, gq = self.dly, self.integ, self.gi, self.gq
        if delay_enable:
            dly, integ = delay_step(self.dly, self.integ, delay_error, self.kp, self.ki)
        if gain_enable:
            gi, gq = gain_step(self.gi, self.gq, gain_error, self.kg)
        return dly, integ, gi, gq, delay_error, gain_error


class Swap:
    """Readout and loop work after one bank swap"""

    def __init__(self, launch, use):
        self.launch = launch
        self.use = use
        self.delay = None
        self.reads = []
        self.words = {}

    @property
    def t0(self):
        return self.launch + 7


class Step:
    """Register values that one clk edge will commit"""

    def __init__(self, domain):
        loops = domain.loops
        self.ack = domain.ack
        self.read_data = domain.read_data
        self.dly, self.integ, self.gi, self.gq = loops.dly, loops.integ, loops.gi, loops.gq
        self.writes = []
        self.load_event = False
        self.update = None
        self.stored = None


class MainDomain:
    """The clk domain of bislig_dtl"""

    def __init__(self, log):
        self.log = log
        self.feedback = FeedbackPath()
        self.delay_memory = DelayMemory()
        self.coefficients = CoefficientStore()
        self.interpolator = Interpolator()
        self.correlator = Correlator()
        self.period = PeriodController()
        self.loops = Loops()
        self.events = []
        self.releases = []
        # the read data register has no reset
        self.read_data = 0
        # the main reset generator: release stages and a second synchronizer, both cleared by rst_n at
        # once, and assertion stages
        self.release_stage = [0, 0]
        self.catch_stage = [0, 0]
        self.assertion_stage = [0, 0]
        self.reset()

    def reset(self):
        self.feedback.reset()
        self.delay_memory.reset()
        self.coefficients.reset()
        self.interpolator.reset()
        self.correlator.reset()
        self.period.reset()
        self.loops.reset()
        self.release = None
        self.ref_input = INVALID_SAMPLE
        self.fb_input = INVALID_SAMPLE
        self.ctrl = 0
        self.period_length = 1
        self.lag_index = 0
        self.swaps = []
        self.request_sync = [0, 0]
        self.armed = False
        self.ack = 0
        self.access = None

    @property
    def active(self):
        return self.release is not None

    def finish_writes(self, edge):
        """Take the SRAM writes that the pins present when the core enters reset before edge."""
        if not self.active:
            return
        self.correlator.write_back(edge)
        access = self.access
        if (access is not None and access["kind"] == "coef" and access["write"] and access["upper"]
                and access["served"] is None and edge >= access["start"] + 1 and not self.coefficients.load_due):
            taps = (signed(access["wdata"], 12), signed(access["wdata"] >> 16, 12))
            self.coefficients.words[access["phase"]] = self.coefficients.staging + taps
            self.events.append(("coef_written_in_reset", edge))

    def east_word(self):
        # the east output registers are cleared by the release stages, at once when rst_n falls
        if not self.release_stage[1]:
            return 0
        return pack_word(self.interpolator.east, self.feedback.east)

    def rst_fall(self):
        """rst_n falls: the release stages and the second synchronizer clear at once; the core runs on
        until the second assertion stage falls."""
        self.release_stage = [0, 0]
        self.catch_stage = [0, 0]

    def sweep_bank(self, edge):
        number = (edge - self.release - 6) // PASS_LENGTH
        if number < 0:
            return 0
        return self.period.passes[number][0]

    def readout_bank(self, edge):
        return 1 - self.sweep_bank(edge)

    def readout_blocked(self, edge):
        return any(swap.launch + 2 <= edge <= swap.launch + 7 for swap in self.swaps)

    def register_value(self, offset):
        loops = self.loops
        if offset == REG_CTRL:
            return self.ctrl
        if offset == REG_PERIOD:
            return self.period_length
        if offset == REG_DELAY:
            return loops.delay | loops.phase << 16
        if offset == REG_GAIN:
            return (loops.gi & 0xFFFF) | (loops.gq & 0xFFFF) << 16
        if offset == REG_LOOPCFG:
            return loops.kp | loops.ki << 8 | loops.kg << 16
        if offset == REG_STATUS:
            period = self.period
            return period.completed | (1 - period.bank) << 16 | period.held << 17
        if offset == REG_LAGIDX:
            return (self.lag_index >> 1) | (self.lag_index & 1) << 16
        if offset == REG_LOOPSTAT:
            return loops.updates | loops.skipped << 16
        return 0

    def edge(self, edge, west, rst_level, slave):
        """Advance one rising clk edge."""
        # the reset generator
        first, second = self.release_stage
        caught = self.catch_stage[1]
        sample, held = self.assertion_stage
        # the first release stage takes clk only while the second assertion stage is low
        if not rst_level:
            self.release_stage = [0, 0]
        else:
            self.release_stage = [first if held else 1, first]
        self.catch_stage = [1, self.catch_stage[0]] if rst_level else [0, 0]
        self.assertion_stage = [caught, sample]
        core = self.release_stage[1] | self.assertion_stage[1]
        if not self.active:
            if core:
                self.release = edge
                self.releases.append(edge)
                self.period.note_change(edge + 1, SETTLE_LONG)
                self.log("main reset released, R = %d" % edge)
            return
        self._run_edge(edge, west, slave)
        if not core:
            # the core reset falls after this edge: the pins keep what they took at it
            self.finish_writes(edge + 1)
            self.reset()
            self.log("main domain enters reset after clk edge %d" % edge)

    def _run_edge(self, edge, west, slave):
        ctrl = self.ctrl
        delay, phase = self.loops.delay, self.loops.phase
        step = Step(self)
        self._start_access(edge, slave, step)
        chain, broadcast = self._datapath(west, ctrl, delay)
        self._correlate(edge, ctrl, chain, broadcast)
        self._readout(edge, delay, step)
        self._run_loops(edge, ctrl, step)
        self._serve_access(edge, step)
        self._apply_writes(edge, ctrl, delay, phase, step)

        # commit the loop registers and the handshake
        loops = self.loops
        self.coefficients.edge(phase, step.load_event)
        loops.dly, loops.integ, loops.gi, loops.gq = step.dly, step.integ, step.gi, step.gq
        if self.period.apply_changes(edge):
            # a change from a swap's launch to t0 + 11 cancels its loop update
            for swap in self.swaps:
                if swap.launch <= edge <= swap.t0 + 11:
                    swap.use = False
        self.ack = step.ack
        self.read_data = step.read_data

    def _start_access(self, edge, slave, step):
        request = self.request_sync[1]
        start = None
        if self.access is None and not self.ack and self.armed and request:
            start = slave.held_transfer()
        if self.ack and not request:
            step.ack = 0

        # a request that falls during a long access gets no acknowledge
        if self.access is not None and not request:
            self.access["abandoned"] = True

        # arm only once the request is seen low through a refilled synchronizer
        self.armed = self.armed or (edge - self.release >= 3 and not request)
        self.request_sync = [slave.req, self.request_sync[0]]
        if start is None:
            return
        write, address, wdata = start
        kind, detail = decode_address(address)
        address &= 0xFFC
        self.events.append(("access", edge, write, address))
        if kind == "reg" and address == REG_LAGDATA and not write:
            self.access = {"kind": "lagdata", "start": edge, "issue": None}
        elif kind == "coef":
            self.access = {"kind": "coef", "start": edge, "write": write, "phase": detail[0],
                           "upper": detail[1], "wdata": wdata, "served": None}
        elif write:
            step.writes.append((address, wdata))
            step.ack = 1
        else:
            step.read_data = self.register_value(address)
            step.ack = 1

    def _datapath(self, west, ctrl, delay):
        # capture the west ports
        ref, fb = unpack_word(west)
        enable = ctrl & CTRL_EN
        ref_input = (ref[0] & enable, ref[1], ref[2])
        fb_input = (fb[0] & enable, fb[1], fb[2])

        # write and read the delay memory
        rounded = self.feedback.rounded
        word = self.ref_input + (rounded[0], sign_bit(rounded[1]), sign_bit(rounded[2]))
        kind, primary, skipped = self.delay_memory.edge(word, delay)
        broadcast = (primary[3] << 2 | primary[4] << 1 | primary[5]) if primary[3] and kind != "up" else 0
        read = (kind, primary[:3], skipped[:3] if skipped is not None else None)

        # gain and interpolate
        self.feedback.edge(self.fb_input, self.loops.gi, self.loops.gq)
        chain = self.interpolator.edge(read, self.coefficients.register)
        self.ref_input, self.fb_input = ref_input, fb_input
        return chain, broadcast

    def _correlate(self, edge, ctrl, chain, broadcast):
        # launch a pass
        since = edge - self.release - 1
        if since % PASS_LENGTH == 0:
            number = since // PASS_LENGTH
            swap, use = self.period.launch(edge, number, ctrl & CTRL_HOLD, self.period_length)
            if swap:
                self.swaps.append(Swap(edge, use))
                self.events.append(("swap", edge, use))

        # count and sweep
        sweep = None
        if since >= 4:
            number, slot = divmod(since - 4, PASS_LENGTH)
            bank, first = self.period.passes[number]
            sweep = (slot, bank, first)
        self.correlator.edge(edge, broadcast, sign_code(chain), sweep)

    def _readout(self, edge, delay, step):
        for swap in list(self.swaps):
            # choose the six words in slot order
            if edge == swap.launch + 1:
                words = []
                for lag in (delay - 1, delay, delay + 1):
                    if 0 <= lag < TOTAL_LAGS:
                        instance, local = divmod(lag, LAGS)
                        for part in (0, 1):
                            words.append((word_slot(instance, 2 * local + part), instance, lag, part))
                swap.reads = sorted(words)
                swap.delay = delay

            # read one word a cycle
            offset = edge - (swap.t0 - 2)
            if 0 <= offset < len(swap.reads):
                _, instance, lag, part = swap.reads[offset]
                swap.words[(lag, part)] = self.correlator.read(self.readout_bank(edge), lag, part)
            if edge == swap.t0 + 12:
                step.update = swap
                self.swaps.remove(swap)

    def _run_loops(self, edge, ctrl, step):
        loops = self.loops
        if not ctrl & CTRL_DLOOP:
            step.integ = 0
        swap = step.update
        if swap is None:
            return
        delay_enable, gain_enable = bool(ctrl & CTRL_DLOOP), bool(ctrl & CTRL_GLOOP)
        if not swap.use:
            if delay_enable or gain_enable:
                loops.skipped = (loops.skipped + 1) & 0xFFFF
            self.events.append(("skip", edge))
            return
        lags = []
        for lag in (swap.delay - 1, swap.delay, swap.delay + 1):
            parts = tuple(swap.words.get((lag, part), 0) for part in (0, 1))
            if None in parts:
                raise ModelError("loop reads an unwritten accumulator word")
            lags.append(parts)
        result = loops.update(lags, delay_enable, gain_enable)
        if result is None:
            self.events.append(("idle", edge))
            return
        step.dly, step.integ, step.gi, step.gq, delay_error, gain_error = result
        loops.updates = (loops.updates + 1) & 0xFFFF
        self.events.append(("update", edge, step.dly, step.gi, step.gq, delay_error, gain_error))

    def _serve_access(self, edge, step):
        access = self.access
        if access is None:
            return
        if access["kind"] == "coef":
            # take the coefficient SRAM when no register load reads it
            if access["served"] is None and edge >= access["start"] + 1 and not self.coefficients.load_due:
                access["served"] = edge
                self.events.append(("coef_served", edge))
                if not access["write"]:
                    access["value"] = self.coefficients.half(access["phase"], access["upper"])
                elif not access["upper"]:
                    self.coefficients.staging = (signed(access["wdata"], 12), signed(access["wdata"] >> 16, 12))
                else:
                    taps = (signed(access["wdata"], 12), signed(access["wdata"] >> 16, 12))
                    self.coefficients.words[access["phase"]] = self.coefficients.staging + taps
                    step.stored = access["phase"]
            served = access["served"]
            if served is not None and edge == served + (1 if access["write"] else 3):
                if not access["write"]:
                    step.read_data = access["value"]
                step.ack = 0 if access.get("abandoned") else 1
                self.access = None
            return

        # issue LAGDATA outside the six readout requests of a swap
        if access["issue"] is None and edge >= access["start"] + 1 and not self.readout_blocked(edge):
            access["issue"] = edge
            access["index"] = self.lag_index
            self.events.append(("lagdata_issue", edge))
        issue = access["issue"]
        if issue is not None and edge == issue + 3:
            lag, part = divmod(access["index"], 2)
            access["value"] = self.correlator.read(self.readout_bank(edge), lag, part)
        if issue is not None and edge == issue + 8:
            step.read_data = access["value"]
            self.lag_index = (self.lag_index + 1) % (2 * TOTAL_LAGS)
            step.ack = 0 if access.get("abandoned") else 1
            self.access = None

    def _apply_writes(self, edge, ctrl, delay, phase, step):
        loops = self.loops
        delay_written = False
        for address, wdata in step.writes:
            if address == REG_CTRL:
                value = wdata & 0xF
                if value & CTRL_EN and not ctrl & CTRL_EN:
                    step.load_event = True
                if (value & ~ctrl) & (CTRL_DLOOP | CTRL_GLOOP):
                    self.period.note_change(edge, SETTLE_LONG)
                self.ctrl = value
            elif address == REG_PERIOD:
                self.period_length = wdata & 0x7FFFFF
            elif address == REG_DELAY:
                step.dly = (wdata & 0x1FF) << 23 | ((wdata >> 16) & 0xFF) << 15
                step.load_event = True
                delay_written = True
                self.period.note_change(edge, SETTLE_LONG)
            elif address == REG_GAIN:
                step.gi, step.gq = signed(wdata, 16), signed(wdata >> 16, 16)
            elif address == REG_LOOPCFG:
                loops.kp, loops.ki, loops.kg = wdata & 0xF, (wdata >> 8) & 0x1F, (wdata >> 16) & 0xF
            elif address == REG_LAGIDX:
                self.lag_index = (wdata & 0x1FF) << 1 | (wdata >> 16) & 1

        # note loop changes of D and mu
        if step.update is not None and not delay_written:
            if step.dly >> 23 != delay:
                self.period.note_change(edge, SETTLE_LOOP)
            if (step.dly >> 15) & 0xFF != phase:
                step.load_event = True
        if step.stored == (step.dly >> 15) & 0xFF:
            step.load_event = True


class ApbSlave:
    """The pclk side of the APB slave and its synchronizers"""

    def __init__(self):
        self.reset_sync = [0, 0]
        self.main_sync = [0, 0]
        self.main_view = 0
        self.ack_sync = [0, 0]
        self.address = 0
        self.write = 0
        self.wdata = 0
        self.transfer = None
        self.reset()

    def reset(self):
        self.busy = False
        self.req = 0
        self.pready = 0
        self.pslverr = 0
        self.prdata = 0

    def held_transfer(self):
        return self.write, self.address, self.wdata

    def edge(self, bus, presetn, rst_level, main):
        """Advance one rising pclk edge; bus is the master's drive or None."""
        reset_old = self.reset_sync[1]
        main_ready = self.main_view
        ack = self.ack_sync[1]
        self.reset_sync = [1, self.reset_sync[0]] if presetn else [0, 0]
        self.main_view = self.main_sync[1]
        self.main_sync = [1, self.main_sync[0]] if rst_level else [0, 0]
        self.ack_sync = [main.ack, self.ack_sync[0]]
        if not reset_old:
            self.reset()
            return None
        if self.pready:
            self.pready = 0
            self.pslverr = 0
            return None
        if self.busy:
            if not main_ready:
                self.pready, self.pslverr, self.req, self.busy = 1, 1, 0, False
                return "main reset"
            if ack:
                self.prdata = None if main.read_data is None else main.read_data & 0xFFFFFFFF
                self.pready, self.pslverr, self.req, self.busy = 1, 0, 0, False
            return None
        if bus is None or ack:
            return None
        write, address, wdata, strobe = bus
        kind, _ = decode_address(address)
        if kind == "unmapped" or (write and strobe != 0xF):
            self.pready, self.pslverr = 1, 1
            return "error"
        if kind == "reg" and (address & 0xFFC) == REG_ID and not write:
            self.prdata = ID_VALUE
            self.pready = 1
            return "local"
        if not main_ready:
            self.pready, self.pslverr = 1, 1
            return "main reset"
        self.address, self.write, self.wdata = address & 0xFFF, write, wdata
        self.req = 1
        self.busy = True
        return "request"


class Transfer:
    """One APB transfer and its outcome"""

    def __init__(self, write, address, wdata=0, strobe=None, setup=None, main_edge=None, label=""):
        self.write = write
        self.address = address
        self.wdata = wdata if write else 0
        self.strobe = (0xF if write else 0) if strobe is None else strobe
        self.setup = setup
        self.main_edge = main_edge
        self.label = label
        self.access_edge = None
        self.coef_served_edge = None
        self.lagdata_issue_edge = None
        self.outcome = None
        self.end = None
        self.rdata = None
        self.slverr = None
        self.takes = []
        self.expect = None

    def line(self):
        rdata = "x"
        if not self.write and not self.slverr and self.rdata is not None:
            rdata = "%08x" % self.rdata
        return "A %d %s %03x %08x %x %s %d %d" % (self.setup, "w" if self.write else "r", self.address,
                                                  self.wdata, self.strobe, rdata, self.slverr, self.end)


class Wait:
    """Idle bus up to pclk edge until, or until condition() holds"""

    def __init__(self, until=0, condition=None):
        self.until = until
        self.condition = condition


class ApbMaster:
    """The testbench's APB driver, fed by a program of transfers"""

    def __init__(self, program, top):
        self.program = program
        self.top = top
        self.current = None
        self.waiting = None
        self.finished = False
        self.transfers = []

    def _next(self, edge, result):
        """Fetch the next command; a transfer starts at edge or later."""
        while not self.finished:
            try:
                command = self.program.send(result) if result is not None else next(self.program)
            except StopIteration:
                self.finished = True
                return
            result = None
            if isinstance(command, Wait):
                if command.until > edge or (command.condition is not None and not command.condition()):
                    self.waiting = command
                    return
                continue
            if command.main_edge is not None:
                targets = command.main_edge
                if not isinstance(targets, (list, range)):
                    targets = [targets]
                for target in targets:
                    command.setup = self.top.setup_for_main_edge(target, edge)
                    if command.setup is not None:
                        break
                if command.setup is None:
                    raise ModelError("no pclk edge reaches main edges %s for %s" % (targets, command.label))
            elif command.setup is None:
                command.setup = edge
            if command.setup < edge:
                raise ModelError("transfer %s set up at %d before edge %d" % (command.label, command.setup, edge))
            self.current = command
            return

    def bus(self, edge, pready):
        """Return the bus at this pclk edge and the transfer that ends here."""
        waiting = self.waiting
        if waiting is not None and edge >= waiting.until and (waiting.condition is None or waiting.condition()):
            self.waiting = None
        if self.current is None and self.waiting is None and not self.finished:
            self._next(edge, None)
        transfer = self.current
        if transfer is None or transfer.setup > edge:
            return None, None
        ended = None
        if edge >= transfer.setup + 1 and pready:
            transfer.end = edge
            ended = transfer
        return (transfer.write, transfer.address, transfer.wdata, transfer.strobe), ended

    def close(self, edge, transfer, seen):
        transfer.rdata, transfer.slverr = seen
        self.transfers.append(transfer)
        self.current = None
        self._next(edge + 1, transfer)


class BisligDtl:
    """Both clock domains of bislig_dtl in time order"""

    def __init__(self, west, rst_events, presetn_events, program, verbose=True, name="case"):
        self.west = west
        self.edges = len(west)
        self.verbose = verbose
        self.name = name
        self.main = MainDomain(self.log)
        self.slave = ApbSlave()
        self.master = ApbMaster(program, self)
        self.resets = []
        for edge, value in rst_events.items():
            self.schedule_rst(edge, value)
        for edge, value in presetn_events.items():
            self.schedule_presetn(edge, value)
        self.rst_level = 0
        self.presetn_level = 0
        self.east = []
        self.clk_edge = 0
        self.pclk_edge = 0

    def log(self, text):
        if self.verbose:
            print("  [%s] %s" % (self.name, text), flush=True)

    def schedule_rst(self, edge, value):
        heapq.heappush(self.resets, (edge * CLK_PERIOD_PS, "rst_n", edge, value))

    def schedule_presetn(self, edge, value):
        heapq.heappush(self.resets, (PCLK_DRIVE_PS + edge * PCLK_PERIOD_PS, "presetn", edge, value))

    def main_edge_for_setup(self, setup):
        return first_clk_edge_after(pclk_time(setup)) + 2

    def setup_for_main_edge(self, target, earliest):
        """Return the pclk edge from earliest on whose request the main side takes at target."""
        setup = earliest
        while self.main_edge_for_setup(setup) < target:
            setup += 1
        return setup if self.main_edge_for_setup(setup) == target else None

    def _apply_resets(self, until):
        while self.resets and self.resets[0][0] < until:
            _, kind, edge, value = heapq.heappop(self.resets)
            if kind == "rst_n":
                if self.rst_level and not value:
                    self.main.rst_fall()
                    self.slave.main_sync = [0, 0]
                    self.log("rst_n asserted before clk edge %d" % edge)
                self.rst_level = value
            else:
                if self.presetn_level and not value:
                    self.slave.reset_sync = [0, 0]
                    self.slave.reset()
                    self.log("presetn asserted before pclk edge %d" % edge)
                self.presetn_level = value

    def _pclk(self, edge):
        slave = self.slave
        seen = (slave.prdata, slave.pslverr)
        bus, ended = self.master.bus(edge, slave.pready)
        outcome = slave.edge(bus, self.presetn_level, self.rst_level, self.main)
        transfer = self.master.current
        if outcome is not None and transfer is not None:
            transfer.takes.append(edge)
            transfer.outcome = outcome
            slave.transfer = transfer
        if ended is not None:
            self.master.close(edge, ended, seen)

    def run(self, progress=5000):
        started = time.time()
        for k in range(self.edges):
            t = clk_time(k)
            while pclk_time(self.pclk_edge) < t:
                self._apply_resets(pclk_time(self.pclk_edge))
                self._pclk(self.pclk_edge)
                self.pclk_edge += 1
            self._apply_resets(t)
            self.clk_edge = k
            logged = len(self.main.events)
            self.main.edge(k, self.west[k], self.rst_level, self.slave)

            # note where the main side served the transfer
            for event in self.main.events[logged:]:
                if event[0] in ("access", "coef_served", "lagdata_issue"):
                    setattr(self.slave.transfer, event[0] + "_edge", event[1])
            self.east.append(self.main.east_word())
            if progress and self.verbose and k and k % progress == 0:
                print("  [%s] edge %d of %d, %d transfers, %.1f s" % (
                    self.name, k, self.edges, len(self.master.transfers), time.time() - started), flush=True)
        if self.master.current is not None or not self.master.finished:
            raise ModelError("APB program did not finish within %d clk edges" % self.edges)
        return self


def read_case(path):
    """Load NAME.clk and NAME.apb."""
    west, expected, rst_events = [], [], {}
    with open(path + ".clk") as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "C":
                count = int(fields[1])
            elif fields[0] == "P":
                rst_events[int(fields[1])] = int(fields[2])
            elif fields[0] == "S":
                if int(fields[1]) != len(west):
                    raise ModelError("S line out of order at edge %s" % fields[1])
                west.append(int(fields[2], 16))
                expected.append(None if fields[3] == "x" else int(fields[3], 16))
    if count != len(west):
        raise ModelError("C line says %d edges, file has %d" % (count, len(west)))
    presetn_events, transfers = {}, []
    with open(path + ".apb") as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "Q":
                presetn_events[int(fields[1])] = int(fields[2])
            elif fields[0] == "A":
                transfer = Transfer(fields[2] == "w", int(fields[3], 16), int(fields[4], 16),
                                    int(fields[5], 16), setup=int(fields[1]))
                rdata = None if fields[6] == "x" else int(fields[6], 16)
                transfer.expect = (rdata, int(fields[7]), int(fields[8]))
                transfers.append(transfer)
    return west, expected, rst_events, presetn_events, transfers


def replay(transfers):
    for transfer in transfers:
        yield transfer


def run_files(path, verbose=True):
    """Run a case from its files and compare with the expected values."""
    name = os.path.basename(path)
    west, expected, rst_events, presetn_events, transfers = read_case(path)
    print("model: %s, %d clk edges, %d transfers" % (name, len(west), len(transfers)), flush=True)
    top = BisligDtl(west, rst_events, presetn_events, replay(transfers), verbose=verbose, name=name)
    top.run()
    mismatches = 0
    for edge, (want, got) in enumerate(zip(expected, top.east)):
        if want is not None and want != got:
            mismatches += 1
            if mismatches <= 10:
                print("  east mismatch at edge %d: file %013x model %013x" % (edge, want, got))
    for transfer in top.master.transfers:
        rdata, slverr, end = transfer.expect
        got = transfer.rdata if not transfer.slverr else None
        if end != transfer.end or slverr != transfer.slverr or (rdata is not None and rdata != got):
            mismatches += 1
            if mismatches <= 20:
                print("  APB mismatch at setup %d: file %s model %s" % (transfer.setup, transfer.expect,
                                                                       (got, transfer.slverr, transfer.end)))
    print("model: %s %s (%d mismatches)" % (name, "PASS" if not mismatches else "FAIL", mismatches), flush=True)
    return mismatches == 0


def main():
    parser = argparse.ArgumentParser(description="Run Bislig-DTL cases on the reference model and compare.")
    parser.add_argument("cases", nargs="+", help="case name, or path without extension")
    parser.add_argument("--lags", type=int, default=DEFAULT_LAGS, help="lags per partition (default %(default)s)")
    parser.add_argument("--quiet", action="store_true", help="print only the result lines")
    arguments = parser.parse_args()
    configure(arguments.lags)
    cases_dir = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases",
                             "l%d" % LAGS)
    results = []
    for case in arguments.cases:
        path = case if os.path.exists(case + ".clk") else os.path.join(cases_dir, case)
        results.append(run_files(path, verbose=not arguments.quiet))
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
