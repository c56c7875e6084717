Fourth full sign-off run, release 1.0
=====================================

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in a clone of the
repository, on the final database of ``eco-6``. The layout was built in
that clone by ``make`` alone: the stages up to the detailed route from
the fresh clone at commit 9574c32 (``route-4``), and the repair round
and the final stage at commit 6dd8168 (``eco-6``). Nothing was moved into
place by hand. The commits between them change no input of the stages
they kept, which the content stamps show.

The first ``make signoff`` at commit 6dd8168 ended with one item failed:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 371 s
           fail pending/slew/*: nothing fails under the pending row vdsp:electrical:slew/*: remove the row
   SIGNOFF FAIL vdsp (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen,
   antenna, rebuilt, levels, record

No pin was over the slew limit any more, and the pending row for it was
stale. Commit 36423bc removed that row and the SRAM clock skew row, which
``make targets`` now passes. ``make signoff`` then ran again at 36423bc on
the same database, with the views and the final stage kept by their
stamps, and the sign-off run, the scan shift simulation, ``make targets``
and the four-state checks run anew:

.. code-block:: text

   SIGNOFF PASS vdsp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The lock check is not applicable in the clone, which has no locked limits
beside it. ``signoff run signoff/vdsp.toml --only lock`` in the working
tree, where they stand, passes. ``signoff run --release`` was not run.

The repair round took about 3 hours 35 minutes and the final stage 11
minutes. The steps after it took 15 minutes in the first ``make signoff``
and 16 in the second, on 14 cores.

Figures
-------

============================== ================== ================== ==================
Figure                         ``signoff-1``      ``signoff-3``      ``signoff-4``
============================== ================== ================== ==================
placed cells                   77,929             78,654             78,736
cell area (um2)                                   10,716.8           10,723.2
wire length (um)               738,722            768,248            767,903
setup at SS (ps)               -61.6              +0.5               +3.3
hold at SS, TT, FF (ps)        -9.3 at FF         +10.0, +11.8, +5.0 +10.7, +8.9, +0.9
shift-mode setup at SS (ps)                       +816               +816.2
power, workload (mW)           76.0               77.6               77.6
static IR drop                 13.0 mV (1.85%)    13.0 mV (1.85%)    1.85% (VSS)
clock skew, SS (ps)            263.7              202.6              202.4
clock latency, mean, SS (ps)                      541.3              541.8
clock slew at TT (ps)          234.5              50.7               50.5
SRAM clock skew, SS / FF (ps)  167.0 / -          60.3 / 42.7        28.3 / 25.8
pins over the slew limit, SS   426                12                 0
router rule violations         0                  0                  0
============================== ================== ================== ==================

Hold is the same in the capture and shift modes. The worst hold endpoint
at FF is the scan input of ``gen_bank[1].u_spad_bank/request_row[3]``
(+0.9 ps), and the round's own session on the routed database read the
same figure. The clock skew and mean latency come from the run's sink
arrivals at SS (spread 202.3 ps) and from ``make targets`` (202.4 ps),
and the SRAM clock skew from ``make targets``. The IR figure is the
run's ``VSS`` drop (``VDD`` 1.82%), on the same macro powers as
``signoff-3``, which count the SRAMs twice.

Project scripts
---------------

==================== ======= ===============================================
Step                 Result  Note
==================== ======= ===============================================
views                pass    seven views in ``build/views``
check-views          pass    65 of 65 items
check-views-cases    pass    every damaged copy fails with its message
signoff-full         pass    ``SIGNOFF PASS``
scan-shift           pass    9,123 scan flip-flops, all on the 16 chains
targets              fail    see below
ci-xcheck            pass    RTL, 228 cycles
xcheck-netlist       pass    final netlist, and both damaged netlists fail
==================== ======= ===============================================

``make targets`` on the final database and its SPEF:

.. code-block:: text

   PASS utilization_start 46.2% (45.0 to 47.0%)
   FAIL aspect_ratio 3.78 (3.80 to 4.20)
   PASS aspect_core 3.90 (3.80 to 4.20)
   PASS slvt_share 1.1% (at most 25%)
   FAIL placed_cells 78736 (45000 to 55000, none unplaced)
   FAIL insertion_delay_slow 689.0 ps (at most 550.0 ps)
   FAIL clock_skew_slow 202.4 ps (at most 100.0 ps)
   PASS sram_clock_skew_slow 28.3 ps (at most 60.0 ps)
   PASS insertion_delay_fast 466.3 ps (at most 550.0 ps)
   FAIL clock_skew_fast 167.7 ps (at most 100.0 ps)
   PASS sram_clock_skew_fast 25.8 ps (at most 60.0 ps)
   TARGETS FAIL

The four misses stand in ``signoff/pending`` with their causes. So ``make
signoff`` ends with one failed step, ``targets``.

What the run left out
---------------------

As in ``signoff-3``, the DRC deck ran on 62 of the die's 306 windows, and
47,929 markers in 17 rules that stock blocks also break were not judged.
The kit has no LVS deck, so the GDS's metal and vias were traced to the
cells' pins and no device was extracted. The SRAMs are black boxes taken
as their LEF pins, and paths through them rest on typical-only timing
views. Equivalence and gate-level simulation compare only with
``scan_en`` and ``test_mode`` at 0. Power comes from a simulation without
cell delays, so glitch power is left out. Hold at FF has 0.9 ps to spare,
so the block leaves the chip's flat timing no hold margin of its own.
