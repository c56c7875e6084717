Repair round of the clean build, routed
=======================================

The repair round of ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in
the clean clone of ``route-4``, pulled to commit 6dd8168. The stages up to
the route stage's filled database were built from the fresh clone at
commit 9574c32 (``route-4``), and their content stamps held at 6dd8168,
which changes no input of theirs. The round itself (``flow/eco.tcl`` with
the SRAM tap move of commits 27f480f and 1e7396f) ran at 6dd8168 on 14
threads, alone on the machine.

What the round did
------------------

The round's own log lines, shortened:

.. code-block:: text

   eco before slow: worst setup -32.6 ps, worst hold 9.7 ps
   eco before fast: worst setup 317.6 ps, worst hold -5.5 ps
   eco before: setup violations 5, hold violations 12, max slew violations 86
   eco SRAM clock skew before: 64.0 ps late at slow, 39.4 ps early at fast, 17 pins
   eco: SRAM clock buffer gen_bank_3__u_spad_bank_u_regfile_clock_buffer from clknet_leaf_52_clk
        (input at 480.5 ps) to clknet_leaf_53_clk (load 27.7 um away at 432.5 ps): estimated spread 29.8 ps
   eco swapped slow: worst setup 0.3 ps, worst hold 9.7 ps
   eco repaired slow: worst setup 3.4 ps, worst hold 9.7 ps
   eco repaired fast: worst setup 329.8 ps, worst hold 5.1 ps
   eco repaired: setup violations 0, hold violations 0, max slew violations 1
   eco: the legalizer moved 192 of 233 movable cells
   eco: 2096 nets changed, 1668 routed nets ripped up
   eco: DRT-1231 at gen_lane\[6\].u_lane/u_vrf/gen_entry\[12\].value\[2\]$_DFF_P_/SE, net net12199 ripped up
   eco: DRT-1231 at gen_lane\[15\].u_lane/u_mac_lane/accumulator\[5\]$_DFF_P_/SE, net net12156 ripped up
   eco_route: 0 violations left by detailed_route
   eco_route: 78831 nets routed in the input have wires
   eco: routed in attempt 2
   eco after slow: worst setup 3.3 ps, worst hold 10.7 ps
   eco after fast: worst setup 332.1 ps, worst hold 0.9 ps
   eco after: setup violations 0, hold violations 0, max slew violations 0
   eco port skew after slow: 407 port registers, mean 595.0 ps, worst 47.7 ps, 0 over 55.6 ps
   eco port skew after fast: 407 port registers, mean 328.4 ps, worst 39.0 ps, 0 over 55.6 ps
   eco SRAM clock skew after: 30.3 ps late at slow, 23.3 ps early at fast, 17 pins
   eco clock_slew: 9550 clock pins, worst 50.5 ps at gen_lane[9].u_lane/stall_copy$_DFF_P_/CLK, 0 nets over 55.0 ps

Up to the rip-up, the round repeated the trial of ``eco-5`` and the
second copy of ``route-4`` line for line. The "after" figures are the
round's own session on the routed, extracted database with one SPEF read
for each corner.

- The tap move took the SRAM clock spread from 64.0 to 30.3 ps late at
  SS. The estimate on the routed input was 29.8 ps, and the estimate on
  the global route (``sram-taps``) was 28.7 ps.
- The 86 slew pins of the input, which the repair fixed on its scaled
  estimate (``slew-estimate``), came out at 0 on the routed wires. The
  round of ``eco-3``, without the scaled estimate, had left 12.
- Setup came out at +3.3 ps at SS against +3.4 ps on the estimate. Hold
  came out at +0.9 ps at FF against +5.1 ps on the estimate, so the
  routed wires took 4.2 ps of the round's 5 ps hold margin.

The detailed route
------------------

The first attempt stopped with DRT-1231 (a pin without an access point)
on two scan-enable pins that the round had not touched. The round
destroyed those nets' wires and ran a second attempt in a session of its
own, as ``eco-3`` did.

The second attempt took 3 hours 9 minutes on 14 threads, with a peak of
35.2 GB:

- pass 0: 32.8 minutes, 18,929 violations;
- pass 1: 34.8 minutes, 4,931;
- pass 2: 27.5 minutes, 4,184;
- pass 3: 20.6 minutes, 342;
- pass 4: 6.9 minutes, 97;
- four guide-tile passes: 14.6, 7.5, 8.6 and 7.7 minutes, leaving 63,
  61, 60 and 60;
- the stubborn-tile pass: 28.3 minutes, 0.

The guide-tile passes stalled at 60 violations (shorts, spacing and
end-of-line keep-outs on M2 to M5), and the stubborn-tile pass cleared
them all. The whole round took about 3 hours 35 minutes. The routed
design has 767,903 um of wire and 1,019,268 vias (``route-4`` before the
round: 768,246 um and 1,012,793).

Weaknesses
----------

- The moved SRAM buffer's old and new tap nets each change by one buffer
  input's load, and no repair follows the move. The routed figures above
  include that change.
- The first attempt of the detailed route costs a pass over the die
  whenever DRT-1231 appears. Its cause (pins that lose their access
  points once neighbouring cells move) was not found.
