diff --git a/model/cases.py b/model/cases.py
index e85906a..1f01352 100644
--- a/model/cases.py
+++ b/model/cases.py
@@ -16,6 +16,8 @@ STIM_FIGURE = 0x09
 STIM_RANDOM = 0x0A
 STIM_END = 0x0B
 STIM_IRQ_RISE = 0x0C
+STIM_IRQ_AFTER_BEAT = 0x0D
+STIM_IRQ_PULSE = 0x0E
 
 OUT_BEAT = 0x01
 OUT_SEGMENT = 0x02
@@ -110,6 +112,16 @@ class Case:
     def irq_rise(self, resolve, timeout=2000):
         self.items.append(("irq_rise", resolve, timeout))
 
+    def irq_after_beat(self, level, edges, timeout=2000):
+        self.items.append(("irq_after_beat", level, edges, timeout))
+
+    def irq_pulse(self, level, shortest, longest=None, timeout=2000):
+        self.items.append(("irq_pulse", level, shortest,
+                           shortest if longest is None else longest, timeout))
+
+    def held(self, cycles=40, timeout=200000):
+        self.items.append(("held", cycles, timeout))
+
 
 def simulate(case, policy, seed=1):
     model = Model(case.vreg_count)
@@ -166,6 +178,33 @@ def simulate(case, policy, seed=1):
             stim.append(record(STIM_EXPECT_IRQ, model.irq))
         elif kind == "irq_level":
             stim.append(record(STIM_EXPECT_IRQ, item[1]))
+        elif kind == "irq_after_beat":
+            if not stim or stim[-1] >> 152 != STIM_BEAT:
+                raise ModelError("%s: an interrupt edge timed with no beat before it" % case.name)
+            model.settle(policy, rng)
+            flush()
+            if model.irq != item[1]:
+                raise ModelError("%s: irq does not go to %d after the beat" % (case.name, item[1]))
+            stim.append(record(STIM_IRQ_AFTER_BEAT, item[1], item[2], item[3]))
+        elif kind == "irq_pulse":
+            # the model has no cycles, so it only sees irq back at its level
+            model.settle(policy, rng)
+            flush()
+            if model.irq != 1 - item[1]:
+                raise ModelError("%s: irq does not return to %d after the pulse" % (case.name, 1 - item[1]))
+            if not 0 < item[2] <= item[3] < 256:
+                raise ModelError("%s: pulse of %d to %d cycles" % (case.name, item[2], item[3]))
+            stim.append(record(STIM_IRQ_PULSE, item[1], item[2] | (item[3] << 8), item[4]))
+        elif kind == "held":
+            # the stream stops at a beat held for a buffer while the core is idle
+            model.settle(policy, rng)
+            flush()
+            if not model.holding or model.running:
+                raise ModelError("%s: no beat held for a buffer with the core idle" % case.name)
+            stim.append(record(STIM_WAIT_OUT, 0, 0, len(out) | (item[2] << 32)))
+            stim.append(record(STIM_IDLE, 0, item[1]))
+            stim.append(record(STIM_EXPECT_IRQ, model.irq))
+            quiet_seen = False
         elif kind == "reset":
             length, partial, concurrent, delay = item[1:]
             for beat in concurrent:
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 1a4bea8..bc1f8fa 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -8,9 +8,9 @@ sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 from vdsp_model import (  # noqa: E402
     Beat, ModelError, Program, USER_PAYLOAD,
     REG_BUF_BASE0, REG_BUF_BASE1, REG_FRAME_LINES, REG_IRQ_CLEAR, REG_IRQ_ENABLE,
-    REG_MAC_CFG, REG_TILE_CFG, REG_TILE_ENTRY, IRQ_FRAME_END, IRQ_HALTED,
-    IRQ_RELEASE_ERROR, alu, control_packet, encode, gather, ld, loop, mac, program_packet,
-    register_packet, scatter, scratchpad_packet, send, seta, st, tile_entry, vector,
+    REG_MAC_CFG, REG_START, REG_TILE_CFG, REG_TILE_ENTRY, IRQ_FILL_STALL, IRQ_FRAME_END,
+    IRQ_HALTED, IRQ_RELEASE_ERROR, alu, control_packet, encode, gather, ld, loop, mac,
+    program_packet, register_packet, scatter, scratchpad_packet, send, seta, st, tile_entry, vector,
 )
 from cases import Case, frame_beats, out_records, simulate  # noqa: E402
 
