#!/usr/bin/env python3
"""Writes the testbench case files in tests/cases/ from the reference model."""

import argparse
import copy
import os
import random
import sys
from fractions import Fraction

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import diopside_model as dm  # noqa: E402

# Record kinds, in bits 3:0 of every line; the fields start at bit 4
KIND_WORD = 1
KIND_LOAD = 2
KIND_LINK = 3
KIND_STORE = 4
KIND_SEND = 5
KIND_DIRECTIVE = 6
KIND_REPEAT = 7

# Directive codes, in bits 7:0 of the fields
DIR_END = 0x01
DIR_WINDOW_FIRST = 0x02
DIR_WINDOW_LAST = 0x03
DIR_IDLE = 0x04
DIR_APB_WRITE = 0x05
DIR_APB_READ = 0x06
DIR_MEM_INIT = 0x07
DIR_CAPTURE = 0x08
DIR_COMPARE = 0x09
DIR_LIMIT = 0x0A
DIR_LINK_GENERATE = 0x0B
DIR_EXPECT_LINK = 0x0C
DIR_CORE_RESET = 0x10
DIR_APB_RESET_WRITE = 0x11
DIR_APB_RESET = 0x12
DIR_APB_JOIN = 0x13
DIR_RESET_SWEEP = 0x14
DIR_READ_ABORT = 0x15
DIR_READ_IN_RESET = 0x16
DIR_TEST_MODE = 0x17
DIR_CLEAR_RACE = 0x18
DIR_RACE_COVERED = 0x19

DEFAULT_SEED = 7

# Phases of pclk against clk that the bench can set for a clear race, in 64ths of a clk period
PCLK_PHASES = 64

ONE = 0x3F800000
HALF = 0x3F000000
TWO = 0x40000000
MAX_NORMAL = 0x7F7FFFFF
MIN_NORMAL = 0x00800000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000


def xorshift(state):
    state ^= (state << 13) & dm.MASK64
    state ^= state >> 7
    state ^= (state << 17) & dm.MASK64
    return state


def pair(lane0, lane1):
    return ((lane1 & dm.MASK32) << 32) | (lane0 & dm.MASK32)


def clean(data):
    return (data, dm.ecc_check(data))


def W(**fields):
    return dm.encode_word(**fields)


def exact(value):
    """Bits of a value that a single holds exactly."""
    bits = dm.round_to_single(Fraction(value))
    if dm.fp_value(bits) != Fraction(value):
        raise ValueError("%s is not a single" % value)
    return bits


def rand_normal(rng, low=100, high=154, sign=None):
    if sign is None:
        sign = rng.getrandbits(1)
    return dm.fp_pack(sign, rng.randint(low, high), rng.getrandbits(23))


def rand_any(rng):
    """Mostly normals of moderate size, sometimes any pattern at all."""
    pick = rng.random()
    if pick < 0.1:
        return rng.getrandbits(32)
    if pick < 0.15:
        return dm.fp_pack(rng.getrandbits(1), 0, rng.getrandbits(23))
    if pick < 0.2:
        return dm.fp_pack(rng.getrandbits(1), 255, rng.getrandbits(23) if rng.random() < 0.5 else 0)
    return rand_normal(rng, 90, 164)


class Item:
    def __init__(self, kind, value):
        self.kind = kind
        self.value = value
        self.attached = []


class Case:
    def __init__(self, name, seed, rx_depth=24, shadow_allowed_from=dm.SHADOW_DISTANCE):
        self.name = name
        self.rng = random.Random(seed)
        self.model = dm.Diopside(rx_depth, shadow_allowed_from)
        self.items = []
        self.by_cycle = {}
        self.word_options = {}
        self.driven_load = None
        self.memory = {}
        self.capture_slot = None
        self.captured = {0: [], 1: []}
        self.last = None
        self.hold_next = True
        self.total_cycles = 0
        self.sent = []
        self.stored = []
        self.link_history = []
        self.link_expected = 0
        self.sends_from_link = False

    # Records

    def record(self, kind, value):
        item = Item(kind, value)
        self.items.append(item)
        return item

    def directive(self, code, arguments=0):
        assert arguments < (1 << 84)
        self.record(KIND_DIRECTIVE, code | (arguments << 8))

    def link(self, words):
        for word in words:
            self.record(KIND_LINK, word & dm.MASK64)
        self.model.push_link(words)
        self.link_history.extend(words)

    def link_generate(self, count, seed):
        """Words from the xorshift sequence that the testbench computes itself."""
        words = []
        state = seed
        for _ in range(count):
            state = xorshift(state)
            words.append(state)
        self.directive(DIR_LINK_GENERATE, count | (seed << 16))
        self.model.push_link(words)
        self.link_history.extend(words)
        return words

    def expect_link(self, count):
        """The next count sends are the next count link words, in order."""
        self.directive(DIR_EXPECT_LINK, count)
        self.sends_from_link = True
        self.link_expect_end = self.link_expected + count

    # One word

    def word(self, bits=0, load=None, rx=0, tx_ready=1, store_address=None, complex_result=False,
             flag_mask=0xFF):
        if load is not None:
            if load[0] == "mem":
                address = load[1]
                data, check = self.memory[address]
                wanted = ("mem", address, data, check)
                value = (1 << 72) | (address << 73) | (check << 64) | data
            else:
                data, check = load
                wanted = ("port", None, data, check)
                value = (check << 64) | data
            if wanted != self.driven_load or wanted[0] == "mem":
                self.record(KIND_LOAD, value)
                self.driven_load = wanted
        data, check = (0, 0) if self.driven_load is None else self.driven_load[2:4]
        if self.hold_next:
            # the first word after a reset waits on the port for READY, so it keeps the link quiet
            rx = 0
            tx_ready = 1

        out = self.model.step(bits, data, check, rx, tx_ready)
        known = out.flags_known & flag_mask
        value = bits
        value |= (rx & 1) << 61
        value |= (tx_ready & 1) << 62
        value |= out.rx_ready << 63
        value |= (out.flags & known) << 64
        value |= (~known & 0xFF) << 73
        value |= (1 if self.hold_next else 0) << 81
        self.hold_next = False
        item = self.record(KIND_WORD, value)
        cycle = self.model.cycle - 1
        self.by_cycle[cycle] = item
        self.word_options[cycle] = (store_address, complex_result)
        self.total_cycles += 1
        self.take_events(out)
        self.last = out
        return out

    def take_events(self, out):
        for event in out.events:
            if event[0] == "store":
                _, origin, strobe, data, check = event
                address, complex_result = self.word_options[origin]
                value = data | (check << 64) | (strobe << 72)
                # the check byte is valid with both strobes, and loaded with neither
                value |= (1 if strobe in (0, 3) else 0) << 74
                value |= (1 if complex_result else 0) << 75
                if address is not None:
                    value |= (1 << 76) | (address << 77)
                    self.controller_write(address, strobe, data, check)
                self.by_cycle[origin].attached.append(Item(KIND_STORE, value))
                self.stored.append((strobe, data))
                if self.capture_slot is not None:
                    self.captured[self.capture_slot].append(("store", strobe, data))
            elif event[0] == "send":
                _, origin, data = event
                _, complex_result = self.word_options[origin]
                if self.sends_from_link:
                    assert data == self.link_history[self.link_expected], "%s: send out of order" % self.name
                    self.link_expected += 1
                    if self.link_expected == self.link_expect_end:
                        self.sends_from_link = False
                else:
                    value = data | ((1 if complex_result else 0) << 64)
                    self.by_cycle[origin].attached.append(Item(KIND_SEND, value))
                self.sent.append(data)
                if self.capture_slot is not None:
                    self.captured[self.capture_slot].append(("send", data))

    def controller_write(self, address, strobe, data, check):
        """The memory controller of the interface: full writes as given, half writes merged."""
        if strobe == 3:
            self.memory[address] = (data, check)
        elif strobe:
            old, old_check = self.memory.get(address, (0, dm.ecc_check(0)))
            old, _ = dm.ecc_decode(old, old_check, True)
            keep = 0xFFFFFFFF00000000 if strobe == 1 else 0x00000000FFFFFFFF
            merged = (old & keep) | (data & ~keep & dm.MASK64)
            self.memory[address] = clean(merged)

    def memory_init(self, address, data, check):
        self.memory[address] = (data, check)
        self.directive(DIR_MEM_INIT, data | (check << 64) | (address << 72))

    # Idle and settling

    def nop(self, count=1, tx_ready=1, rx=0, flag_mask=0xFF):
        for _ in range(count):
            self.word(0, rx=rx, tx_ready=tx_ready, flag_mask=flag_mask)

    def settle(self, extra=4):
        for _ in range(200):
            if self.model.is_quiet():
                break
            self.nop()
        else:
            raise AssertionError("%s: model does not settle" % self.name)
        self.nop(extra)

    # APB, with the core quiet

    def apb_arguments(self, address, data, error, waits, mask=0xFFFFFFFF):
        return (data & 0xFFFFFFFF) | (address << 32) | ((1 if error else 0) << 40) | (waits << 41) | (mask << 45)

    def apb_write(self, address, data, waits=0, idle=None):
        self.settle(0)
        error = self.model.apb_write(address, data)
        self.directive(DIR_APB_WRITE, self.apb_arguments(address, data, error, waits))
        if idle is None:
            idle = 40 if address == dm.ADDR_MODE else 16
        if idle:
            self.directive(DIR_IDLE, idle)

    def apb_read(self, address, waits=0, expect=None):
        self.settle(0)
        value, error = self.model.apb_read(address)
        if expect is not None:
            assert value == expect, "%s: model reads %x at %02x, not %x" % (self.name, value, address, expect)
        self.directive(DIR_APB_READ, self.apb_arguments(address, value, error, waits))
        return value

    def set_mode(self, value):
        self.apb_write(dm.ADDR_MODE, value, waits=1)

    # APB behind the last word

    def apb_behind(self, address, data=None, expect=None):
        """A transfer started right after the last word, without waiting for the pipeline to drain.

        A core register is reached at least eight clk cycles after that word's cycle 0, so
        the transfer sees the word's events of cycle 1, and the model answers as it stands
        once the word has left the pipeline."""
        ahead = copy.deepcopy(self.model)
        for _ in range(200):
            if ahead.is_quiet():
                break
            ahead.step()
        else:
            raise AssertionError("%s: model does not settle" % self.name)
        if data is None:
            value, error = ahead.apb_read(address)
            if expect is not None:
                assert value == expect, "%s: model reads %x at %02x, not %x" % (self.name, value, address, expect)
            self.directive(DIR_APB_READ, self.apb_arguments(address, value, error, 0))
            self.settle(0)
            return value
        error = ahead.apb_write(address, data)
        self.directive(DIR_APB_WRITE, self.apb_arguments(address, data, error, 0))
        self.directive(DIR_IDLE, 16)
        self.settle(0)
        self.model.apb_write(address, data)
        return None

    # STATUS clear against an event

    def clear_race(self, bits, load, offset, data, phase):
        """A STATUS write of data, and a corrected load that the bench places 1 + offset cycles after the
        cycle of the write's setup edge, an edge of pclk that the bench puts (phase + 1/2) / 64 of a clk
        period after a rising edge of clk.

        The clear's cycle cannot be modelled, so the bench finds it from the fall of ERROR and judges
        the read of STATUS itself. The model takes the load before the clear, and a write of every
        sticky bit brings it back in step."""
        self.settle(0)
        race_bit = dm.ECC_CORRECTED.bit_length() - 1
        status = self.model.status
        assert dm.ecc_decode(load[0], load[1])[1] == dm.ECC_KIND_CORRECTED
        assert status & dm.STATUS_ERRORS and not status & ~data & dm.STATUS_STICKY, \
            "%s: the clear must take STATUS to 0 and ERROR from 1 to 0" % self.name
        assert not status & dm.ECC_CORRECTED and data & dm.ECC_CORRECTED
        wanted = ("port", None, load[0], load[1])
        if wanted != self.driven_load:
            self.record(KIND_LOAD, (load[1] << 64) | load[0])
            self.driven_load = wanted
        assert 0 <= offset < 256 and 0 <= phase < PCLK_PHASES
        self.directive(DIR_CLEAR_RACE, bits | (offset << 61) | (data << 69) | (race_bit << 75) | (phase << 78))

        self.model.step(bits, load[0], load[1])
        for _ in range(200):
            if self.model.is_quiet():
                break
            self.model.step(0, load[0], load[1])
        else:
            raise AssertionError("%s: model does not settle" % self.name)
        self.model.apb_write(dm.ADDR_STATUS, data)
        self.apb_write(dm.ADDR_STATUS, dm.STATUS_STICKY)
        self.apb_read(dm.ADDR_STATUS, expect=0x100)

    def race_covered(self):
        self.directive(DIR_RACE_COVERED, dm.ECC_CORRECTED.bit_length() - 1)

    # Resets

    def core_reset(self, hold=6, phase=128):
        self.directive(DIR_CORE_RESET, hold | (phase << 16))
        self.after_core_reset()

    def after_core_reset(self):
        self.model.core_reset()
        self.by_cycle = {}
        self.word_options = {}
        self.hold_next = True

    # Output

    def end(self):
        self.settle(8)
        self.directive(DIR_END)

    def lines(self):
        words = []
        for item in self.items:
            words.append(item)
            words.extend(item.attached)
        merged = []
        index = 0
        while index < len(words):
            item = words[index]
            count = 1
            if item.kind == KIND_WORD and not item.attached and not (item.value >> 81) & 1:
                while (index + count < len(words)
                       and words[index + count].kind == KIND_WORD
                       and words[index + count].value == item.value
                       and not words[index + count].attached):
                    count += 1
            if count > 1:
                merged.append((KIND_REPEAT, count))
            merged.append((item.kind, item.value))
            index += count
        directives = sum(1 for kind, _ in merged if kind == KIND_DIRECTIVE)
        limit = 2 * self.total_cycles + 400 * directives + 20000
        out = ["// Generated by tests/gen_cases.py (case %s), do not edit" % self.name]
        out.append("%x" % ((((limit << 8) | DIR_LIMIT) << 4) | KIND_DIRECTIVE))
        for kind, value in merged:
            assert value < (1 << 92)
            out.append("%x" % ((value << 4) | kind))
        return out


