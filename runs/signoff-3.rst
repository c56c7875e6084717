Third full sign-off run
=======================

``make signoff SIGNOFF_ARGS=--record THREADS=14`` in the build checkout at
commit 2632084, on the final database of ``eco-3``. The content stamps kept
the stages to global route (commit f309423) and the detailed route
(commit 61fceb5) of ``route-3``, and the repair round's database came from
commit b3640f2, moved into place by hand after the output path fix of
commit 2632084 (``runs/eco-3.rst``). The final stage, the views, the full
sign-off run and the project's scripts ran at commit 2632084, with the
views and the checks side by side. ``make signoff`` took 39 minutes, of
which the final stage took 11 and the sign-off run 22 on 14 cores.

.. code-block:: text

   SIGNOFF OPEN vdsp (not signed off): 28 passed; open: electrical; not
   applicable: frozen, antenna, rebuilt, levels, record

Every check but ``electrical`` passed, and ``electrical`` fails only on the
slew items that ``signoff/pending`` lists. The lock check ran against the
locked limits and passed. ``signoff run --release``, under which an open
item fails, was not run.

Figures
-------

============================== ================== ================== ==================
Figure                         ``signoff-1``      ``signoff-2``      ``signoff-3``
============================== ================== ================== ==================
placed cells                   77,929             78,512             78,654
utilization                    52.0%              52.3%              52.4%
wire length (um)               738,722            767,755            768,248
setup at SS (ps)               -61.6              +1.0 (open nets)   +0.5
hold, worst corner (ps)        -9.3 (FF)          -30.0 (FF)         +5.0 (FF)
power, workload (mW)           76.0               77.6               77.6
macro power (mW)               56.9               57.0               57.0
static IR drop                 13.0 mV (1.85%)    13.0 mV (1.85%)    13.0 mV (1.85%)
clock skew, SS (ps)            263.7              202.3              202.6
clock latency, mean (ps)                          539.4              541.3
port skew, SS / FF (ps)        45.9 / -           66.6 / 73.7        32.5 / 53.4
clock slew at TT (ps)          234.5              94.9               50.7
pins over the slew limit, SS   426                86                 12
router rule violations         0                  39,868             0
DRC violations                 0                  22,169             0
open nets                      0                  7                  0
============================== ================== ================== ==================

Setup is met by 0.5 ps at SS, the same figure as the repair round's own
session (``eco-3``). Hold is met at every corner (+10.0 ps at SS, +11.8 at
TT, +5.0 at FF), in every mode. The limits on port skew are 55.6 ps at
every corner; the FF figure has 2.2 ps to spare. The power figures rest on
the same macro powers as ``signoff-2``: the models' power tables (42.5 mW)
and the stated powers of the locked limits (14.5 mW) both count, so the
SRAMs are counted twice. The IR drop is worst at bank 7's register file on
both rails (``VSS`` 1.85%, ``VDD`` 1.82%).

Open
----

.. code-block:: text

   fail slew/func/SS: 12 pins over; worst gen_lane[9].u_lane/_128_/B 0.3931 ns (at most 0.32),
        place8897/A 0.3912 ns (at most 0.32)
   fail slew/func/TT: 7 pins over; worst gen_lane[9].u_lane/_128_/B 0.3424 ns (at most 0.32)
   fail slew/func/FF: 6 pins over; worst gen_lane[5].u_lane/u_vrf/_1642_/C2 0.3288 ns (at most 0.32)

The capture and shift modes fail the same pins. The repair round repaired
all 86 pins of ``signoff-2`` on its estimate before its detailed route,
and 12 came out over on the routed wires, the worst by 73 ps. They lie on
three nets: two that the round itself buffered (``wire18987``, a
``BUFx2`` driving five loads across lanes 8 and 9, up to 393 ps, and
``wire18986``, a ``BUFx6f`` driving 21 loads in lanes 5 and 6, up to
333 ps) and ``bank_write_data[99]`` (323 ps). In a session on the final
database with the SS libraries, the SLVT twins of the three drivers gave
370, 326 and 254 ps, so threshold swaps, which keep the wires, do not
repair them. A stronger driver needs a new footprint and another round
with a detailed route of the die.

What the run left out
---------------------

The run's own notes: the DRC deck ran on 62 of the die's 306 windows
(another ``--seed`` draws others), and 47,858 markers in 17 rules that
stock blocks also break were not judged. The kit has no LVS deck, so the
GDS's metal and vias were traced to the cells' pins and no device was
extracted. The SRAMs are black boxes taken as their LEF pins, and paths
through them rest on typical-only timing views. Equivalence and gate-level
simulation compare only with ``scan_en`` and ``test_mode`` at 0. Power
comes from a simulation without cell delays, so glitch power is left out.

Project scripts
---------------

==================== ======= ===============================================
Step                 Result  Note
==================== ======= ===============================================
views                pass    seven views in ``build/views``
check-views          pass    65 of 65 items
check-views-cases    pass    every damaged copy fails with its message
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
   FAIL placed_cells 78654 (45000 to 55000, none unplaced)
   FAIL insertion_delay_slow 689.0 ps (at most 550.0 ps)
   FAIL clock_skew_slow 202.6 ps (at most 100.0 ps)
   FAIL sram_clock_skew_slow 60.3 ps (at most 60.0 ps)
   PASS insertion_delay_fast 466.3 ps (at most 550.0 ps)
   FAIL clock_skew_fast 167.9 ps (at most 100.0 ps)
   PASS sram_clock_skew_fast 42.7 ps (at most 60.0 ps)
   TARGETS FAIL

The cell count and the outline's aspect ratio miss by construction, and
the clock tree misses its skew and insertion budgets after three attempts
(``signoff/pending``). The SRAM clock skew at SS is new: 54.2 ps at global
route (``route-3``) became 60.3 ps routed, 0.3 ps over the plan's budget.
``make signoff`` therefore ends with ``targets`` failed.

Not run
-------

This run did not rebuild the layout from a clean checkout: the stages to
detailed route were taken from the build of earlier commits by their
content stamps, and the repair round's database was moved into place by
hand. A clean rebuild takes about 11 hours on 14 threads (global
placement 19 minutes, the route stage's detailed route 5 hours 37
minutes, the repair round 4 hours 27 minutes) and has not been made.
