Repair round with scaled estimates and lane-kept cells
======================================================

The routed repair round of commit 940be83 and its follow-up (``make
route``, ``flow/eco.tcl``), against ``eco-3``, which is the same stage at
commit b3640f2:

- new and resized cells near a lane column join its group, so the
  legalizer keeps them inside (``eco-4``);
- a clock buffer that the round moves to the middle of its loads stays
  inside its own lane's region;
- the nets that the round changes are estimated with the signal layers'
  resistance at 1.2 and capacitance at 1.5 times the platform's
  (``slew-estimate``), slew is repaired to 10% under the limit and setup
  to 3 ps above zero;
- each attempt of the detailed route runs in a session of its own
  (``flow/eco_route.tcl``), since ``eco-4``'s retry inherited the stopped
  attempt's violations.

Trial up to the detailed route
------------------------------

``make eco ECO_THREADS=4`` in the build checkout, with ``ECO_SCRIPT`` set
to a copy of the round of commit 940be83, with the list of slew violators
that commit 295221f adds, which writes the repaired database and stops
before the detailed route, on the route stage's database of ``route-3``
(``5_3_fillcell.odb``, the input of ``eco-3``). The first trial, without
the clock buffer rule, stopped at the round's move limit: the clock
buffer ``clock_balance12708`` of lane 13, which the round had set 27 um
into lane 11's column (the middle of its loads), went back to its old
site. ``eco-3`` had done the same without a word, and its slew at the
typical corner was met by the stronger cell alone (50.7 ps). The rule
keeps it in lane 13's column, at its west edge.

The trial with the rule (the round's log lines, shortened):

.. code-block:: text

   eco before slow: worst setup -32.6 ps, worst hold 9.7 ps
   eco before fast: worst setup 317.6 ps, worst hold -5.5 ps
   eco before: setup violations 5, hold violations 12, max slew violations 86
   eco swapped slow: worst setup 0.3 ps, worst hold 9.7 ps
   eco: clock net clock_balance_net12706, 94.9 ps at typical: clock_balance12708 from BUFx4_ASAP7_75t_L at 281070 50220 to BUFx8_ASAP7_75t_L at 281070 50085
   [INFO RSZ-0038] Inserted 114 buffers in 66 nets.
   [INFO RSZ-0032] Inserted 114 hold buffers.
   eco repaired slow: worst setup 3.4 ps, worst hold 9.7 ps
   eco repaired fast: worst setup 329.8 ps, worst hold 5.1 ps
   eco repaired: setup violations 0, hold violations 0, max slew violations 1
   eco: 102 movable cells joined the nearest lane group
   eco: the legalizer moved 192 of 233 movable cells
   eco: moved 13.50 um: hold19181 (BUFx2_ASAP7_75t_R)
   eco: 2093 nets changed, 1665 routed nets ripped up

Against ``eco-3`` on the same input: 114 slew buffers in 66 nets (32 in
29), the same 114 hold buffers, and 2,093 changed nets (1,319), of which
1,665 had wires (1,014). The farthest move is a hold buffer beside the
program store (13.5 um); the farthest slew buffer moved 4.3 um.

The pin left over the limit on the estimate is ``u_lsu/place8613/A``
(333.5 ps), on ``u_lsu/net8613`` from ``place8614``. Its load
``place8613`` was swapped to SLVT in the threshold swaps, which took the
net's wires, and then resized to BUFx6f, so the net is estimated. The same net read
327.1 ps on the scaled estimate and 264.5 ps extracted in ``eco-3``
(``slew-estimate``).

Detailed route
--------------

Not run yet on this die: the round runs in the release build's route
stage. Its route step (from ``# detailed route`` to the timing of the
result, as written in ``flow/eco.tcl``) was run on ORFS's ``gcd`` in a
scratch folder, with ten nets' wires destroyed:

- with a stand-in for ``flow/eco_route.tcl`` that printed a DRT-1231 line
  for one pin and stopped once, the round ripped up that pin's net, wrote
  the database again and routed it in a second session (0 violations, all
  431 nets with wires);
- with a stand-in that stopped without DRT-1231, the round stopped with
  ``eco: detailed_route stopped in attempt 1``.
