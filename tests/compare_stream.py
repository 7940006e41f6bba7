#!/usr/bin/env python3
"""Random stimulus for tests/release_compare.sh: control words, loads, link traffic, APB and resets.

    tests/compare_stream.py OUT_FILE [--words 1000000] [--seed 1] [--resets 24]

Every word that executes goes through the reference model, which stops the run with
ShadowReadError on a read within 11 words of a write. Words that a reset or the register
clear turn into no-ops are not stepped, but the last 11 of them write nothing and are
handed to the model's shadow check too.
"""

import argparse
import os
import random
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import diopside_model as dm  # noqa: E402
from gen_cases import W, clean, pair, rand_any  # noqa: E402

# Record kinds, the first field of every line
RECORD_WORD = 1
RECORD_APB = 2
RECORD_CORE_RESET = 3
RECORD_APB_RESET = 4
RECORD_END = 5

# Control field of a word record, above the check byte in bits 7:0
CONTROL_TX_READY = 1 << 8
CONTROL_RX_OFFER = 1 << 9
CONTROL_HOLD = 1 << 10
CONTROL_KNOWN = 1 << 11
CONTROL_FLAGS_SHIFT = 16
CONTROL_RX_READY_SHIFT = 24

WE_BIT = 1 << 43
WORKING_SET = 64
CORE_ADDRESSES = (dm.ADDR_STATUS, dm.ADDR_CORRECTED, dm.ADDR_UNCORRECTABLE)
PCLK_ADDRESSES = (dm.ADDR_ID, dm.ADDR_MODE)
UNMAPPED_ADDRESSES = (0x14, 0x18, 0x40, 0x80, 0xFC, 0x06, 0x0B)
REGISTER_NAMES = {dm.ADDR_ID: "ID", dm.ADDR_MODE: "MODE", dm.ADDR_STATUS: "STATUS",
                  dm.ADDR_CORRECTED: "CORRECTED", dm.ADDR_UNCORRECTABLE: "UNCORRECTABLE"}
STATUS_EVENTS = {dm.RX_UNDERFLOW: "RX_UNDERFLOW", dm.TX_OVERFLOW: "TX_OVERFLOW",
                 dm.COND_OVERFLOW: "COND_OVERFLOW", dm.COND_UNDERFLOW: "COND_UNDERFLOW",
                 dm.ECC_UNCORRECTABLE: "ECC_UNCORRECTABLE", dm.ECC_CORRECTED: "ECC_CORRECTED"}

# Word mix of each stretch of the stream: weights of the operations, then the chances
# of a store, a send and a condition operation riding on a word
#              none  fma  seed load recv  op6/7 store send cond
PROFILES = {
    "mixed":  (10, 40, 6, 15, 15, 4, 0.15, 0.15, 0.10),
    "arith":  (5, 75, 10, 5, 1, 4, 0.05, 0.05, 0.03),
    "memory": (10, 20, 2, 60, 1, 3, 0.40, 0.02, 0.05),
    "link":   (10, 15, 2, 5, 60, 3, 0.05, 0.60, 0.03),
    "cond":   (10, 40, 5, 10, 5, 5, 0.10, 0.10, 0.50),
    "quiet":  (100, 0, 0, 0, 0, 0, 0.0, 0.0, 0.0),
}
OPERATIONS = ("none", "fma", "seed", "load", "receive", "unused")


class Pattern:
    """A ready or valid line: open runs, random gaps, short and long stalls."""

    def __init__(self, rng):
        self.rng = rng
        self.left = 0
        self.level = 1.0

    def next(self):
        if self.left == 0:
            pick = self.rng.random()
            if pick < 0.45:
                self.level, self.left = 1.0, self.rng.randint(1, 400)
            elif pick < 0.85:
                self.level, self.left = self.rng.choice((0.2, 0.5, 0.8, 0.95)), self.rng.randint(1, 400)
            elif pick < 0.97:
                self.level, self.left = 0.0, self.rng.randint(1, 10)
            else:
                self.level, self.left = 0.0, self.rng.randint(100, 2000)
        self.left -= 1
        return 1 if self.rng.random() < self.level else 0


