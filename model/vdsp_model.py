from collections import namedtuple

MASK128 = (1 << 128) - 1
SCRATCH_BYTES = 8192
SCRATCH_LINES = 512
PROGRAM_WORDS = 256
VREG_COUNT = 16
LANES = 16

FIELDS = {
    "loop_count": (112, 16),
    "loop_end": (104, 8),
    "loop_start": (96, 8),
    "ctrl_op": (93, 3),
    "mac_dst": (82, 5),
    "mac_coef": (74, 8),
    "mac_src": (69, 5),
    "mac_op": (66, 3),
    "alu_imm": (58, 8),
    "alu_imm_sel": (57, 1),
    "alu_dst": (52, 5),
    "alu_b": (47, 5),
    "alu_a": (42, 5),
    "alu_wide": (41, 1),
    "alu_op": (37, 4),
    "ls_inc": (28, 9),
    "ls_offset": (15, 13),
    "ls_index": (10, 5),
    "ls_reg": (5, 5),
    "ls_areg": (3, 2),
    "ls_op": (0, 3),
}

CTRL_OPS = {"NOP": 0, "LOOP": 1, "WAIT": 2, "RELEASE": 3, "HALT": 4}
MAC_OPS = {"NOP": 0, "MAC": 1, "MUL": 2, "NMUL": 3, "NARROW": 4}
ALU_OPS = {
    "NOP": 0, "ADD": 1, "SUB": 2, "ADDS": 3, "SUBS": 4, "AND": 5, "OR": 6,
    "XOR": 7, "MIN": 8, "MAX": 9, "ABSD": 10, "SHL": 11, "SHR": 12,
    "MOV": 13, "SEND": 14, "AVG": 15,
}
LS_OPS = {"NOP": 0, "LD": 1, "ST": 2, "GATHER": 3, "SCATTER": 4, "SETA": 5}

REG_START = 0x00
REG_MAC_CFG = 0x01
REG_TILE_CFG = 0x02
REG_FRAME_LINES = 0x03
REG_BUF_BASE0 = 0x04
REG_BUF_BASE1 = 0x05
REG_IRQ_ENABLE = 0x06
REG_TILE_ENTRY = 0x40
REG_IRQ_CLEAR = 0x80

IRQ_HALTED = 1
IRQ_RELEASE_ERROR = 2
IRQ_FRAME_END = 4

# registers that a packet passing a held pixel beat must not write
PASSING_FORBIDDEN = (REG_TILE_CFG, REG_FRAME_LINES, REG_BUF_BASE0, REG_BUF_BASE1)

USER_PIXEL = 0
USER_FRAME = 1
USER_PAYLOAD = 2
USER_HEADER = 3

Beat = namedtuple("Beat", "data user last")
OutBeat = namedtuple("OutBeat", "data unknown user last pc cycle stall")


class ModelError(Exception):
    pass


# bundle encoding

def encode(**fields):
    word = 0
    names = {"ctrl": ("ctrl_op", CTRL_OPS), "mac": ("mac_op", MAC_OPS),
             "alu": ("alu_op", ALU_OPS), "ls": ("ls_op", LS_OPS)}
    for key, value in fields.items():
        if key in names:
            field, table = names[key]
            value = table[value] if isinstance(value, str) else value
            key = field
        if key not in FIELDS:
            raise ModelError("unknown bundle field %s" % key)
        lsb, width = FIELDS[key]
        if key in ("mac_coef", "ls_inc"):
            low = -(1 << (width - 1))
            if not low <= value < (1 << width):
                raise ModelError("%s out of range: %d" % (key, value))
        elif key == "ls_offset":
            value %= SCRATCH_BYTES
        elif not 0 <= value < (1 << width):
            raise ModelError("%s out of range: %d" % (key, value))
        word |= (value & ((1 << width) - 1)) << lsb
    return word