@@ -119,7 +119,7 @@ def workload():
     case.reset()
     case.registers({REG_TILE_CFG: tile_config(2, height_code), REG_FRAME_LINES: lines,
                     REG_BUF_BASE0: base[0], REG_BUF_BASE1: base[1],
-                    REG_MAC_CFG: CONV_SHIFT, REG_IRQ_ENABLE: IRQ_HALTED})
+                    REG_MAC_CFG: CONV_SHIFT, REG_IRQ_ENABLE: IRQ_HALTED | IRQ_FILL_STALL})
     case.control([(REG_TILE_ENTRY, tile_entry(0, 0))])
     for line in gaps:
         case.scratchpad(line, random_lines(rng, 1))
@@ -146,7 +146,9 @@ def workload():
                                          program.addr("drain") + 4, 16))
     case.figure("loads_per_cycle", window("ld", program.addr("row0"),
                                           program.addr("row5_last"), 1))
-    case.control([(REG_IRQ_CLEAR, IRQ_HALTED)])
+    # the stream runs ahead of the program, so whether a row waited for a
+    # buffer is the RELEASE race, and FILL_STALL is cleared unseen
+    case.control([(REG_IRQ_CLEAR, IRQ_HALTED | IRQ_FILL_STALL)])
     case.quiet()
     case.expect_irq()
     return case
@@ -684,7 +686,7 @@ def fill_hazards():
     case.reset()
     case.scratchpad(0, random_lines(rng, 64))
     settings = {REG_TILE_CFG: tile_config(0, 2), REG_FRAME_LINES: 8, REG_BUF_BASE0: 32,
-                REG_BUF_BASE1: 40, REG_IRQ_ENABLE: IRQ_HALTED | IRQ_FRAME_END}
+                REG_BUF_BASE1: 40, REG_IRQ_ENABLE: IRQ_HALTED | IRQ_FRAME_END | IRQ_FILL_STALL}
     case.registers(settings)
     case.control([(REG_TILE_ENTRY, tile_entry(0, 0))])
 
@@ -740,17 +742,20 @@ def fill_hazards():
     program.add(**send(4), ctrl="RELEASE")
     program.add(ctrl="RELEASE")
     program.add(ctrl="HALT")
-    case.registers({REG_FRAME_LINES: 12})
+
+    # the third row meets the RELEASE, so FILL_STALL is left unseen
+    case.registers({REG_FRAME_LINES: 12, REG_IRQ_ENABLE: IRQ_HALTED | IRQ_FRAME_END})
     case.program(program)
     case.start(0)
     case.beats(frame_beats(pixel_source(rng), 16, lines=12))
     case.quiet()
     case.expect_irq()
-    case.control([(REG_IRQ_CLEAR, IRQ_HALTED | IRQ_FRAME_END)])
+    case.control([(REG_IRQ_CLEAR, IRQ_HALTED | IRQ_FRAME_END | IRQ_FILL_STALL)])
 
     # A WAIT stalls with its own bundle in the bank-access stage, so the store and the
     # scatter that are held back sit in WAIT bundles. Between them they cover all eight banks.
-    case.registers({REG_FRAME_LINES: 8})
+    case.registers({REG_FRAME_LINES: 8,
+                    REG_IRQ_ENABLE: IRQ_HALTED | IRQ_FRAME_END | IRQ_FILL_STALL})
     case.scratchpad(60, [vector([0, 4, 8, 12, 16, 20, 24, 32], 16)] + random_lines(rng, 1)
                     + [vector([0, 4, 8, 12, 16, 20, 24, 28], 16)])
     program = Program()
@@ -785,6 +790,8 @@ def fill_hazards():
     case.quiet()
     case.expect_irq()
     case.control([(REG_IRQ_CLEAR, IRQ_HALTED | IRQ_FRAME_END)])
+    case.quiet()
+    case.expect_irq()
 
     # Stores, then scatters over all banks, ride on each SEND of a burst that fills the output
     # FIFO. The frame is sent while the sixth SEND stalls, so it is taken only if the fill