class Stream:
    def __init__(self, seed, handle):
        self.rng = random.Random(seed)
        self.handle = handle
        self.model = dm.Diopside()
        self.placed = 0
        self.written = {}
        self.recent = []
        self.flags = 0
        self.words = 0
        self.tx_pattern = Pattern(self.rng)
        self.rx_pattern = Pattern(self.rng)
        self.apb_backlog = 0
        self.cond_target = 0
        self.profile = "memory"
        self.profile_left = 0
        self.hold_next = True
        self.counts = {}

    def count(self, name, amount=1):
        self.counts[name] = self.counts.get(name, 0) + amount

    def record(self, kind, *fields):
        fields = fields + (0,) * (4 - len(fields))
        self.handle.write("%x %x %x %x %x\n" % ((kind,) + fields))

    # Shadow-read bookkeeping: the generator avoids violations, the model catches them

    def note_placed(self, bits):
        fields = dm.decode_word(bits)
        if dm.OP_FMA <= fields["op"] <= dm.OP_RECV and fields["we"]:
            self.written[fields["rd"]] = self.placed
            self.recent.append((self.placed, fields["rd"]))
            if len(self.recent) > 16:
                self.recent.pop(0)
        self.placed += 1

    def readable(self, register):
        return self.placed - self.written.get(register, -dm.SHADOW_DISTANCE) >= dm.SHADOW_DISTANCE

    def read_register(self):
        # now and then the register of a write 12 to 14 words back, to use the bypass
        if self.rng.random() < 0.3:
            bypassed = [register for at, register in self.recent
                        if 12 <= self.placed - at <= 14 and self.written[register] == at]
            if bypassed:
                return self.rng.choice(bypassed)
        while True:
            register = self.rng.randrange(256 if self.rng.random() < 0.05 else WORKING_SET)
            if self.readable(register):
                return register

    def destination(self):
        return self.rng.randrange(256 if self.rng.random() < 0.05 else WORKING_SET)

    # Values

    def fp_pair(self):
        if self.rng.random() < 0.1:
            return self.rng.getrandbits(64)
        return pair(rand_any(self.rng), rand_any(self.rng))

    def load_value(self):
        """Data and check byte, most clean, some with one or two flipped bits anywhere in the 72."""
        data, check = clean(self.fp_pair())
        pick = self.rng.random()
        if pick < 0.65:
            flips = []
            self.count("clean loads")
        elif pick < 0.80:
            flips = [self.rng.randrange(64)]
            self.count("single data-bit errors")
        elif pick < 0.87:
            flips = [64 + self.rng.randrange(8)]
            self.count("single check-bit errors")
        elif pick < 0.93:
            flips = self.rng.sample(range(64), 2)
            self.count("double data-bit errors")
        elif pick < 0.97:
            flips = [self.rng.randrange(64), 64 + self.rng.randrange(8)]
            self.count("double data and check-bit errors")
        else:
            flips = [64 + bit for bit in self.rng.sample(range(8), 2)]
            self.count("double check-bit errors")
        for bit in flips:
            if bit < 64:
                data ^= 1 << bit
            else:
                check ^= 1 << (bit - 64)
        return data, check

    # APB

    def apb_access(self):
        pick = self.rng.random()
        if pick < 0.5:
            address = self.rng.choice(CORE_ADDRESSES)
        elif pick < 0.9:
            address = self.rng.choice(PCLK_ADDRESSES)
        else:
            address = self.rng.choice(UNMAPPED_ADDRESSES)
        write = 1 if self.rng.random() < 0.4 else 0
        data = self.rng.getrandbits(32)
        if address == dm.ADDR_STATUS and self.rng.random() < 0.5:
            data = self.rng.getrandbits(6)
        self.count("APB %s %s" % ("writes of" if write else "reads of",
                                  REGISTER_NAMES.get(address, "unmapped addresses")))
        return (write << 40) | (address << 32) | data

    def post_apb(self):
        # about 30 core cycles a transfer; posting stops while the queue is long
        if self.apb_backlog < 600:
            self.record(RECORD_APB, self.apb_access())
            self.apb_backlog += 30

    # Words

    def cond_op(self):
        """Stacks mostly 0 to 3 deep, now and then pushed past 16 entries and popped past empty."""
        depth = len(self.model.stacks[0])
        if self.rng.random() < 0.01:
            self.cond_target = 18 if self.rng.random() < 0.1 else self.rng.choice((0, 0, 1, 2, 3))
        elif depth >= dm.STACK_DEPTH and self.rng.random() < 0.3:
            self.cond_target = self.rng.choice((0, 0, 1, 2, 3))
        if depth < self.cond_target:
            return dm.COND_PUSH
        if depth > self.cond_target:
            return dm.COND_POP
        if depth == 0 and self.rng.random() > 0.05:
            return dm.COND_PUSH
        return self.rng.choice((dm.COND_PUSH, dm.COND_POP, dm.COND_POP, dm.COND_INVERT))

    def make_word(self, weights, store_chance, send_chance, cond_chance):
        rng = self.rng
        operation = rng.choices(OPERATIONS, weights)[0]
        fields = dict(ra=rng.getrandbits(8), rb=rng.getrandbits(8), rc=rng.getrandbits(8),
                      rs=rng.getrandbits(8), rd=self.destination(), we=1 if rng.random() < 0.95 else 0,
                      swap_a=rng.getrandbits(2), swap_b=rng.getrandbits(2), swap_c=rng.getrandbits(2),
                      neg_p=rng.getrandbits(2), neg_c=rng.getrandbits(2), cond_test=rng.getrandbits(3))
        load = None
        rx_granted = self.flags & dm.FLAG_RX_GRANT
        if operation == "receive" and not rx_granted and rng.random() > 0.02:
            operation = "fma"
        if operation == "none":
            return 0, None
        if operation == "fma":
            fields.update(op=dm.OP_FMA, ra=self.read_register(), rb=self.read_register(), rc=self.read_register())
        elif operation == "seed":
            fields.update(op=rng.choice((dm.OP_RCP, dm.OP_RSQ)), ra=self.read_register())
        elif operation == "load":
            fields.update(op=dm.OP_LOAD)
            load = self.load_value()
        elif operation == "receive":
            fields.update(op=dm.OP_RECV)
            self.count("receives" if rx_granted else "receives without a grant")
        else:
            fields.update(op=rng.choice((0, 6, 7)))
        if rng.random() < store_chance:
            fields.update(store=1, rs=self.read_register())
            self.count("stores")
        if rng.random() < send_chance:
            if self.flags & dm.FLAG_TX_GRANT:
                fields.update(send=1, rs=self.read_register())
                self.count("sends")
            elif rng.random() < 0.02:
                fields.update(send=1, rs=self.read_register())
                self.count("sends without a grant")
        if rng.random() < cond_chance:
            # most tests pass, so that most words keep both lanes enabled
            fields.update(cond_op=self.cond_op(), cond_test=rng.choice((0, 0, 0, 0, 0, 7, rng.randrange(8))))
            if fields["cond_op"] == dm.COND_PUSH and fields["op"] not in (dm.OP_FMA, dm.OP_RCP, dm.OP_RSQ):
                fields.update(ra=self.read_register())
        return W(**fields), load

    def step(self, bits, load=None):
        """One executing word on seq_cw, through the model, and its record."""
        rng = self.rng
        hold = self.hold_next
        self.hold_next = False
        tx_ready = 1 if hold else self.tx_pattern.next()
        offer = 0 if hold else self.rx_pattern.next()
        if not self.model.link:
            self.model.push_link([self.fp_pair()])
        if load is None:
            load_data, load_check = rng.getrandbits(64), rng.getrandbits(8)
        else:
            load_data, load_check = load
        rx_data = self.model.link[0] if offer else rng.getrandbits(64)

        out = self.model.step(bits, load_data, load_check, offer, tx_ready)
        self.note_placed(bits)
        self.flags = out.flags
        control = load_check | CONTROL_KNOWN
        control |= (CONTROL_TX_READY if tx_ready else 0) | (CONTROL_RX_OFFER if offer else 0)
        control |= CONTROL_HOLD if hold else 0
        control |= (out.flags & 0x7) << CONTROL_FLAGS_SHIFT
        control |= out.rx_ready << CONTROL_RX_READY_SHIFT
        self.record(RECORD_WORD, bits, load_data, rx_data, control)
        self.words += 1
        self.apb_backlog = max(0, self.apb_backlog - 1)
        # The model's STATUS is read and cleared after every word to count the events
        status = self.model.status
        self.model.apb_write(dm.ADDR_STATUS, dm.STATUS_STICKY)
        for bit, name in STATUS_EVENTS.items():
            if status & bit:
                self.count("events " + name)
        if not (self.model.mask(0) and self.model.mask(1)):
            self.count("words with a lane masked")
        fields = dm.decode_word(bits)
        if not bits:
            self.count("no-op words")
        elif fields["op"] == dm.OP_FMA:
            self.count("FMA words")
        elif fields["op"] in (dm.OP_RCP, dm.OP_RSQ):
            self.count("seed words")
        elif fields["op"] == dm.OP_LOAD:
            self.count("load words")
        if fields["cond_op"]:
            self.count("condition operations")
        if fields["swap_a"] | fields["swap_b"] | fields["swap_c"] | fields["neg_p"] | fields["neg_c"]:
            self.count("words with swaps or negations")

    def junk(self, count):
        """Words in a reset and in the register clear, which execute as no-ops. The last 11 and
        the word that waits for READY write nothing, so that the model can be given them."""
        rng = self.rng
        tail = []
        for index in range(count):
            bits = rng.getrandbits(61)
            if index >= count - (dm.SHADOW_DISTANCE - 1):
                bits &= ~WE_BIT
                tail.append(bits)
            control = rng.getrandbits(8) | (CONTROL_TX_READY if rng.random() < 0.5 else 0)
            self.record(RECORD_WORD, bits, rng.getrandbits(64), rng.getrandbits(64), control)
            self.note_placed(bits)
            self.words += 1
            self.apb_backlog = max(0, self.apb_backlog - 1)
            if rng.random() < 0.05:
                self.post_apb()
        self.count("words in reset or clear", count)
        self.model.core_reset()
        for bits in tail:
            self.model.placed.append(dm.Word(-1, bits, 0, 0))
        self.hold_next = True
        self.flags = 0
        self.profile, self.profile_left = "memory", 100
        first, _ = self.make_word(*self.profile_weights())
        self.step(first & ~WE_BIT)

    def profile_weights(self):
        mix = PROFILES[self.profile]
        return mix[:6], mix[6], mix[7], mix[8]

    # Resets

    def core_reset(self):
        # rst_n falls offset/256 of a period after a rising edge of clk, clear of the drive
        # point at 0.2 and the sample point at 0.85 of the period
        offset = self.rng.choice([n for n in range(8, 249) if not 45 <= n <= 58 and not 210 <= n <= 225])
        hold = self.rng.choice((1, 2, 3, 4, 8, 20, 60))
        # stores and sends on the ports when rst_n falls
        for _ in range(8):
            self.step(*self.make_word(PROFILES["mixed"][:6], 1.0, 1.0, 0.1))
        self.record(RECORD_CORE_RESET, offset, hold, self.apb_access())
        self.count("core resets")
        # READY rises no sooner than hold + 258 cycles after rst_n falls: the hold, the release
        # through two flip-flops, and 256 cycles of clear
        self.junk(self.rng.randint(20, hold + 250))

    def apb_reset(self):
        # presetn falls 5 to 16.5 ns after a rising edge of pclk and rises 1 to 3 ns after one
        fall_ps = self.rng.randint(5000, 16500)
        rise_ps = self.rng.randint(1000, 3000)
        hold = self.rng.randint(3, 12)
        in_flight = 0
        if self.rng.random() < 0.6:
            in_flight = (1 << 56) | (self.rng.randint(0, 3) << 48) | self.apb_access()
        self.record(RECORD_APB_RESET, fall_ps | (rise_ps << 16), hold, in_flight, self.apb_access())
        self.count("APB resets")
        self.model.apb_reset()

    # The whole stream

    def run(self, total, resets):
        rng = self.rng
        self.junk(40)
        slot = total // (2 * resets + 1)
        kinds = ["core"] * resets + ["apb"] * resets
        rng.shuffle(kinds)
        events = {(index + 1) * slot + rng.randint(-slot // 4, slot // 4): kind for index, kind in enumerate(kinds)}
        apb_rate = 0.02
        while self.words < total:
            due = [at for at in events if at <= self.words]
            if due and events.pop(due[0]) == "core":
                self.core_reset()
                continue
            if due:
                self.apb_reset()
            if self.profile_left <= 0:
                self.profile = rng.choices(list(PROFILES), (30, 20, 15, 15, 15, 5))[0]
                self.profile_left = rng.randint(300, 5000)
                apb_rate = rng.choice((0.0, 0.01, 0.02, 0.05))
            if rng.random() < apb_rate:
                self.post_apb()
            if self.profile == "quiet" or (rng.random() < 0.004):
                burst = rng.randint(1, 2000 if rng.random() < 0.02 else 60)
                self.count("no-op bursts")
                for _ in range(burst):
                    self.step(0)
                self.profile_left -= burst
                continue
            bits, load = self.make_word(*self.profile_weights())
            self.step(bits, load)
            self.profile_left -= 1
        for _ in range(64):
            self.step(0)
        self.record(RECORD_END)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("out")
    parser.add_argument("--words", type=int, default=1000000, help="word records, one core cycle each at least")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--resets", type=int, default=24, help="resets of each domain alone")
    args = parser.parse_args()

    start = time.time()
    partial = args.out + ".partial"
    with open(partial, "w") as handle:
        handle.write("// Generated by tests/compare_stream.py --words %d --seed %d --resets %d\n"
                     % (args.words, args.seed, args.resets))
        stream = Stream(args.seed, handle)
        try:
            stream.run(args.words, args.resets)
        except dm.ShadowReadError as error:
            print("compare_stream: FAIL (the model stopped on a shadow read: %s)" % error)
            return 1
    os.replace(partial, args.out)
    print("compare_stream: %d word records in %.0f s to %s" % (stream.words, time.time() - start, args.out))
    for name in sorted(stream.counts):
        print("  %-36s %d" % (name, stream.counts[name]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
