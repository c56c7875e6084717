import random

from vdsp_model import (
    Beat, Model, ModelError, USER_FRAME, USER_PAYLOAD, USER_PIXEL, VREG_COUNT,
    control_packet, program_packet, register_packet, scratchpad_packet, REG_START,
)

STIM_BEAT = 0x01
STIM_IDLE = 0x02
STIM_WAIT_OUT = 0x03
STIM_EXPECT_IRQ = 0x04
STIM_RESET = 0x06
STIM_MODE = 0x07
STIM_DIST = 0x08
STIM_FIGURE = 0x09
STIM_RANDOM = 0x0A
STIM_END = 0x0B
STIM_IRQ_RISE = 0x0C

OUT_BEAT = 0x01
OUT_SEGMENT = 0x02
OUT_END = 0x03

FIGURE_KINDS = {"macs_per_cycle": 0, "loads_per_cycle": 1}

# depths of the testbench memories
STIM_DEPTH = 16384
OUT_DEPTH = 4096


def record(op, flags=0, argument=0, data=0):
    return (op << 152) | ((flags & 0xFF) << 144) | ((argument & 0xFFFF) << 128) | data


def frame_beats(pixels, width, first_line=0, lines=None, frame_start=True):
    beats = []
    last_line = first_line + lines
    for y in range(first_line, last_line):
        for column in range(0, width, 16):
            data = 0
            for i in range(16):
                data |= (pixels(y, column + i) & 0xFF) << (8 * i)
            user = USER_FRAME if (frame_start and y == 0 and column == 0) else USER_PIXEL
            beats.append(Beat(data, user, column + 16 >= width))
    return beats


class Case:

    def __init__(self, name, vreg_count=VREG_COUNT):
        self.name = name
        self.vreg_count = vreg_count
        self.items = []
        self.unknown_allowed = set()

    def beats(self, beats):
        self.items.append(("beats", list(beats)))

    def registers(self, writes):
        self.beats(register_packet(list(writes.items()) if isinstance(writes, dict) else writes))

    def control(self, writes):
        self.beats(control_packet(writes))

    def program(self, program):
        words = program.words()
        if len(words) > 256:
            raise ModelError("%s: program of %d bundles" % (self.name, len(words)))
        self.beats(program_packet(program.origin, words))

    def scratchpad(self, line, lines):
        self.beats(scratchpad_packet(line, lines))

    def start(self, address=0):
        self.beats(register_packet([(REG_START, address)]))

    def idle(self, cycles):
        self.items.append(("idle", cycles))

    def sync(self, timeout=200000):
        self.items.append(("sync", timeout))

    def wait_beats(self, count, timeout=200000):
        self.items.append(("wait_beats", count, timeout))

    def quiet(self, cycles=40, timeout=200000):
        self.items.append(("quiet", cycles, timeout))

    def expect_irq(self):
        self.items.append(("expect_irq",))

    def irq_level(self, level):
        self.items.append(("irq_level", level))

    def reset(self, length=4, partial=False, concurrent=(), delay=0):
        self.items.append(("reset", length, partial, list(concurrent), delay))

    def random_traffic(self, cycles, length=4):
        self.items.append(("random", cycles, length))

    def mode(self, ready_percent=100, valid_percent=100):
        self.items.append(("mode", ready_percent, valid_percent))

    def distance(self, resolve):
        self.items.append(("distance", resolve))

    def figure(self, name, resolve):
        self.items.append(("figure", name, resolve))

    def irq_rise(self, resolve, timeout=2000):
        self.items.append(("irq_rise", resolve, timeout))


