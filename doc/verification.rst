Snowdrift-VDSP verification
===========================

The core is verified at its ports by one self-checking testbench, ``vdsp_tb``
in ``tb/vdsp_tb.sv``, against a reference model written from the interface
specification. The model (``model/vdsp_model.py``) is bit-exact at the ports.
For each run, ``model/gen_cases.py`` builds the stimulus, runs the model over
it and writes the input beats and the expected output beats into
``tests/cases``. The bench reads them with ``$readmemh``, drives the ISP
stream, checks every NoC beat in order and ends with ``BENCH PASS`` or
``BENCH FAIL`` and the reason. It instantiates ``vdsp`` once as ``dut``,
holds the scan ports at 0 and observes nothing but the ports. The case files
are regenerated with ``python3 model/gen_cases.py`` and are never edited by
hand.

Reference model
---------------

The model runs a program in issue cycles. Stalls are invisible to a program
(Snowdrift-VDSP interface, section Timing seen by a program), so every result
is scheduled for its landing cycle: ALU results at ``t + 1``, load, gather
and narrowed MAC results at ``t + 5``, with the write priorities of section
Requests that meet. Gather and scatter conflict cycles are counted beside the
issue cycle, so the model also knows the cycle distance between two ``SEND``
bundles when nothing else stalls.

Input beats are processed in stream order. The program runs whenever the
stream waits for it (a held packet waiting for the core to become idle, a
register write behind a ``START`` in its packet, a tile row waiting for a
released buffer), and the stream is fed whenever a ``WAIT`` needs a finished
row. Each case is modelled under four orders of the two (stream first,
program first and two random orders), and the generator refuses a case whose
outcome depends on the order. This catches stimulus that reads a buffer the
program does not hold, or a ``WAIT`` whose own load reads the new row.

A pixel beat held for a free buffer keeps its place in the stream, and the
beats behind it go on while they are control packets without tile-table
writes or packets taken when idle, under the rules that apply at the head of
the stream. The first pixel, tile-table or scratchpad beat behind it stops
them, and that beat and every beat after it wait in stream order. The
payload of a scratchpad load that passes a held beat therefore waits too,
as it does in the fill of the RTL, and no outcome at the ports differs. The
model raises an error for a packet taken when idle that passes a held beat
and writes ``TILE_CFG``, ``FRAME_LINES``, ``BUF_BASE0``, ``BUF_BASE1`` or a
tile-table entry, because the specification leaves the held beat's line open
then. ``FRAME_END`` is set as the frame's last beat enters the fill, before
any hold for a buffer.

Bytes that the specification leaves open are tracked as unknown: vector
registers and accumulators after a reset, scratchpad and program store
contents before they are written, the bytes of a store read by the very next
bundle, and whatever the beats around a reset may have written. A beat may
carry unknown bytes only where the case allows it, and the bench does not
compare those bytes.

Case files
----------

Every file starts with a comment line naming the generator. Each record is
one 160-bit hexadecimal word: bits 159 to 152 are the record kind, 151 to 144
the flags, 143 to 128 an argument and 127 to 0 the data.

========================= ====================================================
Stimulus record           Action of the bench
========================= ====================================================
beat                      offers one ISP beat (flags: ``isp_tuser``,
                          ``isp_tlast``) and waits until it is taken
idle                      holds ``isp_tvalid`` low for the given cycles
wait for beats            waits until the expected beats up to an index have
                          arrived, within a time-out
expect interrupt          compares ``irq`` with the flag now
reset                     pulses ``rst_n`` low for the given cycles, after an
                          optional delay, with or without further beats
                          offered during it
mode                      sets the percentage of cycles with ``noc_tready``
                          high and of cycles in which a beat is offered
distance                  compares the cycles between two received beats
figure                    prints a throughput figure over two received beats
random                    offers random beats for the given cycles, then
                          resets the core while they continue
irq rise                  waits for ``irq`` to rise and for a given beat,
                          then compares the cycles between the two
irq after beat            waits for ``irq`` to reach a level, then compares
                          the rising edges since the last ISP beat was taken
                          with the argument *(release 1.1)*
irq pulse                 waits for ``irq`` to reach a level and to leave it
                          again, then checks the cycles between the two
                          against the range in the argument *(release 1.1)*
end                       waits for the last beat, then 64 more cycles
========================= ====================================================

