Design review
=============

The plan was reviewed before any design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. A second set of cases, found by reading the plan against the
requirements, followed. Each finding below was checked against the plan and
the kit, and the plan was changed as stated. No requirement was eased.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The 84 um program store stood upright needs a core at least 86 um
       tall, which gives 3:1 at 46% or 34% at 4:1.
     - serious
     - The program store was to be placed R90 at the north edge of the
       spine. The trial route found no access point on any of its pins, so
       it stands upright at the west end of an 84.24 um tall core, which
       keeps 46% at an aspect of about 3.87:1 with the measured area.
     - Trial route ``dr1-trial-route`` in ``runs/`` (turned: no pin reached;
       upright: 267 of 267); ``scripts/check_floorplan.tcl`` holds the
       orientation and the aspect.
   * - DR-2
     - Sixteen lane columns at 18.75 um put 4.5 columns under the program
       store with all central units, over 80% after scan and repair.
     - serious
     - The spine holds the central units only; lanes 0 to 7 lie west of it
       and 8 to 15 east of it at about 13.5 um pitch.
     - Placement density map of the first placement; the floorplan check
       holds each lane to its region.
   * - DR-3
     - With address and capture registers at each bank, a load read at t
       reaches its first reader only at t + 7.
     - serious
     - Four load-store stages with one crossing each: BA drives the banks
       from a central register, MEM captures centrally, ROT drives the lanes.
     - Bench run ``load_use`` (readers at t + 4 and t + 5 for aligned and
       unaligned loads and a gather); placed timing of the BA and MEM paths.
   * - DR-4
     - A load followed by a conflicting gather loses the load's bank data
       when the core freezes.
     - serious
     - The MEM stage keeps the data of the access ahead through the stall
       in a hold register; the gather collects into its own register.
     - Bench run ``gather_stall``.
   * - DR-5
     - A store frozen by a ``WAIT`` keeps the write port, so the fill that
       the ``WAIT`` needs never finishes.
     - serious
     - Store and scatter writes are masked during a stall from a ``WAIT`` or
       a full FIFO, and the store writes once after it.
     - Bench run ``fill_hazards`` under the watchdog. Because a ``WAIT``
       stalls in BA, the store held is the one in the ``WAIT``'s own bundle
       (a store one bundle earlier has already written), so the run puts the
       store and a conflicting scatter there, and also stores on every
       ``SEND`` of a burst that fills the output FIFO.
   * - DR-6
     - Settings, tables and programs sent between frames changed under the
       program that still processed the previous frame.
     - serious
     - Only tile-table writes and interrupt clears pass at once; every other
       packet is held at its header until the core is idle.
     - Bench run ``config_frames``.
   * - DR-7
     - A 2,160-line frame at a tile height of 32 or 64 ends in a partial
       tile row that never finished; empty rows counted as finished; a stray
       release raised the credit count to three.
     - serious
     - ``FRAME_LINES`` ends the last row; a row takes a buffer at its first
       written beat; a stray release is ignored and sets
       ``RELEASE_ERROR``.
     - Bench run ``tile_frames``.
   * - DR-8
     - A registered ``noc_tready`` repeats a beat when ready rises and loses
       one when it falls for a cycle.
     - serious
     - ``noc_tready`` enables the output register directly; the ISP inputs
       enter a two-entry skid buffer.
     - Bench run ``stream_random`` with its per-beat scoreboard; the
       ``noc_tready`` input path in placed timing.
   * - DR-9
     - A reset in mid-traffic took a beat into logic in reset, and the
       ISP's next payload beat was decoded as a header.
     - serious
     - ``isp_tready`` falls one cycle before the input logic enters reset;
       after reset, configuration beats are dropped until a header and
       pixels until a start of frame.
     - Bench run ``reset``.
   * - DR-10
     - The allowance for cells added after synthesis was short, because
       every SRAM input needs 50 ps of hold at every corner.
     - minor
     - About 11,000 cells are budgeted; mask pins are driven from eight
       byte-enable nets; ``VREG_COUNT`` is set from the first placed count.
     - Cell counts of the first synthesis and placement in ``runs/``.

Cases of the second review
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A load of the last vector of buffer A, a ``RELEASE`` of A and a
       ``WAIT`` in consecutive bundles, with both buffers held: released at
       issue, the fill overwrites A before the load reads it; released late,
       the ``WAIT`` never ends.
     - serious
     - ``WAIT`` and ``RELEASE`` act in BA, as their bundle leaves it, after
       every older load has read its bank.
     - Bench run ``fill_hazards``.
   * - R2-2
     - Load Z, load A and a gather with a two-way conflict: on the first
       stall edge the MEM register would take A's data before Z was
       captured.
     - serious
     - A hold register beside the MEM register takes the bank data on the
       first stall edge while the MEM register stays frozen.
     - Bench run ``gather_stall``.
   * - R2-3
     - A gather right after a store to the same word returns old or new
       data depending on bank conflicts.
     - minor
     - The interface leaves the stored bytes unspecified for the bundle
       right after the store; later bundles see the new data.
     - Bench run ``gather_stall`` checks the rule.
   * - R2-4
     - A 64-entry table indexed by tile column reaches only x below 1,024
       or 2,048 pixels at tile widths 16 and 32.
     - serious
     - Each entry holds a tile column number in ascending order, and a
       pointer steps through them along each line.
     - Bench run ``tile_frames`` (tile column 80 at width 32).
   * - R2-5
     - After reset, dropping configuration beats up to the next ``tlast``
       discards a complete first packet.
     - serious
     - ``isp_tuser`` 3 marks a header beat; after reset, configuration beats
       are dropped until a header, which is taken.
     - Bench run ``reset``.