def decode(word):
    fields = {}
    for key, (lsb, width) in FIELDS.items():
        value = (word >> lsb) & ((1 << width) - 1)
        if key in ("mac_coef", "ls_inc") and value >> (width - 1):
            value -= 1 << width
        fields[key] = value
    return fields


class Program:

    def __init__(self, origin=0):
        self.origin = origin
        self.bundles = []
        self.labels = {}

    @property
    def here(self):
        return (self.origin + len(self.bundles)) % 256

    def label(self, name):
        self.labels[name] = self.here

    def label_last(self, name):
        self.labels[name] = (self.here - 1) % 256

    def add(self, label=None, **fields):
        if label:
            self.label(label)
        self.bundles.append(fields)
        return self.here - 1

    def nop(self, count=1):
        for _ in range(count):
            self.add()

    def addr(self, name):
        return self.labels[name]

    def words(self):
        words = []
        for fields in self.bundles:
            resolved = {}
            for key, value in fields.items():
                if key in ("loop_start", "loop_end") and isinstance(value, str):
                    value = self.labels[value]
                resolved[key] = value
            words.append(encode(**resolved))
        return words


# slot builders

def ld(reg, areg, offset, inc=0):
    return dict(ls="LD", ls_reg=reg, ls_areg=areg, ls_offset=offset, ls_inc=inc)


def st(reg, areg, offset, inc=0):
    return dict(ls="ST", ls_reg=reg, ls_areg=areg, ls_offset=offset, ls_inc=inc)


def gather(reg, index, areg, offset, inc=0):
    return dict(ls="GATHER", ls_reg=reg, ls_index=index, ls_areg=areg,
                ls_offset=offset, ls_inc=inc)


def scatter(reg, index, areg, offset, inc=0):
    return dict(ls="SCATTER", ls_reg=reg, ls_index=index, ls_areg=areg,
                ls_offset=offset, ls_inc=inc)


def seta(areg, value):
    return dict(ls="SETA", ls_areg=areg, ls_offset=value)


def send(reg, user=0, last=0):
    return dict(alu="SEND", alu_a=reg, alu_imm=user | (last << 1))


def alu(op, dst, a=0, b=0, imm=None, wide=0):
    fields = dict(alu=op, alu_dst=dst, alu_a=a, alu_b=b, alu_wide=wide)
    if imm is not None:
        fields.update(alu_imm=imm, alu_imm_sel=1)
    return fields


def mac(op, src=0, coef=0, dst=0):
    return dict(mac=op, mac_src=src, mac_coef=coef, mac_dst=dst)


def loop(start, end, count):
    return dict(ctrl="LOOP", loop_start=start, loop_end=end, loop_count=count)


# configuration packets

def header_beat(packet_type, field=0, last=False):
    return Beat((field << 16) | packet_type, USER_HEADER, last)


def register_packet(writes, packet_type=1):
    beats = [header_beat(packet_type, 0, not writes)]
    for index, (address, value) in enumerate(writes):
        data = ((value & 0xFFFFFFFF) << 32) | (address & 0xFF)
        beats.append(Beat(data, USER_PAYLOAD, index == len(writes) - 1))
    return beats


def control_packet(writes):
    return register_packet(writes, 0)


def program_packet(address, words):
    beats = [header_beat(2, address & 0xFF, not words)]
    for index, word in enumerate(words):
        beats.append(Beat(word, USER_PAYLOAD, index == len(words) - 1))
    return beats


def scratchpad_packet(line, lines):
    beats = [header_beat(3, line & 0x1FF, not lines)]
    for index, data in enumerate(lines):
        beats.append(Beat(data, USER_PAYLOAD, index == len(lines) - 1))
    return beats


def tile_entry(column, offset, valid=True):
    return (column & 0xFF) | ((offset & 0x1FF) << 8) | ((1 << 31) if valid else 0)


def vector(values, width=8):
    word = 0
    step = width
    for index, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (step * index)
    return word & MASK128


# lane arithmetic

