#!/usr/bin/env python3
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from vdsp_model import (  # noqa: E402
    Beat, ModelError, Program, USER_PAYLOAD,
    REG_BUF_BASE0, REG_BUF_BASE1, REG_FRAME_LINES, REG_IRQ_CLEAR, REG_IRQ_ENABLE,
    REG_MAC_CFG, REG_START, REG_TILE_CFG, REG_TILE_ENTRY, IRQ_FRAME_END, IRQ_HALTED,
    IRQ_RELEASE_ERROR, alu, control_packet, encode, gather, ld, loop, mac, program_packet,
    register_packet, scatter, scratchpad_packet, send, seta, st, tile_entry, vector,
)
from cases import Case, frame_beats, out_records, simulate  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def tile_config(width_code, height_code):
    return width_code | (height_code << 4)


def random_lines(rng, count):
    return [rng.getrandbits(128) for _ in range(count)]


# workload

CONV_COEF = [-3, 10, -3, 10, 36, 10, -3, 10, -3]
CONV_SHIFT = 6


def conv_iteration(program, areg, width, output, ctrl=None, jump=0, markers=(), label=None):
    incs = [0] * 8 + [16]
    if jump:
        incs = [jump // 9] * 8
        incs.append(jump - sum(incs))
    moved = 0
    for k in range(9):
        fields = ld(1 + k, areg, (k // 3) * width + k % 3 - moved, incs[k])
        moved += incs[k]
        if k <= 4:
            if output >= 1:
                fields.update(mac("MAC", src=1 + k + 4, coef=CONV_COEF[k + 4]))
        elif k == 5:
            fields.update(mac("NMUL" if output >= 1 else "MUL", src=1, coef=CONV_COEF[0], dst=10))
        else:
            fields.update(mac("MAC", src=1 + k - 5, coef=CONV_COEF[k - 5]))
        if k == 1 and output >= 2:
            fields.update(send(10))
        if k in markers:
            fields.update(send(11, user=1))
        if ctrl and k in ctrl:
            fields.update(ctrl[k])
        program.add(label=label if k == 0 else None, **fields)


def conv_row(program, name, areg, width, outputs, first=False, last=False, outer=None):
    ctrl = {2: loop(name + "_body", name + "_end", outputs - 2 - int(first))}
    if not first:
        ctrl[0] = dict(ctrl="RELEASE")
    conv_iteration(program, areg, width, 0 if first else 2, ctrl,
                   markers=(0, 5) if first else (), label=name)
    if first:
        conv_iteration(program, areg, width, 1)
    conv_iteration(program, areg, width, 2, label=name + "_body")
    program.label_last(name + "_end")
    ctrl = {} if last else {0: dict(ctrl="WAIT")}
    if outer:
        ctrl[2] = outer
    conv_iteration(program, areg, width, 2, ctrl, jump=-(outputs - 1) * 16,
                   markers=(8,) if last else ())
    program.label_last(name + "_last")


def workload():
    case = Case("workload")
    rng = random.Random(11)
    width, height_code, rows = 64, 4, 6
    height = 1 << height_code
    lines = rows * height
    outputs = (height - 2) * (width // 16)
    base = [0, 65]
    gaps = [64, 129]

    program = Program()
    program.add(**seta(0, base[0] * 16), **alu("MOV", 11, imm=0xA5))
    program.add(**seta(1, base[1] * 16))
    program.add(ctrl="WAIT")
    conv_row(program, "row0", 0, width, outputs, first=True,
             outer=loop("row1", "row2_last", (rows - 2) // 2))
    conv_row(program, "row1", 1, width, outputs)
    conv_row(program, "row2", 0, width, outputs)
    conv_row(program, "row5", 1, width, outputs, last=True)
    program.label("drain")
    for k in range(11):
        fields = {}
        if k <= 4:
            fields.update(mac("MAC", src=1 + k + 4, coef=CONV_COEF[k + 4]))
        if k == 1:
            fields.update(send(10))
        if k == 4:
            fields.update(send(11, user=1))
        if k == 5:
            fields.update(mac("NARROW", dst=10))
        if k == 10:
            fields.update(send(10, last=1), ctrl="HALT")
        program.add(**fields)

    image = {}

    def pixels(y, x):
        if (y, x) not in image:
            image[y, x] = (2 * x + 3 * y + rng.randint(-24, 24)) & 0xFF
        return image[y, x]

    case.reset()
    case.registers({REG_TILE_CFG: tile_config(2, height_code), REG_FRAME_LINES: lines,
                    REG_BUF_BASE0: base[0], REG_BUF_BASE1: base[1],
                    REG_MAC_CFG: CONV_SHIFT, REG_IRQ_ENABLE: IRQ_HALTED})
    case.control([(REG_TILE_ENTRY, tile_entry(0, 0))])
    for line in gaps:
        case.scratchpad(line, random_lines(rng, 1))
    case.program(program)
    case.start(0)
    case.beats(frame_beats(pixels, width, lines=lines))
    case.quiet()
    case.expect_irq()

    def window(kind, start_mark, end_mark, lanes):
        def resolve(model, produced):
            beats = model.out
            first = next(i for i, b in enumerate(beats) if b.pc == start_mark)
            second = next(i for i, b in enumerate(beats) if b.pc == end_mark)
            cycles = model.op_cycles[kind]
            if beats[first].cycle != cycles[0] or beats[second].cycle != cycles[-1]:
                raise ModelError("workload markers miss the %s window" % kind)
            if cycles[-1] - cycles[0] + 1 != len(cycles):
                raise ModelError("workload %s window has gaps" % kind)
            return first, second, len(cycles) * lanes
        return resolve

    case.figure("macs_per_cycle", window("mac", program.addr("row0") + 5,
                                         program.addr("drain") + 4, 16))
    case.figure("loads_per_cycle", window("ld", program.addr("row0"),
                                          program.addr("row5_last"), 1))
    case.control([(REG_IRQ_CLEAR, IRQ_HALTED)])
    case.quiet()
    case.expect_irq()
    return case


# load-to-use and write priorities

STORE_LINE = 400
GATHER_BASE = 0x800


def probe_readers(program, target, latency, produce, old_value, store_line, rep):
    # readers one cycle before and at the landing cycle, on every read port
    program.add(**alu("MOV", target, imm=old_value))
    program.nop(2)
    before = latency - 1
    slots = [dict() for _ in range(latency + 1)]
    slots[0].update(produce)
    for step in (before, latency):
        late = step == latency
        if rep == 0:
            if "alu" not in slots[step]:
                slots[step].update(send(target))
            slots[step].update(mac("NMUL" if late else "MUL", src=target, coef=1, dst=9))
            slots[step].update(st(target, 3, (store_line + int(late)) * 16))
        else:
            if "alu" not in slots[step]:
                slots[step].update(alu("MOV", 12 + int(late), b=target))
            if "ls" not in slots[step]:
                slots[step].update(gather(14 + int(late), target, 2, 0))
    for fields in slots:
        program.add(**fields)
    if rep == 0:
        program.add(**mac("NARROW", dst=10))
        program.nop(4)
        program.add(**send(9))
        program.add(**send(10), **ld(11, 3, store_line * 16))
        program.add(**ld(12, 3, (store_line + 1) * 16))
        program.nop(4)
        program.add(**send(11))
        program.add(**send(12))
    else:
        program.nop(4)
        for reg in (12, 13, 14, 15):
            program.add(**send(reg))


def halt_and_clear(case):
    case.quiet()
    case.expect_irq()
    case.control([(REG_IRQ_CLEAR, IRQ_HALTED)])
    case.quiet()
    case.expect_irq()


def load_use():
    case = Case("load_use")
    rng = random.Random(21)
    case.reset()
    lines = random_lines(rng, 512)
    lines[16] = vector([4 * j + (j & 1) for j in range(8)], 16)
    case.scratchpad(0, lines)
    case.registers({REG_MAC_CFG: 0, REG_IRQ_ENABLE: IRQ_HALTED})

    program = Program()
    program.add(**seta(0, 0x240))
    program.add(**seta(1, 0x395))
    program.add(**seta(2, GATHER_BASE))
    program.add(**seta(3, 0))
    program.add(**ld(4, 3, 0x100), **alu("MOV", 6, imm=0x5A))
    program.nop(4)
    line = STORE_LINE
    producers = [
        (5, ld(2, 0, 0)),
        (5, ld(2, 1, 0)),
        (5, gather(2, 4, 2, 0x40)),
        (5, mac("NMUL", src=6, coef=3, dst=2)),
        (1, alu("ADD", 2, a=6, imm=0x21)),
    ]
    programs = [program]
    for number, (latency_cycles, produce) in enumerate(producers):
        if number == 3:
            program.add(ctrl="HALT")
            program = Program()
            programs.append(program)
            program.add(**seta(0, 0x240))
            program.add(**seta(2, GATHER_BASE))
            program.add(**seta(3, 0))
            program.add(**alu("MOV", 6, imm=0x5A))
        for rep in (0, 1):
            program.add(**mac("MUL", src=6, coef=2))
            probe_readers(program, 2, latency_cycles, produce, 0x11 + 0x22 * rep + line % 7,
                          line, rep)
            line += 2

    program.add(ctrl="HALT")

    # write priorities
    program = Program()
    programs.append(program)
    program.add(**seta(0, 0x240))
    program.add(**alu("MOV", 6, imm=0x5A))
    program.add(**alu("MOV", 7, imm=0x77), **mac("MUL", src=6, coef=1))
    program.add(**ld(7, 0, 0x30), **mac("NMUL", src=6, coef=2, dst=7))
    program.nop(3)
    program.add(**alu("MOV", 7, imm=0x99))
    program.add(**send(7))
    program.add(**send(7))
    program.add(**ld(8, 0, 0x50), **mac("NMUL", src=6, coef=1, dst=8))
    program.nop(4)
    program.add(**send(8))
    program.add(**mac("NMUL", src=6, coef=1, dst=9))
    program.nop(3)
    program.add(**alu("MOV", 9, imm=0x3C))
    program.add(**send(9))
    program.nop(2)
    program.add(**send(9))

    # registers beyond the file
    program.add(**alu("MOV", 21, imm=0x4B))
    program.add(**alu("MOV", 22, imm=0x69))
    program.add(**alu("MOV", 20, imm=0xEE))
    program.add(**send(20))
    program.add(**alu("MOV", 3, b=21), **ld(31, 0, 0), **mac("NMUL", src=22, coef=1, dst=16))
    program.add(**send(3), **mac("NARROW", dst=17))
    program.nop(5)
    program.add(**send(16))
    program.add(**send(17))
    program.add(**send(31))

    # address registers seen by the next bundle
    program.add(**seta(3, 0x1F3))
    program.add(**ld(10, 3, 0, inc=-0x33))
    program.add(**ld(11, 3, 0))
    program.nop(4)
    program.add(**send(10))
    program.add(**send(11), ctrl="HALT")

    for program in programs:
        case.program(program)
        case.start(0)
        halt_and_clear(case)
    run(case, bound_program())
    return case


# register file size

def register_bound():
    case = Case("register_bound")
    rng = random.Random(23)
    case.reset()
    case.scratchpad(0, random_lines(rng, 8))
    case.registers({REG_MAC_CFG: 0, REG_IRQ_ENABLE: IRQ_HALTED})
    run(case, bound_program())
    return case


def bound_program():
    # every register number through the ALU, then loads and narrowed
    # results on both sides of each accepted size
    program = Program()
    program.add(**seta(0, 0))
    for reg in range(32):
        program.add(**alu("MOV", reg, imm=0x40 + reg))
    for reg in range(32):
        program.add(**send(reg))
    edges = (11, 12, 15, 16, 23, 24)
    for number, reg in enumerate(edges):
        program.add(**ld(reg, 0, 16 * number))
    program.nop(4)
    for reg in edges:
        program.add(**send(reg))
    program.add(**mac("MUL", src=1, coef=1))
    for number, reg in enumerate(edges):
        program.add(**mac("NMUL", src=2 + number, coef=1, dst=reg))
    program.nop(4)
    for reg in edges:
        program.add(**send(reg))
    program.add(ctrl="HALT")
    return program


# gathers and scatters

GATHER_AREA = 0x1000


def conflict_indices(ways):
    return [32 * j if j < ways else 4 * (j - ways + 1) for j in range(8)]


def timed_access(program, case, kind, index_reg, data_reg, offset):
    # the SENDs stay eight bundles clear, so only the access moves them apart
    before = program.add(**send(0, user=1))
    program.nop(7)
    if kind == "GATHER":
        program.add(**gather(data_reg, index_reg, 2, offset))
    else:
        program.add(**scatter(data_reg, index_reg, 2, offset))
    program.nop(7)
    after = program.add(**send(0, last=1))

    def resolve(model, produced):
        beats = model.out
        second = max(i for i in range(produced) if beats[i].pc == after)
        first = max(i for i in range(second) if beats[i].pc == before)
        return first, second
    return resolve


def gather_stall():
    case = Case("gather_stall")
    rng = random.Random(31)
    case.reset()
    lines = random_lines(rng, 512)
    for ways in range(1, 9):
        lines[32 + ways] = vector(conflict_indices(ways), 16)
    lines[41] = vector([5, 5, 9, 200, 201, 3, 4000, 4000], 16)
    lines[42] = vector([7, 7, 7, 2, 130, 131, 6, 7], 16)
    lines[43] = vector([0, 4, 8, 12, 16, 20, 24, 28], 16)
    case.scratchpad(256, lines[256:])
    case.scratchpad(0, lines[:256])
    case.registers({REG_MAC_CFG: 0, REG_IRQ_ENABLE: IRQ_HALTED})

    def prologue(program):
        program.add(**seta(2, GATHER_AREA), **alu("MOV", 0, imm=0xF0))
        program.add(**seta(3, 0))

    # gathers of each conflict degree
    program = Program()
    prologue(program)
    checks = []
    for ways in range(1, 9):
        program.add(**ld(1, 3, (32 + ways) * 16))
        program.nop(4)
        checks.append(timed_access(program, case, "GATHER", 1, 2, 0x43 + 16 * ways))
        program.add(**send(2))
    program.add(**ld(1, 3, 41 * 16))
    program.nop(4)
    checks.append(timed_access(program, case, "GATHER", 1, 2, 0x301))
    program.add(**send(2), ctrl="HALT")
    runs = [(program, checks)]

    # scatters of each conflict degree
    program = Program()
    prologue(program)
    checks = []
    for ways in range(1, 9):
        program.add(**ld(1, 3, (32 + ways) * 16), **alu("MOV", 3, imm=0x10 * ways + 1))
        program.add(**ld(3, 3, (100 + ways) * 16))
        program.nop(4)
        checks.append(timed_access(program, case, "SCATTER", 1, 3, 0x800 + 0x40 * ways + ways))
    program.add(**ld(1, 3, 42 * 16))
    program.add(**ld(3, 3, 110 * 16))
    program.nop(4)
    program.add(**scatter(3, 1, 2, 0xC01), ctrl="HALT")
    runs.append((program, checks))

    # scattered data read back
    program = Program()
    prologue(program)
    for ways in range(1, 10):
        offset = 0x800 + 0x40 * ways + ways if ways < 9 else 0xC01
        program.add(**ld(1, 3, (32 + ways if ways < 9 else 42) * 16))
        program.nop(4)
        program.add(**gather(4, 1, 2, offset))
        program.add(**ld(5, 2, offset & ~15))
        program.add(**ld(6, 2, (offset & ~15) + 0x1C0))
        program.nop(2)
        program.add(**send(4))
        program.add(**send(5))
        program.add(**send(6))
    program.add(ctrl="HALT")
    runs.append((program, []))

    # store order and accesses right after a store
    program = Program()
    prologue(program)
    program.add(**alu("MOV", 5, imm=0xC3), **ld(7, 3, 43 * 16))
    program.add(**alu("MOV", 6, imm=0x3C), **ld(1, 3, 42 * 16))
    program.nop(4)
    program.add(**st(5, 2, 0x105))
    program.add(**st(6, 2, 0x10B))
    program.add(**scatter(5, 1, 2, 0x10A))
    program.add(**st(6, 2, 0x1F0))
    program.add(**scatter(5, 7, 2, 0x1F0))
    program.nop(1)
    program.add(**ld(8, 2, 0x100))
    program.add(**ld(9, 2, 0x110))
    program.add(**ld(10, 2, 0x1F0))
    program.add(**ld(11, 2, 0x200))
    program.nop(1)
    for reg in (8, 9, 10, 11):
        program.add(**send(reg))
    program.add(**alu("MOV", 5, imm=0x5D))
    program.add(**st(5, 2, 0x240))
    program.add(**gather(12, 7, 2, 0x240))
    program.add(**gather(13, 7, 2, 0x240))
    program.add(**st(6, 2, 0x2A0))
    program.add(**ld(14, 2, 0x29C))
    program.add(**ld(15, 2, 0x29C))
    program.nop(2)
    case.unknown_allowed.add(program.add(**send(12)))
    program.add(**send(13))
    case.unknown_allowed.add(program.add(**send(14)))
    program.add(**send(15))

    # load, load, conflicting gather, readers in the load shadow
    for ways in (2, 8):
        program.add(**ld(1, 3, (32 + ways) * 16))
        program.add(**alu("MOV", 4, imm=0x11))
        program.add(**alu("MOV", 5, imm=0x22))
        program.add(**alu("MOV", 6, imm=0x33))
        program.nop(2)
        program.add(**ld(4, 3, 0x510))
        program.add(**ld(5, 3, 0x523))
        program.add(**gather(6, 1, 2, 0x80))
        program.add(**mac("MUL", src=5, coef=1))
        program.add(**send(4), **mac("NMUL", src=5, coef=1, dst=8))
        program.add(**send(4), **st(5, 3, 0x600 + 0x40 * ways), **mac("NMUL", src=4, coef=1, dst=9))
        program.add(**send(5), **st(6, 3, 0x610 + 0x40 * ways), **mac("NARROW", dst=10))
        program.add(**send(6))
        program.add(**ld(11, 3, 0x600 + 0x40 * ways))
        program.add(**ld(12, 3, 0x610 + 0x40 * ways))
        program.nop(3)
        for reg in (8, 9, 10, 11, 12):
            program.add(**send(reg))
    program.add(ctrl="HALT")
    runs.append((program, []))

    for program, checks in runs:
        case.program(program)
        case.start(0)
        case.quiet()
        for check in checks:
            case.distance(check)
        case.expect_irq()
        case.control([(REG_IRQ_CLEAR, IRQ_HALTED)])
        case.quiet()
        case.expect_irq()
    return case


# operations and sequencing

ALU_A = [0x00, 0x01, 0x7F, 0x80, 0xFE, 0xFF, 0x10, 0xF0, 0x55, 0xAA, 0x33, 0xCC, 0x0F, 0x08, 0x09, 0x11]
ALU_B = [0x00, 0xFF, 0x80, 0x80, 0x02, 0x01, 0x20, 0x10, 0xAA, 0x55, 0x33, 0x01, 0x07, 0x08, 0x0F, 0x10]
ALU_IMMEDIATES = [0x00, 0x81, 0xFF, 0x07, 0x09, 0x10]
MAC_SETTINGS = [0x00, 0x10, 0x01, 0x14, 0x07, 0x19, 0x0F, 0x1F, 0x13]


def run(case, program, address=0, settings=None):
    if settings:
        case.registers(settings)
    if program is not None:
        case.program(program)
    case.start(address)
    halt_and_clear(case)


def alu_program():
    program = Program()
    program.add(**seta(0, 0))
    program.add(**ld(1, 0, 0x10))
    program.add(**ld(2, 0, 0x20))
    program.add(**ld(3, 0, 0x30))
    program.add(**ld(4, 0, 0x40))
    program.nop(2)
    ops = ["ADD", "SUB", "ADDS", "SUBS", "AND", "OR", "XOR", "MIN", "MAX", "ABSD", "SHL",
           "SHR", "MOV", "AVG"]
    for number, op in enumerate(ops):
        for wide in (0, 1):
            program.add(**alu(op, 5, a=1, b=2, wide=wide))
            program.add(**send(5))
            program.add(**alu(op, 6, a=3, b=4, wide=wide))
            program.add(**send(6))
            immediate = ALU_IMMEDIATES[(number + wide) % len(ALU_IMMEDIATES)]
            program.add(**alu(op, 7, a=1, imm=immediate, wide=wide))
            program.add(**send(7))
    program.add(**alu("MOV", 8, imm=0x6B))
    program.add(**dict(send(1), alu_dst=8))
    program.add(**alu("NOP", 8, a=2, b=2))
    program.add(**send(8), ctrl="HALT")
    return program


def mac_program():
    program = Program()
    program.add(**seta(0, 0))
    program.add(**ld(1, 0, 0x10))
    program.add(**ld(2, 0, 0x20), **alu("MOV", 3, imm=0xFF))
    program.add(**alu("MOV", 4, imm=0x00))
    program.nop(3)
    program.add(**mac("MUL", src=1, coef=127))
    program.add(**mac("NARROW", dst=5))
    program.add(**mac("MUL", src=1, coef=-128))
    program.add(**mac("MAC", src=2, coef=127))
    program.add(**mac("MAC", src=1, coef=-1))
    program.add(**mac(5, src=2, coef=90, dst=9))
    program.add(**mac("NMUL", src=2, coef=5, dst=6), **send(5))
    program.add(**mac(6, src=1, coef=-7, dst=6))
    program.add(**mac("NMUL", src=1, coef=-3, dst=7))
    program.add(**mac(7, src=2, coef=33, dst=7))
    program.add(**mac("MAC", src=3, coef=1))
    program.add(**mac("NARROW", dst=8))
    program.nop(1)
    program.add(**send(6))
    program.add(**send(7))
    program.add(**mac("MAC", src=2, coef=-77))
    program.add(**send(8), **mac("NARROW", dst=8))
    program.nop(4)
    program.add(**send(8))

    # accumulator wrap-around, both signs
    for coefficient, reg in ((127, 9), (-128, 10)):
        program.add(**mac("MUL", src=3, coef=coefficient),
                    **loop(program.here + 2, program.here + 2, 300))
        program.add(**mac("MAC", src=1, coef=coefficient))
        program.add(**mac("MAC", src=3, coef=coefficient))
        program.add(**mac("NARROW", dst=reg))
        program.nop(4)
        program.add(**send(reg))
    program.add(**mac("MUL", src=4, coef=-128))
    program.add(**mac("NARROW", dst=11))
    program.nop(4)
    program.add(**send(11), ctrl="HALT")
    return program


def loop_program():
    program = Program(origin=236)
    program.add(**alu("MOV", 1, imm=0), **loop("outer", "shared", 3))
    program.nop(1)
    program.add(**alu("ADD", 1, a=1, imm=1), label="outer")
    program.add(**loop("middle", "shared", 2))
    program.add(**send(1))
    program.add(**alu("ADD", 1, a=1, imm=0x10), label="middle")
    program.add(**loop("inner", "inner_end", 3))
    program.nop(1)
    program.add(**alu("ADD", 1, a=1, imm=0x40), **loop("inner_end", "inner_end", 5), label="inner")
    program.add(**send(1), label="inner_end")
    program.add(**alu("ADD", 1, a=1, imm=0x02))
    program.add(**send(1), label="shared")

    # all three ending on one bundle, with a count of zero
    program.add(**alu("MOV", 2, imm=0x80, wide=1), **loop("all_outer", "all_end", 2))
    program.add(**dict(ctrl=5))
    program.add(**alu("ADD", 2, a=2, imm=3, wide=1), **loop("all_middle", "all_end", 0), label="all_outer")
    program.add(**dict(ctrl=6))
    program.add(**alu("SUB", 2, a=2, imm=1, wide=1), **loop("all_inner", "all_end", 3), label="all_middle")
    program.add(**dict(ctrl=7))
    program.add(**alu("ADD", 2, a=2, imm=0x20, wide=1), label="all_inner")
    program.add(**send(2), label="all_end")

    # one-bundle body with a long count, across the end of the store
    program.add(**alu("MOV", 3, imm=0), **loop("single", "single", 1000))
    program.add(**send(3))
    program.add(**alu("ADD", 3, a=3, imm=1, wide=1), label="single")
    program.add(**send(3), ctrl="HALT")
    program.add(**send(2))
    program.add(**send(1), ctrl="HALT")
    return program


def address_program():
    program = Program()
    program.add(**seta(0, 8184))
    program.add(**ld(1, 0, 0, inc=-200))
    program.add(**ld(2, 0, 400, inc=255))
    program.add(**ld(3, 0, 8000, inc=-256))
    program.add(**ld(4, 0, 0))
    program.add(**dict(seta(1, 5), ls_inc=100))
    program.add(**ld(5, 1, 0, inc=-6))
    program.add(**dict(ls_op=0, ls_areg=1, ls_inc=77))
    program.add(**dict(ls_op=6, ls_areg=1, ls_inc=-77, ls_offset=99))
    program.add(**dict(ls_op=7, ls_areg=1, ls_inc=13, ls_offset=98))
    program.add(**ld(6, 1, 0))
    program.add(**st(2, 1, 0, inc=-1))
    program.add(**alu("MOV", 7, imm=0xFF, wide=1))
    program.nop(1)
    program.add(**ld(8, 1, 0))
    program.add(**gather(9, 7, 1, 0, inc=-255))
    program.add(**scatter(2, 7, 1, 0x1F00))
    program.add(**seta(2, 0))
    program.add(**ld(10, 2, 8190, inc=-1))
    program.add(**ld(11, 2, 0))
    program.add(**ld(12, 1, 0x1F00 - 255))
    program.nop(4)
    for reg in range(1, 13):
        program.add(**send(reg))
    program.add(ctrl="HALT")
    return program


def operations():
    case = Case("operations")
    rng = random.Random(41)
    case.reset()
    lines = random_lines(rng, 512)
    lines[1] = vector(ALU_A)
    lines[2] = vector(ALU_B)
    case.scratchpad(0, lines)
    case.registers({REG_IRQ_ENABLE: IRQ_HALTED})
    run(case, alu_program())
    mac = mac_program()
    case.program(mac)
    for settings in MAC_SETTINGS:
        run(case, None, 0, {REG_MAC_CFG: settings})
    run(case, loop_program(), 236)
    run(case, address_program())
    return case


# tile buffers

def pixel_source(rng):
    image = {}

    def pixels(y, x):
        if (y, x) not in image:
            image[y, x] = rng.getrandbits(8)
        return image[y, x]
    return pixels


def delay(program, cycles):
    program.add(**loop(program.here + 2, program.here + 2, cycles))
    program.nop(2)


def fill_hazards():
    case = Case("fill_hazards")
    rng = random.Random(51)
    case.reset()
    case.scratchpad(0, random_lines(rng, 64))
    settings = {REG_TILE_CFG: tile_config(0, 2), REG_FRAME_LINES: 8, REG_BUF_BASE0: 32,
                REG_BUF_BASE1: 40, REG_IRQ_ENABLE: IRQ_HALTED | IRQ_FRAME_END}
    case.registers(settings)
    case.control([(REG_TILE_ENTRY, tile_entry(0, 0))])

    # a store frozen by a wait for a row that needs the same banks
    program = Program()
    program.add(**seta(0, 32 * 16), **alu("MOV", 1, imm=0x5E))
    program.add(**seta(1, 40 * 16), **alu("MOV", 2, imm=0xA1))
    program.add(**seta(3, 0))
    program.add(**ld(10, 3, 0x300))
    program.nop(4)
    program.add(**st(1, 3, 0x10))
    program.add(ctrl="WAIT")
    for line in range(4):
        program.add(**ld(3 + line, 0, 16 * line))
    program.add(**ld(7, 3, 0x10))
    program.add(**scatter(2, 10, 3, 0x60))
    program.add(ctrl="WAIT")
    for line in range(4):
        program.add(**ld(11 + line, 1, 16 * line))
    program.add(**gather(15, 10, 3, 0x60), ctrl="RELEASE")
    program.add(ctrl="RELEASE")
    program.nop(2)
    for reg in (3, 4, 5, 6, 7, 11, 12, 13, 14, 15):
        program.add(**send(reg))
    program.add(ctrl="HALT")
    case.program(program)
    case.start(0)
    case.idle(60)
    case.beats(frame_beats(pixel_source(rng), 16, lines=8))
    case.quiet()
    case.expect_irq()
    case.control([(REG_IRQ_CLEAR, IRQ_HALTED | IRQ_FRAME_END)])
    case.quiet()
    case.expect_irq()

    # a release and a wait while both buffers are held and the next row waits at isp_tready
    program = Program()
    program.add(**seta(0, 32 * 16))
    program.add(**seta(1, 40 * 16))
    program.add(ctrl="WAIT")
    program.add(ctrl="WAIT")
    delay(program, 80)
    program.add(**ld(1, 0, 48))
    program.add(ctrl="RELEASE")
    program.add(ctrl="WAIT")
    program.add(**ld(2, 0, 0))
    program.add(**ld(3, 0, 48))
    program.add(**ld(4, 1, 48))
    program.nop(2)
    program.add(**send(1))
    program.add(**send(2))
    program.add(**send(3))
    program.add(**send(4), ctrl="RELEASE")
    program.add(ctrl="RELEASE")
    program.add(ctrl="HALT")
    case.registers({REG_FRAME_LINES: 12})
    case.program(program)
    case.start(0)
    case.beats(frame_beats(pixel_source(rng), 16, lines=12))
    case.quiet()
    case.expect_irq()
    case.control([(REG_IRQ_CLEAR, IRQ_HALTED | IRQ_FRAME_END)])

    # A WAIT stalls with its own bundle in the bank-access stage, so the store and the
    # scatter that are held back sit in WAIT bundles. Between them they cover all eight banks.
    case.registers({REG_FRAME_LINES: 8})
    case.scratchpad(60, [vector([0, 4, 8, 12, 16, 20, 24, 32], 16)] + random_lines(rng, 1)
                    + [vector([0, 4, 8, 12, 16, 20, 24, 28], 16)])
    program = Program()
    program.add(**seta(0, 40 * 16), **alu("MOV", 1, imm=0x5E))
    program.add(**seta(1, 32 * 16), **alu("MOV", 2, imm=0xA1))
    program.add(**seta(3, 0))
    program.add(**ld(10, 3, 60 * 16))
    program.add(**ld(9, 3, 61 * 16))
    program.nop(4)
    program.add(**st(1, 3, 29 * 16))
    program.add(ctrl="WAIT", **st(2, 3, 25 * 16 - 5))
    for line in range(4):
        program.add(**ld(3 + line, 0, 16 * line))
    program.add(**ld(7, 3, 29 * 16))
    program.add(**ld(8, 3, 25 * 16 - 5))
    program.add(ctrl="WAIT", **scatter(9, 10, 3, 53 * 16))
    for line in range(4):
        program.add(**ld(11 + line, 1, 16 * line))
    program.add(**gather(15, 10, 3, 53 * 16), ctrl="RELEASE")
    program.add(ctrl="RELEASE")
    program.nop(3)
    for reg in (3, 4, 5, 6, 7, 8, 11, 12, 13, 14, 15):
        program.add(**send(reg))
    program.add(ctrl="HALT")
    case.program(program)
    case.start(0)
    case.idle(60)
    frame = frame_beats(pixel_source(rng), 16, lines=8)
    case.beats(frame[:4])
    case.idle(100)
    case.beats(frame[4:])
    case.quiet()
    case.expect_irq()
    case.control([(REG_IRQ_CLEAR, IRQ_HALTED | IRQ_FRAME_END)])

    # Stores, then scatters over all banks, ride on each SEND of a burst that fills the output
    # FIFO. The frame is sent while the sixth SEND stalls, so it is taken only if the fill
    # gets the write port.
    for kind in ("ST", "SCATTER"):
        program = Program()
        program.add(**seta(0, 40 * 16))
        program.add(**seta(1, 32 * 16))
        program.add(**seta(3, 0))
        program.add(**ld(15, 3, 62 * 16))
        for reg in range(1, 7):
            program.add(**alu("MOV", reg, imm=0x13 * reg + 0x20 + (kind == "ST")))
        targets = [16 * line for line in (5, 9, 13, 17, 21, 37)]
        if kind == "SCATTER":
            targets = [16 * (96 + 4 * k) for k in range(6)]
        for reg, target in enumerate(targets, 1):
            if kind == "ST":
                program.add(**send(reg), **st(reg, 3, target))
            else:
                program.add(**send(reg), **scatter(reg, 15, 3, target))
        program.add(ctrl="WAIT")
        for line in range(4):
            program.add(**ld(1 + line, 0, 16 * line))
        for reg, target in enumerate(targets, 7):
            if kind == "ST":
                program.add(**ld(reg, 3, target))
            else:
                program.add(**gather(reg, 15, 3, target))
        program.add(ctrl="RELEASE")
        program.add(ctrl="WAIT")
        program.add(**ld(13, 1, 0))
        program.add(**ld(14, 1, 48))
        program.add(ctrl="RELEASE")
        program.nop(3)
        for reg in (1, 2, 3, 4, 7, 8, 9, 10, 11, 12, 13, 14):
            program.add(**send(reg, last=int(reg == 14)))
        program.add(ctrl="HALT")
        case.mode(0, 100)
        case.program(program)
        case.start(0)
        case.idle(40)
        case.beats(frame_beats(pixel_source(rng), 32, lines=8))
        case.mode(100, 100)
        case.quiet()
        case.expect_irq()
        case.control([(REG_IRQ_CLEAR, IRQ_HALTED | IRQ_FRAME_END)])

    stalled_gathers(case, rng)

    # a release with no buffer held
    program = Program()
    program.add(ctrl="RELEASE")
    program.nop(4)
    program.add(ctrl="HALT")
    case.registers({REG_IRQ_ENABLE: IRQ_RELEASE_ERROR})
    case.program(program)
    case.start(0)
    case.quiet()
    case.expect_irq()
    case.control([(REG_IRQ_CLEAR, IRQ_RELEASE_ERROR)])
    case.quiet()
    case.expect_irq()

    # the cycle in which irq rises, against the beat of a SEND at a known distance
    for before, ways in ((0, 0), (3, 0), (2, 4)):
        program = Program()
        program.add(**seta(2, 0x400), **alu("MOV", 1, imm=0x3A + before))
        program.add(**seta(3, 0))
        program.add(**ld(9, 3, 129 * 16))
        program.nop(4)
        sender = program.add(**send(1))
        if ways:
            program.add(**gather(4, 9, 2, 0x31))
            program.nop(before - 2)
        else:
            program.nop(before - 1)
        if before:
            releaser = program.add(ctrl="RELEASE")
        else:
            releaser = sender
            program.bundles[-1].update(ctrl="RELEASE")
        program.nop(4)
        program.add(ctrl="HALT")
        case.program(program)
        case.start(0)
        case.irq_rise(irq_timing(sender, releaser))
        case.quiet()
        case.expect_irq()
        case.control([(REG_IRQ_CLEAR, IRQ_RELEASE_ERROR)])
        case.quiet()
        case.expect_irq()

    start_behind_held_row(case, rng)
    load_behind_held_row(case, rng)
    start_behind_second_row(case, rng)
    return case


# packets behind a row held for a free buffer

HELD_BASE = (16, 48)


def held_row_settings(case):
    case.reset()
    case.registers([(REG_TILE_CFG, tile_config(0, 0)), (REG_FRAME_LINES, 0),
                    (REG_BUF_BASE0, HELD_BASE[0]), (REG_BUF_BASE1, HELD_BASE[1]),
                    (REG_TILE_ENTRY, tile_entry(0, 0))])


def hold_both_program(delay_cycles=0):
    program = Program(0)
    program.add(ctrl="WAIT")
    program.add(ctrl="WAIT")
    if delay_cycles:
        delay(program, delay_cycles)
        program.add(ctrl="RELEASE")
    program.add(ctrl="HALT")
    return program


def send_two_rows(program):
    program.add(**ld(1, 0, 0))
    program.add(**ld(2, 1, 0))
    program.nop(4)
    program.add(**send(1, user=1))
    program.add(**send(2, last=1))


def start_behind_held_row(case, rng):
    # the program halts holding both buffers, and the START that frees one
    # follows the third row
    held_row_settings(case)
    program = Program(60)
    program.add(ctrl="RELEASE")
    program.add(ctrl="WAIT")
    program.add(**alu("MOV", 5, imm=0x55))
    program.add(**send(5, user=1, last=1))
    program.add(ctrl="RELEASE")
    program.add(ctrl="RELEASE")
    program.add(ctrl="HALT")
    case.program(program)
    case.program(hold_both_program())
    case.start(0)
    frame = frame_beats(pixel_source(rng), 16, lines=3)
    case.beats(frame[:2])
    case.beats(frame[2:])
    case.idle(50)
    case.start(60)
    case.quiet()
    case.expect_irq()

    # row 2 read back from buffer 0 and row 1 from buffer 1
    program = Program(80)
    program.add(**seta(0, HELD_BASE[0] * 16))
    program.add(**seta(1, HELD_BASE[1] * 16))
    send_two_rows(program)
    program.add(ctrl="HALT")
    case.program(program)
    case.start(80)
    case.quiet()
    case.expect_irq()


def load_behind_held_row(case, rng):
    # The fill takes rows 0 and 1 before any program is loaded. A control packet,
    # then the program load and its START follow the third row.
    held_row_settings(case)
    case.registers({REG_IRQ_ENABLE: IRQ_HALTED})
    case.beats(frame_beats(pixel_source(rng), 16, lines=3))
    case.idle(50)
    case.control([(REG_IRQ_CLEAR, IRQ_HALTED)])
    program = Program(0)
    program.add(**seta(0, HELD_BASE[0] * 16))
    program.add(**seta(1, HELD_BASE[1] * 16))
    program.add(ctrl="WAIT")
    program.add(ctrl="WAIT")
    program.add(**ld(1, 0, 0))
    program.add(**ld(2, 1, 0))
    program.add(ctrl="RELEASE")
    program.add(ctrl="WAIT")
    program.add(**ld(3, 0, 0))
    program.nop(4)
    program.add(**send(1, user=1))
    program.add(**send(2))
    program.add(**send(3, last=1))
    program.add(ctrl="RELEASE")
    program.add(ctrl="RELEASE")
    program.add(ctrl="HALT")
    case.program(program)
    case.start(0)
    halt_and_clear(case)


def start_behind_second_row(case, rng):
    # Row 3 lies between the held row 2 and the START, so the START waits until
    # row 2 is written. The running program's RELEASE writes it and leaves row 3
    # held, which the START then passes once that program has halted.
    held_row_settings(case)
    program = Program(60)
    program.add(**seta(0, HELD_BASE[0] * 16))
    program.add(**seta(1, HELD_BASE[1] * 16))
    program.add(ctrl="RELEASE")
    program.add(ctrl="WAIT")
    program.add(ctrl="WAIT")
    send_two_rows(program)
    program.add(ctrl="RELEASE")
    program.add(ctrl="RELEASE")
    program.add(ctrl="HALT")
    case.program(program)
    case.program(hold_both_program(100))
    case.start(0)
    case.beats(frame_beats(pixel_source(rng), 16, lines=4))
    case.start(60)
    case.quiet()
    case.expect_irq()


# Cycles from the beat of a SEND to the rise of irq for a RELEASE with no
# buffer held in the same bundle. The specification gives neither the output
# latency of a SEND nor the cycle in which RELEASE_ERROR is set at the ports,
# so this is the figure of the RTL, and the check holds irq to it exactly.
IRQ_AFTER_SEND = 2


def irq_timing(sender, releaser):
    def resolve(model, produced):
        beat = next(i for i in range(produced, len(model.out)) if model.out[i].pc == sender)
        sent = model.out[beat]
        event = next(e for e in model.release_errors
                     if e[0] == releaser and e[1] >= sent.cycle and e[1] - sent.cycle < 16)
        cycles = (event[1] + event[2]) - (sent.cycle + sent.stall)
        return beat, IRQ_AFTER_SEND + cycles
    return resolve


def stalled_gathers(case, rng):
    # conflicting gathers in, just before and just after a stalling WAIT, and
    # the same around a SEND held by a full output FIFO, each with readers at
    # t + 4 and t + 5
    case.registers({REG_TILE_CFG: tile_config(0, 2), REG_FRAME_LINES: 8, REG_BUF_BASE0: 32,
                    REG_BUF_BASE1: 40, REG_IRQ_ENABLE: IRQ_HALTED | IRQ_FRAME_END})
    case.control([(REG_TILE_ENTRY, tile_entry(0, 0))])
    case.scratchpad(64, random_lines(rng, 64)
                    + [vector(conflict_indices(ways), 16) for ways in (2, 4, 8)])

    # the buffer that the next row takes follows from every row before it
    first = simulate(case, "stream")[2].next_buffer
    areg = [first, first ^ 1, first, first ^ 1]

    program = Program()
    program.add(**seta(0, 32 * 16))
    program.add(**seta(1, 40 * 16))
    program.add(**seta(2, 0x400))
    program.add(**seta(3, 0))
    program.add(**ld(8, 3, 128 * 16))
    program.add(**ld(9, 3, 129 * 16))
    program.add(**ld(10, 3, 130 * 16))
    program.add(**alu("MOV", 4, imm=0x11))
    program.add(**alu("MOV", 5, imm=0x22))
    program.add(**alu("MOV", 6, imm=0x33))
    program.add(**alu("MOV", 7, imm=0x44))
    program.nop(1)

    # gather in the WAIT bundle
    program.add(ctrl="WAIT", **gather(4, 9, 2, 0x13))
    program.add(**ld(11, areg[0], 0))
    program.add(**ld(12, areg[0], 48))
    program.nop(1)
    program.add(**send(4))
    program.add(**send(4))

    # gather right before the WAIT
    program.add(**gather(5, 10, 2, 0x101))
    program.add(ctrl="WAIT")
    program.add(ctrl="RELEASE")
    program.nop(1)
    program.add(**send(5))
    program.add(**send(5))
    program.add(**ld(13, areg[1], 16))
    program.add(ctrl="RELEASE")

    # gather right after the WAIT
    program.add(ctrl="WAIT")
    program.add(**gather(6, 8, 2, 0x1F6))
    program.add(**ld(14, areg[2], 32))
    program.add(ctrl="RELEASE")
    program.nop(1)
    program.add(**send(6))
    program.add(**send(6))

    # eight-way gather in the WAIT bundle
    program.add(ctrl="WAIT", **gather(7, 10, 2, 0x1B8))
    program.add(**ld(15, areg[3], 48))
    program.add(ctrl="RELEASE")
    program.nop(1)
    program.add(**send(7))
    program.add(**send(7))
    program.nop(3)
    for reg in range(11, 16):
        program.add(**send(reg))
    program.add(ctrl="HALT")
    case.program(program)
    case.start(0)
    for frame in range(2):
        beats = frame_beats(pixel_source(rng), 16, lines=8)
        case.idle(60)
        case.beats(beats[:4])
        case.idle(60)
        case.beats(beats[4:])
    case.quiet()
    case.expect_irq()
    case.control([(REG_IRQ_CLEAR, IRQ_HALTED | IRQ_FRAME_END)])

    for position in (0, -1, 1):
        program = Program()
        program.add(**seta(2, 0x400))
        program.add(**seta(3, 0))
        program.add(**ld(9, 3, 129 * 16))
        for reg in range(1, 7):
            program.add(**alu("MOV", reg, imm=0x17 * reg + position))
        program.add(**alu("MOV", 7, imm=0x5C))
        for reg in range(1, 6):
            program.add(**send(reg))
        if position == 0:
            program.add(**send(6), **gather(7, 9, 2, 0x2C8))
        elif position < 0:
            program.add(**gather(7, 9, 2, 0x2C8))
            program.add(**send(6))
        else:
            program.add(**send(6))
            program.add(**gather(7, 9, 2, 0x2C8))
        program.nop(3 + min(position, 0))
        program.add(**send(7))
        program.add(**send(7, last=1))
        program.add(ctrl="HALT")
        case.mode(0, 100)
        case.program(program)
        case.start(0)
        case.idle(60)
        case.mode(100, 100)
        case.quiet()
        case.expect_irq()
        case.control([(REG_IRQ_CLEAR, IRQ_HALTED)])


# configuration between frames

def lut_program(variant, base):
    program = Program()
    program.add(**seta(0, base[0] * 16))
    program.add(**seta(1, base[1] * 16))
    program.add(**seta(2, 64 * 16), **loop("pair", "pair_end", 2))
    program.nop(1)
    program.label("pair")
    for areg in (0, 1):
        program.add(ctrl="WAIT")
        delay(program, 40)
        program.add(**ld(1, areg, 0))
        program.add(**ld(2, areg, 16))
        program.nop(4)
        program.add(**alu("AND", 3, a=1, imm=0xFF, wide=1), **mac("MUL", src=2, coef=3))
        program.add(**mac("NMUL", src=1, coef=-2, dst=5))
        program.add(**gather(4, 3, 2, 0), **mac("NARROW", dst=6))
        program.add(ctrl="RELEASE")
        program.nop(3)
        if variant == 0:
            program.add(**send(4))
            program.add(**send(5))
            program.add(**send(6))
        else:
            program.add(**alu("AVG", 7, a=4, b=5))
            program.add(**send(6))
            program.add(**send(7), ctrl=0)
    program.label_last("pair_end")
    program.add(ctrl="HALT")
    return program


def config_frames():
    case = Case("config_frames")
    rng = random.Random(61)
    case.reset()
    case.beats(register_packet([]))
    case.registers({REG_TILE_CFG: tile_config(0, 1), REG_FRAME_LINES: 8, REG_BUF_BASE0: 0,
                    REG_BUF_BASE1: 2, REG_MAC_CFG: 0x01, REG_IRQ_ENABLE: IRQ_HALTED})

    # a header ends the packet before it, and a pixel beat ends a packet and is taken
    table = scratchpad_packet(64, random_lines(rng, 32))
    table[-1] = table[-1]._replace(last=False)
    case.beats(table)
    case.program(lut_program(0, (0, 2)))
    case.start(0)
    frame = frame_beats(pixel_source(rng), 16, lines=8)
    control = control_packet([(REG_TILE_ENTRY, tile_entry(0, 0))])
    control[-1] = control[-1]._replace(last=False)
    case.beats(control)
    case.beats(frame[:1])
    case.beats([Beat((tile_entry(0, 20) << 32) | REG_TILE_ENTRY, USER_PAYLOAD, True)])
    case.beats(frame[1:])

    # sent while the first program still holds rows
    case.control([(REG_TILE_ENTRY, tile_entry(0, 1))])
    case.registers({REG_MAC_CFG: 0x13, REG_BUF_BASE1: 3})
    case.scratchpad(64, random_lines(rng, 32))
    case.program(lut_program(1, (1, 4)))
    case.start(0)
    case.beats(frame_beats(pixel_source(rng), 16, lines=8))
    case.quiet()
    case.expect_irq()

    # packets right behind a START wait until its program has halted
    case.scratchpad(80, random_lines(rng, 1))
    case.program(late_reader(3))
    case.start(0)
    case.registers({REG_MAC_CFG: 0x02})
    case.start(0)
    case.scratchpad(80, random_lines(rng, 1))
    case.start(0)
    case.program(late_reader(1))
    case.start(0)
    case.quiet()
    case.expect_irq()

    # writes behind a START in its own packet wait until its program has halted
    second = second_program()
    case.program(second)
    for first in [looping_program()] + [short_program(length) for length in range(1, 14)]:
        second_start(case, first, second)
    settings_behind_start(case)
    return case


def late_reader(last_register):
    program = Program()
    program.add(**seta(0, 80 * 16), **alu("MOV", 1, imm=0x40))
    program.add(**mac("MUL", src=1, coef=5))
    delay(program, 40)
    program.add(**mac("NARROW", dst=2), **ld(3, 0, 0))
    program.nop(4)
    program.add(**send(2))
    program.add(**send(last_register), ctrl="HALT")
    return program


def looping_program():
    program = Program(origin=20)
    program.add(**alu("MOV", 1, imm=0x20))
    program.add(**loop("body", "body", 300))
    program.nop(2)
    program.add(label="body")
    program.add(**send(1), ctrl="HALT")
    return program


def short_program(length):
    program = Program(origin=20)
    if length > 1:
        program.add(**alu("MOV", 1, imm=0x20 + length))
        program.nop(length - 2)
        program.add(**send(1), ctrl="HALT")
    else:
        program.add(ctrl="HALT")
    return program


def second_program():
    program = Program(origin=10)
    program.add(**alu("MOV", 1, imm=0x10))
    program.add(**send(1), ctrl="HALT")
    return program


def second_start(case, first, second):
    case.control([(REG_IRQ_CLEAR, IRQ_HALTED)])
    case.program(first)
    case.registers([(REG_START, first.origin), (REG_START, second.origin)])
    case.quiet()
    case.expect_irq()


def settings_behind_start(case):
    # 200 * 100 narrows to 0xff with shift 0 and to 0x01 with shift 15
    program = Program()
    program.add(**alu("MOV", 1, imm=200))
    program.add(**mac("MUL", src=1, coef=100))
    program.add(**mac("NARROW", dst=2))
    program.add(**loop("product", "product", 400))
    program.nop(1)
    program.add(**mac("MUL", src=1, coef=100), label="product")
    program.add(**mac("NARROW", dst=3))
    program.nop(5)
    program.add(**send(2))
    program.add(**send(3))
    program.add(ctrl="HALT")
    case.program(program)
    case.registers([(REG_MAC_CFG, 0), (REG_START, 0), (REG_MAC_CFG, 15)])
    case.start(0)
    case.quiet()
    case.expect_irq()


# frames

def row_program(pairs, lines, base, slow=0, stray_release=False):
    program = Program()
    if stray_release:
        program.add(ctrl="RELEASE")
    program.add(**seta(0, base[0] * 16))
    program.add(**seta(1, base[1] * 16), **loop("pair", "pair_end", pairs))
    program.nop(1)
    program.label("pair")
    for areg in (0, 1):
        program.add(ctrl="WAIT")
        if slow:
            delay(program, slow)
        for number, line in enumerate(lines):
            program.add(**ld(1 + number, areg, 16 * line))
        program.add(ctrl="RELEASE")
        program.nop(max(0, 4 - len(lines)))
        for number in range(len(lines)):
            program.add(**send(1 + number, user=int(number == 0), last=int(number == len(lines) - 1)))
    program.label_last("pair_end")
    program.add(ctrl="HALT")
    return program


def tile_frames():
    case = Case("tile_frames")
    rng = random.Random(71)
    case.reset()
    case.registers({REG_TILE_CFG: tile_config(0, 5), REG_FRAME_LINES: 2160, REG_BUF_BASE0: 0,
                    REG_BUF_BASE1: 32, REG_IRQ_ENABLE: IRQ_FRAME_END})
    case.program(row_program(16, (0, 7, 15, 31), (0, 32)))
    case.start(0)
    pixels = pixel_source(rng)
    case.beats(frame_beats(pixels, 32, lines=1280))
    case.control([(REG_TILE_ENTRY, tile_entry(1, 0))])
    case.beats(frame_beats(pixels, 32, first_line=1280, lines=885))
    case.quiet()
    case.expect_irq()
    case.control([(REG_IRQ_CLEAR, IRQ_FRAME_END)])
    case.quiet()
    case.expect_irq()

    # a frame cut short by the next start of frame
    second = pixel_source(rng)
    case.beats(frame_beats(second, 32, lines=40))
    third = pixel_source(rng)
    case.beats(frame_beats(third, 32, lines=64))
    case.quiet()
    case.expect_irq()

    # tile height 64, code 7 taken as 6, with a stray release and a slow program
    case.registers({REG_TILE_CFG: tile_config(0, 7), REG_FRAME_LINES: 2160, REG_BUF_BASE0: 0,
                    REG_BUF_BASE1: 64, REG_IRQ_ENABLE: IRQ_RELEASE_ERROR | IRQ_FRAME_END})
    case.control([(REG_TILE_ENTRY, tile_entry(0, 0))])
    case.program(row_program(17, (0, 47, 63), (0, 64), slow=150, stray_release=True))
    case.start(0)
    case.beats(frame_beats(pixel_source(rng), 16, lines=2160))
    case.quiet()
    case.expect_irq()
    case.control([(REG_IRQ_CLEAR, IRQ_RELEASE_ERROR | IRQ_FRAME_END)])
    case.quiet()
    case.expect_irq()

    # tile columns beyond the reach of a plain index, in lines of more than 256 beats
    case.registers({REG_TILE_CFG: tile_config(1, 1), REG_FRAME_LINES: 2, REG_BUF_BASE1: 0,
                    REG_IRQ_ENABLE: 0})
    case.control([(REG_TILE_ENTRY, tile_entry(3, 0)), (REG_TILE_ENTRY + 1, tile_entry(80, 4)),
                  (REG_TILE_ENTRY + 2, tile_entry(127, 8)), (REG_TILE_ENTRY + 3, tile_entry(9, 12))])
    case.program(wide_program(12))
    case.start(0)
    case.beats(frame_beats(pixel_source(rng), 4096 + 32, lines=2))
    case.quiet()

    case.registers({REG_TILE_CFG: tile_config(3, 0), REG_FRAME_LINES: 1})
    case.control([(REG_TILE_ENTRY, tile_entry(40, 0)), (REG_TILE_ENTRY + 1, tile_entry(63, 4)),
                  (REG_TILE_ENTRY + 2, tile_entry(0, 0, valid=False))])
    case.program(wide_program(8))
    case.start(0)
    case.beats(frame_beats(pixel_source(rng), 4096, lines=1))
    case.quiet()

    # tile height 8, with one spare line in the frame
    case.registers({REG_TILE_CFG: tile_config(0, 3), REG_FRAME_LINES: 8})
    case.control([(REG_TILE_ENTRY, tile_entry(0, 0)), (REG_TILE_ENTRY + 1, tile_entry(0, 0, valid=False))])
    case.start(0)
    case.beats(frame_beats(pixel_source(rng), 16, lines=9))
    case.quiet()
    case.expect_irq()

    # Tile-table writes inside a line: a new offset between the two beats of a
    # tile, a new column ahead of the pointer, an entry made valid at the
    # pointer, and the entry at the pointer made invalid inside a tile.
    case.control([(REG_IRQ_CLEAR, IRQ_FRAME_END)])
    case.registers({REG_TILE_CFG: tile_config(1, 0), REG_FRAME_LINES: 2, REG_BUF_BASE0: 0,
                    REG_BUF_BASE1: 16, REG_IRQ_ENABLE: IRQ_FRAME_END})
    case.control([(REG_TILE_ENTRY, tile_entry(0, 0)), (REG_TILE_ENTRY + 1, tile_entry(2, 2)),
                  (REG_TILE_ENTRY + 2, tile_entry(4, 4)),
                  (REG_TILE_ENTRY + 3, tile_entry(0, 0, valid=False))])
    case.scratchpad(0, random_lines(rng, 32))
    first = simulate(case, "stream")[2].next_buffer
    program = Program()
    program.add(**seta(0, 16 * 16 * first))
    program.add(**seta(1, 16 * 16 * (first ^ 1)))
    program.add(ctrl="WAIT")
    for line in range(12):
        program.add(**ld(1 + line, 0, 16 * line))
    program.add(ctrl="RELEASE")
    for line in range(12):
        program.add(**send(1 + line))
    program.add(ctrl="WAIT")
    program.add(**ld(1, 1, 0))
    program.add(**ld(2, 1, 16))
    program.add(ctrl="RELEASE")
    program.nop(3)
    program.add(**send(1))
    program.add(**send(2, last=1), ctrl="HALT")
    case.program(program)
    case.start(0)
    frame = frame_beats(pixel_source(rng), 256, lines=2)
    case.beats(frame[:5])
    case.control([(REG_TILE_ENTRY + 1, tile_entry(2, 6)), (REG_TILE_ENTRY + 2, tile_entry(5, 8))])
    case.beats(frame[5:12])
    case.control([(REG_TILE_ENTRY + 3, tile_entry(7, 10))])
    case.beats(frame[12:17])
    case.control([(REG_TILE_ENTRY, tile_entry(0, 0, valid=False))])
    case.beats(frame[17:])
    case.quiet()
    case.expect_irq()

    # FRAME_LINES lowered under an open row, between lines and inside a line
    lowered_frame_end(case, rng)
    lowered_frame_end(case, rng, inside_line=True)
    return case


def lowered_frame_end(case, rng, inside_line=False):
    # FRAME_LINES drops to 1 after the row has taken its buffer, so the end of line
    # FRAME_LINES - 1 has passed and only the row's own last line can finish it.
    rows = 2 if inside_line else 1
    case.control([(REG_IRQ_CLEAR, IRQ_FRAME_END)])
    case.registers({REG_TILE_CFG: tile_config(0, 0 if inside_line else 2), REG_FRAME_LINES: 9,
                    REG_BUF_BASE0: 40, REG_IRQ_ENABLE: IRQ_FRAME_END})
    case.control([(REG_TILE_ENTRY, tile_entry(0, 0)), (REG_TILE_ENTRY + 1, tile_entry(0, 0, valid=False))])
    program = Program()
    for _ in range(rows):
        program.add(ctrl="WAIT")
    program.add(**alu("MOV", 1, imm=0x11 * (rows + 1)))
    program.add(**send(1))
    for _ in range(rows):
        program.add(ctrl="RELEASE")
    program.add(ctrl="HALT")
    case.program(program)
    if inside_line:
        # line 0 is a row of its own, and line 1 takes the other buffer at its first beat
        frame = frame_beats(pixel_source(rng), 32, lines=2)
        split = 3
    else:
        frame = frame_beats(pixel_source(rng), 16, lines=4)
        split = 1
    case.beats(frame[:split])
    case.registers({REG_FRAME_LINES: 1})
    case.beats(frame[split:])
    case.start(0)
    case.quiet()
    case.expect_irq()


def wide_program(lines):
    program = Program()
    program.add(**seta(0, 0))
    program.add(ctrl="WAIT")
    for line in range(lines):
        program.add(**ld(1 + line, 0, 16 * line))
    program.add(ctrl="RELEASE")
    for line in range(lines):
        program.add(**send(1 + line))
    program.add(ctrl="HALT")
    return program


# random handshakes

def burst_program(pairs):
    program = Program()
    program.add(**seta(0, 0), **alu("MOV", 10, imm=0x01))
    program.add(**seta(1, 8 * 16), **alu("MOV", 11, imm=0x30), **loop("pair", "pair_end", pairs))
    program.nop(1)
    program.label("pair")
    for areg in (0, 1):
        program.add(ctrl="WAIT")
        for line in range(8):
            program.add(**ld(1 + line, areg, 16 * line), **alu("ADD", 10, a=10, b=11))
        program.add(ctrl="RELEASE", **mac("MUL", src=10, coef=3))
        program.add(**send(10, user=1), **mac("MAC", src=11, coef=-1))
        for line in range(8):
            program.add(**send(1 + line))
        program.add(**send(10), **mac("NARROW", dst=12))
        for step in range(12):
            program.add(**alu("XOR", 10 + step % 2, a=10 + step % 2, b=1 + step % 8))
            program.add(**send(10 + step % 2, last=int(step == 11)))
        program.add(**send(12))
    program.label_last("pair_end")
    program.add(ctrl="HALT")
    return program


def stream_random():
    case = Case("stream_random")
    rng = random.Random(91)
    case.reset()
    case.registers({REG_TILE_CFG: tile_config(0, 2), REG_FRAME_LINES: 32, REG_BUF_BASE0: 0,
                    REG_BUF_BASE1: 8, REG_MAC_CFG: 0x02, REG_IRQ_ENABLE: IRQ_HALTED})
    case.control([(REG_TILE_ENTRY, tile_entry(0, 0)), (REG_TILE_ENTRY + 1, tile_entry(1, 4))])
    case.mode(50, 60)
    case.program(burst_program(4))
    case.start(0)
    pixels = pixel_source(rng)
    case.beats(frame_beats(pixels, 32, lines=16))
    case.mode(12, 95)
    case.beats(frame_beats(pixels, 32, first_line=16, lines=16))
    case.quiet()
    case.expect_irq()
    case.mode(85, 30)
    case.control([(REG_IRQ_CLEAR, IRQ_HALTED)])
    case.start(0)
    case.beats(frame_beats(pixel_source(rng), 32, lines=32))
    case.quiet()
    case.expect_irq()

    # the output register and four FIFO entries take five beats without a stall
    for count in (5, 6):
        program = Program()
        for reg in range(count):
            program.add(**alu("MOV", 1 + reg, imm=0x21 * (reg + 1)))
        for reg in range(count):
            program.add(**send(1 + reg, last=int(reg == count - 1)))
        program.add(ctrl="HALT")
        case.control([(REG_IRQ_CLEAR, IRQ_HALTED)])
        case.mode(0, 100)
        case.program(program)
        case.start(0)
        case.idle(200)
        case.irq_level(int(count == 5))
        case.mode(100, 100)
        case.quiet()
        case.expect_irq()
    return case


# resets

def poison_words(address, count):
    # each bundle also reads as a program-load header to the given address
    return [encode(ls="ST", ls_offset=address << 1, alu="SEND", alu_a=k, ls_reg=k)
            for k in range(1, count + 1)]


def check_program(origin, line):
    program = Program(origin)
    program.add(**seta(0, line * 16), **alu("MOV", 2, imm=0x2D))
    program.add(**ld(1, 0, 0))
    program.nop(4)
    program.add(**mac("MUL", src=1, coef=3), **alu("ADD", 2, a=2, b=1))
    program.add(**mac("NARROW", dst=3), **send(2))
    program.nop(4)
    program.add(**send(1))
    program.add(**send(3), ctrl="HALT")
    return program


def sender_program(count):
    program = Program()
    program.add(**seta(0, 50 * 16), **alu("MOV", 2, imm=0x07))
    program.add(**ld(1, 0, 0), **loop("body", "body_end", count))
    program.nop(4)
    program.add(**send(1), label="body")
    program.add(**alu("ADD", 1, a=1, b=2))
    program.nop(2)
    program.label_last("body_end")
    program.add(ctrl="HALT")
    return program


def row_reader(origin):
    program = Program(origin)
    program.add(**seta(0, 0))
    program.add(ctrl="WAIT")
    for line in range(4):
        program.add(**ld(1 + line, 0, 16 * line))
    program.add(ctrl="RELEASE")
    for line in range(4):
        program.add(**send(1 + line))
    program.add(ctrl="HALT")
    return program


def reset():
    case = Case("reset")
    rng = random.Random(101)
    case.reset()
    case.random_traffic(300)

    lines = random_lines(rng, 64)
    case.scratchpad(0, lines)
    checker_origin, checker_line = 96, 40
    case.program(check_program(checker_origin, checker_line))
    case.program(sender_program(60))
    case.program(row_reader(160))

    # in mid-traffic on both streams
    case.registers({REG_TILE_CFG: tile_config(0, 2), REG_FRAME_LINES: 8, REG_BUF_BASE1: 8})
    case.control([(REG_TILE_ENTRY, tile_entry(0, 0))])
    case.mode(60, 100)
    case.start(0)
    pixels = pixel_source(rng)
    frame = frame_beats(pixels, 32, lines=8)
    case.beats(frame[:7])
    case.wait_beats(10)
    case.reset(partial=True, concurrent=frame[7:11])
    case.mode(100, 100)

    # pixels before the next start of frame are dropped even with a valid tile table
    case.beats(frame[11:13])
    case.control([(REG_TILE_ENTRY, tile_entry(0, 0)), (REG_TILE_ENTRY + 1, tile_entry(1, 4))])
    case.beats(frame[13:])
    case.registers({REG_TILE_CFG: tile_config(0, 2), REG_FRAME_LINES: 8, REG_BUF_BASE1: 8,
                    REG_IRQ_ENABLE: IRQ_HALTED})
    case.start(160)
    case.beats(frame_beats(pixel_source(rng), 32, lines=8))
    case.quiet()
    case.expect_irq()

    # at each beat of a program load, a register write and a scratchpad load
    size = 6
    for cut in range(size + 1):
        packet = program_packet(checker_origin - cut - 1, poison_words(checker_origin, size))
        case.beats(packet[:cut + 1])
        case.reset()
        case.beats(packet[cut + 1:])
        case.start(checker_origin)
        case.quiet()
        case.expect_irq()
    writes = [(REG_MAC_CFG, 0x07), (REG_IRQ_ENABLE, 7), (REG_FRAME_LINES, 3)]
    for cut in range(len(writes) + 1):
        packet = register_packet(writes)
        case.beats(packet[:cut + 1])
        case.reset()
        case.beats(packet[cut + 1:])
        case.start(checker_origin)
        case.quiet()
        case.expect_irq()
    for cut in range(4):
        packet = scratchpad_packet(checker_line - cut - 1, random_lines(rng, 4))
        case.beats(packet[:cut + 1])
        case.reset()
        case.beats(packet[cut + 1:])
        case.start(checker_origin)
        case.quiet()

    # a complete packet offered as isp_tready rises, after a longer reset
    case.reset(length=12)
    case.beats(program_packet(200, check_program(200, 41).words()))
    case.start(200)
    case.quiet()

    # while a packet waits at its header for the program to end
    case.mode(100, 100)
    case.start(0)
    case.wait_beats(5)
    held = register_packet([(REG_MAC_CFG, 0x05), (REG_IRQ_ENABLE, 7)])
    case.beats(held[:1])
    case.reset(partial=True, concurrent=held[1:], delay=30)
    case.start(checker_origin)
    case.quiet()
    case.expect_irq()

    # a reset right after a table write still clears the table, so the next frame is dropped
    case.control([(REG_TILE_ENTRY, tile_entry(0, 0))])
    case.quiet()
    case.reset()
    case.registers({REG_TILE_CFG: tile_config(0, 2), REG_FRAME_LINES: 4, REG_BUF_BASE1: 8,
                    REG_IRQ_ENABLE: IRQ_HALTED})
    case.start(160)
    case.beats(frame_beats(pixel_source(rng), 16, lines=4))
    case.control([(REG_TILE_ENTRY, tile_entry(0, 0))])
    case.beats(frame_beats(pixel_source(rng), 16, lines=4))
    case.quiet()
    case.expect_irq()

    # alone in idle with irq high, and a complete packet offered as isp_tready rises
    case.start(checker_origin)
    case.quiet()
    case.expect_irq()
    case.reset()
    case.beats(program_packet(200, check_program(200, 42).words()))
    case.start(200)
    case.quiet()
    case.expect_irq()

    # in each cycle of a packet, with the payload offered through the reset;
    # the remainder would change the checker's shift and interrupt enable if it
    # were taken, or overwrite the checker if a payload beat were read as a header
    writes = [(REG_MAC_CFG, 0x07), (REG_IRQ_ENABLE, 7), (REG_FRAME_LINES, 3)] * 4
    for delay in range(len(writes) + 2):
        packet = register_packet(writes)
        case.beats(packet[:1])
        case.reset(concurrent=packet[1:], delay=delay)
        case.start(checker_origin)
        case.quiet()
        case.expect_irq()
    size = 12
    for delay in range(size + 2):
        packet = program_packet(112, poison_words(checker_origin, size))
        case.beats(packet[:1])
        case.reset(concurrent=packet[1:], delay=delay)
        case.start(checker_origin)
        case.quiet()

    # while the output holds a beat with noc_tready low and the FIFO is full
    case.registers({REG_IRQ_ENABLE: IRQ_HALTED})
    case.mode(0, 100)
    case.start(0)
    case.wait_beats(0)
    case.idle(40)
    case.reset(partial=True)
    case.mode(100, 100)
    case.start(checker_origin)
    case.quiet()
    case.expect_irq()
    return case


CASE_BUILDERS = [workload, load_use, gather_stall, operations, fill_hazards, config_frames,
                 tile_frames, stream_random, reset]

# The register-file runs leave out tile_frames, whose tile fill does not
# depend on VREG_COUNT and whose case files are the largest.
VREG_BUILDERS = [workload, load_use, register_bound, gather_stall, operations, fill_hazards,
                 config_frames, stream_random, reset]
VREG_COUNTS = (12, 24)


def write_case(case, note=None):
    results = []
    for policy, seed in (("stream", 1), ("program", 1), ("random", 2), ("random", 3)):
        results.append(simulate(case, policy, seed))
    stim, out, model = results[0]
    reference = out_records(out)
    for other_stim, other_out, _ in results[1:]:
        if out_records(other_out) != reference or other_stim != stim:
            raise ModelError("%s: the outcome depends on the order of stream and program"
                             % case.name)
    os.makedirs(CASES, exist_ok=True)
    note = "// generated by model/gen_cases.py from the reference model%s; do not edit\n" % (
        note or "")
    with open(os.path.join(CASES, case.name + ".stim.hex"), "w") as handle:
        handle.write(note)
        for entry in stim:
            handle.write("%040x\n" % entry)
    with open(os.path.join(CASES, case.name + ".out.hex"), "w") as handle:
        handle.write(note)
        for entry in reference:
            handle.write("%040x\n" % entry)
    beats = sum(1 for entry in out if entry[0] == "beat")
    return "%-22s %6d stimulus records %5d expected beats %7d bundles" % (
        case.name, len(stim), beats, model.counts["bundles"])


def main():
    names = set(sys.argv[1:])
    for builder in CASE_BUILDERS:
        if names and builder.__name__ not in names:
            continue
        print(write_case(builder()))

    for count in VREG_COUNTS:
        for builder in VREG_BUILDERS:
            name = "vreg%d_%s" % (count, builder.__name__)
            if names and not names & {name, builder.__name__, "vreg"}:
                continue
            case = builder()
            case.name = name
            case.vreg_count = count
            print(write_case(case, " with VREG_COUNT %d" % count))

    # The bad input of make bench-vreg-cases: the beats of a 16-entry file,
    # which a run on 12 entries must reject.
    if not names or names & {"register_bound", "vreg"}:
        case = register_bound()
        case.name = "vreg12_bad_bound"
        print(write_case(case, " with VREG_COUNT 16, for a run on 12 entries that must fail"))


if __name__ == "__main__":
    main()
