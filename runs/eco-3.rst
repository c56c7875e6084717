Routed repair round with rerouting on route-3
=============================================

``make final THREADS=14`` in the build checkout at commit b3640f2, on the
routed database of ``route-3`` (``5_3_fillcell.odb``, no router violation).
Every stage up to and including the detailed route kept its content stamp,
so only the repair round (``flow/eco.tcl``, with rerouting, the default)
and the final stage ran. Nothing else ran on the machine except a CI run
at the lowest priority during the round's first passes.

Before the round
----------------

The round's session reads both corners and the routed database's own
extracted parasitics. The typical corner's clock slew comes from a session
with that corner alone (``flow/clock_slew.tcl``). The port registers'
figures are the round's own estimate from the clock arrivals at the port
registers of the data ports (407 flip-flops), late arrival from the slow
corner and early arrival from the fast one; sign-off counts its own set
(435 registers) and gave 66.6 ps at SS and 73.7 ps at FF on this layout
(``signoff-2``).

============================== ============ ============ ==============
Figure                         routed       after swaps  after repair
                                                         (estimate)
============================== ============ ============ ==============
setup at SS (ps)               -32.6        +0.8         +0.8
setup endpoints under zero     5            0            0
hold at FF (ps)                -5.5         -5.5         +5.1
hold endpoints under zero      12           12           0
pins over the slew limit       86           86           0
clock slew at TT, worst (ps)   94.9         94.9         not estimated
port registers, slow (ps)      53.7         53.7         47.1
port registers, fast (ps)      57.8         57.8         38.6
port registers over 55.6 ps    9 (fast)     9 (fast)     0
============================== ============ ============ ==============

Changes
-------

- Two threshold swaps (``repair_timing -sequence vt_swap``) cleared setup.
  As in ``route-3``, they took the wires off seven nets, which go to the
  detailed router.
- The leaf net of the stall copies in lanes 9 to 13 (94.9 ps at TT): its
  balancing buffer ``clock_balance12708`` moved to the middle of its loads
  and became ``BUFx8_ASAP7_75t_L``.
- Port registers: the late registers were the output registers of the
  stream to the NoC (``noc_tlast``, ``noc_tuser``, ``noc_tvalid``, the
  read pointers and the free count), behind balancing buffers that the
  tree stage had added towards the whole tree's target. Four balancing
  buffers came out: ``clock_balance12687`` (10 loads, on
  ``clknet_leaf_53_clk_regs``), ``clock_balance12686`` (10 loads),
  ``clock_balance12689`` (12 loads) and ``clock_balance12821`` (7 loads).
- ``repair_design`` (29 slew violations at the estimate), setup repair (no
  violation) and hold repair to a margin of 5 ps.
- 78,507 unchanged cells were locked for the legalizer. 1,319 nets changed,
  and 1,014 of them had wires, which were destroyed.

Detailed route
--------------

The first attempt printed DRT-1231 (a pin without an access point) on two
scan-enable pins of flip-flops that the round had not touched
(``gen_lane[6].u_lane/u_vrf/gen_entry[12].value[2]`` and
``gen_lane[15].u_lane/u_mac_lane/accumulator[5]``) and stopped 11 minutes
into its first pass. The round caught the stop, destroyed the wires of the
two scan-enable nets (``net12199``, ``net12156``) and started the route
again, as it now does for up to three attempts.

The second attempt worked through every window of the die in its first
passes, as the route stage does:

============ ======= ====== ====== ===== ==== ==== == == ==
Pass         0       1      2      3     4    5    6  7  8
============ ======= ====== ====== ===== ==== ==== == == ==
violations   12,724  3,741  3,288  156   38   24   9  9  0
============ ======= ====== ====== ===== ==== ==== == == ==

The first four passes took 50, 60, 48 and 47 minutes, against 65, 87, 73
and 48 minutes in the route stage of ``route-3``. The passes after them
took 3 to 10 minutes each, and the last, over the stubborn tiles, about 25.
The second attempt took 4 hours 27 minutes (15,999 s) with a peak of
36.6 GB, and ended with no violation.

After the round
---------------

The round extracts its result in a session of its own and times it with
both corners:

.. code-block:: text

   eco after slow: worst setup 0.5 ps, worst hold 10.0 ps
   eco after fast: worst setup 331.7 ps, worst hold 3.9 ps
   eco after: setup violations 0, hold violations 0, max slew violations 12
   eco port skew after slow: 407 port registers, mean 594.2 ps, worst 47.1 ps
   eco port skew after fast: 407 port registers, mean 327.8 ps, worst 39.2 ps
   eco clock_slew: 9550 clock pins, worst 50.7 ps at gen_lane[9].u_lane/stall_copy$_DFF_P_/CLK

Setup, hold at FF, the port registers and the clock slew at TT are met in
this session. Twelve pins are still over the slew limit at SS: the round
repaired all 86 on its estimate, and the routed wires came out longer than
estimated.

Output path
-----------

The round wrote its database to a file named after a net
(``_60d3ef2380550000_p_odb__dbNet``) in the checkout, and not to
``5_route.odb``. The loop that takes balancing buffers out named its two
nets ``input`` and ``output`` at the top level of the script, which
overwrote the round's input and output paths. The extraction, the
after-report and the clock slew session read the written file, so the
figures above are those of the new database, but the final stage read the
previous ``5_route.odb``. The loop's nets are renamed and the round stops
if its output path has changed before it writes (commit 2632084).

To avoid repeating the 4.5-hour round, the written file was moved to
``5_route.odb`` by hand, the content stamps were brought up to the fixed
script with ``make build/flow/stamps/final.hash``, and the database was
touched, so that ``make signoff`` redid the final stage and nothing
before it. The fix changes no step of the round, so a clean build gives
the same database under its proper name.