# Workload: sustained complex multiply-adds

def gen_workload(seed):
    case = Case("workload", seed)
    rng = case.rng
    sums = list(range(10, 22))
    partials = list(range(30, 42))
    pool = list(range(50, 256))

    def value():
        return rand_normal(rng, 125, 128)

    for register in sums + pool:
        case.word(W(op=dm.OP_LOAD, we=1, rd=register), load=clean(pair(value(), value())))
    case.nop(12)

    rounds = 84
    loop_words = rounds * 24
    written = {}
    case.directive(DIR_WINDOW_FIRST)
    for n in range(loop_words + 12):
        fields = {}
        if n < loop_words:
            round_index, slot = divmod(n, 24)
            k = slot % 12
            pick = (round_index * 12 + k) * 2
            x = pool[pick % len(pool)]
            y = pool[(pick + 1 + round_index) % len(pool)]
            if slot < 12:
                fields = dict(op=dm.OP_FMA, we=1, rd=partials[k], ra=x, rb=y, rc=sums[k], swap_a=2)
            else:
                fields = dict(op=dm.OP_FMA, we=1, rd=sums[k], ra=x, rb=y, rc=partials[k],
                              swap_a=1, swap_b=3, neg_p=1)
            written[n] = (fields["rd"], slot >= 12)
        if n >= 12:
            register, complex_result = written[n - 12]
        else:
            register, complex_result = pool[n], False
        fields["rs"] = register
        fields["store"] = 1 if n % 2 == 0 else 0
        fields["send"] = 1 - fields["store"]
        case.word(W(**fields), complex_result=complex_result)
        if n == loop_words - 1:
            case.directive(DIR_WINDOW_LAST)
    case.end()
    return case


# Arithmetic

def tie_product(rng):
    """a and b whose exact product has 25 significant bits, the last one set."""
    while True:
        m = rng.randrange(1 << 11, 1 << 12) | 1
        n = rng.randrange(1 << 12, 1 << 14) | 1
        if (m * n).bit_length() == 25:
            break
    shift_a = rng.randint(-20, 0)
    shift_b = rng.randint(-30, -10)
    sign = rng.getrandbits(1)
    a = exact(Fraction(m) * Fraction(2) ** shift_a)
    b = exact(Fraction(n) * Fraction(2) ** shift_b)
    return a | (sign << 31), b


