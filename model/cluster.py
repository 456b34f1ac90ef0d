"""Functional model of the cluster: registers, accumulators, configuration and the L1 memory.

Instructions act one at a time in issue order, which is every result the interface allows when no two warps
race on a register. A value of None is unknown (never written, or lost to a reset in mid-traffic).
"""

from . import fp32
from .isa import CFG, FMA, LD, MMA_READ, MMA_STEP, MMA_ZERO, ST, decode, sext16

WARPS = 8
THREADS = 16
REGISTERS = 128
ADDRESSES = 1024
TILES = 4


def fma_known(a, b, c):
    if a is None or b is None or c is None:
        return None
    return fp32.fma(a, b, c)


class L1Request:
    def __init__(self, index, warp, write, mask, addresses, data, segment):
        self.index = index
        self.warp = warp
        self.write = write
        self.mask = mask
        self.addresses = addresses
        self.data = data
        self.segment = segment
        self.last_of_warp = False


class Cluster:
    def __init__(self, memory=None):
        self.registers = [[None] * THREADS for _ in range(ADDRESSES)]
        self.accumulators = [[[None] * 4 for _ in range(TILES)] for _ in range(THREADS)]
        self.memory = dict(memory or {})
        self.requests = []
        self.segment = 0
        self.issued = 0
        self._reset_configuration()
        self._journal = None

    def _reset_configuration(self):
        self.base = [128 * w for w in range(WARPS)]
        self.mode = [0] * WARPS

    # Register mapping

    def address(self, warp, register):
        return (self.base[warp] + register) % ADDRESSES

    def bank(self, warp, register):
        a = self.address(warp, register)
        if self.mode[warp]:
            return (a & 3) ^ ((a >> 2) & 3)
        return a & 3

    def row(self, warp, register):
        return self.address(warp, register) >> 2

    def location(self, warp, register):
        return self.bank(warp, register) * 256 + self.row(warp, register)

    def read(self, warp, register):
        return list(self.registers[self.location(warp, register % REGISTERS)])

    def known(self, warp, register, mask=0xFFFF):
        values = self.registers[self.location(warp, register % REGISTERS)]
        return all(values[t] is not None for t in range(THREADS) if mask >> t & 1)

    # Writes, journalled while a segment may be cut by a reset

    def _note(self, kind, key, old, new):
        if self._journal is not None:
            self._journal.setdefault((kind, key), {old}).add(new)

    def write_register(self, warp, register, thread, value):
        location = self.location(warp, register % REGISTERS)
        self._note("register", (location, thread), self.registers[location][thread], value)
        self.registers[location][thread] = value

    def write_accumulator(self, lane, tile, k, value):
        self._note("accumulator", (lane, tile, k), self.accumulators[lane][tile][k], value)
        self.accumulators[lane][tile][k] = value

    def write_memory(self, address, value):
        self._note("memory", address, self.memory.get(address, 0), value)
        self.memory[address] = value

    def begin_segment(self, may_be_cut):
        """Start a stretch of issue that a reset may cut at any point."""
        self._journal = {} if may_be_cut else None

    def reset(self):
        """Reset in mid-traffic: anything written during the cut segment holds one of its values."""
        for (kind, key), values in (self._journal or {}).items():
            if len(values) == 1:
                continue
            if kind == "register":
                self.registers[key[0]][key[1]] = None
            elif kind == "accumulator":
                lane, tile, k = key
                self.accumulators[lane][tile][k] = None
            else:
                self.memory[key] = None
        self._journal = None
        self._reset_configuration()
        self.segment += 1

    # Execution

    def execute(self, word):
        f = decode(word)
        opcode, warp, mask = f["opcode"], f["warp"], f["mask"]
        self.issued += 1
        active = [mask >> t & 1 for t in range(THREADS)]

        if opcode == CFG:
            self.base[warp] = f["imm"] & 0x3FC
            self.mode[warp] = f["imm"] >> 10 & 1

        elif opcode == FMA:
            a = self.read(warp, f["src_a"])
            b = self.read(warp, f["src_b"])
            c = self.read(warp, f["src_c"])
            for t in range(THREADS):
                if active[t]:
                    self.write_register(warp, f["dst"], t, fma_known(a[t], b[t], c[t]))

        elif opcode == MMA_ZERO:
            for lane in range(THREADS):
                if active[lane]:
                    for k in range(4):
                        self.write_accumulator(lane, f["tile"], k, fp32.POSITIVE_ZERO)

        elif opcode == MMA_STEP:
            row = self.read(warp, f["src_a"])
            clear = f["imm"] & 1
            tile = f["tile"]
            for lane in range(THREADS):
                if not active[lane]:
                    continue
                p, q = lane // 4, lane % 4
                a_words = [row[(f["a_base"] + f["a_step"] * (2 * p + j)) % 16] for j in range(2)]
                b_words = [row[(f["b_base"] + f["b_step"] * (2 * q + j)) % 16] for j in range(2)]
                for i in range(2):
                    for j in range(2):
                        k = 2 * i + j
                        addend = fp32.NEGATIVE_ZERO if clear else self.accumulators[lane][tile][k]
                        self.write_accumulator(lane, tile, k, fma_known(a_words[i], b_words[j], addend))

        elif opcode == MMA_READ:
            for k in range(4):
                for t in range(THREADS):
                    self.write_register(warp, f["dst"] + k, t, self.accumulators[t][f["tile"]][k])

        elif opcode in (LD, ST):
            base_values = self.read(warp, f["src_a"])
            offset = sext16(f["imm"])
            addresses = [None] * THREADS
            for t in range(THREADS):
                if active[t]:
                    if base_values[t] is None:
                        raise ValueError("address register r%d of warp %d is unknown" % (f["src_a"], warp))
                    addresses[t] = (base_values[t] + offset) & 0xFFFFFFFF
            data = [None] * THREADS
            if opcode == ST:
                values = self.read(warp, f["src_b"])
                for t in range(THREADS):
                    if active[t]:
                        data[t] = values[t]
                        self.write_memory(addresses[t], values[t])
            else:
                for t in range(THREADS):
                    if active[t]:
                        self.write_register(warp, f["dst"], t, self.memory.get(addresses[t], 0))
            self.requests.append(L1Request(self.issued - 1, warp, opcode == ST, mask, addresses, data,
                                           self.segment))
        return f