@@ -831,6 +838,8 @@ def fill_hazards():
         case.quiet()
         case.expect_irq()
         case.control([(REG_IRQ_CLEAR, IRQ_HALTED | IRQ_FRAME_END)])
+        case.quiet()
+        case.expect_irq()
 
     stalled_gathers(case, rng)
 
@@ -1244,6 +1253,414 @@ def wide_program(lines):
     return program
 
 
+# fill stall
+
+STALL_BASE = (96, 104)
+HOLD_ORIGIN = 0
+RELEASE_ORIGIN = 8
+DRAIN_ORIGIN = (16, 48)
+SLOW_ORIGIN = 80
+SPARE_ORIGIN = 96
+LATE_ORIGIN = 112
+STORE_ORIGIN = 120
+FRAME_ORIGIN = 128
+PAIR_LATE_ORIGIN = 144
+PAIR_DRAIN_ORIGIN = (160, 176)
+STORE_LINE = 300
+
+
+def hold_program():
+    program = Program(HOLD_ORIGIN)
+    program.add(ctrl="WAIT")
+    program.add(ctrl="WAIT")
+    program.add(ctrl="HALT")
+    return program
+
+
+def release_program(origin, count):
+    program = Program(origin)
+    for _ in range(count):
+        program.add(ctrl="RELEASE")
+    program.add(ctrl="HALT")
+    return program
+
+
+def drain_program(origin, buffer, lines, rows=1, held=2):
+    # with buffers held, frees the oldest first; then takes the given rows, the
+    # first in the given buffer, reads them back and returns every buffer
+    program = Program(origin)
+    program.add(**seta(0, STALL_BASE[buffer] * 16), **(dict(ctrl="RELEASE") if held else {}))
+    program.add(**seta(1, STALL_BASE[buffer ^ 1] * 16))
+    registers = []
+    for row in range(rows):
+        program.add(ctrl="WAIT")
+        for line in range(lines):
+            registers.append(1 + len(registers))
+            program.add(**ld(registers[-1], row % 2, 16 * line))
+    releases = held - int(held > 0) + rows
+    for _ in range(releases):
+        program.add(ctrl="RELEASE")
+    program.nop(max(0, 4 - releases))
+    for number, reg in enumerate(registers):
+        program.add(**send(reg, user=int(number == 0), last=int(number == len(registers) - 1)))
+    program.add(ctrl="HALT")
+    return program
+
+
+def slow_program():
+    program = Program(SLOW_ORIGIN)
+    delay(program, 200)
+    program.add(ctrl="HALT")
+    return program
+
+
+def late_release_program():
+    program = Program(LATE_ORIGIN)
+    delay(program, 30)
+    program.add(ctrl="RELEASE")
+    program.add(ctrl="HALT")
+    return program
+
+
+def marked_release_program():
+    # a beat sent between the two releases marks the time between them at the ports
+    program = Program(PAIR_LATE_ORIGIN)
+    program.add(**alu("MOV", 1, imm=0x3C))
+    delay(program, 40)
+    program.add(ctrl="RELEASE")
+    delay(program, 20)
+    program.add(**send(1, user=1, last=1))
+    delay(program, 20)
+    program.add(ctrl="RELEASE")
+    program.add(ctrl="HALT")
+    return program
+
+
+def store_program(count):
+    program = Program(STORE_ORIGIN)
+    program.add(**seta(2, STORE_LINE * 16), **alu("MOV", 1, imm=0x5A))
+    program.add(**loop(program.here + 2, program.here + 2, count))
+    program.nop()
+    program.add(**st(1, 2, 0))
+    program.add(ctrl="HALT")
+    return program
+
+
+def stall_settings(height_code, lines, enable, column=0):
+    return [(REG_TILE_CFG, tile_config(0, height_code)), (REG_FRAME_LINES, lines),
+            (REG_BUF_BASE0, STALL_BASE[0]), (REG_BUF_BASE1, STALL_BASE[1]),
+            (REG_IRQ_ENABLE, enable)], [(REG_TILE_ENTRY, tile_entry(column, 0))]
+
+
+def next_buffer(case):
+    return simulate(case, "stream")[2].next_buffer
+
+
+def segment_beats(case):
+    out = simulate(case, "stream")[1]
+    last_segment = max(index for index, entry in enumerate(out) if entry[0] == "segment")
+    return len(out) - last_segment - 2
+
+
+def fill_stall():
+    case = Case("fill_stall")
+    rng = random.Random(81)
+    case.reset()
+
+    # the program halts holding both buffers and a third row is offered
+    writes, table = stall_settings(1, 6, IRQ_FILL_STALL)
+    case.registers(writes)
+    case.control(table)
+    for program in (hold_program(), release_program(RELEASE_ORIGIN, 1), slow_program()):
+        case.program(program)
+    for buffer in (0, 1):
+        case.program(drain_program(DRAIN_ORIGIN[buffer], buffer, 2))
+    case.start(HOLD_ORIGIN)
+    frame = frame_beats(pixel_source(rng), 16, lines=6)
+    case.beats(frame[:4])
+    case.quiet()
+    case.expect_irq()
+    case.beats(frame[4:5])
+    case.irq_after_beat(1, 5)
+    case.held()
+
+    # a reset during the stall, then an enable write in the first cycle after it,
+    # which the next stall must show
+    case.reset()
+    case.registers([(REG_IRQ_ENABLE, IRQ_FILL_STALL)] + writes[:-1])
+    case.control(table)
+    case.quiet()
+    case.expect_irq()
+
+    # the bit stays set after the held beat is written; a type 0 clear with
+    # nothing ahead of it
+    buffer = next_buffer(case)
+    case.start(HOLD_ORIGIN)
+    frame = frame_beats(pixel_source(rng), 16, lines=6)
+    case.beats(frame[:4])
+    case.quiet()
+    case.expect_irq()
+    case.beats(frame[4:5])
+    case.irq_after_beat(1, 5)
+    case.start(DRAIN_ORIGIN[buffer])
+    case.beats(frame[5:])
+    case.quiet()
+    case.expect_irq()
+    case.control([(REG_IRQ_CLEAR, IRQ_FILL_STALL)])
+    case.irq_after_beat(0, 3)
+    case.quiet()
+    case.expect_irq()
+
+    # stalled with the cause disabled; an enable of every bit above 2 and two
+    # clears pass the held beat, then a START whose program frees a buffer
+    case.registers({REG_IRQ_ENABLE: IRQ_RELEASE_ERROR})
+    buffer = next_buffer(case)
+    case.start(HOLD_ORIGIN)
+    frame = frame_beats(pixel_source(rng), 16, lines=6)
+    case.beats(frame[:4])
+    case.quiet()
+    case.beats(frame[4:5])
+    case.held()
+    case.registers({REG_IRQ_ENABLE: 0xFFFFFFF8})
+    case.held()
+    case.control([(REG_IRQ_CLEAR, IRQ_FILL_STALL)])
+    case.held()
+    case.registers([(REG_IRQ_CLEAR, IRQ_FILL_STALL), (REG_START, DRAIN_ORIGIN[buffer])])
+    case.beats(frame[5:])
+    case.quiet()
+    case.expect_irq()
+
+    # a clear right behind a beat in flight, with the next row's first beat held
+    # behind it, then one behind a line past FRAME_LINES with nothing after it
+    buffer = next_buffer(case)
+    case.start(HOLD_ORIGIN)
+    frame = frame_beats(pixel_source(rng), 16, lines=8)
+    case.beats(frame[:4])
+    case.control([(REG_IRQ_CLEAR, IRQ_FILL_STALL)])
+    case.beats(frame[4:5])
+    case.held()
+    case.start(DRAIN_ORIGIN[buffer])
+    case.beats(frame[5:6])
+    case.quiet()
+    case.expect_irq()
+    case.beats(frame[6:])
+    case.registers({REG_IRQ_CLEAR: IRQ_FILL_STALL})
+    case.quiet()
+    case.expect_irq()
+
+    # one-line rows: a clear passes the held beat and acts once it is written,
+    # when the next row's first beat is held, so the bit stays set
+    writes, table = stall_settings(0, 4, IRQ_FILL_STALL)
+    case.registers(writes)
+    buffer = next_buffer(case)
+    case.program(drain_program(SPARE_ORIGIN, buffer, 1, rows=2, held=1))
+    case.start(HOLD_ORIGIN)
+    frame = frame_beats(pixel_source(rng), 16, lines=4)
+    case.beats(frame[:2])
+    case.quiet()
+    case.beats(frame[2:3])
+    case.irq_after_beat(1, 5)
+    case.registers([(REG_IRQ_CLEAR, IRQ_FILL_STALL), (REG_START, RELEASE_ORIGIN)])
+    case.beats(frame[3:4])
+    case.held()
+    case.start(SPARE_ORIGIN)
+    case.quiet()
+    case.expect_irq()
+    case.registers({REG_IRQ_CLEAR: IRQ_FILL_STALL})
+    case.irq_after_beat(0, 3)
+    case.quiet()
+    case.expect_irq()
+
+    # the frame's last beat held: FRAME_END is set ahead of the take, so a clear
+    # behind it acts at once, and the clear of FILL_STALL waits for the write
+    case.registers([(REG_IRQ_CLEAR, IRQ_FRAME_END), (REG_FRAME_LINES, 3),
+                    (REG_IRQ_ENABLE, IRQ_FRAME_END | IRQ_FILL_STALL)])
+    buffer = next_buffer(case)
+    case.program(drain_program(SPARE_ORIGIN, buffer, 1))
+    case.start(HOLD_ORIGIN)
+    frame = frame_beats(pixel_source(rng), 16, lines=3)
+    case.beats(frame[:2])
+    case.quiet()
+    case.expect_irq()
+    case.beats(frame[2:])
+    case.held()
+    case.control([(REG_IRQ_CLEAR, IRQ_FRAME_END | IRQ_FILL_STALL)])
+    case.registers({REG_IRQ_ENABLE: IRQ_FRAME_END})
+    case.held()
+    case.registers({REG_IRQ_ENABLE: IRQ_FRAME_END | IRQ_FILL_STALL})
+    case.held()
+    case.start(SPARE_ORIGIN)
+    case.quiet()
+    case.expect_irq()
+
+    # beats dropped while no buffer is free: an unselected column, lines past
+    # FRAME_LINES, a start of frame in an unselected column and an empty table
+    writes, table = stall_settings(1, 4, IRQ_FILL_STALL, column=1)
+    case.registers(writes)
+    case.control(table)
+    buffer = next_buffer(case)
+    case.start(HOLD_ORIGIN)
+    case.beats(frame_beats(pixel_source(rng), 32, lines=6))
+    case.quiet()
+    case.expect_irq()
+    frame = frame_beats(pixel_source(rng), 32, lines=4)
+    case.beats(frame[:1])
+    case.quiet()
+    case.expect_irq()
+    case.control([(REG_TILE_ENTRY, tile_entry(1, 0, valid=False))])
+    case.beats(frame[1:4])
+    case.quiet()
+    case.expect_irq()
+
+    # a clear right behind a dropped beat, with the next written beat held behind it
+    case.control(table)
+    case.beats(frame[4:5])
+    case.control([(REG_IRQ_CLEAR, IRQ_FILL_STALL)])
+    case.beats(frame[5:6])
+    case.held()
+    case.start(DRAIN_ORIGIN[buffer])
+    case.beats(frame[6:])
+    case.quiet()
+    case.expect_irq()
+    case.control([(REG_IRQ_CLEAR, IRQ_FILL_STALL)])
+    case.quiet()
+    case.expect_irq()
+
+    # pixel beats held behind a packet that waits for the core to become idle
+    case.control([(REG_TILE_ENTRY, tile_entry(0, 0))])
+    case.registers([(REG_TILE_CFG, tile_config(0, 1))])
+    buffer = next_buffer(case)
+    case.start(SLOW_ORIGIN)
+    case.registers({REG_MAC_CFG: 0x01})
+    case.beats(frame_beats(pixel_source(rng), 16, lines=4))
+    case.quiet()
+    case.expect_irq()
+    case.program(drain_program(SPARE_ORIGIN, buffer, 2, rows=2, held=0))
+    case.start(SPARE_ORIGIN)
+    case.quiet()
+    case.expect_irq()
+
+    # FRAME_END timed on a last beat that is written, then on one that is dropped
+    case.registers({REG_FRAME_LINES: 2, REG_IRQ_ENABLE: IRQ_FRAME_END,
+                    REG_IRQ_CLEAR: IRQ_FRAME_END | IRQ_FILL_STALL})
+    for width in (16, 32):
+        buffer = next_buffer(case)
+        case.program(drain_program(FRAME_ORIGIN, buffer, 2, held=0))
+        frame = frame_beats(pixel_source(rng), width, lines=2)
+        case.beats(frame[:-1])
+        case.quiet()
+        case.expect_irq()
+        case.beats(frame[-1:])
+        case.irq_after_beat(1, 3)
+        case.start(FRAME_ORIGIN)
+        case.quiet()
+        case.expect_irq()
+        case.control([(REG_IRQ_CLEAR, IRQ_FRAME_END)])
+        case.irq_after_beat(0, 3)
+
+    # FRAME_END timed on a held last beat; a clear of it behind the held beat
+    # acts without waiting for the write
+    case.registers({REG_FRAME_LINES: 5})
+    buffer = next_buffer(case)
+    case.program(drain_program(FRAME_ORIGIN, buffer, 1))
+    case.start(HOLD_ORIGIN)
+    frame = frame_beats(pixel_source(rng), 16, lines=5)
+    case.beats(frame[:4])
+    case.quiet()
+    case.expect_irq()
+    case.beats(frame[4:])
+    case.irq_after_beat(1, 3)
+    case.control([(REG_IRQ_CLEAR, IRQ_FRAME_END)])
+    case.irq_after_beat(0, 3)
+    case.held()
+    case.registers({REG_IRQ_ENABLE: IRQ_FILL_STALL})
+    case.held()
+    case.start(FRAME_ORIGIN)
+    case.quiet()
+    case.expect_irq()
+
+    # A store in every cycle keeps the write port from a beat that has passed the
+    # take stage, so the fill stands still with no pixel beat in the lookup or
+    # take stage. A clear behind it must not wait for the stores to end.
+    case.registers({REG_FRAME_LINES: 2})
+    buffer = next_buffer(case)
+    case.program(store_program(160))
+    case.program(drain_program(FRAME_ORIGIN, buffer, 2, held=0))
+    case.start(STORE_ORIGIN)
+    case.idle(20)
+    frame = frame_beats(pixel_source(rng), 16, lines=2)
+    case.beats(frame[:1])
+    case.idle(6)
+    case.control([(REG_IRQ_CLEAR, IRQ_FILL_STALL)])
+    case.irq_after_beat(0, 3)
+    case.beats(frame[1:])
+    case.quiet()
+    case.expect_irq()
+    case.start(FRAME_ORIGIN)
+    case.quiet()
+    case.expect_irq()
+
+    # one-line rows: a clear behind the held beat acts when it is written, and the
+    # next row's first beat, sent after the hold began, waits in the command stage
+    # and sets the bit again at the second edge after the clear
+    writes, table = stall_settings(0, 4, IRQ_FILL_STALL)
+    case.registers(writes)
+    buffer = next_buffer(case)
+    case.program(late_release_program())
+    case.program(drain_program(SPARE_ORIGIN, buffer, 1, rows=2, held=1))
+    case.start(HOLD_ORIGIN)
+    frame = frame_beats(pixel_source(rng), 16, lines=4)
+    case.beats(frame[:2])
+    case.quiet()
+    case.expect_irq()
+    case.beats(frame[2:3])
+    case.irq_after_beat(1, 5)
+    case.control([(REG_IRQ_CLEAR, IRQ_FILL_STALL)])
+    case.start(LATE_ORIGIN)
+    case.beats(frame[3:4])
+    case.irq_pulse(0, 2)
+    case.held()
+    case.start(SPARE_ORIGIN)
+    case.quiet()
+    case.expect_irq()
+    case.control([(REG_IRQ_CLEAR, IRQ_FILL_STALL)])
+    case.irq_after_beat(0, 3)
+    case.quiet()
+    case.expect_irq()
+
+    # The clear follows two held beats and acts when the second is written, after
+    # the marker beat. The specification leaves open where the beat behind the
+    # clear then waits, so the pulse may last one or two cycles.
+    case.registers({REG_FRAME_LINES: 5})
+    buffer = next_buffer(case)
+    case.program(marked_release_program())
+    case.program(drain_program(PAIR_DRAIN_ORIGIN[0], buffer, 1, rows=2, held=0))
+    case.program(drain_program(PAIR_DRAIN_ORIGIN[1], buffer, 1, held=0))
+    case.start(HOLD_ORIGIN)
+    frame = frame_beats(pixel_source(rng), 16, lines=5)
+    case.beats(frame[:2])
+    case.quiet()
+    case.expect_irq()
+    case.start(PAIR_LATE_ORIGIN)
+    marker = segment_beats(case)
+    case.beats(frame[2:4])
+    case.control([(REG_IRQ_CLEAR, IRQ_FILL_STALL)])
+    case.beats(frame[4:])
+    case.wait_beats(marker)
+    case.irq_pulse(0, 1, 2)
+    case.held()
+    case.start(PAIR_DRAIN_ORIGIN[0])
+    case.quiet()
+    case.expect_irq()
+    case.start(PAIR_DRAIN_ORIGIN[1])
+    case.quiet()
+    case.control([(REG_IRQ_CLEAR, IRQ_FILL_STALL)])
+    case.irq_after_beat(0, 3)
+    case.quiet()
+    case.expect_irq()
+    return case
+
+
 # random handshakes
 
 def burst_program(pairs):
