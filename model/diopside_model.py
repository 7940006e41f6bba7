#!/usr/bin/env python3
"""Reference model of Diopside at its ports, bit-exact and cycle by cycle."""

import argparse
import math
import sys
from collections import deque
from fractions import Fraction

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

OP_NONE = 0
OP_FMA = 1
OP_RCP = 2
OP_RSQ = 3
OP_LOAD = 4
OP_RECV = 5

COND_NONE = 0
COND_PUSH = 1
COND_POP = 2
COND_INVERT = 3

RX_UNDERFLOW = 1 << 0
TX_OVERFLOW = 1 << 1
COND_OVERFLOW = 1 << 2
COND_UNDERFLOW = 1 << 3
ECC_UNCORRECTABLE = 1 << 4
ECC_CORRECTED = 1 << 5

# ERROR is the OR of bits 4:0 alone, and a write clears any of bits 5:0
STATUS_ERRORS = 0x1F
STATUS_STICKY = 0x3F

ADDR_ID = 0x00
ADDR_MODE = 0x04
ADDR_STATUS = 0x08
ADDR_CORRECTED = 0x0C
ADDR_UNCORRECTABLE = 0x10
ID_VALUE = 0x44500003

FLAG_READY = 1 << 0
FLAG_RX_GRANT = 1 << 1
FLAG_TX_GRANT = 1 << 2
FLAG_ACTIVE = 3 << 3
FLAG_TEST = 3 << 5
FLAG_ERROR = 1 << 7

STACK_DEPTH = 16
SEND_QUEUE_DEPTH = 8
SHADOW_DISTANCE = 12


class ShadowReadError(Exception):
    pass


# Single precision fields

def fp_sign(x):
    return (x >> 31) & 1


def fp_exponent(x):
    return (x >> 23) & 0xFF


def fp_fraction(x):
    return x & 0x7FFFFF


def fp_pack(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def fp_infinity(sign):
    return fp_pack(sign, 0xFF, 0)


def fp_zero(sign):
    return fp_pack(sign, 0, 0)


def is_zero_class(x):
    return fp_exponent(x) == 0


def is_inf_class(x):
    return fp_exponent(x) == 0xFF


def fp_value(x):
    """Exact value of a normal operand as a Fraction (zero for class zero)."""
    if is_zero_class(x):
        return Fraction(0)
    if is_inf_class(x):
        raise ValueError("INF class has no finite value")
    magnitude = Fraction((1 << 23) | fp_fraction(x)) * Fraction(2) ** (fp_exponent(x) - 150)
    return -magnitude if fp_sign(x) else magnitude


def float_bits(value):
    """Nearest single of a Python float, flushed and saturated like the FMA."""
    if value == 0:
        return fp_zero(1 if math.copysign(1.0, value) < 0 else 0)
    return round_to_single(Fraction(value))


def round_to_single(value):
    """Round a nonzero Fraction once to 24 bits, then apply the range rules."""
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    numerator = magnitude.numerator
    denominator = magnitude.denominator
    exponent = numerator.bit_length() - denominator.bit_length()
    if Fraction(numerator, denominator) < Fraction(2) ** exponent:
        exponent -= 1
    # magnitude lies in [2^exponent, 2^(exponent+1))
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    integer = scaled.numerator // scaled.denominator
    remainder = scaled - integer
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and integer & 1):
        integer += 1
    if integer == 1 << 24:
        integer = 1 << 23
        exponent += 1
    return pack_rounded(sign, integer, exponent)


def pack_rounded(sign, significand, exponent):
    """significand in [2^23, 2^24) times 2^(exponent - 23)."""
    if exponent >= 128:
        return fp_infinity(sign)
    if exponent < -126:
        return fp_zero(sign)
    return fp_pack(sign, exponent + 127, significand - (1 << 23))


