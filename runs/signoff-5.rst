Fifth full sign-off run, release 1.0.1
======================================

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in a clone of the
repository, on the final database of release 1.0.1, which carries the
five repairs of release 1.0.1. The layout was built in that clone by
``make`` alone, with nothing moved into place by hand: the stages up to
the detailed route from the fresh clone at commit 936520a
(``route-9``), the repair round at commit 936520a and the hold repair
and the final stage at commit 67eead0 (``eco-8``). The commits between
them change no input of the stages that they kept, which the content
stamps show.

.. code-block:: text

   SIGNOFF PASS vdsp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The lock check is not applicable in the clone, which has no locked limits
beside it. ``signoff run signoff/vdsp.toml --only lock`` in the working
tree, where they stand, passed (2 of 2 items). ``signoff run --release``
was not run.

The final stage took 7 minutes and the steps after it about 20, on 14
cores.

Figures
-------

============================== ================== ==================
Figure                         ``signoff-4``      ``signoff-5``
                               (release 1.0)      (release 1.0.1)
============================== ================== ==================
placed cells                   78,736             78,532
cell area (um2)                10,723.2           10,701.7
wire length (um)               767,903            765,463
setup at SS (ps)               +3.3               +11.5
hold at SS, TT, FF (ps)        +10.7, +8.9, +0.9  +10.2, +9.8, +2.5
shift-mode setup at SS (ps)    +816.2             +516.8
power, workload (mW)           77.6               77.6
static IR drop                 1.85% (VSS)        1.85% (VSS), 1.82% (VDD)
clock skew, SS (ps)            202.4              139.0
clock latency, mean, SS (ps)   541.8              559.1
clock slew at TT (ps)          50.5               50.7
SRAM clock skew, SS / FF (ps)  28.3 / 25.8        47.6 / 35.0
pins over the slew limit       0                  0
router rule violations         0                  0
============================== ================== ==================

Release 1.0.1's figures are taken with the macros' setup and hold checks
derated by 1.10 early and late, and with ``rst_n`` clocked in the capture
and shift modes, which release 1.0's were not. Setup and hold are the
same in the func and capture modes. The worst setup path at SS runs from
``gen_lane[2].u_lane/index_byte[1]`` to that lane's stall copy; the worst
hold endpoint at FF is the D pin of
``gen_bank[0].u_spad_bank/request_row[4]`` (+2.45 ps), and at SS and TT
scan inputs of lane 6's register file. In the shift mode the worst setup
path at SS now begins at ``scan_en`` (+516.8 ps), which release 1.0's
constraints timed the same way; the lower figure comes from the
scan-enable tree of this layout. The port registers lie within 36.9 ps
of the mean clock arrival at SS in func (limit 55.6 ps).

Project scripts
---------------

======================== ======= ===============================================
Step                     Result  Note
======================== ======= ===============================================
views                    pass    seven views in ``build/views``
check-views              pass    65 of 65 items
check-views-cases        pass    every damaged copy fails with its message
signoff-full             pass    ``SIGNOFF PASS``
constraint-checks-final  pass    see below
scan-shift               pass    9,123 scan flip-flops, all on the 16 chains
targets                  fail    the four listed misses, see below
ci-xcheck                pass    RTL
xcheck-netlist           pass    final netlist, and both damaged netlists fail
======================== ======= ===============================================

``make constraint-checks-final`` on the final database: every one of the
1,290 macro inputs carries the 1.10 check derate in every mode, early and
late. The worst macro input slack is +63.5 ps for hold at SS
(``gen_bank[0]``'s ``ren_in``), +4.3 ps for hold at FF (``gen_bank[6]``'s
``wdata_in[48]``) and +414.2 ps for setup at SS. ``rst_n`` has its late
and early checks at its four loads in capture and shift; in capture at
FF the early slack is +32.7 ps at the synchronizer's first stage and
+78.1 to +136.5 ps at the first reset stage (``rst_early``,
``rst_stream_out``, ``rst_csr``), and the late slack +354.1 to +471.9
ps. In func it keeps its asynchronous bound (late slack +886.5 ps at SS).
Each of the three bad constraint edits in ``tests/cases/constraints/``
fails as it must.

``make targets`` on the final database and its SPEF:

.. code-block:: text

   PASS utilization_start 46.2% (45.0 to 47.0%)
   FAIL aspect_ratio 3.78 (3.80 to 4.20)
   PASS aspect_core 3.90 (3.80 to 4.20)
   PASS slvt_share 1.0% (at most 25%)
   FAIL placed_cells 78532 (45000 to 55000, none unplaced)
   FAIL insertion_delay_slow 648.3 ps (at most 550.0 ps)
   FAIL clock_skew_slow 139.0 ps (at most 100.0 ps)
   PASS sram_clock_skew_slow 47.6 ps (at most 60.0 ps)
   PASS insertion_delay_fast 418.2 ps (at most 550.0 ps)
   FAIL clock_skew_fast 106.8 ps (at most 100.0 ps)
   PASS sram_clock_skew_fast 35.0 ps (at most 60.0 ps)
   TARGETS FAIL

The make's own summary was ``signoff: 8 passed, 1 failed: targets``. The four misses stand in ``signoff/pending`` with their causes, so ``make
signoff`` ends with one failed step, ``targets``.

What the run left out
---------------------

As in ``signoff-4``, the DRC deck ran on 62 of the die's 306 windows,
and markers in rules that stock blocks also break were not judged. The
kit has no LVS deck, so the GDS's metal and vias were traced to the
cells' pins and no device was extracted. The SRAMs are black boxes taken
as their LEF pins, and paths through them rest on typical-only timing
views. Equivalence and gate-level simulation compare only with
``scan_en`` and ``test_mode`` at 0. Power comes from a simulation without
cell delays, so glitch power is left out, and it counts the SRAMs' power
twice (56.9 mW of macro power). Hold at FF has 2.5 ps to spare, so the
block leaves the chip's flat timing little hold margin of its own.

Layout picture
--------------

``runs/signoff-5.png`` is the final GDS of this run drawn by ``make
picture`` (M3, M4 and M7).