@@ -1497,7 +1914,7 @@ def reset():
 
 
 CASE_BUILDERS = [workload, load_use, gather_stall, operations, fill_hazards, config_frames,
-                 tile_frames, stream_random, reset]
+                 tile_frames, fill_stall, stream_random, reset]
 
 # The register-file runs leave out tile_frames, whose tile fill does not
 # depend on VREG_COUNT and whose case files are the largest.
diff --git a/model/vdsp_model.py b/model/vdsp_model.py
index 2896bce..fd1d452 100644
--- a/model/vdsp_model.py
+++ b/model/vdsp_model.py
@@ -53,6 +53,11 @@ REG_IRQ_CLEAR = 0x80
 IRQ_HALTED = 1
 IRQ_RELEASE_ERROR = 2
 IRQ_FRAME_END = 4
+IRQ_FILL_STALL = 8
+IRQ_BITS = 15
+
+# registers that a packet passing a held beat must not write
+PASSING_FORBIDDEN = (REG_TILE_CFG, REG_FRAME_LINES, REG_BUF_BASE0, REG_BUF_BASE1)
 
 USER_PIXEL = 0
 USER_FRAME = 1
@@ -328,6 +333,9 @@ class Model:
         self.x = 0
         self.pointer = 0
         self.row_buffer = None