def fma(a, b, c, neg_p=0, neg_c=0):
    """(-1)^neg_p * a * b + (-1)^neg_c * c with one rounding."""
    product_sign = fp_sign(a) ^ fp_sign(b) ^ (neg_p & 1)
    addend_sign = fp_sign(c) ^ (neg_c & 1)
    if is_inf_class(a) or is_inf_class(b):
        return fp_infinity(product_sign)
    if is_inf_class(c):
        return fp_infinity(addend_sign)

    # Both terms as integers in units of 2^-300
    product = 0
    if not (is_zero_class(a) or is_zero_class(b)):
        mantissa_a = (1 << 23) | fp_fraction(a)
        mantissa_b = (1 << 23) | fp_fraction(b)
        product = (mantissa_a * mantissa_b) << (fp_exponent(a) + fp_exponent(b))
    addend = 0
    if not is_zero_class(c):
        addend = ((1 << 23) | fp_fraction(c)) << (fp_exponent(c) + 150)
    total = (-product if product_sign else product) + (-addend if addend_sign else addend)

    if total == 0:
        both_negative_zero = product == 0 and addend == 0 and product_sign and addend_sign
        return fp_zero(1 if both_negative_zero else 0)

    sign = 1 if total < 0 else 0
    magnitude = -total if sign else total
    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
        if significand == 1 << 24:
            significand = 1 << 23
            shift += 1
    else:
        shift = length - 24
        significand = magnitude << (24 - length)
    # value = significand * 2^(shift - 300), leading bit at 2^(shift - 300 + 23)
    return pack_rounded(sign, significand, shift - 300 + 23)


# Seed tables

def round_half_up(value):
    """Round a nonnegative Fraction to the nearest integer, refusing ties."""
    doubled = 2 * value
    if doubled.denominator == 1 and doubled.numerator % 2 == 1:
        raise ValueError("table entry is an exact tie")
    return math.floor(value + Fraction(1, 2))


def reciprocal_table():
    table = []
    for index in range(128):
        x = 1 + Fraction(2 * index + 1, 256)
        table.append(round_half_up(256 * (2 / x - 1)))
    return table