def directed_fma(rng):
    """(a, b, c, neg_p, neg_c) lane cases for the special rules."""
    cases = []
    zeros = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000, 0x80000010]
    for a in zeros[:4]:
        for b in (0x00000000, 0x80000000, ONE, 0xBF800000):
            for c in (0x00000000, 0x80000000):
                for neg_p in (0, 1):
                    cases.append((a, b, c, neg_p, rng.getrandbits(1)))
    for a in zeros:
        cases.append((a, rand_normal(rng), rand_normal(rng), rng.getrandbits(1), rng.getrandbits(1)))
        cases.append((rand_normal(rng), rand_normal(rng), a, rng.getrandbits(1), rng.getrandbits(1)))

    infs = [POS_INF, NEG_INF, 0x7FC00000, 0xFFFFFFFF, 0x7F800001, 0xFFC00001]
    for inf in infs:
        cases.append((inf, 0x00000000, 0x3F800000, 0, 0))
        cases.append((0x80000000, inf, NEG_INF, 1, 0))
        cases.append((rand_normal(rng), rand_normal(rng), inf, rng.getrandbits(1), rng.getrandbits(1)))
        cases.append((inf, rand_normal(rng), POS_INF, 1, 1))
        cases.append((rand_normal(rng), inf, 0x00000000, 0, 1))

    # Overflow boundary
    cases += [
        (MAX_NORMAL, TWO, 0, 0, 0),
        (MAX_NORMAL, ONE, exact(Fraction(2) ** 103), 0, 0),
        (MAX_NORMAL, ONE, 0x72FFFFFF, 0, 0),
        (MAX_NORMAL, 0xBF800000, exact(Fraction(2) ** 103), 0, 1),
        (MAX_NORMAL, ONE, MAX_NORMAL, 0, 0),
        (MAX_NORMAL, ONE, MAX_NORMAL, 0, 1),
        (exact(Fraction(2) ** 64), exact(Fraction(2) ** 64), 0, 0, 0),
        (exact(Fraction(2) ** 64), exact(Fraction(2) ** 63), MAX_NORMAL, 1, 0),
        (exact(Fraction(2) ** 64), 0x7EFFFFFF, 0, 0, 0),
        (MAX_NORMAL, MAX_NORMAL, 0x80000000, 1, 0),
    ]
    # Underflow boundary: results around 2^-126
    tiny = Fraction(2) ** -126
    cases += [
        (MIN_NORMAL, 0x3F7FFFFF, 0, 0, 0),
        (MIN_NORMAL, 0x3F7FFFFF, 0x80000000, 1, 1),
        (0x00800001, 0x3F7FFFFF, 0, 0, 0),
        (exact(Fraction(18631) * Fraction(2) ** -75), exact(Fraction(1801) * Fraction(2) ** -76), 0, 0, 0),
        (exact(Fraction(18631) * Fraction(2) ** -75), exact(Fraction(1801) * Fraction(2) ** -76), 0, 1, 0),
        (exact(Fraction(2) ** -75), exact(Fraction(2) ** -76), MIN_NORMAL, 1, 0),
        (exact(Fraction(2) ** -75), exact(Fraction(2) ** -75), MIN_NORMAL, 1, 0),
        (exact(Fraction(3) * Fraction(2) ** -77), exact(Fraction(2) ** -75), MIN_NORMAL, 1, 0),
        (exact(Fraction(2) ** -75), exact(Fraction(2) ** -75), MIN_NORMAL, 0, 1),
        (exact(Fraction(2) ** -63), exact(Fraction(2) ** -63), 0, 0, 0),
        (exact(Fraction(2) ** -63), exact(Fraction(2) ** -64), 0, 0, 0),
        (exact(Fraction(2) ** -63), exact(Fraction(2) ** -64), exact(tiny), 0, 0),
        (exact(Fraction(2) ** -63), exact(Fraction(2) ** -63), exact(2 * tiny), 0, 1),
        (exact(Fraction(3) * Fraction(2) ** -64), exact(Fraction(2) ** -63), exact(2 * tiny), 0, 1),
    ]
    for _ in range(16):
        a = rand_normal(rng, 64, 66)
        b = dm.fp_pack(rng.getrandbits(1), 127 - 126 - (dm.fp_exponent(a) - 127) + rng.randint(-1, 0),
                       rng.getrandbits(23))
        cases.append((a, b, 0, rng.getrandbits(1), 0))
        c = dm.fp_pack(rng.getrandbits(1), rng.randint(1, 2), rng.getrandbits(23))
        cases.append((a, b, c, rng.getrandbits(1), rng.getrandbits(1)))

    # Ties, exact and near
    for _ in range(12):
        a, b = tie_product(rng)
        cases.append((a, b, 0, rng.getrandbits(1), 0))
        near = dm.fp_pack(0, dm.fp_exponent(dm.fma(a, b, 0)) - 40, 0)
        cases.append((a, b, near, 0, rng.getrandbits(1)))
    # a tie moved by an addend far below it, placed at every distance the sticky bit can see
    for _ in range(2):
        a, b = tie_product(rng)
        a += 80 << 23
        exponent = dm.fp_exponent(dm.fma(a, b, 0))
        for distance in range(20, 100, 2 if _ else 1):
            cases.append((a, b, dm.fp_pack(rng.getrandbits(1), exponent - distance, 0), 0, 0))

    # Cancellation
    for _ in range(16):
        a = rand_normal(rng)
        b = rand_normal(rng)
        rounded = dm.fma(a, b, 0)
        cases.append((a, b, rounded, 0, 1))
        cases.append((a, b, rounded, 1, 0))
        cases.append((a, b, rounded ^ 0x80000000, 0, 0))
        cases.append((a, b, rounded ^ 1, 0, 1))
    for _ in range(6):
        m = rng.randrange(1, 1 << 12)
        n = rng.randrange(1, 1 << 12)
        a = exact(m)
        b = exact(n)
        cases.append((a, b, exact(m * n), 0, 1))
        cases.append((a | 0x80000000, b, exact(m * n), 0, 0))
        cases.append((a, b, exact(m * n), 1, 0))
    return cases