Findings on release 1.1
-----------------------

The plan's release 1.1 section, the fill-stall interrupt cause made as an
ECO, was reviewed against the requirements in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-11
     - A control packet clearing ``FILL_STALL`` follows a pixel beat that
       the fill holds for want of a buffer. The clear reaches the
       interrupt status while the hold still sets the bit, and the set
       wins, although in stream order the clear comes after the beat. The
       same was claimed for ``FRAME_END`` when the frame's last beat is
       held.
     - serious
     - The interface gives stream order: a clear of ``FILL_STALL`` acts
       once every pixel beat ahead of it has left the fill's take stage,
       tracked by two flip-flops in ``roi_fill``, and the stream is not
       held for it. ``FRAME_END`` is set as the last beat enters the lookup
       stage, ahead of its take, so a clear behind it already acts after
       the set. A packet taken when idle right behind a held beat is taken
       once the core is idle, so ``START`` can free a buffer. That part
       holds in release 1.0.1 too, where a pixel beat held for a free
       buffer does not count as fill-busy.
     - Bench run ``fill_stall``: clears behind a held beat for
       ``FILL_STALL`` (in a control packet and in a register write) and for
       ``FRAME_END`` on a held last beat, a clear that meets a held beat
       behind it, and a ``START`` that passes a held beat in a program
       halted holding both buffers, under the watchdog. A clear of the bit
       that acts at once fails the run. In release 1.0.1, bench run
       ``fill_hazards``: packets taken when idle behind a third row held
       for a buffer, which stop on the watchdog when the held beat counts
       as fill-busy.
   * - DR-12
     - Whether a tile row's first written beat finds a free buffer depends
       on when a ``RELEASE`` acts, which the interface does not give to the
       cycle, so the generator refused every case in which the bit depends
       on it, and a mutant that never sets the bit would survive.
     - serious
     - The interface leaves the race free and names the case that always
       sets the bit: a program halted with no buffer free and a tile row
       offered. A directed case holds both buffers in a halted program and
       offers a third row: ``irq`` must rise with the cause enabled, and a
       reset during the stall leaves it low.
     - Bench run ``fill_stall``, first case: ``irq`` rises five edges after
       the third row's first beat, and a reset in the stall leaves it low.
       With the set term of the bit held at 0 the run fails (watchdog:
       ``irq`` not 1).
   * - DR-13
     - Release 1.0's repair round repairs hold over the whole design with a
       5 ps margin and routes every net again from its guides (3 h 9 min in
       ``eco-6``). The worst FF hold path of release 1.0 (+0.9 ps at a
       scratchpad bank's scan input) is not one that the change touches,
       and the round's router stopped twice on DRT-1231 at scan-enable
       pins.
     - serious
     - The ECO script marks every start cell and net that it does not
       change as untouchable, repairs the new and changed endpoints alone
       and routes only the changed nets, in a session in which every other
       net's wires are fixed special wires (``eco/eco1_route.tcl``). The
       ``nets_rerouted`` bound comes from a trial run.
     - The ECO's run record (``runs/eco1.rst``), with its changed and
       rerouted nets and route time, and ``vdsp_eco1``'s frozen placement
       and goals. The ECO has not yet run on the final database.
   * - DR-14
     - Release 1.0 software that writes all ones to ``IRQ_ENABLE`` enables
       the new cause, which release 1.0 ignored.
     - minor
     - The interface (Registers) and the integration notes (Release 1.1)
       state the change.
     - ``doc/interface.rst`` and ``doc/integration.rst``.
   * - DR-15
     - Release 1.0's planted reset fault runs the four-state check on the
       files of release 1.0, not on the patched ones.
     - minor
     - ``vdsp_eco1`` has its own fault, which drops the reset of the new
       enable and status bits in the RTL patch; ``make eco1-xcheck`` runs
       the four-state check on the patched copy.
     - The fault of ``signoff/vdsp_eco1.toml`` in its sign-off run.
   * - DR-16
     - Release 1.0's own target script fails on four listed items (cell
       count, die aspect ratio, clock skew and insertion), which the ECO
       inherits.
     - minor
     - Release 1.1 carries the same rows in ``signoff/pending`` with its
       own figures; its cell count includes the ECO's cells.
     - ``make eco1-targets`` on the ECO's database.
