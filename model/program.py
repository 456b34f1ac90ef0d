"""Test program builder: issues words into the model as it goes and writes the case files."""

import os

from .cluster import THREADS, WARPS, Cluster
from .isa import (CFG, CONTROL_FIELDS, FMA, LD, MMA_READ, MMA_STEP, MMA_ZERO, NOP, ST, control, describe, encode,
                  field)

MEMORY_WORDS = 1 << 16

# Memory map in words
CONSTANT_ONE = 0x10
CONSTANT_BITS = 0x11            # 1, 2, 4, 8 as subnormal patterns
CONSTANT_HIGH = 0x15            # 0x5000, for input words reached with a negative offset
INPUT_AREA = 0x1000
OUTPUT_AREA = 0x4000

# Registers every warp keeps for itself once set up, from its first support register on
ZERO = 0
INDEX = 1                       # thread number t
ONE = 2
HIGH = 3                        # 0x5000 + t
SUPPORT_REGISTERS = 8


class Program:
    def __init__(self, name, command, seed=None):
        self.name = name
        self.command = command
        self.seed = seed
        self.initial_memory = {}
        self.model = Cluster()
        self.lines = []
        self.figures = []
        self.dump_slot = 0
        self.ready = [False] * WARPS
        self.support = [0] * WARPS
        self.poke(CONSTANT_ONE, 0x3F800000)
        for k in range(4):
            self.poke(CONSTANT_BITS + k, 1 << k)
        self.poke(CONSTANT_HIGH, 0x5000)

    # Memory image

    def poke(self, address, value):
        self.initial_memory[address] = value
        self.model.memory[address] = value

    def poke_block(self, address, values):
        for t, value in enumerate(values):
            self.poke(address + t, value)

    # Issue

    def issue(self, word, **controls):
        self.model.execute(word)
        self.lines.append([control(**controls), word])
        return len(self.lines) - 1

    def set_control(self, line, **controls):
        self.lines[line][0] |= control(**controls)

    def nop(self, warp=0, opcode=NOP, **controls):
        return self.issue(encode(opcode, warp=warp), **controls)

    def cfg(self, warp, base, mode, **controls):
        self.ready[warp] = False
        return self.issue(encode(CFG, warp=warp, imm=(base & 0x3FC) | (mode << 10)), **controls)

    def fma(self, warp, dst, a, b, c, mask=0xFFFF, **controls):
        return self.issue(encode(FMA, warp=warp, mask=mask, dst=dst % 128, src_a=a % 128, src_b=b % 128,
                                 src_c=c % 128), **controls)

    def ld(self, warp, dst, address_register, offset, mask=0xFFFF, **controls):
        return self.issue(encode(LD, warp=warp, mask=mask, dst=dst % 128, src_a=address_register,
                                 imm=offset & 0xFFFF), **controls)

    def st(self, warp, data_register, address_register, offset, mask=0xFFFF, **controls):
        return self.issue(encode(ST, warp=warp, mask=mask, src_a=address_register, src_b=data_register % 128,
                                 imm=offset & 0xFFFF), **controls)

    def mma_zero(self, warp, tile, mask=0xFFFF, **controls):
        return self.issue(encode(MMA_ZERO, warp=warp, mask=mask, tile=tile), **controls)

    def mma_step(self, warp, tile, row, pattern=(0, 1, 8, 1), clear=0, mask=0xFFFF, **controls):
        a_base, a_step, b_base, b_step = pattern
        return self.issue(encode(MMA_STEP, warp=warp, mask=mask, tile=tile, src_a=row % 128, a_base=a_base,
                                 a_step=a_step, b_base=b_base, b_step=b_step, imm=clear), **controls)

    def mma_read(self, warp, tile, dst, mask=0xFFFF, **controls):
        return self.issue(encode(MMA_READ, warp=warp, mask=mask, tile=tile, dst=dst % 128), **controls)

    # Common sequences

    def reg(self, warp, name):
        return (self.support[warp] + name) % 128

    def support_registers(self, warp):
        return [(self.support[warp] + k) % 128 for k in range(SUPPORT_REGISTERS)]

    def setup_warp(self, warp, tile=3, high=False, support=None, **controls):
        """Give the warp a zero register, the thread number and 1.0, all built from loads of constants."""
        if support is not None:
            self.support[warp] = support
        zero, index, one = self.reg(warp, ZERO), self.reg(warp, INDEX), self.reg(warp, ONE)
        bits = [self.reg(warp, 4 + k) for k in range(4)]
        self.mma_zero(warp, tile, **controls)
        self.mma_read(warp, tile, zero)
        self.ld(warp, one, zero, CONSTANT_ONE)
        for k in range(4):
            self.ld(warp, bits[k], zero, CONSTANT_BITS + k)
        for k, mask in enumerate((0xAAAA, 0xCCCC, 0xF0F0, 0xFF00)):
            self.fma(warp, index, bits[k], one, index, mask=mask)
        if high:
            high_register = self.reg(warp, HIGH)
            self.ld(warp, high_register, zero, CONSTANT_HIGH)
            self.fma(warp, high_register, high_register, one, index)
        self.ready[warp] = True

    def load_block(self, warp, register, values, address, mask=0xFFFF, **controls):
        """Place 16 values in memory and load them into one register, thread t from word t."""
        self.poke_block(address, values)
        return self.ld(warp, register, self.reg(warp, INDEX), address, mask=mask, **controls)

    def dump(self, warp, registers, wait=True, index=None):
        """Store registers to fresh output blocks, threads whose value is known."""
        if index is None:
            index = self.reg(warp, INDEX)
        first = True
        for register in registers:
            values = self.model.read(warp, register)
            mask = sum(1 << t for t in range(THREADS) if values[t] is not None)
            if mask == 0:
                continue
            if self.dump_slot >= 1024:
                raise ValueError("output area full")
            self.st(warp, register, index, OUTPUT_AREA + 16 * self.dump_slot, mask=mask,
                    wait_warp=1 if (wait and first) else 0)
            self.dump_slot += 1
            first = False

    def figure(self, kind, number, name, limit=-1, divisor=1):
        self.figures.append((kind, number, name, limit, divisor))

    # Case files

    def finish(self):
        self.lines.append([control(end=1), 0])

    def _mark_last_stores(self):
        last = {}
        for index, (control_bits, word) in enumerate(self.lines):
            if field(word, "opcode") in (CFG, FMA, MMA_ZERO, MMA_STEP, MMA_READ, LD, ST) and not field(
                    control_bits, "end", CONTROL_FIELDS):
                last[field(word, "warp")] = index
        for request in self.model.requests:
            if (request.write and request.mask and request.segment == self.model.segment
                    and last.get(request.warp) == request.index):
                request.last_of_warp = True

    def write(self, directory):
        self._mark_last_stores()
        head = "// generated by %s; do not edit\n" % self.command
        prefix = os.path.join(directory, self.name)

        with open(prefix + ".issue.hex", "w") as out:
            out.write(head)
            for control_bits, word in self.lines:
                out.write("%016x%024x\n" % (control_bits, word))

        with open(prefix + ".memory.hex", "w") as out:
            out.write(head)
            for address in sorted(self.initial_memory):
                out.write("@%x %08x\n" % (address, self.initial_memory[address]))

        with open(prefix + ".expect.hex", "w") as out:
            out.write(head)
            for address in sorted(self.model.memory):
                value = self.model.memory[address]
                if address >= MEMORY_WORDS:
                    raise ValueError("address %x outside the testbench memory" % address)
                if value is None:
                    out.write("@%x 000000000\n" % address)
                elif value or address in self.initial_memory:
                    out.write("@%x 1%08x\n" % (address, value))

        with open(prefix + ".requests.hex", "w") as out:
            out.write(head)
            for request in self.model.requests:
                addresses = 0
                data = 0
                known = 0
                for t in range(THREADS):
                    if request.mask >> t & 1:
                        addresses |= request.addresses[t] << (32 * t)
                        if request.write and request.data[t] is not None:
                            data |= request.data[t] << (32 * t)
                            known |= 1 << t
                header = ((request.index & 0xFFFF) << 48 | known << 32 | request.segment << 24 | 1 << 21
                          | request.last_of_warp << 20 | request.warp << 17 | request.write << 16 | request.mask)
                out.write("%016x%0128x%0128x\n" % (header, data, addresses))

        with open(prefix + ".figures", "w") as out:
            out.write(head)
            for kind, number, name, limit, divisor in self.figures:
                out.write("%s %d %s %d %d\n" % (kind, number, name, limit, divisor))
            out.write("end 0 none 0 0\n")

    def listing(self):
        lines = []
        for index, (control_bits, word) in enumerate(self.lines):
            lines.append("%5d %08x %s" % (index, control_bits, describe(word)))
        return "\n".join(lines)