def alu_element(op, a, b, bits):
    top = (1 << bits) - 1
    if op == ALU_OPS["ADD"]:
        return (a + b) & top
    if op == ALU_OPS["SUB"]:
        return (a - b) & top
    if op == ALU_OPS["ADDS"]:
        return min(a + b, top)
    if op == ALU_OPS["SUBS"]:
        return max(a - b, 0)
    if op == ALU_OPS["AND"]:
        return a & b
    if op == ALU_OPS["OR"]:
        return a | b
    if op == ALU_OPS["XOR"]:
        return a ^ b
    if op == ALU_OPS["MIN"]:
        return min(a, b)
    if op == ALU_OPS["MAX"]:
        return max(a, b)
    if op == ALU_OPS["ABSD"]:
        return abs(a - b)
    if op == ALU_OPS["SHL"]:
        return (a << (b % bits)) & top
    if op == ALU_OPS["SHR"]:
        return a >> (b % bits)
    if op == ALU_OPS["MOV"]:
        return b
    if op == ALU_OPS["AVG"]:
        return (a + b + 1) >> 1
    raise ModelError("no ALU result for op %d" % op)


def wrap24(value):
    value &= 0xFFFFFF
    return value - (1 << 24) if value & 0x800000 else value


def narrow(acc, shift, signed):
    rounding = (1 << (shift - 1)) if shift > 0 else 0
    result = (acc + rounding) >> shift
    if signed:
        return min(max(result, -128), 127) & 0xFF
    return min(max(result, 0), 255)


