"""Test programs of the testbench runs. `python3 -m model.cases` rewrites tests/cases."""

import argparse
import os
import random
import struct
import sys

from . import fp32
from .cluster import THREADS, WARPS
from .isa import NOP
from .program import (HIGH, INDEX, INPUT_AREA, ONE, OUTPUT_AREA, SUPPORT_REGISTERS, ZERO, Program)

# Blocks of the normalization sweep, below the input area so that the random mixes keep theirs
SWEEP_AREA = 0x100

COMMAND = "python3 -m model.cases"

# Four-tile MMA limit of the interface specification, in cycles
MMA_CYCLES_LIMIT = 272

# Steps on one tile back to back take 5 cycles each, and the four-tile limit leaves 272 - 64 * 4 = 16
# cycles for filling and draining the pipeline, so a 16-step tile finishes within 16 * 5 + 16 cycles.
ONE_TILE_LIMIT = 16 * 5 + 16

# A collector's read is granted within 100 cycles of its request. From the take to the request
# and from the grant to the busy bit falling, an FMA adds its 8-cycle write latency and a few
# cycles of decode, which we bound by 7.
BANK_WAIT_LIMIT = 100 + 8 + 7

# The accumulate form runs at one FMA every 2 cycles: 32 of them in steady state, once the
# collectors are full, with one cycle of phase at each end of the window.
ACCUMULATE_WINDOW = 32
ACCUMULATE_LIMIT = 2 * ACCUMULATE_WINDOW + 2