def simulate(case, policy, seed=1):
    model = Model(case.vreg_count)
    rng = random.Random(seed)
    stim = []
    out = []
    position = []
    segment_start = [0]
    deferred = []
    quiet_seen = False
    partial_segment = [False]

    def flush():
        while len(position) < len(model.out):
            beat = model.out[len(position)]
            position.append(len(out))
            out.append(("beat", beat, partial_segment[0]))

    def settle():
        model.settle(policy, rng)
        if model.queue:
            raise ModelError("%s: the stream stays blocked with %d beats"
                             % (case.name, len(model.queue)))
        flush()

    for item in case.items:
        kind = item[0]
        if kind == "beats":
            for beat in item[1]:
                model.push(beat)
                stim.append(record(STIM_BEAT, beat.user | (int(beat.last) << 2), 0, beat.data))
            quiet_seen = False
        elif kind == "idle":
            stim.append(record(STIM_IDLE, 0, item[1]))
        elif kind == "sync":
            settle()
            stim.append(record(STIM_WAIT_OUT, 0, 0, len(out) | (item[1] << 32)))
        elif kind == "wait_beats":
            model.settle(policy, rng)
            flush()
            target = segment_start[0] + item[1]
            if target > len(out):
                raise ModelError("%s: waits for beats that never come" % case.name)
            stim.append(record(STIM_WAIT_OUT, 0, 0, target | (item[2] << 32)))
        elif kind == "quiet":
            settle()
            stim.append(record(STIM_WAIT_OUT, 0, 0, len(out) | (item[2] << 32)))
            stim.append(record(STIM_IDLE, 0, item[1]))
            model.mark_quiet()
            quiet_seen = True
        elif kind == "expect_irq":
            if not quiet_seen:
                raise ModelError("%s: interrupt checked outside a quiet point" % case.name)
            stim.append(record(STIM_EXPECT_IRQ, model.irq))
        elif kind == "irq_level":
            stim.append(record(STIM_EXPECT_IRQ, item[1]))
        elif kind == "reset":
            length, partial, concurrent, delay = item[1:]
            for beat in concurrent:
                if beat.user not in (USER_PIXEL, USER_PAYLOAD):
                    raise ModelError("%s: a beat offered across a reset must be droppable"
                                     % case.name)
            partial_segment[0] = partial
            model.cut(concurrent, partial)
            flush()
            partial_segment[0] = False
            out.append(("segment",))
            segment_start[0] = len(out)
            flags = int(partial) | (int(bool(concurrent) or delay > 0) << 1)
            stim.append(record(STIM_RESET, flags, length, len(concurrent) | (delay << 16)))
            for beat in concurrent:
                stim.append(record(STIM_BEAT, beat.user | (int(beat.last) << 2), 0, beat.data))
            quiet_seen = False
        elif kind == "random":
            settle()
            model.forget_memories()
            model.reset()
            out.append(("segment",))
            segment_start[0] = len(out)
            stim.append(record(STIM_RANDOM, 0, item[2], item[1]))
            quiet_seen = False
        elif kind == "mode":
            stim.append(record(STIM_MODE, item[1], item[2]))
        elif kind in ("distance", "figure", "irq_rise"):
            deferred.append((len(stim), item, len(model.out)))
            stim.append(None)

    settle()
    out.append(("end",))
    stim.append(record(STIM_END))

    for index, item, produced in deferred:
        if item[0] == "distance":
            first, second = item[1](model, produced)
            a = model.out[first]
            b = model.out[second]
            cycles = (b.cycle + b.stall) - (a.cycle + a.stall)
            data = position[first] | (position[second] << 32) | (cycles << 64)
            stim[index] = record(STIM_DIST, 0, 0, data)
        elif item[0] == "irq_rise":
            beat, cycles = item[1](model, produced)
            data = position[beat] | ((cycles & 0xFFFFFFFF) << 32) | (item[2] << 64)
            stim[index] = record(STIM_IRQ_RISE, 0, 0, data)
        else:
            first, second, count = item[2](model, produced)
            data = position[first] | (position[second] << 32) | (count << 64)
            stim[index] = record(STIM_FIGURE, FIGURE_KINDS[item[1]], 0, data)

    for entry in out:
        if entry[0] == "beat" and entry[1].unknown and not entry[2]:
            if entry[1].pc not in case.unknown_allowed:
                raise ModelError("%s: beat from bundle %d has unspecified bytes %04x"
                                 % (case.name, entry[1].pc, entry[1].unknown))
    if len(stim) > STIM_DEPTH or len(out) > OUT_DEPTH:
        raise ModelError("%s: %d stimulus and %d expected records exceed the testbench"
                         % (case.name, len(stim), len(out)))
    return stim, out, model


def out_records(out):
    records = []
    for entry in out:
        if entry[0] == "beat":
            beat = entry[1]
            records.append(record(OUT_BEAT, beat.user | (beat.last << 1), beat.unknown,
                                  beat.data & ~expand(beat.unknown)))
        elif entry[0] == "segment":
            records.append(record(OUT_SEGMENT))
        else:
            records.append(record(OUT_END))
    return records


def expand(byte_mask):
    mask = 0
    for i in range(16):
        if byte_mask >> i & 1:
            mask |= 0xFF << (8 * i)
    return mask