+        self.entered = False
+        self.stall_clear = False
+        self.passing_closed = False
         for index in range(32):
             self.vreg_known[index] = 0
         for lane in range(LANES):
@@ -345,24 +353,41 @@ class Model:
     def irq(self):
         return int(bool(self.irq_status & self.regs[REG_IRQ_ENABLE]))
 
+    @property
+    def holding(self):
+        return bool(self.queue) and self.entered
+
     # registers and interrupt status
 
     def set_status(self, bits):
         self.irq_status |= bits
 
-    def write_register(self, address, value, control_only):
+    def write_register(self, address, value, control_only, passing=False):
         if REG_TILE_ENTRY <= address < REG_TILE_ENTRY + 64:
+            if passing:
+                raise ModelError("tile-table write in a packet that passes a held beat")
             self.table[address - REG_TILE_ENTRY] = value
             return
         if address == REG_IRQ_CLEAR:
-            self.irq_status &= ~value & 7
+            # a clear of FILL_STALL behind a held beat waits until that beat is written
+            self.irq_status &= ~(value & (IRQ_BITS & ~IRQ_FILL_STALL))
+            if value & IRQ_FILL_STALL:
+                if passing:
+                    self.stall_clear = True
+                else:
+                    self.irq_status &= ~IRQ_FILL_STALL
             return
         if control_only:
             return