def bits_of(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def plain_value(rng):
    """A value of ordinary size, as a shader would compute with."""
    return bits_of(rng.uniform(-4.0, 4.0))


def edge_value(rng):
    """A value from the corners of the format, or an ordinary one."""
    kind = rng.randrange(16)
    sign = rng.randrange(2) << 31
    if kind == 0:
        return sign
    if kind == 1:
        return sign | rng.randrange(1, 1 << 23)
    if kind == 2:
        return sign | 0x7F800000
    if kind == 3:
        return rng.choice([0x7FC00000, 0x7F800001, 0xFFC00000, 0x7FFFFFFF, 0xFF812345])
    if kind == 4:
        return sign | (rng.randrange(230, 255) << 23) | rng.randrange(1 << 23)
    if kind == 5:
        return sign | (rng.randrange(1, 20) << 23) | rng.randrange(1 << 23)
    if kind == 6:
        return sign | (127 << 23) | rng.choice([0, 1, 0x7FFFFF, rng.randrange(1 << 23)])
    return bits_of(rng.uniform(-8.0, 8.0))


def operand_value(rng):
    """A multiplicand for the arithmetic sweep: any exponent, and mantissas with long runs."""
    sign = rng.randrange(2) << 31
    kind = rng.randrange(8)
    if kind == 0:
        return sign | rng.randrange(1, 1 << 23)
    if kind == 1:
        return sign | (127 + rng.randrange(-2, 3)) << 23 | rng.choice([0, 1, 0x7FFFFF, 0x400000])
    mantissa = rng.choice([0, 0x7FFFFF, 1 << rng.randrange(23), (1 << rng.randrange(24)) - 1,
                           rng.randrange(1 << 23), rng.randrange(1 << 23)])
    return sign | rng.randrange(1, 255) << 23 | mantissa


def addend_value(rng, product):
    """An addend placed against the product: cancelling it, shifted from it, or tiny."""
    negated = product ^ 0x80000000
    exponent = (product >> 23) & 0xFF
    kind = rng.randrange(11)
    if kind in (0, 7):
        return (negated + rng.randrange(-3, 4)) & 0xFFFFFFFF
    if kind == 1:
        return negated
    if kind in (2, 8):
        return negated ^ rng.getrandbits(rng.randrange(1, 24))
    if kind in (3, 4, 9, 10) and 0 < exponent < 255:
        shifted = min(254, max(1, exponent + rng.randrange(-60, 61)))
        sign = rng.randrange(2) << 31 if kind in (3, 9) else negated & 0x80000000
        return sign | shifted << 23 | (product & 0x7FFFFF if rng.random() < 0.5 else rng.randrange(1 << 23))
    if kind == 5:
        return rng.choice([0, 0x80000000, 1, 0x80000001, rng.randrange(1 << 23) | (rng.randrange(2) << 31)])
    return edge_value(rng)


def block(rng, maker=plain_value):
    return [maker(rng) for _ in range(THREADS)]


class Areas:
    """Hands out 16-word input blocks."""

    def __init__(self, start=INPUT_AREA, end=OUTPUT_AREA):
        self.next = start
        self.end = end

    def room(self):
        return self.next + THREADS <= self.end

    def take(self):
        address = self.next
        self.next += THREADS
        if self.next > self.end:
            raise ValueError("input area full")
        return address


def pattern_registers(first_bank, count, skip=()):
    """Registers r8 and up whose bank in mode 0 with a base that is a multiple of 4 is first_bank."""
    registers = []
    register = SUPPORT_REGISTERS + first_bank
    while len(registers) < count:
        if register not in skip:
            registers.append(register)
        register += 4
    return registers


# Run 1: throughput and power workload

def workload():
    rng = random.Random(101)
    program = Program("workload", COMMAND)
    areas = Areas()
    program.figure("stalls", 1, "fma_issue_stalls", 0)
    program.figure("timer", 1, "mma_cycles", MMA_CYCLES_LIMIT)

    # Every warp: support registers and two sets of sources in banks 0, 1 and 2
    sources = [[8, 9, 10], [12, 13, 14]]
    destinations = [27 + 4 * k for k in range(10)]
    for warp in range(WARPS):
        program.setup_warp(warp, first_take=1 if warp == 0 else 0, segment_start=1 if warp == 0 else 0)
    for warp in range(WARPS):
        for group in sources:
            for register in group:
                program.load_block(warp, register, block(rng), areas.take())

    # Conflict-free stream: sources in banks 0, 1, 2 and the destination in bank 3
    for n in range(256):
        warp = n % WARPS
        a, b, c = (rng.choice(sources)[k] for k in range(3))
        destination = destinations[(n // WARPS) % len(destinations)]
        program.fma(warp, destination, a, b, c, stall_counter=1, wait_idle=1 if n == 0 else 0)

    # Results out while the rows of the matrix come in
    mma_warp = 0
    rows = list(range(64, 128))
    row_loads = []
    for register in rows:
        values = block(rng)
        address = areas.take()
        program.poke_block(address, values)
        row_loads.append((register, address))
    for warp in range(WARPS):
        for n, register in enumerate(destinations):
            program.dump(warp, [register], wait=n == 0 and warp != 0)
            if row_loads and (warp > 0 or n >= 4):
                register, address = row_loads.pop(0)
                program.ld(mma_warp, register, program.reg(mma_warp, INDEX), address)
    for register, address in row_loads:
        program.ld(mma_warp, register, program.reg(mma_warp, INDEX), address)

    # Four 8 x 8 tiles over k = 16, tile-interleaved, rows spread over the four banks
    for step in range(64):
        tile = step % 4
        k = step // 4
        program.mma_step(mma_warp, tile, 64 + 4 * k + tile, clear=1 if step < 4 else 0,
                         wait_idle=1 if step == 0 else 0, timer=1 if step == 0 else 0,
                         timer_start=1 if step == 0 else 0)
    results = 8
    for tile in range(4):
        program.mma_read(mma_warp, tile, results + 4 * tile,
                         timer=1 if tile == 3 else 0, timer_stop_idle=1 if tile == 3 else 0)
    program.dump(mma_warp, range(results, results + 16))
    program.finish()
    return program


# Runs 2 and 3: random mixes

class RandomMix:
    def __init__(self, seed, length):
        self.seed = seed
        self.rng = random.Random(seed)
        self.program = Program("random_%d" % seed, COMMAND, seed)
        self.length = length
        self.scratch = [OUTPUT_AREA - 64 * THREADS + THREADS * k for k in range(64)]
        self.areas = Areas(end=self.scratch[0])
        self.active = sorted(self.rng.sample(range(WARPS), 6))
        self.used_blocks = []
        self.working = {}

    def mask(self):
        return self.rng.choice([0xFFFF, 0xFFFF, 0x0FFF, 0x7FFF, 0x0000, self.rng.randrange(1 << 16)])

    def known_registers(self, warp):
        return [r for r in self.working[warp] if self.program.model.known(warp, r)]

    def fresh_working_set(self, warp):
        support = set(self.program.support_registers(warp))
        candidates = [r for r in range(128) if r not in support]
        self.working[warp] = sorted(self.rng.sample(candidates, 20))

    def load_working_set(self, warp, only_unknown=False):
        for register in self.working[warp]:
            if only_unknown and self.program.model.known(warp, register):
                continue
            if self.areas.room():
                maker = edge_value if self.rng.random() < 0.5 else plain_value
                address = self.areas.take()
                self.program.poke_block(address, block(self.rng, maker))
                self.used_blocks.append(address)
            else:
                address = self.rng.choice(self.used_blocks)
            self.program.ld(warp, register, self.program.reg(warp, INDEX), address)

    def destination(self, warp):
        register = self.rng.choice(self.working[warp])
        return register

    def fma(self, warp):
        known = self.known_registers(warp)
        if len(known) < 3:
            return
        a, b, c = (self.rng.choice(known) for _ in range(3))
        destination = self.destination(warp)
        mask = self.mask()
        if not self.program.model.known(warp, destination):
            mask = 0xFFFF
        self.program.fma(warp, destination, a, b, c, mask=mask)

    def cancellation(self, warp):
        """An FMA whose addend nearly cancels the product, so that the result loses many leading bits."""
        known = self.known_registers(warp)
        if len(known) < 2 or not self.areas.room():
            return
        a, b = self.rng.choice(known), self.rng.choice(known)
        a_values = self.program.model.read(warp, a)
        b_values = self.program.model.read(warp, b)
        addends = []
        for t in range(THREADS):
            product = fp32.fma(a_values[t], b_values[t], fp32.NEGATIVE_ZERO)
            if self.rng.random() < 0.5:
                addend = (product ^ 0x80000000) + self.rng.randrange(-40, 41)
            else:
                addend = (product ^ 0x80000000) ^ self.rng.getrandbits(self.rng.randrange(1, 23))
            addends.append(addend & 0xFFFFFFFF)
        c = self.destination(warp)
        self.program.load_block(warp, c, addends, self.areas.take())
        self.program.fma(warp, self.destination(warp), a, b, c)

    def burst(self, warp):
        """Steps, reads and FMAs of several warps back to back."""
        for _ in range(self.rng.randrange(6, 16)):
            other = self.rng.choice(self.active)
            if self.rng.random() < 0.5:
                self.mma(other)
            else:
                self.fma(other)

    def load(self, warp):
        destination = self.destination(warp)
        mask = self.mask()
        if not self.program.model.known(warp, destination):
            mask = 0xFFFF
        if self.rng.random() < 0.3:
            address = self.rng.choice(self.scratch)
        elif self.areas.room():
            address = self.areas.take()
            self.program.poke_block(address, block(self.rng, edge_value))
            self.used_blocks.append(address)
        else:
            address = self.rng.choice(self.used_blocks)
        if self.rng.random() < 0.3:
            # Reach the same words through 0x5000 + t and a negative offset
            self.program.ld(warp, destination, self.program.reg(warp, HIGH), address - 0x5000, mask=mask)
        else:
            self.program.ld(warp, destination, self.program.reg(warp, INDEX), address, mask=mask)

    def store(self, warp):
        known = self.known_registers(warp)
        if not known:
            return
        address = self.rng.choice(self.scratch)
        self.program.st(warp, self.rng.choice(known), self.program.reg(warp, INDEX), address, mask=self.mask())

    def mma(self, warp):
        model = self.program.model
        tile = self.rng.randrange(3)
        choice = self.rng.randrange(10)
        known = self.known_registers(warp)
        if choice == 0:
            self.program.mma_zero(warp, tile, mask=self.mask())
        elif choice < 7 and known:
            pattern = tuple(self.rng.randrange(16) for _ in range(4))
            if self.rng.random() < 0.4:
                pattern = (0, 1, 8, 1)
            self.program.mma_step(warp, tile, self.rng.choice(known), pattern=pattern,
                                  clear=self.rng.randrange(2), mask=self.mask())
        else:
            if any(model.accumulators[lane][tile][k] is None for lane in range(THREADS) for k in range(4)):
                self.program.mma_zero(warp, tile)
            support = set(self.program.support_registers(warp))
            starts = [d for d in range(128) if not support & {(d + k) % 128 for k in range(4)}]
            destination = self.rng.choice(starts)
            self.program.mma_read(warp, tile, destination, mask=self.mask())
            for k in range(4):
                if (destination + k) % 128 not in self.working[warp]:
                    self.working[warp].append((destination + k) % 128)

    def configure(self, warp):
        # A new window that no other active warp's window overlaps, often off the 128 grid and
        # sometimes wrapping past address 1023
        model = self.program.model
        used = set()
        for other in self.active:
            if other != warp:
                used |= {(model.base[other] + r) % 1024 for r in range(128)}
        bases = [b for b in range(0, 1024, 4) if not used & {(b + r) % 1024 for r in range(128)}]
        aligned = [b for b in bases if b % 128 == 0]
        base = self.rng.choice(aligned if aligned and self.rng.random() < 0.4 else bases)
        self.program.cfg(warp, base, self.rng.randrange(2))
        self.program.setup_warp(warp, high=True)
        self.fresh_working_set(warp)
        self.load_working_set(warp, only_unknown=True)

    def other(self, warp):
        opcode = self.rng.choice([NOP, NOP, 8, 9, 10, 11, 12, 13, 14, 15])
        self.program.nop(warp, opcode=opcode)

    def arithmetic_sweep(self, warp, count=160):
        """FMAs over the corners of the arithmetic, results stored at once."""
        program = self.program
        factors = list(range(8, 16))
        addends = list(range(16, 24))
        results = [24 + n % 80 for n in range(count)]
        for register in factors:
            program.load_block(warp, register, block(self.rng, operand_value), self.areas.take())
        for n, result in enumerate(results):
            if n and n % 80 == 0:
                program.dump(warp, results[n - 80:n])
            a, b = self.rng.choice(factors), self.rng.choice(factors)
            a_values = program.model.read(warp, a)
            b_values = program.model.read(warp, b)
            values = [addend_value(self.rng, fp32.fma(a_values[t], b_values[t], fp32.NEGATIVE_ZERO))
                      for t in range(THREADS)]
            c = addends[n % len(addends)]
            program.load_block(warp, c, values, self.areas.take())
            program.fma(warp, result, a, b, c)
        program.dump(warp, results[(count - 1) // 80 * 80:])

    def normalization_sweep(self, warp):
        """FMAs whose addend cancels the top 24 bits of the product, leaving the product's low bits.

        With a = 1 + u / 2^23, b = 1 + v / 2^23 and c = -(1 + (u + v) / 2^23), a and c scaled alike,
        the sum is exactly u v / 2^46 times that scale, so the leading one of the sum lies wherever the
        leading one of u v does. Every lane meets every position from bit 0 to bit 43 of the product.
        """
        program = self.program
        rng = random.Random(1000 + self.seed)
        areas = Areas(SWEEP_AREA, INPUT_AREA)
        low, high, addend, factor = 8, 9, 10, 11
        program.load_block(warp, low, [127 << 23 | 1] * THREADS, areas.take())
        program.load_block(warp, high, [127 << 23 | 1 << 22] * THREADS, areas.take())
        results = []
        for v_shift, positions in ((0, 23), (22, 22)):
            for k in range(positions):
                factors = []
                addends = []
                for t in range(THREADS):
                    top = (k + t) % positions
                    u = 1 << top | rng.randrange(1 << top)
                    sign = rng.randrange(2) << 31
                    exponent = 127 + rng.randrange(-20, 21)
                    factors.append(sign | exponent << 23 | u)
                    addends.append((sign ^ 1 << 31) | exponent << 23 | (u + (1 << v_shift)))
                program.load_block(warp, factor, factors, areas.take())
                program.load_block(warp, addend, addends, areas.take())
                result = 24 + len(results)
                program.fma(warp, result, factor, high if v_shift else low, addend)
                results.append(result)
        program.dump(warp, results)

    def build(self):
        program = self.program
        for n, warp in enumerate(self.active):
            program.setup_warp(warp, high=True, first_take=1 if n == 0 else 0, segment_start=1 if n == 0 else 0)
            self.fresh_working_set(warp)
        self.arithmetic_sweep(self.active[0])
        for warp in self.active:
            self.load_working_set(warp)
        for address in self.scratch:
            program.poke_block(address, block(self.rng, plain_value))

        actions = [(self.fma, 40), (self.cancellation, 4), (self.load, 10), (self.store, 8), (self.mma, 16),
                   (self.burst, 3), (self.other, 5), (self.configure, 1)]
        total = sum(weight for _, weight in actions)
        warp = self.active[0]
        for _ in range(self.length):
            if self.rng.random() < 0.5:
                warp = self.rng.choice(self.active)
            pick = self.rng.randrange(total)
            for action, weight in actions:
                if pick < weight:
                    action(warp)
                    break
                pick -= weight

        for warp in self.active:
            program.dump(warp, sorted(self.working[warp]))
        self.normalization_sweep(self.active[1])
        program.finish()
        return program


def random_mix(seed):
    return RandomMix(seed, 2500).build()


# Run 4: resets in mid-traffic

def resets():
    rng = random.Random(303)
    program = Program("reset", COMMAND)
    model = program.model
    areas = Areas()
    warps = [0, 1, 2, 3]
    data = list(range(8, 24))

    # Clean start: every register the segments use holds a known value
    for n, warp in enumerate(warps):
        program.setup_warp(warp, first_take=1 if n == 0 else 0, segment_start=1 if n == 0 else 0)
    sources = {}
    for warp in warps:
        for register in data:
            address = areas.take()
            program.load_block(warp, register, block(rng, edge_value), address)
            sources[(warp, register)] = address

    def traffic(count):
        for n in range(count):
            warp = rng.choice(warps[:3])
            pick = rng.randrange(10)
            if pick < 6:
                program.fma(warp, rng.choice(data[8:]), rng.choice(data[:8]), rng.choice(data[:8]),
                            rng.choice(data), mask=rng.choice([0xFFFF, 0x0FFF, 0x7FFF]))
            elif pick < 8:
                program.st(warp, rng.choice(data), program.reg(warp, INDEX), OUTPUT_AREA - 512 + 16 * warp)
            else:
                program.mma_step(warp, rng.randrange(3), rng.choice(data[:8]), clear=rng.randrange(2))

    # Segment cut by a one-cycle reset 2 cycles after the first load has left. The loads write the
    # value their register already holds, so a register keeps one value whether or not they land,
    # and a stale response would show.
    model.begin_segment(may_be_cut=True)
    program.nop(0, wait_idle=1)
    for warp in warps:
        for register in data[:2]:
            first = warp == 0 and register == data[0]
            program.ld(warp, register, program.reg(warp, INDEX), sources[(warp, register)],
                       reset=1 if first else 0, reset_delay=2, reset_length=1, stale=1 if first else 0)
    traffic(30)
    model.reset()

    # After reset: a word waits for the first edge that can take it, and loads wait until the
    # old responses have been answered and dropped
    model.begin_segment(may_be_cut=True)
    program.fma(1, data[12], data[3], data[4], data[5], segment_start=1, first_take=1)
    traffic(6)
    program.cfg(3, 128 * 6, 1)
    program.ld(0, data[9], program.reg(0, INDEX), sources[(0, data[9])], wait_idle=1)
    traffic(6)
    program.ld(1, data[3], program.reg(1, INDEX), sources[(1, data[3])])
    program.ld(0, data[4], program.reg(0, INDEX), sources[(0, data[4])])
    traffic(4)
    program.fma(0, data[11], data[0], data[1], data[2], reset=1, reset_delay=5, reset_length=6)
    traffic(20)
    model.reset()

    # One-cycle resets in a stream of MMA_STEPs, at four phases of the rows crossing the crossbar
    for phase in range(4):
        model.begin_segment(may_be_cut=True)
        for step in range(16):
            controls = dict(segment_start=1, first_take=1) if step == 0 else {}
            if step == 8:
                controls = dict(reset=1, reset_delay=phase, reset_length=1)
            program.mma_step(0, step % 4, data[step % 8], clear=1 if step < 4 else 0, **controls)
        model.reset()

    # Reset while a load return waits for a bank that a stream of writes keeps busy. The reset
    # follows the response at once, before the return has read the old word that its mixed masks
    # need. The load rewrites the value its register holds, so only its inactive threads could change.
    model.begin_segment(may_be_cut=True)
    program.ld(0, data[7], program.reg(0, INDEX), sources[(0, data[7])], mask=0x3FF5, slow=1,
               reset=1, reset_delay=0, reset_length=1, reset_on_response=1, segment_start=1, first_take=1)
    bank3_destinations = pattern_registers(3, 6, skip=data[:8])
    for n in range(160):
        program.fma(1 + n % 3, bank3_destinations[(n // 3) % 6], data[0], data[1], data[2])
    model.reset()

    # Last segment runs to the end and is checked in full. It opens with two collectors, 0 and 1,
    # that ask for bank 1 in the same cycle, the first request of that bank since the reset. Both wait
    # for a slow load, and collector 0 holds a store, so the order of the two grants shows in the
    # store's request. Nothing else is issued until they are done.
    model.begin_segment(may_be_cut=False)
    program.ld(0, data[9], program.reg(0, ZERO), sources[(0, data[9])], slow=1, segment_start=1,
               first_take=1)
    program.st(0, data[9], program.reg(0, ZERO), OUTPUT_AREA - 1024, gap=8)
    program.fma(0, data[12], data[9], data[2], data[3])
    program.fma(3, data[13], data[0], data[1], data[2], wait_idle=1)
    for warp in warps:
        for register in data[8:12]:
            program.fma(warp, register, data[0], data[1], data[2])
        program.ld(warp, data[14], program.reg(warp, INDEX), sources[(warp, data[14])])
    traffic(30)
    for warp in warps:
        program.dump(warp, data + [program.reg(warp, r) for r in (ZERO, INDEX, ONE)])
    program.finish()
    return program


# Run 5: MMA ordering, wrap of register numbers, interleave mode 1

def mma_order():
    rng = random.Random(505)
    program = Program("mma", COMMAND)
    areas = Areas()
    program.figure("timer", 1, "one_tile_mma_cycles", ONE_TILE_LIMIT)

    program.setup_warp(0, support=96, first_take=1, segment_start=1)
    program.setup_warp(1)
    program.setup_warp(7, support=40)
    for warp in (0, 1, 7):
        for register in range(8, 16):
            program.load_block(warp, register, block(rng), areas.take())
    rows = list(range(64, 80))
    for register in rows:
        program.load_block(0, register, block(rng), areas.take())

    # One tile over k = 16, read at once
    for k, register in enumerate(rows):
        program.mma_step(0, 0, register, clear=1 if k == 0 else 0, wait_idle=1 if k == 0 else 0,
                         timer=1 if k == 0 else 0, timer_start=1 if k == 0 else 0)
    program.mma_read(0, 0, 16, timer=1, timer_stop_idle=1)

    # Tile orders 0, 0, 1, 1 and 3, 2, 1, 0, each followed at once by its reads
    for tile, register, clear in ((0, 64, 1), (0, 65, 0), (1, 66, 1), (1, 67, 0)):
        program.mma_step(0, tile, register, clear=clear)
    program.mma_read(0, 0, 20)
    program.mma_read(0, 1, 24)
    for tile, register in zip((3, 2, 1, 0), (68, 69, 70, 71)):
        program.mma_step(0, tile, register, clear=1, pattern=(1, 2, 3, 5))
    for tile, register in zip((3, 2, 1, 0), (72, 73, 74, 75)):
        program.mma_step(0, tile, register)
    for n, tile in enumerate((3, 2, 1, 0)):
        program.mma_read(0, tile, 28 + 4 * n)

    # Two steps of one tile out of bank order while warp 1's results keep bank 0 busy. Warp 0's
    # support registers start at r96, so r64 is in bank 0 and r65 in bank 1.
    bank0_destinations = [12 + 4 * k for k in range(1, 14)]
    program.load_block(1, 9, block(rng), areas.take())
    program.load_block(1, 10, block(rng), areas.take())
    program.load_block(1, 11, block(rng), areas.take())
    for n in range(40):
        program.fma(1, bank0_destinations[n % len(bank0_destinations)], 9, 10, 11, wait_idle=1 if n == 0 else 0)
        if n == 20:
            program.mma_step(0, 0, 64, clear=1)
            program.mma_step(0, 0, 65)
        if n == 24:
            program.mma_read(0, 0, 44)
    program.dump(1, bank0_destinations)

    # Reads that wrap at register 128: warp 7 at base 896 wraps to 896, never to 0
    program.mma_zero(7, 2)
    program.mma_step(7, 2, 8, clear=1)
    program.mma_step(0, 3, 66, clear=1)
    program.mma_read(0, 3, 125)
    program.mma_read(0, 3, 126)
    program.mma_read(0, 3, 127)
    program.mma_read(7, 2, 126)

    # Interleave mode 1: aligned and unaligned reads, with bases that are and are not multiples of 16
    program.cfg(2, 256, 1)
    program.setup_warp(2, support=64)
    program.cfg(3, 388, 1)
    program.setup_warp(3, support=64)
    for warp in (2, 3):
        for register in range(8, 12):
            program.load_block(warp, register, block(rng), areas.take())
        program.mma_step(warp, 1, 8, clear=1, pattern=(0, 1, 8, 1))
        program.mma_step(warp, 1, 9)
        for destination in (12, 17, 22, 27, 32, 124, 126):
            program.mma_read(warp, 1, destination)

    # Steps and reads of one tile, and of two tiles in turn, at every spacing from 0 to 7 cycles,
    # some beside FMAs of warp 1 that compete for the lanes
    for spacing in range(8):
        tile = spacing % 3
        program.mma_step(0, tile, 64 + spacing, clear=1, wait_idle=1)
        program.mma_step(0, tile, 72 + spacing, gap=spacing)
        if spacing % 2:
            program.fma(1, 12, 9, 10, 11)
        program.mma_read(0, tile, 48, gap=spacing)
        program.dump(0, range(48, 52))
        program.mma_step(0, tile, 66 + spacing, clear=1, wait_idle=1)
        program.mma_step(0, 3, 67 + spacing, clear=1, gap=spacing)
        program.mma_step(0, tile, 68 + spacing)
        program.mma_read(0, 3, 52, gap=spacing)
        program.fma(1, 16, 9, 10, 11)
        program.mma_read(0, tile, 56)
        program.dump(0, range(52, 60))
    program.dump(1, [12, 16])

    for warp in (0, 2, 3):
        program.dump(warp, [r for r in range(128) if r not in program.support_registers(warp)])
    program.dump(1, range(128))
    program.dump(7, [8, 9, 10, 11, 126, 127, 0, 1])
    program.finish()
    return program


# Run 6: bank pressure, pattern switch, accumulate form

def banks():
    rng = random.Random(606)
    program = Program("banks", COMMAND)
    areas = Areas()
    program.figure("timer", 1, "accumulate_cycles_per_fma", ACCUMULATE_LIMIT, ACCUMULATE_WINDOW)
    program.figure("timer", 2, "bank_read_wait_max", BANK_WAIT_LIMIT)

    for warp in range(WARPS):
        program.setup_warp(warp, first_take=1 if warp == 0 else 0, segment_start=1 if warp == 0 else 0)
    for warp in range(WARPS):
        for register in (8, 9, 10, 11, 12, 13, 14):
            program.load_block(warp, register, block(rng), areas.take())

    # Accumulate form r10 = r8 * r9 + r10 on every warp, one bank read and written per FMA
    for n in range(96):
        start = n == 40
        stop = n == 40 + ACCUMULATE_WINDOW
        program.fma(n % WARPS, 10, 8, 9, 10, wait_idle=1 if n == 0 else 0, timer=1 if start or stop else 0,
                    timer_start=1 if start else 0, timer_stop_take=1 if stop else 0)

    # Writes to one bank every cycle from warps 2 to 7, loads returning to that bank for warp 0, and
    # warp 1 reading it now and then, for each bank in turn
    streams = [(3, (8, 9, 10), 360, (8, 9, 11), [16, 20, 24, 28]),
               (1, (8, 10, 11), 200, (8, 9, 11), [64, 68]),
               (0, (9, 10, 11), 200, (8, 9, 11), [65, 69]),
               (2, (8, 9, 11), 200, (8, 10, 11), [67, 71])]
    stream_destinations = []
    load_destinations = []
    probe_destinations = []
    for bank, sources, length, probe_sources, probe_registers in streams:
        skip = tuple(r for r in range(8, 15) if r % 4 == bank)
        destinations = pattern_registers(bank, 8, skip=skip)
        returns = pattern_registers(bank, 12, skip=skip)[8:]
        probes = 0
        for n in range(length):
            warp = 2 + n % 6
            program.fma(warp, destinations[(n // 6) % 8], *sources, wait_idle=1 if n == 0 else 0)
            if n % 24 == 5:
                register = returns[(n // 24) % len(returns)]
                mask = 0xFFFF if n % 48 == 5 else 0x3FF5
                program.load_block(0, register, block(rng), areas.take(), mask=mask)
            if n % 80 == 40 and probes < len(probe_registers):
                program.fma(1, probe_registers[probes], *probe_sources, wait_warp=1, timer=2, timer_start=1,
                            timer_stop_idle=1)
                probes += 1
            # A store of warp 0 behind each read, which may leave while the stream waits for the bank
            if n % 80 == 44 and n < 80 * probes:
                program.dump(0, [sources[0]], wait=False)
        stream_destinations += destinations
        load_destinations += returns
        probe_destinations += probe_registers

    # Pattern switch: X reads banks 0, 1, 2 and writes 3, then Y reads 1, 2, 3 and writes 0
    x_destinations = pattern_registers(3, 6, skip=(11,))
    y_destinations = pattern_registers(0, 6, skip=(8, 12, 16, 20, 24, 28))
    for n in range(48):
        warp = n % WARPS
        program.fma(warp, x_destinations[(n // WARPS) % 6], 8, 13, 14, wait_idle=1 if n == 0 else 0)
    for n in range(48):
        warp = n % WARPS
        program.fma(warp, y_destinations[(n // WARPS) % 6], 9, 14, x_destinations[(n // WARPS) % 6])

    for warp in range(WARPS):
        registers = {10, 11} | set(stream_destinations) | set(x_destinations) | set(y_destinations)
        if warp == 0:
            registers |= set(load_destinations)
        if warp == 1:
            registers |= set(probe_destinations)
        program.dump(warp, sorted(registers))
    program.finish()
    return program


# Run 7: masks, configuration beside live values, reused registers

def masks_and_config():
    rng = random.Random(707)
    program = Program("masks", COMMAND)
    areas = Areas()
    stream_masks = [(0xFFFF, 1, 0), (0x0FFF, 2, 0), (0x0000, 3, 0), (0x7FFF, 4, -1), (None, 5, -1)]
    for mask, counter, limit in stream_masks:
        name = "masked_fma_stalls_%s" % ("random" if mask is None else "%04x" % mask)
        program.figure("stalls", counter, name, limit)

    for warp in range(WARPS):
        program.setup_warp(warp, support=120 if warp == 4 else 0, first_take=1 if warp == 0 else 0,
                           segment_start=1 if warp == 0 else 0)
    for warp in range(WARPS):
        for register in (8, 9, 10, 12, 13, 14):
            program.load_block(warp, register, block(rng, edge_value), areas.take())

    # Conflict-free streams under each kind of mask
    destinations = pattern_registers(3, 10)
    for mask, counter, _ in stream_masks:
        for n in range(64):
            warp = n % WARPS
            this_mask = rng.randrange(1 << 16) if mask is None else mask
            a, b, c = rng.choice([(8, 9, 10), (12, 13, 14), (8, 13, 10), (12, 9, 14)])
            program.fma(warp, destinations[(n // WARPS) % len(destinations)], a, b, c, mask=this_mask,
                        stall_counter=counter, wait_idle=1 if n == 0 else 0)

    # A NOP and a reserved opcode leave an idle warp idle
    program.nop(5, wait_idle=1, quiet=1)
    program.nop(6, opcode=11, gap=6, quiet=1)

    # Reused registers, back to back, in warp 4 whose support registers start at r120
    for register in (4, 5, 6, 7, 8):
        program.load_block(4, register, block(rng), areas.take())
    address = areas.take()
    program.poke_block(address, block(rng))
    program.ld(4, 2, program.reg(4, INDEX), address, wait_idle=1)
    program.fma(4, 10, 2, 4, 5)
    program.fma(4, 2, 6, 7, 8)
    program.fma(4, 11, 2, 4, 5)
    address = areas.take()
    program.poke_block(address, block(rng))
    program.ld(4, 2, program.reg(4, INDEX), address, mask=0x00FF)
    program.fma(4, 20, 2, 4, 5)
    program.fma(4, 2, 6, 7, 8, mask=0xF0F0)
    program.fma(4, 21, 2, 4, 5)

    # A later write must wait for an earlier read that is itself waiting for a slow load, with
    # instructions of other kinds between the two
    results = []
    result = 40
    between_kinds = ["none", "load", "zero", "store", "fma"]
    for n in range(15):
        between = between_kinds[n % len(between_kinds)]
        reader = "store" if n % 3 == 2 else "fma"
        address = areas.take()
        if reader == "store":
            program.poke_block(address, [OUTPUT_AREA - 256 + 16 * (n % 8) + t for t in range(THREADS)])
        else:
            program.poke_block(address, block(rng))
        program.ld(4, 3, program.reg(4, INDEX), address, wait_idle=1, slow=1)
        written = [4, 5, 8][n % 3]
        if reader == "fma":
            sources = [3, 5, 8] if written == 4 else [3, 4, written]
            if n % 2:
                sources.reverse()
            program.fma(4, result, *sources)
            results.append(result)
            result += 1
        else:
            # The store's addresses come from the load, its data is the register written next
            program.st(4, written, 3, 0)
        if between == "load":
            program.load_block(4, 10, block(rng), areas.take())
        elif between == "zero":
            program.mma_zero(4, 2)
        elif between == "store":
            program.st(4, 6, program.reg(4, INDEX), OUTPUT_AREA - 128)
        elif between == "fma":
            program.fma(4, 11, 6, 7, 6)
        program.fma(4, written, 6, 7, 8 if written != 8 else 5)

    # The same with the reader in a late tracking entry. Slow loads and MMA_ZEROs, which wait in
    # the MMA queue rather than in collectors, hold the entries below it, and the writer follows
    # an MMA_ZERO, which reads no register.
    for depth in (9, 13):
        loads = [60 + k for k in range(4)]
        for k, register in enumerate(loads):
            program.load_block(4, register, block(rng), areas.take(), slow=1, wait_idle=1 if k == 0 else 0)
        for k in range(depth - len(loads)):
            program.mma_zero(4, k % 4)
        program.fma(4, result, loads[-1], 4, 8)
        results.append(result)
        result += 1
        program.mma_zero(4, 2)
        program.fma(4, 4, 7, 4, 6)
    program.dump(4, results)

    # Configuration of one warp while the others hold live values: warp 5 changes mode in place,
    # warp 6 moves onto warp 7's registers and reads them
    program.cfg(5, 128 * 5, 1)
    program.setup_warp(5)
    program.cfg(6, 128 * 7, 0)
    program.setup_warp(6, support=100)

    for warp in range(WARPS):
        support = set(program.support_registers(warp))
        used = {8, 9, 10, 12, 13, 14} | set(destinations)
        if warp == 4:
            used |= {2, 4, 5, 6, 7, 10, 11, 20, 21}
        if warp == 7:
            continue
        if warp == 6:
            used = set(range(128))
        program.dump(warp, sorted(used - support))
    program.finish()
    return program


# Run 8: a response on a load's tag before the L1 has taken the load's request

def early_response():
    rng = random.Random(808)
    program = Program("early_response", COMMAND)
    answers = {0x64: plain_value(rng), 0x74: plain_value(rng), 0x84: plain_value(rng)}
    for address, value in answers.items():
        program.poke(address, value)

    # From reset, with the reset mapping. The register file has no reset, so an MMA_READ of a zeroed
    # tile gives r124 to r127 a known value, and the store shows r127 at the port. The load's request
    # goes out on tag 0, and the L1 answers tag 0 before it takes the request.
    program.mma_zero(0, 3, first_take=1, segment_start=1)
    program.mma_read(0, 3, 124)
    program.st(0, 127, 127, OUTPUT_AREA - THREADS)
    program.ld(0, 6, 127, 0x64, early_response=1)
    program.dump(0, [6], index=124)

    # The same from idle, with the L1 keeping its answer to warp 0 while a load of warp 1 follows
    program.mma_read(1, 3, 124, wait_idle=1)
    program.ld(0, 6, 127, 0x74, early_response=1, slow=1, wait_idle=1)
    program.ld(1, 6, 127, 0x84)
    program.dump(0, [6], index=124)
    program.dump(1, [6], index=124)
    program.finish()
    return program


CASES = {
    "early_response": early_response,
    "workload": workload,
    "random_1": lambda: random_mix(1),
    "random_2": lambda: random_mix(2),
    "reset": resets,
    "mma": mma_order,
    "banks": banks,
    "masks": masks_and_config,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--list", metavar="CASE", help="print the program of one case instead")
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args(argv)

    if arguments.list:
        print(CASES[arguments.list]().listing())
        return 0
    names = arguments.cases or sorted(CASES)
    os.makedirs(arguments.out, exist_ok=True)
    for name in names:
        program = CASES[name]()
        program.write(arguments.out)
        print("%-15s %5d words, %4d L1 requests" % (name, len(program.lines), len(program.model.requests)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
