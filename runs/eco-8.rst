Repair round and hold repair of release 1.0.1 on route-9
========================================================

The repair round (``flow/eco.tcl``) and the hold repair on the routed
database after it (``flow/hold_eco.tcl``), as ``make signoff THREADS=14
SIGNOFF_ARGS=--record`` runs them in the clone of ``route-9``, on its
routed and filled database. The round ran at commit 936520a, the hold
repair at commits 952e511 and 67eead0; no input of the round changed
between them, so its database was kept, and the final stage and
``signoff-5`` followed at commit 67eead0.

The round
---------

The round's own log lines, shortened. Up to the rip-up they equal those
of ``eco-7``'s attempt 8, apart from six more changed nets (334 against
328), which the busy repair's nets, now named apart from their cells,
add.

.. code-block:: text

   eco before slow: worst setup -8.8 ps, worst hold 14.2 ps
   eco before fast: worst setup 317.7 ps, worst hold -28.8 ps
   eco before: setup violations 2, hold violations 7, max slew violations 67
   eco clock_slew: 9550 clock pins, worst 171.0 ps at u_stream_in/start_pending$_SDFFE_PP0P_/CLK, 4 nets over 55.0 ps
   eco SRAM clock skew before: 60.6 ps late at slow, 36.4 ps early at fast, 17 pins
   eco swapped slow: worst setup 5.9 ps, worst hold 14.2 ps
   eco: clock net clock_balance_net12658, 66.1 ps at typical: clock_balance12660 from BUFx4_ASAP7_75t_L ... to BUFx8_ASAP7_75t_L ...
   eco: clock net clknet_leaf_19_u_issue/stage_clk, 59.2 ps at typical: ... from BUFx12_ASAP7_75t_L ... to BUFx24_ASAP7_75t_L ...
   eco: clock net clock_balance_net12665, 171.0 ps at typical: clock_balance12667 from BUFx4_ASAP7_75t_L ... to BUFx8_ASAP7_75t_L ...
   eco: clock net clknet_1_0__leaf_u_stream_in/u_roi_fill/gen_entry[37].entry_clock, 59.0 ps at typical: ... from BUFx12_ASAP7_75t_L ... to BUFx24_ASAP7_75t_L ...
   [INFO RSZ-0038] Inserted 137 buffers in 77 nets.
   [INFO RSZ-0040] Inserted 2 buffers.
   [INFO RSZ-0032] Inserted 7 hold buffers.
   eco repaired slow: worst setup 5.9 ps, worst hold 19.4 ps
   eco repaired fast: worst setup 359.6 ps, worst hold 5.0 ps
   busy repair: 7 cells added, 2 loads of u_stream_in/fill_busy moved to the gated net
   eco: 334 nets changed, 19 routed nets ripped up
   eco_route: step 0 (7 0 3 8 0 32 0.8 3 1): 4593 violations
   eco_route: step 1 (7 0 8 8 32 32 0.8 0 0): 2608 violations
   eco_route: step 2 (7 -1 8 8 32 32 0.8 0 0): 20 violations
   eco_route: step 5 (7 -4 8 8 32 32 0.8 0 0): 0 violations
   eco_route: 78652 nets routed in the input have wires
   eco: routed in attempt 1
   eco after slow: worst setup 11.5 ps, worst hold 10.2 ps
   eco after fast: worst setup 353.3 ps, worst hold -4.3 ps
   eco after: setup violations 0, hold violations 2, max slew violations 0
   eco SRAM clock skew after: 50.7 ps late at slow, 32.8 ps early at fast, 17 pins
   eco clock_slew: 9550 clock pins, worst 50.7 ps at u_lsu/mem_half[15]$_SDFF_PP0_/CLK, 0 nets over 55.0 ps

The round took 32 minutes, its incremental route 23 min 3 s. The clock
slew fix of commit d764644 found all four nets over the round's 55 ps
target at TT and doubled their drivers; after the route no clock net is
over it (worst 50.7 ps at TT), where ``eco-7``'s attempt 8 left 60.569 ps
against sign-off's 60 ps. As in attempt 8, two scan inputs ended under
zero hold at FF (-4.3 ps here, -5.0 ps there), which the hold repair is
for.

The hold repair
---------------

The first run, at commit 936520a, buffered the 10 endpoints under 2 ps at
FF and stopped one minute into its incremental route:

.. code-block:: text

   hold_eco: buffer in front of gen_lane[7].u_lane/u_vrf/gen_entry[4].value[4]$_DFF_P_/SI (hold -4.3 ps, setup 810.1 ps)
   hold_eco: buffer in front of gen_bank[2].u_spad_bank/request_bytes[7]$_SDFF_PP0_/SI (hold -3.1 ps, setup 804.0 ps)
   ...
   hold_eco: 10 endpoints under 2 ps at FF, 10 buffers, 0 left
   hold_eco buffered fast: worst setup 353.3 ps, worst hold 2.4 ps
   hold_eco: 20 nets changed, 10 routed nets ripped up
   [ERROR DRT-1231] Pin u_seq/loop_count\[17\]$_DFFE_PP_/SE does not have access point

The pin is a scan-enable input on a net that the stage had not touched,
the error that the round meets and handles by ripping up the net and
routing again. Commit 952e511 gave the hold repair the same retry. The
make then went on from the round's kept database; the first attempt met
the same error at the same pin, and the second began with that net
ripped up:

.. code-block:: text

   hold_eco: DRT-1231 at u_seq/loop_count\[17\]$_DFFE_PP_/SE, net net13518 ripped up

That attempt stopped on the region check after the fill, although its
route had ended with 0 violations:

.. code-block:: text

   [WARNING DPL-0008] Region placement check failed (4).
    hold14044
    hold16341
    u_lsu/place10843
    u_lsu/place10856
   [ERROR DPL-0033] detailed placement checks failed.

``flow/lane_members.tcl``, which the stage sources to put its new buffers
into their lanes, also puts a buffer named outside the lanes into the lane
whose cells alone its nets reach. The new buffers made that true of four
buffers of the input, which stand locked outside those lanes' regions.
Since commit 67eead0 the cells of the input keep the group that they had,
and the region check runs right after the legalization. The make went on
again from the round's database:

.. code-block:: text

   lane groups: 8 buffers joined their lane
   hold_eco: 4 cells of the input left the lane group that they joined
   hold_eco: 20 nets changed, 10 routed nets ripped up
   hold_eco: DRT-1231 at u_seq/loop_count\[17\]$_DFFE_PP_/SE, net net13518 ripped up
   eco_route: step 0 (7 0 3 8 0 32 0.8 3 1): 55 violations
   eco_route: step 1 (7 0 8 8 32 32 0.8 0 0): 0 violations
   eco_route: 78832 nets routed in the input have wires
   hold_eco: routed in attempt 2
   hold_eco after slow: worst setup 11.5 ps, worst hold 10.2 ps
   hold_eco after fast: worst setup 353.3 ps, worst hold 2.4 ps
   hold_eco after: setup violations 0, hold violations 0, max slew violations 0
   hold_eco: 0 endpoints under 0 ps and 0 under 2 ps at FF left

The stage took 20 minutes, most of it in the two route sessions. On its
own extraction the database has +11.5 ps of setup at SS and +2.4 ps of
hold at FF, with no pin over the slew limit. The make's second hold run
found no endpoint under the target and passed the database on.
