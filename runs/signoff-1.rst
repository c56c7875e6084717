First full sign-off run
=======================

``signoff run signoff/vdsp.toml --record`` on the routed database of run
``route-1`` (commit 87ecfff for the layout), every check in the three modes
at SS, TT and FF. It took 11 minutes on 12 jobs and wrote
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL vdsp (not signed off): 26 passed; failed: slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, record

Passed
------

Function (bench, coverage, mutants, gatesim on the synthesized and the final
netlist), logic (size, equivalence, the final netlist against the RTL,
structure, crossings), layout (placement, macros, grid, routing, power, IR
drop), the decks (DRC, LVS), the constraints (sdc, constrained, exceptions),
corners, parasitics, goals and the planted fault all passed. DRC ran on 62
of the die's 306 windows, as the command chooses them. Power and IR drop
rest on the SRAMs' stated powers and are estimates:

============================== ==================
Figure                         Value
============================== ==================
power, workload at 1.111 ns    76.0 mW
static IR drop                 13.0 mV (1.85%)
placed cells                   77,929
utilization                    52.0%
wire length                    738,722 um
port skew                      45.9 ps
router and DRC violations      0
============================== ==================

Failed
------

.. code-block:: text

   fail setup/func/SS: -0.061596 ns (at least 0), u_issue/stall$_SDFF_PP0_/QN to
        gen_lane[15].u_lane/u_vrf/gen_entry[4].u_clock_gate/u_icg/ENA; 28 of 19931 endpoints miss
   fail hold/func/FF: -0.009255 ns (at least 0), gen_lane[8].u_lane/u_mac_lane/source_q[5]$_DFF_P_/QN
        to gen_lane[7].u_lane/operand_b[6]$_DFF_P_/SI; 23 of 19929 endpoints miss
   fail setup/shift/SS: -3.5363 ns (at least 0), rst_n to rst_early$_DFF_P_/D
   fail slew/func/TT: 234.45 ps (at most 60), u_stream_in/u_roi_fill/lookup_place[8]$_SDFF_PN0_/CLK; 25 of 9107 pins over
   fail slew/func/SS: 426 pins over; worst gen_lane[15].u_lane/u_mac_lane/_1542_/A1 0.5689 ns (at most 0.32)
   fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], ...

Capture mode fails the same setup and hold paths as the functional mode,
and the shift mode the same hold paths.

- Setup at SS: the stall signal of ``issue`` fans out to the enables of
  every clock gate in the lanes, across the core. Its buffer tree has
  slews of 228 to 351 ps once routed, and the routed clock of the far
  gates arrives early. Global routing had met it by 0.03 ps.
- Hold at FF: 23 scan links between flip-flops of different gated
  branches, the worst 9.3 ps short. The clock skew between branches grew
  after routing (see ``route-1``), beyond what repair at global route saw.
- Shift setup: the constraints bounded ``rst_n`` by 1,111 ps in every mode,
  also in the 10 ns shift mode, where its input delay alone is 4 ns. This
  is a fault of the constraints. They now bound it by the mode's period
  (commit e90afe5), and a timing-only run on the same database is below.
- Clock slew at TT: 25 flip-flops of ``roi_fill`` sit on a leaf net whose
  routed slew is 234 ps, against the kit's 60 ps. The same branch had the
  largest latency rise at global route.
- Signal slew: 426 pins over Liberty's 320 ps at SS, on long nets such as
  the MAC configuration from ``csr`` to the lanes. No repair ran after
  detailed routing.
- Port buffers: the scan chains were stitched after the flow's port
  buffering, so each ``scan_out`` was driven straight from the last
  flip-flop of its chain. Stitching now puts a buffer at each
  ``scan_out`` (commit e90afe5).

Timing after the constraint fix
-------------------------------

``signoff run --only slack,sdc,constrained,exceptions`` on the same database
with the constraints of commit e488b37, in which ``rst_n`` has no input
delay and a maximum delay of 1,111 ps in every mode (the locked limits
allow no longer one), passed the shift mode's setup, and sdc, constrained
and exceptions. The setup and hold misses of the functional and capture
modes and the shift mode's hold miss stand as above. A first attempt that
bounded ``rst_n`` by the mode's period failed the early run instead:

.. code-block:: text

   fail limits/shift: set_max_delay: 10 (at most 1.111)

Own scripts
-----------

``make views`` wrote the seven hand-off views from this database. ``make
scan-shift`` passed on the final netlist: 16 chains of 569 to 571
flip-flops, with 1,435 buffers on links. ``make targets`` failed:

.. code-block:: text

   PASS utilization_start 46.1% (45.0 to 47.0%)
   FAIL aspect_ratio 3.78 (3.80 to 4.20)
   PASS aspect_core 3.90 (3.80 to 4.20)
   PASS slvt_share 0.8% (at most 25%)
   FAIL placed_cells 77929 (45000 to 55000, none unplaced)
   FAIL insertion_delay_slow 646.2 ps (at most 550.0 ps)
   FAIL clock_skew_slow 263.7 ps (at most 100.0 ps)
   FAIL sram_clock_skew_slow 167.0 ps (at most 60.0 ps)
   PASS insertion_delay_fast 421.2 ps (at most 550.0 ps)
   FAIL clock_skew_fast 193.2 ps (at most 100.0 ps)
   FAIL sram_clock_skew_fast 133.5 ps (at most 60.0 ps)

Next
----

The clock tree is the first cause of the timing misses. It is built and
balanced against a clock wire estimated on M5, and the routed tree is 40%
slower and over twice as skewed. The next tree routes its nets on M5 to
M7, which carry 17% and 4% of their resources, and is judged at global
route. The remaining setup, hold and slew misses then go to a scripted
repair round on the routed database.