def inverse_root_table():
    table = []
    for index in range(128):
        j = index & 63
        if index >> 6:
            x = 2 + Fraction(2 * j + 1, 64)
        else:
            x = 1 + Fraction(2 * j + 1, 128)
        # round(512 / sqrt(x)) from floor(2 * 512 / sqrt(x)) = isqrt(4 * 512^2 / x)
        square = Fraction(4 * 512 * 512) / x
        twice = math.isqrt(square.numerator // square.denominator)
        if Fraction(twice * twice) == square:
            raise ValueError("table entry is an exact tie")
        nearest = (twice + 1) // 2
        table.append(min(255, nearest - 256))
    return table


R_TABLE = reciprocal_table()
Q_TABLE = inverse_root_table()


def reciprocal_seed(a):
    sign = fp_sign(a)
    exponent = fp_exponent(a)
    fraction = fp_fraction(a)
    if exponent == 0:
        return fp_infinity(sign)
    if exponent == 255:
        return fp_zero(sign)
    if 253 - exponent < 1:
        return fp_zero(sign)
    return fp_pack(sign, 253 - exponent, R_TABLE[fraction >> 16] << 15)


def inverse_root_seed(a):
    sign = fp_sign(a)
    exponent = fp_exponent(a)
    fraction = fp_fraction(a)
    if exponent == 0:
        return fp_infinity(sign)
    if sign:
        return fp_infinity(1)
    if exponent == 255:
        return fp_zero(0)
    index = ((1 if exponent % 2 == 0 else 0) << 6) | (fraction >> 17)
    return fp_pack(0, 126 - (exponent - 127) // 2, Q_TABLE[index] << 15)


# (72,64) Hsiao code

def _columns():
    weight3 = [v for v in range(256) if bin(v).count("1") == 3]
    weight5 = [v for v in range(256) if bin(v).count("1") == 5]
    return weight3 + weight5[:8]


H_COLUMNS = _columns()
H_INDEX = {column: bit for bit, column in enumerate(H_COLUMNS)}


def ecc_check(data):
    check = 0
    for bit in range(64):
        if (data >> bit) & 1:
            check ^= H_COLUMNS[bit]
    return check


ECC_KIND_NONE = "none"
ECC_KIND_CORRECTED = "corrected"
ECC_KIND_UNCORRECTABLE = "uncorrectable"


def ecc_decode(data, check, correct=True):
    """Returns the data used by a load and the kind of event."""
    syndrome = ecc_check(data) ^ check
    if syndrome == 0:
        return data, ECC_KIND_NONE
    if syndrome in H_INDEX:
        if correct:
            data ^= 1 << H_INDEX[syndrome]
        return data, ECC_KIND_CORRECTED
    if bin(syndrome).count("1") == 1:
        return data, ECC_KIND_CORRECTED
    return data, ECC_KIND_UNCORRECTABLE


# Control word

FIELDS = {
    "ra": (0, 8),
    "rb": (8, 8),
    "rc": (16, 8),
    "rs": (24, 8),
    "rd": (32, 8),
    "op": (40, 3),
    "we": (43, 1),
    "swap_a": (44, 2),
    "swap_b": (46, 2),
    "swap_c": (48, 2),
    "neg_p": (50, 2),
    "neg_c": (52, 2),
    "store": (54, 1),
    "send": (55, 1),
    "cond_op": (56, 2),
    "cond_test": (58, 3),
}


def encode_word(**fields):
    word = 0
    for name, value in fields.items():
        position, width = FIELDS[name]
        if value >> width:
            raise ValueError("%s = %d does not fit" % (name, value))
        word |= value << position
    return word


def decode_word(word):
    fields = {}
    for name, (position, width) in FIELDS.items():
        fields[name] = (word >> position) & ((1 << width) - 1)
    return fields


def cond_test(test, value):
    negative = fp_sign(value) == 1
    zero = is_zero_class(value)
    if test == 0:
        return True
    if test == 1:
        return negative and not zero
    if test == 2:
        return zero
    if test == 3:
        return zero or negative
    if test == 4:
        return not zero and not negative
    if test == 5:
        return not zero
    if test == 6:
        return zero or not negative
    return False


class Word:
    """One word on seq_cw and what it picks up on its way down the pipe."""

    def __init__(self, cycle, bits, load_data, load_check):
        self.cycle = cycle
        self.bits = bits
        self.fields = decode_word(bits)
        self.load_data = load_data
        self.load_check = load_check
        self.value = None
        self.loaded = 0
        self.received = 0
        self.write_lanes = (False, False)
        self.strobe = 0
        self.store_data = None
        self.send_data = None

    def writes_register(self):
        f = self.fields
        if OP_FMA <= f["op"] <= OP_RECV and f["we"]:
            return f["rd"]
        return None

    def read_registers(self):
        f = self.fields
        reads = set()
        if OP_FMA <= f["op"] <= OP_RSQ or f["cond_op"] == COND_PUSH:
            reads.add(f["ra"])
        if f["op"] == OP_FMA:
            reads.add(f["rb"])
            reads.add(f["rc"])
        if f["store"] or f["send"]:
            reads.add(f["rs"])
        return reads


class CycleResult:
    """Port values seen in one cycle, plus what the generator needs."""

    def __init__(self):
        self.flags = 0
        self.flags_known = 0xFF
        self.rx_ready = 0
        self.rx_valid = 0
        self.rx_data = 0
        self.tx_valid = 0
        self.tx_data = 0
        self.tx_fire = False
        self.store = None
        self.events = []


class Diopside:
    def __init__(self, rx_depth=24, shadow_allowed_from=SHADOW_DISTANCE):
        if not 8 <= rx_depth <= 24:
            raise ValueError("RX_DEPTH out of range")
        self.rx_depth = rx_depth
        self.shadow_allowed_from = shadow_allowed_from
        self.mode_pclk = 1
        self.mode_core = 1
        self.link = deque()
        self.link_holding = False
        self.core_reset()

    # Resets

    def core_reset(self):
        """State after rst_n and the register clear, in the first READY cycle."""
        self.cycle = 0
        self.regs = [[0] * 256, [0] * 256]
        self.stacks = [[], []]
        self.pipe = deque([None] * 16, maxlen=16)
        self.placed = deque(maxlen=SHADOW_DISTANCE - 1)
        self.status = 0
        self.status_history = deque([0, 0], maxlen=2)
        self.corrected = 0
        self.uncorrectable = 0
        self.rx_buffer = deque()
        self.rx_input = None
        self.rx_ready = 1
        self.rx_grant = [0, 0]
        self.tx_queue = deque()
        self.tx_register = None
        self.tx_grant = [1, 1]
        self.active = [1, 1]
        self.test = [0, 0]
        self.test_known = True
        self.error_flag = 0
        self.flush_link()

    def apb_reset(self):
        self.mode_pclk = 1
        self.mode_core = 1

    # Torus link source, mirrored by the testbench

    def push_link(self, words):
        self.link.extend(words)

    def flush_link(self):
        self.link.clear()
        self.link_holding = False

    # APB, with the core idle

    def apb_read(self, address):
        if address == ADDR_ID:
            return ID_VALUE, False
        if address == ADDR_MODE:
            return self.mode_pclk, False
        if address == ADDR_STATUS:
            return self.status | (1 << 8), False
        if address == ADDR_CORRECTED:
            return self.corrected, False
        if address == ADDR_UNCORRECTABLE:
            return self.uncorrectable, False
        return 0, True

    def apb_write(self, address, data):
        if address == ADDR_ID:
            return False
        if address == ADDR_MODE:
            self.mode_pclk = data & 1
            self.mode_core = data & 1
            return False
        if address == ADDR_STATUS:
            self.status &= ~(data & STATUS_STICKY)
            self.status_history = deque([self.status, self.status], maxlen=2)
            self.error_flag = 1 if self.status & STATUS_ERRORS else 0
            return False
        if address == ADDR_CORRECTED:
            self.corrected = 0
            return False
        if address == ADDR_UNCORRECTABLE:
            self.uncorrectable = 0
            return False
        return True

    # Helpers

    def mask(self, lane):
        return 1 if all(self.stacks[lane]) else 0

    def flags(self):
        value = FLAG_READY
        value |= self.rx_grant[1] << 1
        value |= self.tx_grant[1] << 2
        value |= self.active[0] << 3
        value |= self.active[1] << 4
        value |= self.test[0] << 5
        value |= self.test[1] << 6
        value |= self.error_flag << 7
        return value

    def check_shadow(self, word):
        reads = word.read_registers()
        for distance, earlier in enumerate(reversed(self.placed), start=1):
            register = earlier.writes_register()
            if register is not None and register in reads and distance < self.shadow_allowed_from:
                raise ShadowReadError(
                    "cycle %d reads r%d written %d words before" % (word.cycle, register, distance))

    def link_outputs(self, pattern):
        if self.link_holding:
            return 1, self.link[0]
        if pattern and self.link:
            return 1, self.link[0]
        return 0, 0

    # One clock cycle

    def step(self, bits=0, load_data=0, load_check=0, rx_pattern=0, tx_ready=1):
        out = CycleResult()

        # Registered outputs of this cycle
        out.flags = self.flags()
        if not self.test_known:
            out.flags_known &= ~FLAG_TEST
        out.rx_ready = self.rx_ready
        out.tx_valid = 1 if self.tx_register is not None else 0
        out.tx_data = self.tx_register if self.tx_register is not None else 0
        out.tx_fire = bool(out.tx_valid and tx_ready)
        out.rx_valid, out.rx_data = self.link_outputs(rx_pattern)

        # Cycle 0: the word is taken
        word = Word(self.cycle, bits, load_data, load_check)
        self.check_shadow(word)
        self.placed.append(word)
        self.pipe.appendleft(word)

        # Cycle 5: store on the port
        storing = self.pipe[5]
        if storing is not None and storing.fields["store"]:
            data = storing.store_data
            out.store = (storing.strobe, data, ecc_check(data))
            out.events.append(("store", storing.cycle, storing.strobe, data, ecc_check(data)))

        # Registers are kept architectural. Applying the cycle-15 write before the
        # cycle-3 operand stage gives every read the writes of the words 12 or more
        # before, which is what the bypass delivers, shadow reads included.
        writing = self.pipe[15]
        if writing is not None and writing.value is not None:
            for lane in range(2):
                if writing.write_lanes[lane]:
                    self.regs[lane][writing.fields["rd"]] = writing.value[lane]

        status_events = 0

        # Cycle 1: receive pop and load check
        head = self.pipe[1]
        if head is not None and head.fields["op"] == OP_RECV:
            if self.rx_buffer:
                head.received = self.rx_buffer.popleft()
            else:
                head.received = 0
                status_events |= RX_UNDERFLOW
                out.events.append(("rx_underflow", head.cycle))
        if head is not None and head.fields["op"] == OP_LOAD:
            data, kind = ecc_decode(head.load_data, head.load_check, self.mode_core == 1)
            head.loaded = data
            if kind == ECC_KIND_CORRECTED:
                self.corrected = min(0xFFFF, self.corrected + 1)
                status_events |= ECC_CORRECTED
            elif kind == ECC_KIND_UNCORRECTABLE:
                self.uncorrectable = min(0xFFFF, self.uncorrectable + 1)
                status_events |= ECC_UNCORRECTABLE

        # Cycle 3: operand stage
        operand = self.pipe[3]
        if operand is not None:
            status_events |= self.operand_stage(operand)

        # Cycle 4: the send queue
        sending = self.pipe[4]
        queue_full = len(self.tx_queue) >= SEND_QUEUE_DEPTH
        enqueue = None
        if sending is not None and sending.fields["send"]:
            if queue_full:
                status_events |= TX_OVERFLOW
                out.events.append(("drop", sending.cycle))
            else:
                enqueue = sending.send_data
                out.events.append(("send", sending.cycle, sending.send_data))

        # Clock edge: send register and queue
        if self.tx_register is None or tx_ready:
            self.tx_register = self.tx_queue.popleft() if self.tx_queue else None
        if enqueue is not None:
            self.tx_queue.append(enqueue)

        # Clock edge: receive path
        taken = bool(out.rx_valid and out.rx_ready)
        if taken:
            taken_word = self.link.popleft()
            self.link_holding = False
        else:
            taken_word = None
            self.link_holding = bool(out.rx_valid)
        if self.rx_input is not None:
            self.rx_buffer.append(self.rx_input)
        self.rx_input = taken_word
        held = len(self.rx_buffer) + (1 if self.rx_input is not None else 0)
        self.rx_ready = 1 if held <= self.rx_depth - 1 else 0
        if len(self.rx_buffer) > self.rx_depth:
            raise AssertionError("receive buffer overrun")

        # Clock edge: grants
        rx_next = 1 if len(self.rx_buffer) - self.rx_grant[1] - self.rx_grant[0] >= 1 else 0
        self.rx_grant = [self.rx_grant[1], rx_next]
        # send words in cycles 2 to 4 after the edge
        in_flight = sum(1 for k in range(1, 4)
                        if self.pipe[k] is not None and self.pipe[k].fields["send"])
        tx_next = SEND_QUEUE_DEPTH - len(self.tx_queue) - in_flight - self.tx_grant[1] - self.tx_grant[0]
        self.tx_grant = [self.tx_grant[1], 1 if tx_next >= 1 else 0]

        # Clock edge: status and ERROR, two cycles after the event
        self.error_flag = 1 if self.status_history[-1] & STATUS_ERRORS else 0
        self.status |= status_events
        self.status_history.append(self.status)
        self.active = [self.mask(0), self.mask(1)]

        self.cycle += 1
        return out

    def operand_stage(self, word):
        f = word.fields
        events = 0
        read_a = []
        values = []
        strobe = 0
        for lane in range(2):
            source_a = lane ^ ((f["swap_a"] >> lane) & 1)
            source_b = lane ^ ((f["swap_b"] >> lane) & 1)
            source_c = lane ^ ((f["swap_c"] >> lane) & 1)
            a = self.regs[source_a][f["ra"]]
            b = self.regs[source_b][f["rb"]]
            c = self.regs[source_c][f["rc"]]
            read_a.append(a)
            neg_p = (f["neg_p"] >> lane) & 1
            neg_c = (f["neg_c"] >> lane) & 1
            op = f["op"]
            if op == OP_FMA:
                values.append(fma(a, b, c, neg_p, neg_c))
            elif op == OP_RCP:
                values.append(reciprocal_seed(a))
            elif op == OP_RSQ:
                values.append(inverse_root_seed(a))
            elif op == OP_LOAD:
                values.append((word.loaded >> (32 * lane)) & MASK32)
            elif op == OP_RECV:
                values.append((word.received >> (32 * lane)) & MASK32)
            else:
                values.append(None)
            strobe |= self.mask(lane) << lane

        executes = OP_FMA <= f["op"] <= OP_RECV
        if executes:
            word.value = values
            word.write_lanes = (bool(f["we"] and strobe & 1), bool(f["we"] and strobe & 2))
        word.strobe = strobe
        stored = (self.regs[1][f["rs"]] << 32) | self.regs[0][f["rs"]]
        word.store_data = stored
        word.send_data = stored

        # Condition operation, after the word's own mask was taken
        if f["cond_op"] == COND_PUSH:
            results = [1 if cond_test(f["cond_test"], read_a[lane]) else 0 for lane in range(2)]
            if len(self.stacks[0]) >= STACK_DEPTH:
                events |= COND_OVERFLOW
                self.test_known = False
            else:
                for lane in range(2):
                    self.stacks[lane].append(results[lane])
                self.test = results
                self.test_known = True
        elif f["cond_op"] in (COND_POP, COND_INVERT):
            if not self.stacks[0]:
                events |= COND_UNDERFLOW
            else:
                for lane in range(2):
                    if f["cond_op"] == COND_POP:
                        self.stacks[lane].pop()
                    else:
                        self.stacks[lane][-1] ^= 1
        return events

    def idle(self, cycles):
        """No-op cycles with a quiet link and tor_tx_ready at 1."""
        results = []
        for _ in range(cycles):
            results.append(self.step())
        return results

    def is_quiet(self):
        return (all(w is None or (w.fields["op"] == 0 and not w.fields["store"]
                                  and not w.fields["send"] and w.fields["cond_op"] == 0)
                    for w in self.pipe)
                and not self.rx_buffer and self.rx_input is None and not self.link_holding
                and not self.tx_queue and self.tx_register is None
                and self.rx_grant == [0, 0] and self.tx_grant == [1, 1]
                and self.rx_ready == 1)


# Command line

def _parse(text):
    return int(text, 0)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Diopside reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    p = commands.add_parser("fma", help="a*b + c with neg_p and neg_c, hex words")
    p.add_argument("a", type=_parse)
    p.add_argument("b", type=_parse)
    p.add_argument("c", type=_parse)
    p.add_argument("--neg-p", type=int, default=0)
    p.add_argument("--neg-c", type=int, default=0)
    p = commands.add_parser("rcp", help="reciprocal seed")
    p.add_argument("a", type=_parse)
    p = commands.add_parser("rsq", help="inverse-root seed")
    p.add_argument("a", type=_parse)
    p = commands.add_parser("ecc", help="check byte of a 64-bit word")
    p.add_argument("data", type=_parse)
    commands.add_parser("tables", help="print both seed tables")
    args = parser.parse_args(argv)

    if args.command == "fma":
        print("%08x" % fma(args.a, args.b, args.c, args.neg_p, args.neg_c))
    elif args.command == "rcp":
        print("%08x" % reciprocal_seed(args.a))
    elif args.command == "rsq":
        print("%08x" % inverse_root_seed(args.a))
    elif args.command == "ecc":
        print("%02x" % ecc_check(args.data))
    elif args.command == "tables":
        print("R " + " ".join("%02x" % v for v in R_TABLE))
        print("Q " + " ".join("%02x" % v for v in Q_TABLE))
    return 0


if __name__ == "__main__":
    sys.exit(main())