+        if passing and address in PASSING_FORBIDDEN:
+            raise ModelError("register 0x%02x written by a packet that passes a held beat"
+                             % address)
         if address == REG_START:
             if self.taint:
                 raise ModelError("START inside the beats cut by a reset")
             self.start(value & 0xFF)
+        elif address == REG_IRQ_ENABLE:
+            self.regs[address] = value & IRQ_BITS
         elif address in self.regs:
             self.regs[address] = value
 
@@ -381,32 +406,69 @@ class Model:
     def stream_step(self):
         beat = self.queue[0]
         if beat.user == USER_HEADER:
-            packet_type = beat.data & 3
-            self.packet = None
-            if packet_type != 0 and self.running:
+            if not self.header(beat):
                 return False
-            if not beat.last:
-                self.packet = [packet_type, beat.data, 0, False]
         elif beat.user == USER_PAYLOAD:
-            if self.packet is not None:
-                self.payload(beat)
-                if beat.last:
-                    self.packet = None
+            self.payload_beat(beat)
         else:
-            self.packet = None
+            if not self.entered:
+                self.packet = None
             if not self.fill(beat):
-                return False
+                return self.pass_held()
+            self.passing_closed = False
+            if self.stall_clear:
+                self.stall_clear = False
+                self.irq_status &= ~IRQ_FILL_STALL
         self.queue.pop(0)
         return True
 