class Model:

    def __init__(self, vreg_count=VREG_COUNT, taint_depth=8):
        self.vreg_count = vreg_count
        self.taint_depth = taint_depth
        self.scratch = bytearray(SCRATCH_BYTES)
        self.scratch_known = bytearray(SCRATCH_BYTES)
        self.program = [None] * PROGRAM_WORDS
        self.vreg = [0] * 32
        self.vreg_known = [0] * 32
        self.acc = [0] * LANES
        self.acc_known = [False] * LANES
        self.queue = []
        self.out = []
        self.cycle = 0
        self.stall = 0
        self.taint = False
        self.store_log = set()
        self.counts = {"mac": 0, "ld": 0, "bundles": 0}
        self.op_cycles = {"mac": [], "ld": []}
        self.release_errors = []
        self.reset()

    # reset and power-up

    def reset(self):
        self.regs = {REG_MAC_CFG: 0, REG_TILE_CFG: 0, REG_FRAME_LINES: 0,
                     REG_BUF_BASE0: 0, REG_BUF_BASE1: 0, REG_IRQ_ENABLE: 0}
        self.table = [0] * 64
        self.irq_status = 0
        self.running = False
        self.pc = 0
        self.loops = []
        self.wait_pending = False
        self.pending = {}
        self.areg = [0] * 4
        self.last_store = set()
        self.free = 2
        self.finished = 0
        self.held = []
        self.ready = []
        self.next_buffer = 0
        self.packet = None
        self.holding = False
        self.frame_open = False
        self.y = 0
        self.x = 0
        self.pointer = 0
        self.row_buffer = None
        for index in range(32):
            self.vreg_known[index] = 0
        for lane in range(LANES):
            self.acc_known[lane] = False

    def forget_memories(self):
        for address in range(SCRATCH_BYTES):
            self.scratch_known[address] = 0
        self.program = [None] * PROGRAM_WORDS

    def mark_quiet(self):
        self.store_log = set()

    @property
    def irq(self):
        return int(bool(self.irq_status & self.regs[REG_IRQ_ENABLE]))

    # registers and interrupt status

    def set_status(self, bits):
        self.irq_status |= bits

    def write_register(self, address, value, control_only, passing=False):
        if passing and not control_only and (address in PASSING_FORBIDDEN or
                                              REG_TILE_ENTRY <= address < REG_TILE_ENTRY + 64):
            raise ModelError("register 0x%02x written by a packet that passes a held beat"
                             % address)
        if REG_TILE_ENTRY <= address < REG_TILE_ENTRY + 64:
            self.table[address - REG_TILE_ENTRY] = value
            return
        if address == REG_IRQ_CLEAR:
            self.irq_status &= ~value & 7
            return
        if control_only:
            return
        if address == REG_START:
            if self.taint:
                raise ModelError("START inside the beats cut by a reset")
            self.start(value & 0xFF)
        elif address in self.regs:
            self.regs[address] = value

    def start(self, address):
        self.last_store = set()
        self.running = True
        self.pc = address
        self.loops = []
        self.wait_pending = False

    # input stream

    def push(self, beat):
        self.queue.append(beat)

    def stream_step(self):
        beat = self.queue[0]
        if beat.user in (USER_HEADER, USER_PAYLOAD):
            if not self.configure(beat):
                return False
        else:
            # a held beat ended the open packet when it entered, and the packets
            # that have passed it since own the packet state
            if not self.holding:
                self.packet = None
            if not self.fill(beat):
                # a start of frame finishes the open row before its beat is held, so
                # the first attempt counts as a step for a WAIT that needs that row
                entered = not self.holding
                self.holding = True
                return self.pass_held() or entered
            self.holding = False
        self.queue.pop(0)
        return True

    def configure(self, beat, passing=False):
        if beat.user == USER_HEADER:
            packet_type = beat.data & 3
            self.packet = None
            if packet_type != 0 and self.running:
                return False
            if not beat.last:
                self.packet = [packet_type, beat.data, 0, passing]
        elif self.packet is not None:
            # the beats behind a START in its packet wait until its program has halted
            if self.packet[0] == 1 and self.running:
                return False
            self.payload(beat)
            if beat.last:
                self.packet = None
        return True

    def fill_ordered(self, beat):
        if beat.user != USER_PAYLOAD or self.packet is None:
            return False
        address = beat.data & 0xFF
        table = REG_TILE_ENTRY <= address < REG_TILE_ENTRY + 64
        return self.packet[0] == 3 or (self.packet[0] == 0 and table)

    def pass_held(self):
        # Behind a pixel beat held for a free buffer, configuration beats go on
        # under the rules at the head of the stream. The first pixel, tile-table
        # or scratchpad beat stops them, and it waits with every beat after it.
        if len(self.queue) < 2:
            return False
        beat = self.queue[1]
        if beat.user in (USER_PIXEL, USER_FRAME) or self.fill_ordered(beat):
            return False
        if not self.configure(beat, passing=True):
            return False
        self.queue.pop(1)
        return True

    def payload(self, beat):
        packet_type, header, index, passing = self.packet
        self.packet[2] += 1
        if packet_type in (0, 1):
            self.write_register(beat.data & 0xFF, (beat.data >> 32) & 0xFFFFFFFF,
                                packet_type == 0, passing)
        elif packet_type == 2:
            address = (((header >> 16) & 0xFF) + index) % PROGRAM_WORDS
            self.program[address] = None if self.taint else beat.data
        else:
            line = (((header >> 16) & 0x1FF) + index) % SCRATCH_LINES
            self.write_line(line, beat.data)

    def write_line(self, line, data):
        for i in range(16):
            self.scratch[16 * line + i] = (data >> (8 * i)) & 0xFF
            self.scratch_known[16 * line + i] = 0 if self.taint else 1

    # tile fill

    def tile_shape(self):
        config = self.regs[REG_TILE_CFG]
        width_code = min(config & 3, 2)
        height_code = min((config >> 4) & 7, 6)
        return 16 << width_code, height_code

    def frame_lines(self):
        lines = self.regs[REG_FRAME_LINES] & 0xFFF
        return lines if lines else 4096

    def fill(self, beat):
        if beat.user == USER_FRAME:
            if self.row_buffer is not None:
                self.finish_row()
            self.frame_open = True
            self.y = 0
            self.x = 0
            self.pointer = 0
        if not self.frame_open:
            return True
        width, height_code = self.tile_shape()
        height = 1 << height_code
        lines = self.frame_lines()
        x = self.x
        # FRAME_END is set as the last beat enters, ahead of a hold for a buffer,
        # so a clear that passes the held beat acts after the set
        if beat.last and self.y == lines - 1 and not self.holding:
            self.set_status(IRQ_FRAME_END)
        if self.y < lines and x < 4096:
            column = x // width
            entry = self.table[self.pointer] if self.pointer < 64 else 0
            selected = bool(entry >> 31) and (entry & 0xFF) == column
            if selected:
                if self.row_buffer is None:
                    if self.free == 0:
                        return False
                    self.free -= 1
                    self.row_buffer = self.next_buffer
                    self.next_buffer ^= 1
                base = self.regs[REG_BUF_BASE0 + self.row_buffer] & 0x1FF
                offset = (entry >> 8) & 0x1FF
                line = (base + offset + (self.y % height) * (width // 16)
                        + (x % width) // 16) % SCRATCH_LINES
                self.write_line(line, beat.data)
                if x % width == width - 16:
                    self.pointer += 1
        self.x += 16
        if beat.last:
            # a row still ends at its last line when FRAME_LINES was lowered under it
            row_end = self.y % height == height - 1 or self.y == lines - 1
            if row_end and self.y < 4096 and self.row_buffer is not None:
                self.finish_row()
            self.y += 1
            self.x = 0
            self.pointer = 0
        return True

    def finish_row(self):
        self.ready.append(self.row_buffer)
        self.finished += 1
        self.row_buffer = None

    # vector registers

    def read_vreg(self, index):
        if index >= self.vreg_count:
            return 0, 0xFFFF
        return self.vreg[index], self.vreg_known[index]

    def schedule(self, land, priority, index, value, known):
        self.pending.setdefault(land, []).append((priority, index, value, known))

    def land(self, upto):
        for cycle in sorted(c for c in self.pending if c <= upto):
            for priority, index, value, known in sorted(self.pending.pop(cycle),
                                                        key=lambda w: w[0]):
                if index < self.vreg_count:
                    self.vreg[index] = value & MASK128
                    self.vreg_known[index] = known & 0xFFFF

    # scratchpad

    def read_byte(self, address):
        address %= SCRATCH_BYTES
        known = self.scratch_known[address] and address not in self.last_store
        return self.scratch[address], bool(known)

    def write_byte(self, address, value, known, log):
        address %= SCRATCH_BYTES
        self.scratch[address] = value & 0xFF
        self.scratch_known[address] = 1 if known else 0
        log.add(address)
        self.store_log.add(address)

    # program

    def step(self):
        if not self.running:
            return False
        if self.wait_pending:
            if not self.finished:
                return False
            self.take_row()
            self.wait_pending = False
            self.advance()
            return True
        word = self.program[self.pc]
        if word is None:
            raise ModelError("fetch of unknown bundle at %d" % self.pc)
        self.land(self.cycle)
        bundle = decode(word)
        stall = self.stall
        self.execute(bundle)
        ctrl = bundle["ctrl_op"]
        if ctrl == CTRL_OPS["WAIT"]:
            if not self.finished:
                self.wait_pending = True
                self.cycle += 1
                return True
            self.take_row()
        elif ctrl == CTRL_OPS["RELEASE"]:
            if self.held:
                self.held.pop(0)
                self.free += 1
            else:
                self.set_status(IRQ_RELEASE_ERROR)
                self.release_errors.append((self.pc, self.cycle, stall))
        elif ctrl == CTRL_OPS["LOOP"] and len(self.loops) < 3:
            self.opening = [bundle["loop_start"], bundle["loop_end"],
                            max(bundle["loop_count"], 1), 0]
        self.cycle += 1
        if ctrl == CTRL_OPS["HALT"]:
            self.halt()
            return True
        self.advance()
        return True

    opening = None

    def take_row(self):
        self.finished -= 1
        self.held.append(self.ready.pop(0))

    def advance(self):
        pc = self.pc
        following = (pc + 1) % PROGRAM_WORDS
        while self.loops and self.loops[-1][1] == pc:
            loop = self.loops[-1]
            loop[3] += 1
            if loop[3] < loop[2]:
                following = loop[0]
                break
            self.loops.pop()
        if self.opening is not None:
            self.loops.append(self.opening)
            self.opening = None
        self.pc = following

    def halt(self):
        self.running = False
        self.loops = []
        self.land(max(self.pending) if self.pending else self.cycle)
        self.set_status(IRQ_HALTED)

    def execute(self, bundle):
        t = self.cycle
        self.counts["bundles"] += 1
        stored = set()

        # reads at issue
        mac_value, mac_known = self.read_vreg(bundle["mac_src"])
        alu_a, alu_a_known = self.read_vreg(bundle["alu_a"])
        alu_b, alu_b_known = self.read_vreg(bundle["alu_b"])
        ls_value, ls_known = self.read_vreg(bundle["ls_reg"])
        index_value, index_known = self.read_vreg(bundle["ls_index"])

        # mac slot
        op = bundle["mac_op"]
        shift = self.regs[REG_MAC_CFG] & 0xF
        signed = bool(self.regs[REG_MAC_CFG] & 0x10)
        coefficient = bundle["mac_coef"]
        if op in (MAC_OPS["MAC"], MAC_OPS["MUL"], MAC_OPS["NMUL"]):
            self.counts["mac"] += 1
            self.op_cycles["mac"].append(t)
        if op in (MAC_OPS["NMUL"], MAC_OPS["NARROW"]):
            value = 0
            known = 0
            for lane in range(LANES):
                value |= narrow(self.acc[lane], shift, signed) << (8 * lane)
                known |= int(self.acc_known[lane]) << lane
            self.schedule(t + 5, 0, bundle["mac_dst"], value, known)
        for lane in range(LANES):
            pixel = (mac_value >> (8 * lane)) & 0xFF
            pixel_known = bool(mac_known >> lane & 1)
            if op == MAC_OPS["MAC"]:
                self.acc[lane] = wrap24(self.acc[lane] + pixel * coefficient)
                self.acc_known[lane] = self.acc_known[lane] and pixel_known
            elif op in (MAC_OPS["MUL"], MAC_OPS["NMUL"]):
                self.acc[lane] = wrap24(pixel * coefficient)
                self.acc_known[lane] = pixel_known
            elif op == MAC_OPS["NARROW"]:
                self.acc[lane] = 0
                self.acc_known[lane] = True

        # alu slot
        op = bundle["alu_op"]
        wide = bundle["alu_wide"]
        if bundle["alu_imm_sel"]:
            immediate = bundle["alu_imm"]
            alu_b = vector([immediate] * (8 if wide else 16), 16 if wide else 8)
            alu_b_known = 0xFFFF
        if op == ALU_OPS["SEND"]:
            self.out.append(OutBeat(alu_a, ~alu_a_known & 0xFFFF,
                                    bundle["alu_imm"] & 1, (bundle["alu_imm"] >> 1) & 1,
                                    self.pc, t, self.stall))
        elif op != ALU_OPS["NOP"]:
            bits = 16 if wide else 8
            count = 128 // bits
            per = bits // 8
            value = 0
            known = 0
            element_mask = (1 << per) - 1
            for j in range(count):
                a = (alu_a >> (bits * j)) & ((1 << bits) - 1)
                b = (alu_b >> (bits * j)) & ((1 << bits) - 1)
                value |= alu_element(op, a, b, bits) << (bits * j)
                a_ok = (alu_a_known >> (per * j)) & element_mask == element_mask
                b_ok = (alu_b_known >> (per * j)) & element_mask == element_mask
                if (a_ok or op == ALU_OPS["MOV"]) and b_ok:
                    known |= element_mask << (per * j)
            self.schedule(t + 1, 2, bundle["alu_dst"], value, known)

        # load-store slot
        op = bundle["ls_op"]
        areg = bundle["ls_areg"]
        address = (self.areg[areg] + bundle["ls_offset"]) % SCRATCH_BYTES
        if op in (LS_OPS["LD"], LS_OPS["ST"], LS_OPS["GATHER"], LS_OPS["SCATTER"]):
            self.areg[areg] = (self.areg[areg] + bundle["ls_inc"]) % SCRATCH_BYTES
        if op == LS_OPS["LD"]:
            self.counts["ld"] += 1
            self.op_cycles["ld"].append(t)
            value = 0
            known = 0
            for i in range(16):
                byte, ok = self.read_byte(address + i)
                value |= byte << (8 * i)
                known |= int(ok) << i
            self.schedule(t + 5, 1, bundle["ls_reg"], value, known)
        elif op == LS_OPS["ST"]:
            for i in range(16):
                self.write_byte(address + i, ls_value >> (8 * i),
                                ls_known >> i & 1, stored)
        elif op in (LS_OPS["GATHER"], LS_OPS["SCATTER"]):
            banks = [0] * 8
            value = 0
            known = 0
            for j in range(8):
                index = (index_value >> (16 * j)) & 0xFFFF
                index_ok = (index_known >> (2 * j)) & 3 == 3
                if not index_ok:
                    raise ModelError("gather or scatter with an unknown index")
                element = ((address + 2 * index) % SCRATCH_BYTES) & ~1
                banks[(element >> 3) % 8] += 1
                if op == LS_OPS["GATHER"]:
                    low, low_ok = self.read_byte(element)
                    high, high_ok = self.read_byte(element + 1)
                    value |= (low | (high << 8)) << (16 * j)
                    known |= int(low_ok and high_ok) * 3 << (2 * j)
                else:
                    ok = (ls_known >> (2 * j)) & 3 == 3
                    data = (ls_value >> (16 * j)) & 0xFFFF
                    self.write_byte(element, data, ok, stored)
                    self.write_byte(element + 1, data >> 8, ok, stored)
            self.stall += max(banks) - 1
            if op == LS_OPS["GATHER"]:
                self.schedule(t + 5, 1, bundle["ls_reg"], value, known)
        elif op == LS_OPS["SETA"]:
            self.areg[areg] = bundle["ls_offset"]
        self.last_store = stored

    # interleaving

    def settle(self, policy="stream", rng=None, limit=2_000_000):
        # policies give the two extreme orders, so a case that depends on the order shows
        steps = 0
        while True:
            steps += 1
            if steps > limit:
                raise ModelError("no end to the program within %d steps" % limit)
            can_stream = bool(self.queue)
            if policy == "stream":
                order = ("stream", "program")
            elif policy == "program":
                order = ("program", "stream")
            else:
                order = ("stream", "program") if rng.random() < 0.5 else ("program", "stream")
            moved = False
            for side in order:
                if side == "stream" and can_stream and self.stream_step():
                    moved = True
                    break
                if side == "program" and self.step():
                    moved = True
                    break
            if not moved:
                return

    def cut(self, concurrent_beats=(), partial=False):
        # beats still in the input buffer or offered during the reset may or may not have
        # acted, so whatever they write becomes unknown
        tail = self.queue[-self.taint_depth:] if self.taint_depth else []
        head = self.queue[:len(self.queue) - len(tail)]
        self.queue = head
        self.settle()
        if self.queue:
            raise ModelError("stream blocked %d beats before a reset" % len(self.queue))
        if self.running and not partial:
            raise ModelError("a reset that may cut a running program must allow a partial segment")
        self.taint = True
        self.queue = list(tail) + list(concurrent_beats)
        self.settle()
        if len(self.queue) > 2:
            raise ModelError("stream blocked with %d beats at a reset" % len(self.queue))
        self.queue = []
        self.taint = False
        for address in self.store_log:
            self.scratch_known[address] = 0
        self.store_log = set()
        self.reset()
