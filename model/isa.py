"""Instruction word and testbench control word layouts."""

NOP = 0
CFG = 1
FMA = 2
MMA_ZERO = 3
MMA_STEP = 4
MMA_READ = 5
LD = 6
ST = 7

OPCODE_NAMES = {NOP: "NOP", CFG: "CFG", FMA: "FMA", MMA_ZERO: "MMA_ZERO", MMA_STEP: "MMA_STEP",
                MMA_READ: "MMA_READ", LD: "LD", ST: "ST"}

WORD_FIELDS = {
    "opcode": (0, 4),
    "warp": (4, 3),
    "mask": (7, 16),
    "dst": (23, 7),
    "src_a": (30, 7),
    "src_b": (37, 7),
    "src_c": (44, 7),
    "tile": (51, 2),
    "a_base": (53, 4),
    "a_step": (57, 4),
    "b_base": (61, 4),
    "b_step": (65, 4),
    "imm": (69, 16),
    "reserved": (85, 11),
}

# Testbench control bits, above the 96-bit word in every line of the issue file
CONTROL_FIELDS = {
    "gap": (0, 6),              # idle cycles before the word is offered
    "wait_idle": (6, 1),        # offer only once issue_warp_busy is all zero and no old response is due
    "wait_warp": (7, 1),        # offer only once the word's own warp is not busy
    "quiet": (8, 1),            # the warp must stay not busy after this word is taken
    "stall_counter": (9, 3),    # count cycles in which this word is offered and refused
    "timer": (12, 2),
    "timer_start": (14, 1),     # the timer starts at the edge that takes the word
    "timer_stop_take": (15, 1),
    "timer_stop_idle": (16, 1),  # the timer stops when the word's warp is first sampled not busy
    "reset": (17, 1),           # reset the cluster after the word is taken
    "reset_delay": (18, 5),
    "reset_length": (23, 4),
    "end": (27, 1),
    "segment_start": (28, 1),
    "first_take": (29, 1),      # offered during reset, so taken at the first edge that allows it
    "stale": (30, 1),           # after the reset, answer the loads that were outstanding anyway
    "slow": (31, 1),            # the L1 answers this load at least 64 cycles after taking it
    "reset_on_response": (32, 1),  # the reset delay runs from the edge that takes this load's response
    "early_response": (33, 1),  # the L1 answers this load's tag before it takes the request
}


def pack(layout, **values):
    word = 0
    for name, value in values.items():
        offset, width = layout[name]
        if value < 0 or value >= 1 << width:
            raise ValueError("%s = %d does not fit in %d bits" % (name, value, width))
        word |= value << offset
    return word


def field(word, name, layout=WORD_FIELDS):
    offset, width = layout[name]
    return (word >> offset) & ((1 << width) - 1)


def encode(opcode, warp=0, mask=0xFFFF, dst=0, src_a=0, src_b=0, src_c=0, tile=0,
           a_base=0, a_step=0, b_base=0, b_step=0, imm=0, reserved=0):
    return pack(WORD_FIELDS, opcode=opcode, warp=warp, mask=mask, dst=dst, src_a=src_a,
                src_b=src_b, src_c=src_c, tile=tile, a_base=a_base, a_step=a_step, b_base=b_base,
                b_step=b_step, imm=imm & 0xFFFF, reserved=reserved)


def control(**values):
    return pack(CONTROL_FIELDS, **values)


def decode(word):
    return {name: field(word, name) for name in WORD_FIELDS}


def sext16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def describe(word):
    f = decode(word)
    name = OPCODE_NAMES.get(f["opcode"], "RSV%d" % f["opcode"])
    text = "w%d %-8s mask %04x" % (f["warp"], name, f["mask"])
    if f["opcode"] == FMA:
        text += " r%d = r%d * r%d + r%d" % (f["dst"], f["src_a"], f["src_b"], f["src_c"])
    elif f["opcode"] == LD:
        text += " r%d = [r%d %+d]" % (f["dst"], f["src_a"], sext16(f["imm"]))
    elif f["opcode"] == ST:
        text += " [r%d %+d] = r%d" % (f["src_a"], sext16(f["imm"]), f["src_b"])
    elif f["opcode"] == MMA_STEP:
        text += " tile %d row r%d pattern %d %d %d %d clear %d" % (
            f["tile"], f["src_a"], f["a_base"], f["a_step"], f["b_base"], f["b_step"], f["imm"] & 1)
    elif f["opcode"] == MMA_ZERO:
        text += " tile %d" % f["tile"]
    elif f["opcode"] == MMA_READ:
        text += " r%d.. = tile %d" % (f["dst"], f["tile"])
    elif f["opcode"] == CFG:
        text += " base %d mode %d" % (f["imm"] & 0x3FC, (f["imm"] >> 10) & 1)
    return text