def gen_arith(seed):
    case = Case("arith", seed)
    rng = case.rng
    coverage = {}

    def note(result):
        e = dm.fp_exponent(result)
        kind = "zero" if e == 0 else "inf" if e == 255 else "normal"
        coverage[kind] = coverage.get(kind, 0) + 1

    # FMA words in batches: three loads per word, the word, then its store
    lane_cases = directed_fma(rng)
    words = []
    for index in range(0, len(lane_cases) - 1, 2):
        lane0 = lane_cases[index]
        lane1 = lane_cases[index + 1]
        words.append(dict(a=pair(lane0[0], lane1[0]), b=pair(lane0[1], lane1[1]), c=pair(lane0[2], lane1[2]),
                          neg_p=lane0[3] | (lane1[3] << 1), neg_c=lane0[4] | (lane1[4] << 1),
                          swap_a=0, swap_b=0, swap_c=0))
    for _ in range(110):
        words.append(dict(a=pair(rand_any(rng), rand_any(rng)), b=pair(rand_any(rng), rand_any(rng)),
                          c=pair(rand_any(rng), rand_any(rng)),
                          neg_p=rng.getrandbits(2), neg_c=rng.getrandbits(2),
                          swap_a=rng.getrandbits(2), swap_b=rng.getrandbits(2), swap_c=rng.getrandbits(2)))

    batches = -(-len(words) // 60)
    pending = []
    for index in range(batches):
        chunk = words[index * len(words) // batches:(index + 1) * len(words) // batches]
        assert 12 <= len(chunk) <= 80
        # loads, carrying the stores of the previous batch
        for k, entry in enumerate(chunk):
            for j, name in enumerate("abc"):
                register = 3 * k + j
                fields = dict(op=dm.OP_LOAD, we=1, rd=register)
                if pending:
                    fields.update(store=1, rs=pending.pop(0))
                case.word(W(**fields), load=clean(entry[name]))
        for k, entry in enumerate(chunk):
            fields = dict(op=dm.OP_FMA, we=1, rd=3 * k, ra=3 * k, rb=3 * k + 1, rc=3 * k + 2,
                          neg_p=entry["neg_p"], neg_c=entry["neg_c"],
                          swap_a=entry["swap_a"], swap_b=entry["swap_b"], swap_c=entry["swap_c"])
            if k >= 12:
                fields.update(store=1, rs=3 * (k - 12))
            case.word(W(**fields))
        pending += [3 * k for k in range(max(0, len(chunk) - 12), len(chunk))]
    for register in pending:
        case.word(W(store=1, rs=register))
    for strobe, data in case.stored:
        note(data & dm.MASK32)
        note(data >> 32)

    # Seeds: every table index, then the special inputs, two lanes of one kind per word
    seed_inputs = []
    for index in range(128):
        sign = rng.getrandbits(1)
        seed_inputs.append((dm.OP_RCP, dm.fp_pack(sign, rng.randint(1, 252), (index << 16) | rng.getrandbits(16))))
    for index in range(128):
        odd = index >> 6          # index bit 6: odd unbiased exponent, even field
        exponent = rng.randrange(2 if odd else 1, 254, 2)
        seed_inputs.append((dm.OP_RSQ, dm.fp_pack(0, exponent, ((index & 63) << 17) | rng.getrandbits(17))))
    specials = [0x00000000, 0x80000000, 0x00000123, 0x80400000, POS_INF, NEG_INF, 0x7FC00000, 0xFFFFFFFF,
                dm.fp_pack(0, 253, 5), dm.fp_pack(1, 253, 0), dm.fp_pack(0, 254, 0x7FFFFF), dm.fp_pack(1, 252, 0),
                dm.fp_pack(0, 1, 0), dm.fp_pack(1, 1, 0x7FFFFF), dm.fp_pack(0, 254, 0x10000), ONE, 0xBF800000,
                dm.fp_pack(0, 2, 0), dm.fp_pack(1, 200, 0x123456), dm.fp_pack(0, 127, 0x7FFFFF)]
    for op in (dm.OP_RCP, dm.OP_RSQ):
        for value in specials:
            seed_inputs.append((op, value))
    pairs = [(seed_inputs[i], seed_inputs[i + 1]) for i in range(0, len(seed_inputs), 2)]
    for start in range(0, len(pairs), 60):
        chunk = pairs[start:start + 60]
        for k, ((_, value0), (_, value1)) in enumerate(chunk):
            case.word(W(op=dm.OP_LOAD, we=1, rd=160 + k), load=clean(pair(value0, value1)))
        # neg_p is set on some words to show that seeds ignore it
        for k, ((op, _), _) in enumerate(chunk):
            fields = dict(op=op, we=1, rd=160 + k, ra=160 + k, neg_p=rng.getrandbits(2),
                          swap_a=rng.getrandbits(2) if k % 4 == 3 else 0)
            if k >= 12:
                fields.update(store=1, rs=160 + k - 12)
            case.word(W(**fields))
        for k in range(max(0, len(chunk) - 12), len(chunk)):
            case.word(W(store=1, rs=160 + k))

    # Newton iterations to full precision
    worst = newton(case)
    case.end()
    print("arith: results %s, Newton results within %.3f ulp" % (coverage, worst))
    for kind in ("zero", "inf", "normal"):
        assert coverage.get(kind, 0) >= 20, "arith: too few %s results" % kind
    return case


def ulp_relative(result):
    return Fraction(2) ** (dm.fp_exponent(result) - 150) / abs(dm.fp_value(result))


def ulp_error(result, exact_value):
    exponent = dm.fp_exponent(result) - 150
    return abs(dm.fp_value(result) - exact_value) / Fraction(2) ** exponent


def newton(case):
    """Reciprocal and inverse root of 24 inputs each, two Newton steps from the seeds."""
    rng = case.rng
    r_one, r_half, r_zero = 1, 2, 3
    case.word(W(op=dm.OP_LOAD, we=1, rd=r_one), load=clean(pair(ONE, ONE)))
    case.word(W(op=dm.OP_LOAD, we=1, rd=r_half), load=clean(pair(HALF, HALF)))
    case.word(W(op=dm.OP_LOAD, we=1, rd=r_zero), load=clean(pair(0, 0)))

    def stage(fields_of):
        for k in range(12):
            case.word(W(**fields_of(k)))

    # registers: d at 10+k, x at 30+k, e at 50+k
    divisors = []
    for k in range(12):
        lanes = [rand_normal(rng, 2, 250) if k % 3 else rand_normal(rng, 120, 134) for _ in range(2)]
        divisors.append(lanes)
        case.word(W(op=dm.OP_LOAD, we=1, rd=10 + k), load=clean(pair(*lanes)))
    case.nop(12)
    stage(lambda k: dict(op=dm.OP_RCP, we=1, rd=30 + k, ra=10 + k))
    for _ in range(2):
        stage(lambda k: dict(op=dm.OP_FMA, we=1, rd=50 + k, ra=10 + k, rb=30 + k, rc=r_one, neg_p=3))
        stage(lambda k: dict(op=dm.OP_FMA, we=1, rd=30 + k, ra=30 + k, rb=50 + k, rc=30 + k))
    stage(lambda k: dict(store=1, rs=30 + k))
    case.nop(6)
    worst = 0
    results = case.stored[-12:]
    for k in range(12):
        for lane in range(2):
            value = (results[k][1] >> (32 * lane)) & dm.MASK32
            worst = max(worst, ulp_error(value, 1 / dm.fp_value(divisors[k][lane])))

    # inverse root: a at 70+k, y at 90+k, h at 110+k, t at 130+k, e at 150+k
    radicands = []
    for k in range(12):
        lanes = [rand_normal(rng, 3, 251, sign=0) if k % 3 else rand_normal(rng, 120, 134, sign=0)
                 for _ in range(2)]
        radicands.append(lanes)
        case.word(W(op=dm.OP_LOAD, we=1, rd=70 + k), load=clean(pair(*lanes)))
    case.nop(12)
    stage(lambda k: dict(op=dm.OP_RSQ, we=1, rd=90 + k, ra=70 + k))
    stage(lambda k: dict(op=dm.OP_FMA, we=1, rd=110 + k, ra=70 + k, rb=r_half, rc=r_zero))
    for _ in range(2):
        stage(lambda k: dict(op=dm.OP_FMA, we=1, rd=130 + k, ra=90 + k, rb=90 + k, rc=r_zero))
        stage(lambda k: dict(op=dm.OP_FMA, we=1, rd=150 + k, ra=110 + k, rb=130 + k, rc=r_half, neg_p=3))
        stage(lambda k: dict(op=dm.OP_FMA, we=1, rd=90 + k, ra=90 + k, rb=150 + k, rc=90 + k))
    stage(lambda k: dict(store=1, rs=90 + k))
    case.nop(6)
    results = case.stored[-12:]
    worst_root = 0
    for k in range(12):
        for lane in range(2):
            value = (results[k][1] >> (32 * lane)) & dm.MASK32
            a = dm.fp_value(radicands[k][lane])
            estimate = dm.fp_value(value)
            # the relative error of y is half that of y^2 * a, taken exactly
            relative = abs(estimate * estimate * a - 1) / 2
            worst_root = max(worst_root, relative / ulp_relative(value))
    assert worst <= 1, "reciprocal not within one ulp: %.3f" % worst
    assert worst_root <= 1, "inverse root not within one ulp: %.3f" % worst_root
    return float(max(worst, worst_root))


# Forwarding and shadow reads

def gen_forward(seed):
    case = Case("forward", seed, shadow_allowed_from=11)
    rng = case.rng
    targets = [1, 2, 3, 4]
    r_one, r_zero = 5, 6
    # a push of "a > 0" on mask_register[m] gives lane masks m
    mask_register = {m: 7 + m for m in range(4)}
    results = list(range(20, 44))
    case.word(W(op=dm.OP_LOAD, we=1, rd=r_one), load=clean(pair(ONE, ONE)))
    case.word(W(op=dm.OP_LOAD, we=1, rd=r_zero), load=clean(pair(0, 0)))
    for m, register in mask_register.items():
        lane0 = ONE if m & 1 else 0xBF800000
        lane1 = ONE if m & 2 else 0xBF800000
        case.word(W(op=dm.OP_LOAD, we=1, rd=register), load=clean(pair(lane0, lane1)))
    for register in targets:
        case.word(W(op=dm.OP_LOAD, we=1, rd=register),
                  load=clean(pair(rand_normal(rng, 120, 134), rand_normal(rng, 120, 134))))
    case.nop(12)

    stack = []
    write_mask = {}       # position -> lane mask of the write placed there
    last_write = {}
    result_due = []
    result_next = 0
    coverage = {}

    def mask_now():
        value = 3
        for m in stack:
            value &= m
        return value

    def readable(register, now):
        return now - last_write.get(register, -100) >= 11

    def note(kind, register, now, swap):
        written = last_write.get(register)
        if written is not None and 11 <= now - written <= 15:
            key = (now - written, kind, write_mask[written] != 3, swap)
            coverage[key] = coverage.get(key, 0) + 1

    for position in range(1000):
        fields = {}
        load = None
        write_register = None
        choice = rng.random()

        # condition operation: the mask changes most cycles
        if stack and rng.random() < 0.5:
            fields.update(cond_op=dm.COND_POP)
        elif len(stack) < 2 and rng.random() < 0.5:
            pushed = rng.choice((0, 1, 2, 3, 3))
            fields.update(cond_op=dm.COND_PUSH, cond_test=4, ra=mask_register[pushed])

        candidates = [r for r in targets if readable(r, position)]
        fresh = [r for r in candidates if position - last_write.get(r, -100) <= 15]
        if fresh and rng.random() < 0.8:
            candidates = fresh
        if choice < 0.35:
            write_register = rng.choice(targets)
            fields.update(op=dm.OP_LOAD, we=1, rd=write_register)
            load = clean(pair(rand_normal(rng, 120, 134), rand_normal(rng, 120, 134)))
        elif choice < 0.9 and candidates and "ra" not in fields:
            ra, rb, rc = (rng.choice(candidates) for _ in range(3))
            pick = rng.random()
            if pick < 0.3:
                rb, rc = r_one, r_zero
            elif pick < 0.5:
                ra, rc = r_one, r_zero
            elif pick < 0.7:
                ra, rb = r_zero, r_zero
            swap_a, swap_b, swap_c = (rng.getrandbits(2) for _ in range(3))
            fields.update(ra=ra, rb=rb, rc=rc, swap_a=swap_a, swap_b=swap_b, swap_c=swap_c,
                          neg_p=rng.getrandbits(2), neg_c=rng.getrandbits(2))
            if rng.random() < 0.35:
                write_register = rng.choice(targets)
            else:
                write_register = results[result_next % len(results)]
                result_next += 1
                result_due.append((position + 12, write_register))
            fields.update(op=dm.OP_FMA, we=1, rd=write_register)
            note("a", ra, position, swap_a)
            note("b", rb, position, swap_b)
            note("c", rc, position, swap_c)

        # store or send: a result that is due, or a target that can be read
        storing = None
        if result_due and result_due[0][0] <= position and rng.random() < 0.6:
            storing = result_due.pop(0)[1]
        elif candidates:
            storing = rng.choice(candidates)
            note("s", storing, position, 0)
        if storing is not None:
            fields.update(rs=storing)
            fields.update(store=1) if rng.random() < 0.7 else fields.update(send=1)

        # a word writes under the mask from before its own condition operation
        write_mask[position] = mask_now()
        if write_register is not None:
            last_write[write_register] = position
        if fields.get("cond_op") == dm.COND_PUSH:
            stack.append(pushed)
        elif fields.get("cond_op") == dm.COND_POP:
            stack.pop()
        case.word(W(**fields), load=load)

    while stack:
        case.word(W(cond_op=dm.COND_POP))
        stack.pop()
    case.nop(12)
    for _, register in result_due:
        case.word(W(store=1, rs=register))

    # Writers at distances 14, 13 and 12 under changing masks, to one register or to several
    result = results[0]
    for probe in range(40):
        case.nop(12)
        depth = 0
        written = []
        for k in range(3 if probe % 2 else 4):
            register = targets[0] if probe % 2 else targets[k]
            fields = dict(op=dm.OP_LOAD, we=1, rd=register)
            if depth and rng.random() < 0.4:
                fields.update(cond_op=dm.COND_POP)
                depth -= 1
            elif depth < 2:
                fields.update(cond_op=dm.COND_PUSH, cond_test=4, ra=mask_register[rng.randrange(4)])
                depth += 1
            case.word(W(**fields), load=clean(pair(rand_normal(rng, 120, 134), rand_normal(rng, 120, 134))))
            written.append(register)
        for _ in range(11):
            case.word(W(cond_op=dm.COND_POP) if depth else 0)
            depth = max(0, depth - 1)
        readers = written + [written[-1]] if probe % 2 else written
        swaps = [rng.getrandbits(2) for _ in range(3)]
        case.word(W(op=dm.OP_FMA, we=1, rd=result, ra=readers[0], rb=readers[1], rc=readers[2],
                    swap_a=swaps[0], swap_b=swaps[1], swap_c=swaps[2], store=1, rs=readers[3]))
        case.nop(11)
        case.word(W(store=1, rs=result))

    # Directed probes for what the random stretch missed
    missing = []
    for distance in range(11, 16):
        for kind in "abcs":
            for masked in (False, True):
                for swap in ((0,) if kind == "s" else (0, 1, 2, 3)):
                    if not coverage.get((distance, kind, masked, swap)):
                        missing.append((distance, kind, masked, swap))
    target = targets[0]
    for distance, kind, masked, swap in missing:
        case.nop(12)
        case.word(W(cond_op=dm.COND_PUSH, cond_test=4, ra=mask_register[1 if masked else 3]))
        case.word(W(op=dm.OP_LOAD, we=1, rd=target, cond_op=dm.COND_POP),
                  load=clean(pair(rand_normal(rng, 120, 134), rand_normal(rng, 120, 134))))
        case.nop(distance - 1)
        if kind == "s":
            case.word(W(store=1, rs=target))
        else:
            operands = dict(a=dict(ra=target, rb=r_one, rc=r_zero, swap_a=swap),
                            b=dict(ra=r_one, rb=target, rc=r_zero, swap_b=swap),
                            c=dict(ra=r_zero, rb=r_zero, rc=target, swap_c=swap))[kind]
            case.word(W(op=dm.OP_FMA, we=1, rd=results[0], **operands))
            case.nop(11)
            case.word(W(store=1, rs=results[0]))
    case.end()
    print("forward: %d read cases from random words, %d directed" % (len(coverage), len(missing)))
    return case


# No-op insertion

def noop_word(rng):
    kind = rng.randrange(3)
    if kind == 0:
        return 0
    fields = dict(ra=rng.getrandbits(8), rb=rng.getrandbits(8), rc=rng.getrandbits(8), rs=rng.getrandbits(8),
                  rd=rng.getrandbits(8), we=rng.getrandbits(1), swap_a=rng.getrandbits(2),
                  swap_b=rng.getrandbits(2), swap_c=rng.getrandbits(2), neg_p=rng.getrandbits(2),
                  neg_c=rng.getrandbits(2), cond_test=rng.getrandbits(3))
    fields["op"] = 0 if kind == 1 else rng.choice((6, 7))
    return W(**fields)


def noops_program(rng):
    """(word, load, before_io) items that keep the shadow-read rule."""
    program = []
    values = list(range(1, 33))
    r_sign, r_mixed = 40, 41
    for register in values:
        program.append((W(op=dm.OP_LOAD, we=1, rd=register),
                        clean(pair(rand_normal(rng, 120, 134), rand_normal(rng, 120, 134))), False))
    program.append((W(op=dm.OP_LOAD, we=1, rd=r_sign), clean(pair(ONE, 0xBF800000)), False))
    program.append((W(op=dm.OP_LOAD, we=1, rd=r_mixed), clean(pair(0, ONE)), False))
    for _ in range(11):
        program.append((0, None, False))

    recent = []
    depth = 0
    pop_at = None
    for n in range(180):
        blocked = {register for register in recent[-11:] if register is not None}
        readable = [r for r in values if r not in blocked]
        fields = {}
        load = None
        pick = rng.random()
        if pick < 0.35 and readable:
            ra, rb, rc = (rng.choice(readable) for _ in range(3))
            fields = dict(op=dm.OP_FMA, we=1, rd=rng.choice(values), ra=ra, rb=rb, rc=rc,
                          swap_a=rng.getrandbits(2), swap_b=rng.getrandbits(2), swap_c=rng.getrandbits(2),
                          neg_p=rng.getrandbits(2), neg_c=rng.getrandbits(2))
        elif pick < 0.45 and readable:
            fields = dict(op=rng.choice((dm.OP_RCP, dm.OP_RSQ)), we=1, rd=rng.choice(values),
                          ra=rng.choice(readable))
        elif pick < 0.55:
            fields = dict(op=dm.OP_RECV, we=1, rd=rng.choice(values))
        elif pick < 0.62:
            fields = dict(op=dm.OP_LOAD, we=1, rd=rng.choice(values))
            load = clean(pair(rand_normal(rng, 120, 134), rand_normal(rng, 120, 134)))
        if readable and rng.random() < 0.6:
            fields.update(rs=rng.choice(readable))
            if rng.random() < 0.6:
                fields.update(store=1)
            if rng.random() < 0.5 or not fields.get("store"):
                fields.update(send=1)
        # pushes test r_sign or r_mixed, which the body never writes
        if depth == 0 and rng.random() < 0.08 and fields.get("op") not in (dm.OP_FMA, dm.OP_RCP, dm.OP_RSQ):
            fields.update(cond_op=dm.COND_PUSH, cond_test=rng.choice((1, 4, 5, 6)), ra=rng.choice((r_sign, r_mixed)))
            depth = 1
            pop_at = n + rng.randint(3, 10)
        elif depth and n == pop_at:
            fields.update(cond_op=rng.choice((dm.COND_POP, dm.COND_INVERT)))
            if fields["cond_op"] == dm.COND_INVERT:
                pop_at = n + rng.randint(2, 6)
            else:
                depth = 0
        op = fields.get("op", 0)
        recent.append(fields["rd"] if op else None)
        before_io = op == dm.OP_RECV or bool(fields.get("send"))
        program.append((W(**fields), load, before_io))
    if depth:
        program.append((W(cond_op=dm.COND_POP), None, False))
    for _ in range(11):
        program.append((0, None, False))
    for register in values:
        program.append((W(store=1, send=register % 2, rs=register), None, False))
    return program


def gen_noops(seed):
    case = Case("noops", seed)
    rng = case.rng
    program = noops_program(rng)
    receives = sum(1 for bits, _, _ in program if dm.decode_word(bits)["op"] == dm.OP_RECV)
    link_words = [rng.getrandbits(64) for _ in range(receives)]
    noops = 0
    for slot in (0, 1):
        case.link(link_words)
        case.directive(DIR_CAPTURE, slot)
        case.capture_slot = slot
        for index, (bits, load, before_io) in enumerate(program):
            if slot == 1 and index > 33 and (rng.random() < 0.15 or (before_io and rng.random() < 0.5)):
                for _ in range(rng.randint(1, 14)):
                    case.word(noop_word(rng), rx=1)
                    noops += 1
            case.word(bits, load=load, rx=1)
        case.settle(12)
        case.capture_slot = None
        case.directive(DIR_CAPTURE, 2)
    case.directive(DIR_COMPARE)
    case.apb_read(dm.ADDR_STATUS, expect=0x100)
    case.end()
    for kind in ("store", "send"):
        runs = [[entry for entry in case.captured[slot] if entry[0] == kind] for slot in (0, 1)]
        assert runs[0] == runs[1], "noops: the %ss of the two runs differ in the model" % kind
    assert not case.model.status & dm.RX_UNDERFLOW, "noops: a receive found the buffer empty"
    print("noops: %d outputs per run, %d no-ops inserted, %d receives" % (len(case.captured[0]), noops, receives))
    return case


# Memory port

def error_loads(rng):
    """(data, check) with every single error position and a set of double errors."""
    loads = []
    for _ in range(12):
        loads.append(clean(rng.getrandbits(64)))
    for bit in range(72):
        data, check = clean(rng.getrandbits(64))
        if bit < 64:
            data ^= 1 << bit
        else:
            check ^= 1 << (bit - 64)
        loads.append((data, check))
    for index in range(36):
        data, check = clean(rng.getrandbits(64))
        first, second = rng.sample(range(72), 2)
        if index < 8:
            first, second = index * 9 % 64, 64 + index
        for bit in (first, second):
            if bit < 64:
                data ^= 1 << bit
            else:
                check ^= 1 << (bit - 64)
        loads.append((data, check))
    return loads


def gen_memport(seed):
    case = Case("memport", seed)
    rng = case.rng
    loads = error_loads(rng)
    for mode in (1, 0):
        if mode == 0:
            case.set_mode(0)
            case.apb_read(dm.ADDR_MODE, waits=1, expect=0)
        # loads, each stored 12 words later, with error-laden data on the port in other cycles
        for index, load in enumerate(loads):
            register = 10 + index % 40
            fields = dict(op=dm.OP_LOAD, we=1, rd=register)
            if index >= 12:
                fields.update(store=1, rs=10 + (index - 12) % 40)
            case.word(W(**fields), load=load)
            if index % 5 == 4:
                junk = clean(rng.getrandbits(64))
                junk = (junk[0] ^ (3 << rng.randrange(60)), junk[1])
                case.word(W(store=0), load=junk)
        for index in range(len(loads) - 12, len(loads)):
            case.word(W(store=1, rs=10 + index % 40))
        corrected = sum(1 for d, c in loads if dm.ecc_decode(d, c)[1] == dm.ECC_KIND_CORRECTED)
        uncorrectable = sum(1 for d, c in loads if dm.ecc_decode(d, c)[1] == dm.ECC_KIND_UNCORRECTABLE)
        case.apb_read(dm.ADDR_CORRECTED, expect=corrected)
        case.apb_read(dm.ADDR_UNCORRECTABLE, expect=uncorrectable)
        case.apb_read(dm.ADDR_STATUS, expect=0x130)
        case.apb_write(dm.ADDR_STATUS, 0x10)
        case.apb_read(dm.ADDR_STATUS, expect=0x120)
        case.apb_write(dm.ADDR_STATUS, 0x20)
        case.apb_read(dm.ADDR_STATUS, expect=0x100)
        case.apb_write(dm.ADDR_CORRECTED, 0)
        case.apb_write(dm.ADDR_UNCORRECTABLE, 0)
        case.apb_read(dm.ADDR_CORRECTED, expect=0)
        case.apb_read(dm.ADDR_UNCORRECTABLE, expect=0)

    # MODE probes. The word after a transfer starts at the first or second clk edge after it, so
    # each load is at the fourth or fifth edge, the earliest that must see the new value.
    for step in range(8):
        case.apb_write(dm.ADDR_MODE, 1 - step % 2, waits=1, idle=0)
        case.nop(3)
        data, check = clean(rng.getrandbits(64))
        case.word(W(op=dm.OP_LOAD, we=1, rd=50 + step), load=(data ^ (1 << rng.randrange(64)), check))
        case.nop(11)
        case.word(W(store=1, rs=50 + step))
    case.apb_write(dm.ADDR_CORRECTED, 0)
    case.set_mode(1)

    # One-lane stores through the controller: read, correct, merge, encode
    r_mask = 5
    case.word(W(op=dm.OP_LOAD, we=1, rd=r_mask), load=clean(pair(0x3F800000, 0xBF800000)))
    addresses = list(range(0, 32))
    plans = []
    for address in addresses:
        old = rng.getrandbits(64)
        old_check = dm.ecc_check(old)
        stored_error = address % 4 == 3
        if stored_error:
            old ^= 1 << rng.randrange(64)
        case.memory_init(address, old, old_check)
        lane = address % 2
        flips = 1 + (address // 2) % 2
        other = (old >> (32 * (1 - lane))) & dm.MASK32
        if stored_error:
            other = (dm.ecc_decode(old, old_check)[0] >> (32 * (1 - lane))) & dm.MASK32
        for bit in rng.sample(range(32), flips):
            other ^= 1 << bit
        new = rng.getrandbits(32)
        register_value = pair(new, other) if lane == 0 else pair(other, new)
        plans.append((address, lane, register_value))
    for k, (address, lane, value) in enumerate(plans):
        case.word(W(op=dm.OP_LOAD, we=1, rd=20 + k), load=clean(value))
    case.nop(12)
    # push lane 0 only (test a > 0 on r_mask), or lane 1 only (a < 0)
    for lane in (0, 1):
        case.word(W(cond_op=dm.COND_PUSH, cond_test=4 if lane == 0 else 1, ra=r_mask))
        for k, (address, plan_lane, value) in enumerate(plans):
            if plan_lane == lane:
                case.word(W(store=1, rs=20 + k), store_address=address)
        case.word(W(cond_op=dm.COND_POP))
    # a full store next to them, and a store with both lanes masked
    case.word(W(store=1, rs=20), store_address=40)
    case.word(W(cond_op=dm.COND_PUSH, cond_test=7, ra=r_mask))
    case.word(W(store=1, rs=21), store_address=41)
    case.word(W(cond_op=dm.COND_POP))
    case.settle()
    # load every word back and store it in full
    for k, address in enumerate(addresses + [40]):
        fields = dict(op=dm.OP_LOAD, we=1, rd=60 + k)
        if k >= 12:
            fields.update(store=1, rs=60 + k - 12)
        case.word(W(**fields), load=("mem", address))
    for k in range(len(addresses) + 1 - 12, len(addresses) + 1):
        case.word(W(store=1, rs=60 + k))
    case.apb_read(dm.ADDR_CORRECTED, expect=0)
    case.apb_read(dm.ADDR_UNCORRECTABLE, expect=0)
    case.apb_read(dm.ADDR_STATUS, expect=0x120)
    case.end()
    return case


# Torus link

def gen_link(seed, rx_depth=24):
    name = "link" if rx_depth == 24 else "link_rx%d" % rx_depth
    case = Case(name, seed, rx_depth=rx_depth)
    rng = case.rng
    free = list(range(10, 74))
    holding = []
    position = [0]

    def cycle(rx_pattern, tx_ready, receive=True, send=True):
        """One word: a receive on RX_GRANT, a send of the oldest received register on TX_GRANT."""
        flags = case.last.flags if case.last is not None else dm.FLAG_TX_GRANT
        fields = {}
        did_send = False
        if send and flags & dm.FLAG_TX_GRANT and holding and holding[0][1] + 12 <= position[0]:
            register, _ = holding.pop(0)
            fields.update(send=1, rs=register)
            free.append(register)
            did_send = True
        did_receive = False
        if receive and flags & dm.FLAG_RX_GRANT and free:
            register = free.pop(0)
            fields.update(op=dm.OP_RECV, we=1, rd=register)
            holding.append((register, position[0]))
            did_receive = True
        case.word(W(**fields), rx=rx_pattern, tx_ready=tx_ready)
        position[0] += 1
        return did_receive, did_send

    def drain(tx_probability):
        while holding or case.model.link or case.model.rx_buffer or case.model.rx_input is not None:
            cycle(1, 1 if rng.random() < tx_probability else 0)
            assert position[0] < 10000
        case.settle()

    case.nop(1)

    # Random gaps on both sides
    count = 420
    case.link_generate(count, rng.getrandbits(64) | 1)
    case.expect_link(count)
    for _ in range(700):
        cycle(1 if rng.random() < 0.65 else 0, 1 if rng.random() < 0.6 else 0)
    drain(0.6)

    # Fill the buffer, then drain it on grants
    count = rx_depth + 4
    case.link_generate(count, rng.getrandbits(64) | 1)
    case.expect_link(count)
    full = 0
    for _ in range(rx_depth + 12):
        cycle(1, 1, receive=False)
        full += 1 if case.last.rx_ready == 0 else 0
    assert full >= 4, "link: buffer never full"
    assert len(case.model.rx_buffer) == rx_depth
    drain(1)

    # Full rate both ways: a send in every cycle for 1,000 cycles
    count = 1060
    case.link_generate(count, rng.getrandbits(64) | 1)
    case.expect_link(count)
    sends = []
    receives = []
    for _ in range(1060):
        did_receive, did_send = cycle(1, 1)
        sends.append(did_send)
        receives.append(did_receive)
    assert all(sends[40:1040]), "link: %d cycles without a send" % sends[40:1040].count(False)
    assert all(receives[30:1030]), "link: receives not at full rate"
    drain(1)

    # A lone one-word message must be granted and received
    case.nop(20)
    lone = case.link_generate(1, rng.getrandbits(64) | 1)
    granted = False
    for _ in range(40):
        did_receive, _ = cycle(1, 1, send=False)
        if did_receive:
            granted = True
            break
    assert granted, "link: lone word never granted"
    register = holding.pop(0)[0]
    case.nop(12)
    case.word(W(store=1, rs=register))
    case.apb_read(dm.ADDR_STATUS, expect=0x100)
    case.end()
    assert case.stored[-1][1] == lone[0]
    assert case.link_expected == len(case.link_history) - 1
    print("%s: %d words received and sent back" % (name, case.link_expected))
    return case


# Resets

def gen_resets(seed):
    case = Case("resets", seed)
    rng = case.rng

    def traffic(length, reset_at=None, directives=()):
        """Loads, FMAs, stores, receives and sends; returns early at reset_at."""
        words = [rng.getrandbits(64) for _ in range(48)]
        case.link(words)
        for register in range(1, 13):
            case.word(W(op=dm.OP_LOAD, we=1, rd=register),
                      load=clean(pair(rand_normal(rng, 120, 134), rand_normal(rng, 120, 134))), rx=1)
        case.nop(12, rx=1)
        received = 0
        for n in range(length):
            if n == reset_at:
                return
            for at, code, arguments in directives:
                if n == at:
                    case.directive(code, arguments)
                    case.model.apb_reset()
            k = n % 12
            load = None
            if n % 7 == 3 and received < len(words) and case.last.flags & dm.FLAG_RX_GRANT:
                fields = dict(op=dm.OP_RECV, we=1, rd=40 + k)
                received += 1
            elif n % 9 == 5:
                # clean data, or a double error: either way the load does not depend on MODE
                data, check = clean(pair(rand_normal(rng, 120, 134), rand_normal(rng, 120, 134)))
                if n % 2 == 0:
                    data ^= 5 << (n % 50)
                fields = dict(op=dm.OP_LOAD, we=1, rd=40 + k)
                load = (data, check)
            else:
                fields = dict(op=dm.OP_FMA, we=1, rd=20 + k, ra=1 + k, rb=1 + (k + 5) % 12,
                              rc=1 + (k + 7) % 12, swap_a=n % 4)
            fields.update(store=n % 2, send=1 - n % 2, rs=1 + (k + 3) % 12)
            case.word(W(**fields), load=load, rx=1)
        # take what is left on the link
        for n in range(200):
            if not (case.model.link or case.model.rx_buffer or case.model.rx_input is not None):
                break
            fields = {}
            if case.last.flags & dm.FLAG_RX_GRANT:
                fields = dict(op=dm.OP_RECV, we=1, rd=40 + n % 12)
            case.word(W(**fields), rx=1)

    single = clean(rng.getrandbits(64))
    single = (single[0] ^ (1 << 17), single[1])

    def mode_probe(register=50):
        """A load with one error, stored: its data shows the core's copy of MODE."""
        case.word(W(op=dm.OP_LOAD, we=1, rd=register, store=1, rs=200), load=single)
        case.nop(11)
        case.word(W(store=1, rs=register))

    case.nop(4)
    # APB reset during a MODE write of 0: both copies of MODE end at 1
    write_reset = (60, DIR_APB_RESET_WRITE, 0 | (dm.ADDR_MODE << 32) | (1 << 40) | (3 << 48))
    traffic(160, directives=[write_reset])
    case.settle()
    case.directive(DIR_APB_JOIN)
    case.apb_read(dm.ADDR_MODE, waits=1, expect=1)
    mode_probe()
    case.apb_read(dm.ADDR_CORRECTED, expect=1)
    case.apb_write(dm.ADDR_STATUS, 0x1F)
    case.apb_read(dm.ADDR_STATUS, expect=0x120)

    # APB reset alone, with MODE at 0 before it. The traffic has no corrected load, so
    # ECC_CORRECTED after it is the bit of the probe above, kept over presetn.
    case.set_mode(0)
    lone_reset = (40, DIR_APB_RESET, 700 | (4 << 48))
    traffic(160, directives=[lone_reset])
    case.settle()
    case.directive(DIR_APB_JOIN)
    case.apb_read(dm.ADDR_MODE, waits=1, expect=1)
    case.apb_read(dm.ADDR_STATUS, expect=0x130)
    mode_probe()
    case.apb_read(dm.ADDR_CORRECTED, expect=2)

    # Core reset during streaming work; MODE 0 must survive it
    case.set_mode(0)
    case.apb_write(dm.ADDR_CORRECTED, 0)
    traffic(260, reset_at=150)
    case.core_reset(hold=5, phase=90)
    mode_probe()
    case.apb_read(dm.ADDR_STATUS, expect=0x120)
    case.apb_read(dm.ADDR_CORRECTED, expect=1)
    case.apb_read(dm.ADDR_MODE, expect=0)

    # rst_n pulses swept over one pclk period, each followed by a load that depends on MODE
    for step in range(8):
        mode = step % 2
        case.set_mode(mode)
        offset = step * 250
        case.directive(DIR_RESET_SWEEP, offset | (4 << 16))
        case.after_core_reset()
        mode_probe(register=60 + step)
        case.apb_read(dm.ADDR_CORRECTED, expect=1)
    case.set_mode(1)

    # APB reads of a core register started 0 to 3 pclk cycles before rst_n falls. The
    # probes above leave ECC_CORRECTED set, so the first read after a reset shows the core
    # reset clearing it.
    case.apb_read(dm.ADDR_STATUS, expect=0x120)
    for k in range(4):
        address = dm.ADDR_CORRECTED if k % 2 else dm.ADDR_STATUS
        expected, _ = case.model.apb_read(address)
        case.settle(0)
        case.directive(DIR_READ_ABORT, expected | (address << 32) | (k << 40) | (6 << 48))
        case.after_core_reset()
        case.nop(1)
        case.apb_read(dm.ADDR_STATUS, expect=0x100)
        case.apb_read(dm.ADDR_CORRECTED, expect=0)
    # reads started inside the reset: core registers fail, pclk registers answer
    for address, value, error in ((dm.ADDR_UNCORRECTABLE, 0, 1), (dm.ADDR_ID, dm.ID_VALUE, 0),
                                  (dm.ADDR_MODE, 1, 0)):
        case.settle(0)
        case.directive(DIR_READ_IN_RESET, value | (address << 32) | (error << 40) | (6 << 48))
        case.after_core_reset()
        case.nop(1)
        case.apb_read(dm.ADDR_STATUS, expect=0x100)

    # Test mode with scan_en at 0: presetn and rst_n reach the blocks without synchronizers
    case.settle(0)
    case.directive(DIR_TEST_MODE, 1)
    case.set_mode(0)
    case.directive(DIR_APB_RESET, 1100 | (3 << 48))
    case.model.apb_reset()
    case.directive(DIR_APB_JOIN)
    mode_probe(register=80)
    case.apb_read(dm.ADDR_CORRECTED, expect=1)
    case.set_mode(0)
    traffic(160, reset_at=90)
    case.core_reset(hold=4, phase=200)
    mode_probe(register=81)
    case.apb_read(dm.ADDR_STATUS, expect=0x120)
    case.apb_read(dm.ADDR_CORRECTED, expect=1)
    case.apb_read(dm.ADDR_MODE, expect=0)
    case.set_mode(1)
    case.settle(0)
    case.directive(DIR_TEST_MODE, 0)
    case.end()
    return case


# Register clear

def gen_clear(seed):
    case = Case("clear", seed)
    r_one, r_mask = 1, 2
    # within 20 cycles of READY: stores and sends of never-written registers
    case.word(W(op=dm.OP_LOAD, we=1, rd=r_one, store=1, send=1, rs=r_one), load=clean(pair(ONE, ONE)))
    case.word(W(op=dm.OP_LOAD, we=1, rd=r_mask, store=1, send=1, rs=r_mask),
              load=clean(pair(0x3F800000, 0xBF800000)))
    order = [255 - k for k in range(252)] + [0]
    position = 2
    for register in order:
        fields = dict(store=1, send=1 if position < 20 else 0, rs=register)
        if position == 13:
            fields.update(cond_op=dm.COND_PUSH, cond_test=4, ra=r_mask)
        if position == 18:
            fields.update(cond_op=dm.COND_POP)
        case.word(W(**fields))
        position += 1
    case.nop(12)
    # operand copies a, b and c of every register but the scratch ones
    scratch = list(range(4, 16))
    checked = [0] + list(range(16, 256))
    due = []
    step = 0
    for register in checked:
        for fields in (dict(ra=register, rb=r_one, rc=register), dict(ra=r_one, rb=register, rc=3)):
            destination = scratch[step % 12]
            fields.update(op=dm.OP_FMA, we=1, rd=destination)
            if len(due) >= 12:
                fields.update(store=1, rs=due.pop(0))
            case.word(W(**fields))
            due.append(destination)
            step += 1
    for register in due:
        case.word(W(store=1, rs=register))
    assert all(data == 0 for _, data in case.stored[:256] if _ == 3)

    # Receive on an empty buffer: zero and RX_UNDERFLOW, ERROR two cycles later
    case.settle()
    case.word(W(op=dm.OP_RECV, we=1, rd=4))
    case.nop(12)
    case.word(W(store=1, rs=4))
    case.apb_read(dm.ADDR_STATUS, expect=0x101)
    case.apb_write(dm.ADDR_STATUS, 0x1)
    case.apb_read(dm.ADDR_STATUS, expect=0x100)

    # Send on a full queue: dropped, TX_OVERFLOW
    for k in range(12):
        case.word(W(op=dm.OP_LOAD, we=1, rd=100 + k), load=clean(pair(0x11110000 + k, 0x22220000 + k)))
    case.nop(12, tx_ready=0)
    for k in range(12):
        case.word(W(send=1, rs=100 + k), tx_ready=0)
    case.nop(12, tx_ready=0)
    drops = case.model.status & dm.TX_OVERFLOW
    assert drops, "clear: no send was dropped"
    case.settle()
    case.apb_read(dm.ADDR_STATUS, expect=0x102)
    case.apb_write(dm.ADDR_STATUS, 0x1F)
    case.apb_read(dm.ADDR_STATUS, expect=0x100)
    case.end()
    print("clear: %d sends delivered of 12 in the full-queue test" % (len(case.sent) - 20))
    return case


# Condition stack

def gen_cond(seed):
    case = Case("cond", seed)
    rng = case.rng
    values = {
        "zeros": (0x00000000, 0x80000000),
        "denormals": (0x00000001, 0x807FFFFF),
        "negatives": (0xBF800000, 0xFF7FFFFF),
        "positives": (0x3F800000, 0x00800000),
        "infinities": (POS_INF, NEG_INF),
        "nans": (0x7FC00000, 0xFFFFFFFF),
        "mixed": (0x80000000, 0x40400000),
        "mixed2": (0xC0000000, 0x00000000),
    }
    registers = {}
    for k, (name, (lane0, lane1)) in enumerate(values.items()):
        registers[name] = 10 + k
        case.word(W(op=dm.OP_LOAD, we=1, rd=10 + k), load=clean(pair(lane0, lane1)))
    r_data = 30
    case.word(W(op=dm.OP_LOAD, we=1, rd=r_data), load=clean(pair(0x12345678, 0x9ABCDEF0)))
    case.nop(12)

    # Every test on every value, with and without swap: TEST, ACTIVE and the strobes
    for name, register in registers.items():
        for test in range(8):
            for swap in (0, 3):
                case.word(W(cond_op=dm.COND_PUSH, cond_test=test, ra=register, swap_a=swap))
                case.word(W(store=1, rs=r_data, cond_op=dm.COND_INVERT))
                case.word(W(store=1, send=1, rs=r_data, cond_op=dm.COND_POP))
    case.settle()

    # Nesting to 16, then overflow
    r_mask = registers["mixed"]          # lane 0 is -0 (zero class), lane 1 is 3.0
    for depth in range(16):
        test = rng.choice((0, 0, 0, 2, 4, 5, 6)) if depth not in (5, 11) else rng.choice((2, 4))
        case.word(W(cond_op=dm.COND_PUSH, cond_test=test, ra=r_mask, store=1, rs=r_data))
    case.word(W(cond_op=dm.COND_PUSH, cond_test=0, ra=r_mask, store=1, rs=r_data))
    case.word(W(cond_op=dm.COND_PUSH, cond_test=7, ra=r_mask, store=1, rs=r_data))
    case.word(W(cond_op=dm.COND_INVERT, store=1, rs=r_data))
    for depth in range(16):
        case.word(W(cond_op=dm.COND_POP, store=1, rs=r_data))
    case.word(W(cond_op=dm.COND_POP, store=1, rs=r_data))
    case.word(W(cond_op=dm.COND_INVERT, store=1, rs=r_data))
    case.word(W(cond_op=dm.COND_PUSH, cond_test=4, ra=registers["positives"]))
    case.nop(6)
    case.apb_read(dm.ADDR_STATUS, expect=0x10C)
    case.apb_write(dm.ADDR_STATUS, 0xC)

    # Masked loads, receives and FMAs: lane 1 only (test a > 0 on "mixed")
    case.word(W(cond_op=dm.COND_POP))
    words = [rng.getrandbits(64) for _ in range(3)]
    case.link(words)
    case.nop(4, rx=1)
    case.word(W(cond_op=dm.COND_PUSH, cond_test=4, ra=r_mask), rx=1)
    case.word(W(op=dm.OP_LOAD, we=1, rd=r_data), load=clean(pair(0xAAAA5555, 0x5555AAAA)), rx=1)
    case.word(W(op=dm.OP_RECV, we=1, rd=31), rx=1)
    case.word(W(op=dm.OP_FMA, we=1, rd=32, ra=registers["positives"], rb=registers["positives"],
                rc=registers["negatives"]), rx=1)
    case.word(W(cond_op=dm.COND_INVERT), rx=1)
    case.word(W(op=dm.OP_RECV, we=1, rd=33), rx=1)
    case.word(W(cond_op=dm.COND_POP), rx=1)
    case.word(W(op=dm.OP_RECV, we=1, rd=34), rx=1)
    case.nop(12, rx=1)
    for register in (r_data, 31, 32, 33, 34):
        case.word(W(store=1, rs=register), rx=1)
    case.settle()
    case.apb_read(dm.ADDR_STATUS, expect=0x100)
    case.end()
    return case


# APB registers

def gen_apb(seed):
    case = Case("apb", seed)
    rng = case.rng
    case.nop(2)
    case.apb_read(dm.ADDR_ID, waits=1, expect=dm.ID_VALUE)
    case.apb_read(dm.ADDR_MODE, waits=1, expect=1)
    case.apb_write(dm.ADDR_MODE, 0, waits=1)
    case.apb_read(dm.ADDR_MODE, waits=1, expect=0)
    case.apb_write(dm.ADDR_MODE, 0xFFFFFFFF, waits=1)
    case.apb_read(dm.ADDR_MODE, waits=1, expect=1)
    case.apb_write(dm.ADDR_MODE, 0xFFFFFFFE, waits=1)
    case.apb_read(dm.ADDR_MODE, waits=1, expect=0)
    case.apb_write(dm.ADDR_MODE, 1, waits=1)
    case.apb_write(dm.ADDR_ID, 0x12345678)
    case.apb_read(dm.ADDR_ID, waits=1, expect=dm.ID_VALUE)
    case.apb_read(dm.ADDR_STATUS, expect=0x100)
    case.apb_read(dm.ADDR_CORRECTED, expect=0)
    case.apb_read(dm.ADDR_UNCORRECTABLE, expect=0)
    for address in (0x14, 0x18, 0x1C, 0x20, 0x40, 0x80, 0xC0, 0xFC):
        case.apb_read(address)
        case.apb_write(address, rng.getrandbits(32))

    # Events for STATUS and the counts
    single = clean(rng.getrandbits(64))
    single = (single[0] ^ (1 << 40), single[1])
    double = clean(rng.getrandbits(64))
    double = (double[0] ^ 3, double[1])
    case.word(W(op=dm.OP_LOAD, we=1, rd=1), load=single)
    case.word(W(op=dm.OP_LOAD, we=1, rd=2), load=double)
    case.word(W(op=dm.OP_LOAD, we=1, rd=3), load=single)
    case.word(W(op=dm.OP_LOAD, we=1, rd=4), load=double)
    case.word(W(op=dm.OP_LOAD, we=1, rd=5), load=single)
    case.word(W(op=dm.OP_RECV, we=1, rd=6))
    case.word(W(cond_op=dm.COND_POP))
    case.apb_read(dm.ADDR_STATUS, expect=0x139)
    case.apb_read(dm.ADDR_CORRECTED, expect=3)
    case.apb_read(dm.ADDR_UNCORRECTABLE, expect=2)
    case.apb_write(dm.ADDR_STATUS, 0x08)
    case.apb_read(dm.ADDR_STATUS, expect=0x131)
    case.apb_write(dm.ADDR_STATUS, 0x11)
    case.apb_read(dm.ADDR_STATUS, expect=0x120)
    case.apb_write(dm.ADDR_STATUS, 0xFFFFFFDF)
    case.apb_read(dm.ADDR_STATUS, expect=0x120)
    case.apb_write(dm.ADDR_STATUS, 0x20)
    case.apb_read(dm.ADDR_STATUS, expect=0x100)
    case.apb_write(dm.ADDR_CORRECTED, 0xFFFF)
    case.apb_read(dm.ADDR_CORRECTED, expect=0)
    case.apb_read(dm.ADDR_UNCORRECTABLE, expect=2)
    case.apb_write(dm.ADDR_UNCORRECTABLE, 0)
    case.apb_read(dm.ADDR_UNCORRECTABLE, expect=0)

    # ECC_CORRECTED: not set by a clean or an uncorrectable load
    case.word(W(op=dm.OP_LOAD, we=1, rd=9), load=clean(rng.getrandbits(64)))
    case.apb_read(dm.ADDR_STATUS, expect=0x100)
    case.word(W(op=dm.OP_LOAD, we=1, rd=9), load=double)
    case.apb_read(dm.ADDR_STATUS, expect=0x110)
    case.apb_write(dm.ADDR_STATUS, 0x10)
    case.apb_read(dm.ADDR_STATUS, expect=0x100)

    # Set by a wrong check bit, then held with ERROR at 0 in every cycle and over reads
    check_error = clean(rng.getrandbits(64))
    check_error = (check_error[0], check_error[1] ^ 0x40)
    case.word(W(op=dm.OP_LOAD, we=1, rd=9), load=check_error)
    case.nop(200)
    case.apb_read(dm.ADDR_STATUS, expect=0x120)
    case.apb_read(dm.ADDR_STATUS, expect=0x120)
    case.apb_read(dm.ADDR_CORRECTED, expect=1)

    # Beside ECC_UNCORRECTABLE: ERROR follows bit 4 alone, and each bit is cleared on its own
    case.word(W(op=dm.OP_LOAD, we=1, rd=9), load=double)
    case.nop(6)
    case.apb_read(dm.ADDR_STATUS, expect=0x130)
    case.apb_write(dm.ADDR_STATUS, 0x20)
    case.nop(6)
    case.apb_read(dm.ADDR_STATUS, expect=0x110)
    case.apb_write(dm.ADDR_STATUS, 0x10)
    case.nop(6)
    case.apb_read(dm.ADDR_STATUS, expect=0x100)

    # A read and a clear started in the cycle after a corrected load both reach clk after
    # its cycle 1, so the read sees the bit and the clear removes it
    case.word(W(op=dm.OP_LOAD, we=1, rd=10), load=single)
    case.apb_behind(dm.ADDR_STATUS, expect=0x120)
    case.apb_write(dm.ADDR_STATUS, 0x20)
    case.word(W(op=dm.OP_LOAD, we=1, rd=11), load=single)
    case.apb_behind(dm.ADDR_STATUS, data=0x20)
    case.apb_read(dm.ADDR_STATUS, expect=0x100)
    case.apb_read(dm.ADDR_CORRECTED, expect=3)

    # ECC_CORRECTED set by a load swept over the cycles of its clear, with ECC_UNCORRECTABLE
    # set beforehand so that the fall of ERROR shows the clear's edge. The bench sets the phase
    # of pclk for each race. The clear takes effect 3 + floor(f + 40 ns / P) edges after the
    # start cycle's edge, f being the phase as a fraction of the clk period P, so offsets 1 to 10
    # put the event before, in and after the clear's cycle at every phase for any P from 4.5 to
    # 20 ns.
    races = [(phase, offset) for phase in range(0, PCLK_PHASES, 4) for offset in range(1, 11)]
    for phase, offset in races:
        case.word(W(op=dm.OP_LOAD, we=1, rd=12), load=double)
        case.clear_race(W(op=dm.OP_LOAD, we=1, rd=13), single, offset, 0x30, phase)
    case.race_covered()
    case.apb_read(dm.ADDR_CORRECTED, expect=3 + len(races))

    # Two MODE writes in quick succession: the core ends with the later value
    for first, second in ((0, 1), (1, 0), (0, 1)):
        case.settle(0)
        case.directive(DIR_APB_WRITE, case.apb_arguments(dm.ADDR_MODE, first, 0, 1))
        case.model.apb_write(dm.ADDR_MODE, first)
        case.apb_write(dm.ADDR_MODE, second, waits=1)
        case.word(W(op=dm.OP_LOAD, we=1, rd=7), load=single)
        case.nop(11)
        case.word(W(store=1, rs=7))

    # Saturation of both counts
    case.apb_write(dm.ADDR_CORRECTED, 0)
    case.apb_write(dm.ADDR_UNCORRECTABLE, 0)
    for load, address in ((single, dm.ADDR_CORRECTED), (double, dm.ADDR_UNCORRECTABLE)):
        for _ in range(65540):
            case.word(W(op=dm.OP_LOAD, we=1, rd=8), load=load)
        case.apb_read(address, expect=0xFFFF)
    case.apb_write(dm.ADDR_STATUS, 0x1F)
    case.apb_read(dm.ADDR_STATUS, expect=0x120)
    case.apb_write(dm.ADDR_STATUS, 0x3F)
    case.apb_read(dm.ADDR_STATUS, expect=0x100)
    case.end()
    return case


GENERATORS = {
    "workload": gen_workload,
    "arith": gen_arith,
    "forward": gen_forward,
    "noops": gen_noops,
    "memport": gen_memport,
    "link": lambda seed: gen_link(seed, 24),
    "link_rx8": lambda seed: gen_link(seed, 8),
    "link_rx16": lambda seed: gen_link(seed, 16),
    "resets": gen_resets,
    "clear": gen_clear,
    "cond": gen_cond,
    "apb": gen_apb,
}


# The bench's runs; the link cases at other depths are made by tests/rx_depths.sh
RUNS = ["workload", "arith", "forward", "noops", "memport", "link", "resets", "clear", "cond", "apb"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(HERE, "cases"))
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED)
    parser.add_argument("cases", nargs="*", default=RUNS)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    total = 0
    for name in args.cases:
        case = GENERATORS[name](args.seed + list(GENERATORS).index(name))
        text = "\n".join(case.lines()) + "\n"
        with open(os.path.join(args.out, name + ".hex"), "w") as handle:
            handle.write(text)
        total += len(text)
        print("%-10s %6d lines %7d bytes %7d cycles" % (name, text.count("\n"), len(text), case.total_cycles))
    print("total %d bytes" % total)
    return 0


if __name__ == "__main__":
    sys.exit(main())