-    def payload(self, beat):
+    def header(self, beat):
+        packet_type = beat.data & 3
+        self.packet = None
+        if packet_type != 0 and self.running:
+            return False
+        if not beat.last:
+            self.packet = [packet_type, beat.data, 0, False]
+        return True
+
+    def payload_beat(self, beat, passing=False):
+        if self.packet is not None:
+            self.payload(beat, passing)
+            if beat.last:
+                self.packet = None
+
+    def pass_held(self):
+        # behind a beat held for a buffer, control packets without tile-table writes
+        # and packets taken when idle go on, until a pixel, tile-table or scratchpad
+        # beat lies between
+        if len(self.queue) < 2:
+            return False
+        beat = self.queue[1]
+        if beat.user == USER_HEADER:
+            if self.passing_closed or not self.header(beat):
+                return False
+        elif beat.user == USER_PAYLOAD:
+            if self.packet is not None:
+                address = beat.data & 0xFF
+                if self.packet[0] == 0 and REG_TILE_ENTRY <= address < REG_TILE_ENTRY + 64:
+                    self.passing_closed = True
+                    return False
+                if self.packet[0] == 3:
+                    self.passing_closed = True
+            self.payload_beat(beat, passing=True)
+        else:
+            return False
+        self.queue.pop(1)
+        return True
+
+    def payload(self, beat, passing=False):
         packet_type, header, index, started = self.packet
         self.packet[2] += 1
         if packet_type in (0, 1):
             if started:
                 raise ModelError("payload after START in one packet")
             self.write_register(beat.data & 0xFF, (beat.data >> 32) & 0xFFFFFFFF,
-                                packet_type == 0)
+                                packet_type == 0, passing)
             self.packet[3] = self.running and packet_type == 1
         elif packet_type == 2:
             address = (((header >> 16) & 0xFF) + index) % PROGRAM_WORDS