The expected file holds the beats in order (data, ``noc_tuser``,
``noc_tlast`` and a mask of don't-care bytes), a segment mark at each reset
and an end mark.

Checks
------

- Every NoC beat is compared with the next expected one. A beat where none
  is expected, a beat that changes or disappears while ``noc_tready`` is low,
  and a missing beat at a reset or at the end fail the run.
- After a reset that cuts a running program, the beats received before it
  must be a prefix of the program's beats. Every other reset must come after
  all expected beats.
- ``irq`` is compared with the model at quiet points, after all expected
  beats have arrived and the core has had 40 idle cycles. The output FIFO
  checks compare it while ``noc_tready`` is held low.
- The cycle in which ``irq`` rises is compared with the beat of a ``SEND``,
  as described under Interrupt timing.
- ``scan_out`` is not checked, because the stitched chains drive it from
  their last flip-flop and the specification leaves it undefined in
  operation.
- A watchdog fails the run after 20,000 cycles without a transfer or record,
  and a time-out bounds every wait for beats.

Reset is checked at the ports as follows, counting cycles from the one that
follows the rising edge after which ``rst_n`` falls, for a reset of ``L``
cycles. The bench changes ``rst_n`` just after a rising edge.

============================= ===============================================
Cycles                        Check
============================= ===============================================
4 to ``L + 4``                ``noc_tvalid`` and ``irq`` low
4 to ``L + 3``                ``isp_tready`` low, so no beat is taken while
                              the input logic is in reset
``L + 1`` to ``L + 8``        ``isp_tready`` high in at least one cycle
from 4 on                     the next beat is offered, so it is taken in the
                              first cycle in which ``isp_tready`` is high
from 4 on                     ``noc_tready`` follows the run's mode, so a beat
                              left over from before the reset would be taken
                              and fail the run
============================= ===============================================

Every reset in the runs is 4 cycles long, the specification's minimum
(Snowdrift-VDSP interface, section Reset), except one of 12 cycles.

Runs
----

Eleven runs take about 1.0 s together on the RTL in Verilator.

================================ ==========================================================
Run                              Contents
================================ ==========================================================
``+test=workload``               a 3x3 convolution over six 64 x 16 tiles of a 64 x 96
                                 frame: nine unaligned loads and nine MAC operations per
                                 output vector, software-pipelined so every bundle of the
                                 steady state issues a MAC operation and a load, ``NMUL``
                                 narrowing and restarting, ``SEND`` five bundles later;
                                 ``WAIT`` and ``RELEASE`` inside the pipeline; two tile
                                 buffers filled ahead; ``noc_tready`` always high; 3,420
                                 cycles, also the activity for power
``+test=load_use``               DR-3: readers at ``t + 4`` and ``t + 5`` on all five read
                                 ports (``SEND``, ALU operand B, MAC pixel, store data,
                                 gather index) for an aligned load, an unaligned load, a
                                 conflict-free gather, ``NMUL`` and ``NARROW``, and at
                                 ``t`` and ``t + 1`` for an ALU result; write priorities
                                 (ALU over load over narrowed MAC, load over MAC in one
                                 bundle); registers 16 to 31 read 0 and are not written;
                                 address registers seen by the next bundle; every register
                                 number written by the ALU and sent, and loads and narrowed
                                 results into registers 11, 12, 15, 16, 23 and 24
``+test=gather_stall``           gathers and scatters with one to eight elements in one
                                 bank and with two elements on one word, each timed as the
                                 delay it adds between two ``SEND`` bundles; scatter results
                                 read back; two scatter elements on one byte; store then
                                 store and store then scatter on one byte; DR-4 and the
                                 second review's load Z, load A, gather case with two- and
                                 eight-way conflicts and readers in the load's shadow; a
                                 gather and a load right after a store to the same word
                                 (stored bytes don't-care, the next bundle sees them)
``+test=operations``             every ALU operation in both widths with register and
                                 immediate operands and edge values; ``NOP`` and ``SEND``
                                 leave ``alu_dst``; every MAC operation and the unused codes
                                 under nine settings of shift and saturation; accumulator
                                 wrap-around of both signs; three nested loops, loops ending
                                 on one bundle, a count of 0, a one-bundle body of 1,000
                                 iterations, a ``LOOP`` with three open, a program across
                                 address 255; ``SETA``, negative increments and wrap-around
                                 at 8,192 in the address and the offset
``+test=fill_hazards``           DR-5: a store and then a scatter to the banks the fill
                                 needs, each followed by a ``WAIT`` that stalls; a store
                                 and a two-way conflicting scatter in the bundles of two
                                 stalling ``WAIT`` operations, which are the bundles held
                                 in the bank-access stage, together on all eight banks;
                                 stores, then scatters on all eight banks, in each of six
                                 ``SEND`` bundles, the sixth stalled by a full output FIFO
                                 with ``noc_tready`` low while a frame is sent that the
                                 fill must take; all stored data read back; the second
                                 review's load of the last vector, ``RELEASE`` and ``WAIT``
                                 with both buffers held and the next row held at
                                 ``isp_tready``; two-, four- and eight-way conflicting
                                 gathers in the bundle of a stalling ``WAIT``, right
                                 before it and right after it, and a four-way one in,
                                 right before and right after a ``SEND`` stalled by a
                                 full output FIFO, each read at ``t + 4`` and ``t + 5``;
                                 a stray ``RELEASE`` (``RELEASE_ERROR``, ``irq``, clear);
                                 the cycle in which ``irq`` rises for three stray
                                 ``RELEASE`` bundles, one behind a four-way gather;
                                 DR-11: packets taken when idle behind a third row held
                                 for a buffer, see Reset and corner cases
``+test=config_frames``          DR-6: settings, a lookup table and a program sent between
                                 frames while the first program still holds rows, and a
                                 tile-table write that passes at once; a header that ends an
                                 open packet, a pixel beat that ends a packet, a payload
                                 outside a packet, an empty packet; a register write, a
                                 scratchpad load and a program load right behind a
                                 ``START``, each held until that program has halted; a
                                 second ``START`` and a ``MAC_CFG`` write behind a
                                 ``START`` in its own packet
``+test=tile_frames``            DR-7: a 2,160-line frame at tile height 32 with a region
                                 from tile row 40 written between tile rows and one of two
                                 tile columns selected; five lines beyond ``FRAME_LINES``; a
                                 frame cut short by a start of frame; a 2,160-line frame at
                                 tile height code 7 with a stray ``RELEASE`` and a program
                                 slow enough that a third credit would overwrite a held
                                 buffer; tile columns 80 and 127 at width 32 in 258-beat
                                 lines; width code 3; tile height 8; ``FRAME_END``;
                                 tile-table writes inside a line (an offset changed
                                 between the two beats of a tile, a column ahead of the
                                 pointer, an entry made valid at the pointer, the entry
                                 at the pointer made invalid inside a tile);
                                 ``FRAME_LINES`` lowered under an open tile row
``+test=stream_random +seed=1``  DR-8: bursts of ``SEND`` bundles with ``noc_tready`` high
``+test=stream_random +seed=2``  in 50%, 12% and 85% of cycles and ISP beats offered in
                                 60%, 95% and 30%; the output register and FIFO take five
                                 beats with ``noc_tready`` low and stall the sixth
``+test=reset +seed=1``          DR-9: random traffic and a reset from that state; a reset
``+test=reset +seed=2``          in mid-traffic on both streams with beats offered through
                                 it; pixels dropped until a start of frame although the tile
                                 table is valid; a reset after each beat of a program load,
                                 a register write and a scratchpad load, whose remainder
                                 would overwrite the checked program, settings or data if it
                                 were taken; a complete packet offered as ``isp_tready``
                                 rises after a 12-cycle reset; a reset while a packet waits
                                 at its header; a reset right after a tile-table write,
                                 after which a frame is dropped whole, so a ``WAIT`` is met
                                 only by the next frame, sent after the table is written
                                 again; a reset alone in idle with ``irq`` high; a reset
                                 in each cycle of a 13-beat register write and of a
                                 13-beat program load, with the payload offered through
                                 it; a reset while the output holds a beat with
                                 ``noc_tready`` low and the FIFO full
================================ ==========================================================

Reset and corner cases
----------------------

The reset cases below are run at the minimum length of 4 cycles unless a
length is given. The second table lists the directed cases of the stall,
fill, interrupt, configuration and register-file logic that the run contents
above do not make plain.

======================================= ================================================
Reset case                              Run and stimulus
======================================= ================================================
alone in idle                           ``reset``: after a halted program, with ``irq``
                                        high, and a complete program load offered as
                                        ``isp_tready`` rises
from a random start state               ``reset``: 300 cycles of random ISP beats, then
                                        a reset while they continue; every run of
                                        ``make bench-random-start`` and ``make
                                        bench-vreg`` from random power-up contents
in mid-traffic, a tile                  ``reset``: in the middle of a frame, with pixel
                                        beats offered through the reset while a program
                                        sends with ``noc_tready`` high in 60% of cycles
in mid-traffic, a configuration packet  ``reset``: in each cycle of a register write of
                                        12 payload beats, the payload offered through
                                        the reset; while a register write waits at its
                                        header
in mid-traffic, a program load          ``reset``: in each cycle of a program load of 12
                                        payload beats, the payload offered through the
                                        reset
in mid-traffic, a held NoC result       ``reset``: ``noc_tready`` low, the output
                                        register and FIFO full and the program stalled
in each cycle of a packet               ``reset``: 14 resets over each of the two packets
                                        above, from the cycle after the header to past
                                        the last beat; resets after each beat of a
                                        program load, a register write and a scratchpad
                                        load with the stream idle
an access in the first cycle after it   every reset: the next ISP beat is offered from
                                        cycle 4, and ``noc_tready`` follows the run's
                                        mode, see Checks
longer than the minimum                 ``reset``: 12 cycles, then a complete packet
                                        offered as ``isp_tready`` rises
======================================= ================================================

======================================= ================================================
Case                                    Run and stimulus
======================================= ================================================
a ``WAIT`` stall and a conflicting      ``fill_hazards``: two-, four- and eight-way
gather in one bundle                    gathers in, right before and right after a
                                        stalling ``WAIT``, read at ``t + 4`` and ``t + 5``
a full-FIFO stall and a conflicting     ``fill_hazards``: a four-way gather in, right
gather in one bundle                    before and right after a ``SEND`` stalled with
                                        ``noc_tready`` low, read at ``t + 4`` and
                                        ``t + 5``
a tile-table write inside a line        ``tile_frames``: four control packets between the
                                        beats of two lines, every line of both buffers
                                        read back
a second ``START`` in one register      ``config_frames``: writes of ``START`` 20 and
write                                   ``START`` 10 in one packet, where the program at
                                        20 loops 300 times, and again for programs at 20
                                        of 1 to 13 bundles, one a lone ``HALT``; the
                                        second program's beat follows the first one's
a setting behind a ``START`` in its     ``config_frames``: ``MAC_CFG`` 0, ``START`` 0 and
packet                                  ``MAC_CFG`` 15 in one packet, with a narrow
                                        before and after a 400-iteration loop; both
                                        results are 0xff, and a second ``START`` then
                                        narrows to 0x01 with shift 15
``FRAME_LINES`` lowered under an open   ``tile_frames``: a row of four lines takes its
tile row                                buffer in line 0, ``FRAME_LINES`` drops from 9
                                        to 1, and lines 1 to 3 follow; a row of one line
                                        takes its buffer in line 1 and ``FRAME_LINES``
                                        drops to 1 inside that line; each row ends at
                                        its last line, so the program's ``WAIT`` takes
                                        it, and ``FRAME_END`` stays clear
a packet taken when idle behind a row   ``fill_hazards``, three segments from a reset
held for a free buffer                  with one-line rows of 16 pixels, ``FRAME_LINES``
                                        0 and buffers at lines 16 and 48. A program
                                        halts holding rows 0 and 1, and a ``START`` 50
                                        cycles behind row 2 runs a program that
                                        releases buffer 0, takes row 2 and sends 0x55;
                                        rows 2 and 1 are then read back from lines 16
                                        and 48. The fill takes rows 0 and 1 before any
                                        program is loaded, and a control packet, a
                                        program load and its ``START`` pass row 2. Row
                                        3 lies between the held row 2 and a ``START``,
                                        so the ``START`` waits until a running program
                                        releases a buffer and then passes row 3, held
                                        in turn. An RTL that counts the held beat as
                                        fill-busy stops each segment on the watchdog
the cycle in which ``irq`` rises        ``fill_hazards``, see Interrupt timing
``VREG_COUNT`` 12 and 24                ``make bench-vreg``, see Register-file sizes
======================================= ================================================

Each of these stall cases meets the per-lane copies of the stall register
with two stall causes at once or back to back. The assertion in ``vdsp``
that every copy agrees with the stall of ``issue`` is active in every run.

Register-file sizes
-------------------

The sign-off bench instantiates ``vdsp`` as built, with 16 vector registers.
``make bench-vreg`` builds the same bench in Verilator around
``tb/vdsp_vreg.sv``, which sets ``VREG_COUNT`` to 12 and then to 24, the ends
of the accepted range. On each size it runs every case but ``tile_frames``,
whose fill does not depend on the count. The generator writes these cases
with the model set to the same count (``vreg12_*`` and ``vreg24_*``), so a
register at or above the count reads 0 and is not written. The
``register_bound`` case, also part of ``load_use``, writes every register
number and sends it back, and loads and narrows into the registers on each
side of 12, 16 and 24.

``make bench-random-start`` runs the eleven sign-off runs on the design as
built from three random start states. Every run of both targets starts from
random contents of every flip-flop and memory (``+verilator+rand+reset+2``).
A run passes on a last line of ``BENCH PASS`` with no failure or error before
it. Each target also runs a case that must fail: ``vreg12_bad_bound`` holds
the beats of a 16-entry file and must fail on 12 entries, and
``vreg12_register_bound`` must fail on the design as built. Builds and logs
go to ``BENCH_BUILD`` (``build/bench`` by default).

Workload figures
----------------

The bench cannot see a bundle issue, so the workload program carries marker
``SEND`` bundles in the first and last bundle that issue a load and in the
first and last bundle that issue a MAC operation (``MAC``, ``MUL`` or
``NMUL``). With ``noc_tready`` always high the output FIFO never fills, so a
beat leaves a fixed number of cycles after its ``SEND`` issues, and the
cycles between two marker beats equal the cycles between the marked bundles,
stalls included. Each figure is the count of operations in its window
divided by the window's length in cycles, from the first to the last marked
bundle inclusive. The model checks that the markers sit on the first and last
operation of their kind and gives the counts. Any stall inside a window
lengthens it and lowers the figure.

The gather and scatter cycle counts are measured the same way, as the
distance between two ``SEND`` bundles eight bundles before and eight after
the access, compared with 16 plus the conflict cycles.

Interrupt timing
----------------

The specification sets ``irq`` one cycle after its status bit and the action
of a ``RELEASE`` two cycles after its issue, but gives neither a cycle at the
ports, and it gives no latency from a ``SEND`` to its beat. The bench
therefore times the rise of ``irq`` against the beat of a ``SEND``. With
``noc_tready`` high and the FIFO empty, ``irq`` rises 2 cycles after the beat
of a ``SEND`` in the bundle of a ``RELEASE`` with no buffer held. This figure
was measured on the RTL and is set in the generator (``IRQ_AFTER_SEND``).
Every other distance follows from the model's issue cycles, conflict stalls
included. The runs place the ``RELEASE`` in the bundle of the ``SEND``, three
bundles after it, and two bundles after it behind a four-way gather. A change
of one cycle in the interrupt path, or a ``RELEASE`` that acts before a
conflict stall ahead of it has ended, fails the run. Whether the figure
itself is the one that the specification intends cannot be decided at the
ports.

Results
-------

On the RTL with the 1.111 ns clock, from
``signoff --only design,bench,coverage,mutants`` and
``make bench-vreg bench-random-start`` on the working tree of 2026-12-24:

============================ ==============================================
Check                        Result
============================ ==============================================
``macs_per_cycle``           16.0000 over 3,024 cycles (48,384 MACs)
``loads_per_cycle``          1.0000 over 3,024 cycles (3,024 loads)
runs passing                 11 of 11
mutants caught               30 of 30, and 20 of 20 in control logic
lines covered                100% (730 of 730)
branches covered             99.3% (292 of 294)
``make bench-vreg``          11 of 11 runs at 12 and 11 of 11 at 24;
                             ``vreg12_bad_bound`` fails as it must
``make bench-random-start``  33 of 33 runs; ``vreg12_register_bound``
                             fails as it must
============================ ==============================================

The two branches not taken are the test-mode arm of the reset synchronizer
and the pointer past entry 63 of the tile table.

Scan shift
----------

``scripts/scan_shift.py`` checks the chains of a gate-level netlist in
Icarus. It traces each chain from ``scan_in`` through the ``SI`` pins and
the ``QN`` outputs of the scan flip-flops, across any buffer or inverter
that repair put on a link, to ``scan_out``. A chain that stops, forks,
meets a flip-flop twice or ends on another chain's ``scan_out`` fails, as
does a scan flip-flop on no chain or a plain flip-flop left in the netlist.
The bench ``tb/scan_shift_tb.sv`` then holds ``test_mode`` and ``scan_en``
high, shifts 24 ones, 24 zeros and 48 random bits into every chain at
100 MHz, and compares each ``scan_out`` four-state with the pattern,
delayed by the traced length and inverted by the traced parity, after the
unknown start state has been flushed out. Every scan flip-flop output has
100 ps of delay in the simulation copy, because the clock tree has none
there.

CI runs the check on the placed netlist, whose chains are stitched at
placement, and ``make signoff`` on the final one. Three edited netlists
under ``tests/cases/scan`` must fail it: a link cut at the reset
synchronizer, two ``scan_in`` ports swapped, and a clock gate whose test
enable is tied low.

Four-state reset check
----------------------

``scripts/xcheck.sh`` runs ``tb/xcheck_tb.sv`` in Icarus from an all-X
start, with ``scan_en`` and ``test_mode`` held at 0. After a reset of the
specified minimum length, ``irq``, ``noc_tvalid`` and ``isp_tready`` must be
known in every cycle from the fifth rising edge on. Three ISP beats with
random data and known flags are offered after the reset, and each must be
taken within 100 cycles. The run ends 200 cycles later with ``XCHECK PASS``
or ``XCHECK FAIL``. A compile error, a crash or a time-out of the simulator
also fails the check.

Without an argument the check runs on the RTL, as ``make ci-xcheck`` does.
Given a netlist, it runs on the gates, and ``make xcheck-netlist`` runs it on
``NETLIST``, by default the final netlist. The cell models are generated for
each run into the build folder by ``scripts/sim/cell_models.py``. It takes
the PDK's RVT models of the cells that the netlist uses and renames them for
the LVT and SLVT cells, which have no models of their own, so the logic of an
LVT or SLVT cell is that of its RVT twin. A cell without an RVT model stops
the check. The ICGx1 clock gate uses the project's model in ``scripts/sim``
and the SRAM macros their behavioural models in ``models``, as on the RTL.
Every flip-flop output is delayed by 100 ps in the generated models, because
the clock tree has no delay in this simulation and a flip-flop at the end of
a deeper branch could otherwise take its predecessor's new value at the same
edge.

Gate models are more pessimistic than the RTL. An unknown clock-gate enable
or mux select gives an unknown output even where both choices are equal, so
an unknown control output on a netlist must be traced to its register before
it is judged a reset fault or a model artefact. The check itself never makes
that call and fails in both cases.

The check must fail on these bad inputs:

============================================== ======== ========================================
Case                                           Input    Fault
============================================== ======== ========================================
``tests/faults/irq_without_reset.patch``       RTL      the interrupt enable and status
                                                        registers lose their reset
``tests/faults/netlist/irq_reset_cut.sed``     netlist  the interrupt register loads its own
                                                        output, so its D path has no reset term
``tests/faults/netlist/reset_sync_stuck.sed``  netlist  the second reset synchronizer stage
                                                        loads 1, so the core reset is never
                                                        asserted
============================================== ======== ========================================

Sign-off applies the patch as a fault.

``make xcheck-netlist`` runs the check and then both netlist cases, and
``make xcheck-netlist-cases`` runs the cases alone. Each case must fail with
the message on its ``# expect:`` line.

The runs below were made on the hand-off netlist of run ``route-1`` and on
the synthesis and clock-tree netlists of the rebuild with the per-lane stall
registers. No control output was unknown after reset in any of them, so
there was no unknown output to trace. In separate runs on the RTL, the
clock-tree netlist and the ``route-1`` netlist, with monitors added to the
models, the enables of all 426 clock gates and nine SRAM macros were known at
every clock edge from the ninth on.

================================== ========== ========== ==================
Input                              Result     Time (s)   Cases
================================== ========== ========== ==================
RTL                                pass       0.6        patch fails
synthesis netlist (hierarchical)   pass       12         both fail
clock-tree netlist                 pass       15         both fail
route-1 hand-off netlist           pass       15         both fail
================================== ========== ========== ==================

Not checked here are ``noc_tdata``, ``noc_tlast``, ``noc_tuser`` and
``scan_out``, which qualify no transfer of their own, and any cycle in the
first four of the reset. The SRAM models take an unknown enable as inactive,
so the check alone would not see an unknown read or write of a macro. Timing
is not simulated, and the test modes are not run.

The assertion that every lane's copy of the stall equals the stall of
``issue`` reports an error at the first four falling edges of the RTL run,
which starts from unknown values: the copies and the register are unknown
until the reset reaches them, and an unknown comparison counts as a miss.
The check still passes, since it judges the ports from the end of the
reset on. The assertion is not gated by the reset, so in the four-state
run it says nothing about those four cycles; in the two-state bench runs
it holds from the first edge.

Not covered
-----------

- A status bit set and cleared in one cycle. Neither event has a cycle at
  the ports, so no stimulus can be placed to make them meet. The rise of
  ``irq`` is held only to the RTL's own figure, see Interrupt timing.
- A store to a word that the fill writes while the store is frozen by a
  ``WAIT``, whose outcome the specification does not settle.
- A load in the same bundle as a ``WAIT`` or a ``RELEASE`` of its buffer.
  The specification gives its outcome (Snowdrift-VDSP interface, Timing
  seen by a program), but the model runs the load of a ``WAIT`` bundle
  before the row is taken, so the generator refuses such stimulus as
  order-dependent.
- The edges at which a ``START``'s first bundle issues and at which
  ``HALTED`` and ``RELEASE_ERROR`` are set (Snowdrift-VDSP interface,
  Registers). The bench compares output beats, not cycles, apart from the
  rise of ``irq`` under Interrupt timing.
- Dropping of beats beyond 256 in a line is driven but has no effect at the
  ports that the tests could tell apart.
- Scan capture and a reset in test mode. Scan shift is covered by the
  scan shift check above, not by this testbench.
- ``VREG_COUNT`` from 13 to 15 and from 17 to 23, and ``tile_frames`` at any
  size but 16. The ends of the range and the size as built are run.
- A reset shorter than 4 cycles, which the specification does not define.
- A packet taken when idle kept waiting only by a pixel or scratchpad beat
  between it and a held beat, with the core idle. No buffer is then ever
  released, so the stream stops for good and the run could not end. In
  ``fill_hazards`` the ``START`` behind such a beat also waits for the
  running program.
- Beats taken in the first four cycles of a reset are allowed and treated as
  lost.

Release 1.1
-----------

Release 1.1 adds the interrupt cause ``FILL_STALL`` (Snowdrift-VDSP
interface, section Fill stall). Release 1.0's files and case files stay as
they are. The changes to the model, the generator and the bench are the
patches ``eco/model.patch``, ``eco/tb.patch`` and ``eco/design.patch``,
written against release 1.0's files, and they apply and run at commit
79949c0, outside the build and CI since. There ``make eco1-src`` applies them after
``eco/rtl.patch`` to a copy in ``build/eco1/src`` and writes the copy's case
files with the patched model. ``signoff run signoff/vdsp_eco1.toml`` judges
that copy from the project root, and the patched bench reads its case files
from ``build/eco1/src/tests/cases``.

Model
~~~~~

The model sets ``FILL_STALL`` when a tile row's first written beat finds no
free buffer, and ``FRAME_END`` when the frame's last beat enters the fill,
ahead of its take. Behind a held beat it takes control packets without
tile-table writes and packets taken when idle, until a pixel, tile-table or
scratchpad beat lies between. A clear of ``FILL_STALL`` in such a packet
acts when the held beat is written. The generator refuses stimulus in which
a packet that passes a held beat writes ``TILE_CFG``, ``FRAME_LINES``,
``BUF_BASE0``, ``BUF_BASE1`` or a tile-table entry, because the outcome is
unspecified. The model has no cycles, so it checks only the level at which
``irq`` settles, and the timed records carry the figures of the
specification.

Timed interrupt records
~~~~~~~~~~~~~~~~~~~~~~~

Two record kinds time ``irq`` at the ports. Both fail the run if ``irq``
already shows the awaited level when the record starts, or if the change
does not come within the time-out in the data field. The bench samples
``irq`` just ahead of each rising edge, so a level first seen in cycle ``c``
was set at edge ``c - 1``.

==== ============== ==========================================================
Kind Record         Check
==== ============== ==========================================================
0x0D irq after beat the rising edges from the transfer of the ISP beat before
                    the record to the change of ``irq``, against the argument
0x0E irq pulse      the cycles for which ``irq`` stays at a level before it
                    returns, against the fewest in bits 7 to 0 of the
                    argument and the most in bits 15 to 8
==== ============== ==========================================================

A pulse record with equal bounds checks an exact figure. The bench prints
the length of every pulse that passes, so the log shows which length a range
record saw.

The figures below follow from the specification, for a beat transferred at
edge ``e`` with the input buffer and the fill empty ahead of it. For a clear,
``e`` is the transfer of its payload beat.

================================================ ==========================
Event                                            ``irq``
================================================ ==========================
a tile row's first written beat held for a       rises at ``e + 5``
buffer, with only ``FILL_STALL`` enabled
the frame's last beat, written, dropped or held, rises at ``e + 3``
with only ``FRAME_END`` enabled
an ``IRQ_CLEAR`` with no pixel beat ahead of it  falls at ``e + 3``
in the lookup or take stage
a clear that acts as a held beat is written,     low for two cycles
with the next row's first beat held behind it,
sent after the hold began
the same, with that beat in the lookup stage     low for one cycle
since before the hold began
the same, where the case leaves open the stage   low for one or two cycles
in which that beat waits
================================================ ==========================

The beat behind the clear sets the bit again at the end of its first cycle in
the take stage. It waits in the lookup stage if it entered that stage before
the hold began, and in the command stage otherwise, which adds one cycle.

Runs
~~~~

Release 1.1 has twelve runs, the eleven of release 1.0 and
``+test=fill_stall``. Together they take about 1.1 s on the RTL in
Verilator.

``workload`` enables ``FILL_STALL`` and clears it at the end without a
check. Its stream runs ahead of the program, so whether a row waits for a
buffer depends on how a ``RELEASE`` meets the row's first beat, which the
specification leaves open. ``fill_hazards`` enables ``FILL_STALL`` in its
frames and checks ``irq`` after each clear, except in the frame whose third
row meets a ``RELEASE``.

``fill_stall`` runs the cases below in one sequence. Each stall comes from a
program that halts holding both buffers while a third row is offered.

======================================= ==============================================
Case                                    Check
======================================= ==============================================
a row held behind both buffers          ``irq`` rises at ``e + 5``, and the stream
                                        stays held with the core idle
a reset during the stall                the reset clears the bit and leaves it
                                        clear, and an enable written in the first
                                        cycle after the reset shows the next stall
the held beat written                   the bit stays set, and a type 0 clear with
                                        nothing ahead of it drops ``irq`` at
                                        ``e + 3``
a stall with the cause disabled         an enable of ``0xFFFFFFF8`` enables
                                        ``FILL_STALL``, two clears and a ``START``
                                        pass the held beat, and the started program
                                        frees a buffer
a clear right behind a beat in flight   the next row's first beat, held behind the
                                        clear, sets the bit again, and a clear
                                        behind a line past ``FRAME_LINES`` clears it
one-line rows                           a clear in a register write that passes the
                                        held beat acts once the beat is written, and
                                        the next row's first beat sets the bit again
the frame's last beat held              ``FRAME_END`` is set ahead of the take, so
                                        its clear acts at once, while the clear of
                                        ``FILL_STALL`` waits for the write
beats dropped with no buffer free       an unselected column, lines past
                                        ``FRAME_LINES``, a start of frame in an
                                        unselected column and an empty table never
                                        set the bit
a clear right behind a dropped beat     the next written beat, held behind the
                                        clear, sets the bit again
pixel beats behind a held header        a header held until the core is idle never
                                        sets the bit
``FRAME_END`` timed                     ``irq`` rises at ``e + 3`` for a last beat
                                        that is written and for one that is dropped,
                                        and falls at ``e + 3`` after each clear
``FRAME_END`` on a held last beat       ``irq`` rises at ``e + 3``, and a clear of
                                        ``FRAME_END`` behind the held beat drops it
                                        at ``e + 3``
a clear while stores take the write     a row's first beat has taken its buffer and
port                                    waits for the write port behind a store in
                                        every cycle, and a clear behind it drops
                                        ``irq`` at ``e + 3`` rather than after the
                                        stores
a clear between a held beat and the     the next row's first beat, sent after the
next row's first beat                   hold began, waits in the command stage, so
                                        ``irq`` is low for exactly two cycles between
                                        the clear and the new set
a clear behind two held beats           the clear acts when the second is written,
                                        after a beat that the program sends between
                                        its two releases, and ``irq`` is low for one
                                        or two cycles before the beat behind the
                                        clear sets the bit again
======================================= ==============================================

The store case follows the rule that a written beat which waits for the
scratchpad write port has left the take stage, while a beat behind it waits
in the take stage (Snowdrift-VDSP interface, section Fill stall). With no
pixel beat left in the lookup or take stage, a clear behind the waiting
beat acts as a clear of the other bits does. The case fails an
implementation in which the clear waits for the write.

In the case with two held beats a pixel beat lies between the first held
beat and the clear, so the clear may pass the first held beat or wait until
it is written (Snowdrift-VDSP interface, section Configuration packets).
Where the beat behind the clear waits during the second hold depends on that
choice, and the record accepts one or two cycles.

Results
~~~~~~~

On the copy built by ``make eco1-src`` from the working tree of 2026-12-26,
with ``signoff --only design,bench,coverage,mutants``:

============================ ==============================================
Check                        Result
============================ ==============================================
design                       14 of 14 items passed
bench                        15 of 15 items passed, with 12 of 12 runs
                             passing in 1.06 s of simulation
coverage                     739 of 739 lines and 298 of 300 branches
mutants                      30 of 30 caught, and 20 of 20 control
                             mutants caught
pulses in ``fill_stall``     two cycles where two are required, and one
                             cycle where one or two are allowed
============================ ==============================================

The two branches not taken are at ``rtl/reset_sync.sv`` line 18 and
``rtl/roi_fill.sv`` line 264 of the copy. The sign-off verdict is PARTIAL,
because only these four checks ran.

Not covered
~~~~~~~~~~~

- Scratchpad loads that pass a held beat. The specification allows them,
  but in the runs only register writes, program loads and control packets
  pass one.
- A control packet with tile-table writes behind a held beat, whose writes
  and the beats after them wait in stream order.
- A packet that passes a held beat and writes ``TILE_CFG``, ``FRAME_LINES``,
  ``BUF_BASE0``, ``BUF_BASE1`` or a tile-table entry, where the held beat's
  line is unspecified. The generator refuses such stimulus.
- A ``RELEASE`` that meets a row's first written beat, where it is
  unspecified whether ``FILL_STALL`` is set. ``workload`` and
  ``fill_hazards`` leave the bit unchecked there.
- The edge at which a clear of ``FILL_STALL`` behind a held beat acts. It
  follows the ``RELEASE`` that frees a buffer, which has no cycle at the
  ports, so only the level after it and the gap before a new set are
  checked.
- An exact pulse of one cycle. It needs the beat behind the clear in the
  lookup stage since before the hold began, while the clear's two beats lie
  between that beat and the held one. No stimulus puts it there without
  relying on behaviour that the specification leaves open, so the
  one-cycle pulse is seen only where one or two cycles are allowed.
- The edge at which a clear acts behind a pixel beat that a store keeps in
  the lookup or take stage, which depends on the store's timing.
- A second clear that arrives while an earlier one waits. It is checked at a
  quiet point, not timed.
- ``FILL_STALL`` at ``VREG_COUNT`` 12 and 24 and from random start states.
  ``make bench-vreg`` and ``make bench-random-start`` build release 1.0's
  files.