@@ -432,7 +494,7 @@ class Model:
         lines = self.regs[REG_FRAME_LINES] & 0xFFF
         return lines if lines else 4096
 
-    def fill(self, beat):
+    def enter(self, beat):
         if beat.user == USER_FRAME:
             if self.row_buffer is not None:
                 self.finish_row()
@@ -440,7 +502,16 @@ class Model:
             self.y = 0
             self.x = 0
             self.pointer = 0
+        # FRAME_END is set ahead of the take, so a held last beat has set it already
+        if self.frame_open and beat.last and self.y == self.frame_lines() - 1:
+            self.set_status(IRQ_FRAME_END)
+
+    def fill(self, beat):
+        if not self.entered:
+            self.entered = True
+            self.enter(beat)
         if not self.frame_open:
+            self.entered = False
             return True
         width, height_code = self.tile_shape()
         height = 1 << height_code
@@ -453,6 +524,7 @@ class Model:
             if selected:
                 if self.row_buffer is None:
                     if self.free == 0:
+                        self.set_status(IRQ_FILL_STALL)
                         return False
                     self.free -= 1
                     self.row_buffer = self.next_buffer
@@ -464,14 +536,13 @@ class Model:
                 self.write_line(line, beat.data)
                 if x % width == width - 16:
                     self.pointer += 1
+        self.entered = False
         self.x += 16
         if beat.last:
             if self.y < lines:
                 if self.y % height == height - 1 or self.y == lines - 1:
                     if self.row_buffer is not None:
                         self.finish_row()
-                if self.y == lines - 1:
-                    self.set_status(IRQ_FRAME_END)
             self.y += 1
             self.x = 0
             self.pointer = 0
