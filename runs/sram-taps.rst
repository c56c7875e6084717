SRAM clock taps judged on the release build's global route
===========================================================

Sessions of ``openroad`` with both corners loaded, on copies of the release
build's ``4_cts.odb`` and ``5_1_grt.odb`` (the build of commit 9574c32,
whose stage inputs up to global route are those of ``route-3``'s commit
f309423, and whose global route gave ``route-3``'s figures: hold at FF
from -56.3 to +5.6 ps with 13 buffers, setup +7.0 ps), with the
procedures of ``flow/sram_clock_taps.tcl`` as committed in 27f480f (its
comments were written after the sessions). Arrivals are late at SS and
early at FF, as the repair round reads them; they are not the mean of
early and late that ``make targets`` takes, so the spreads here are wider
than its SRAM clock skew (58.2 ps here against 54.2 ps in ``route-3`` at
SS, on the same database).

Why
---

``signoff-3`` missed the plan's SRAM clock skew of 60 ps at SS by 0.3 ps.
The late pins were bank 3's, whose clock buffer's input arrived at 454.8
ps against 402.7 to 437.1 ps at the other eight buffers. The tree stage
chooses each buffer's tap with placement parasitics
(``flow/clock_tree_repair.tcl``); the routed arrivals differ from those.
The same build's global route database shows the same bank late:

================== ================= =================
Figure             ``4_cts.odb``,    ``5_1_grt.odb``,
                   placement         global route
================== ================= =================
SRAM spread, SS    30.1 ps           58.2 ps
SRAM spread, FF    21.1 ps           38.1 ps
latest pins        bank 6 (516.2)    bank 3 (583.5)
bank 3's buffer    442.5 ps          514.5 ps
input, SS
================== ================= =================

Estimate against a new estimate
-------------------------------

For each of the nine buffers, its best tap within 50 um (without a gain
threshold) was taken alone, the global route estimated again, and the
arrival at the buffer's first pin read, then the move was undone. The
procedure's estimate is the tap's arrival at its load nearest to the
buffer plus the buffer's own stage as it was.

======== ======== ============== ============== ============== =========
Buffer   Distance Before (SS/FF) Estimate       New estimate   Error (SS)
======== ======== ============== ============== ============== =========
bank 3   39.8 um  583.5 / 325.4  690.8 / 380.2  679.6 / 372.3  -11.2
bank 7   40.0 um  525.4 / 287.4  672.9 / 381.3  667.2 / 378.7  -5.7
bank 4   34.4 um  528.9 / 287.8  622.1 / 330.8  626.3 / 329.7  +4.2
bank 0   39.4 um  530.2 / 300.2  688.5 / 388.3  689.5 / 387.7  +1.0
bank 5   10.8 um  531.2 / 289.0  619.0 / 336.6  620.9 / 335.1  +1.9
bank 1   49.9 um  541.1 / 307.0  658.4 / 358.0  654.6 / 355.1  -3.8
bank 2   45.7 um  541.9 / 297.2  679.9 / 372.8  678.4 / 371.6  -1.5
store    35.3 um  537.6 / 299.9  716.5 / 418.3  717.4 / 417.0  +0.9
bank 6   43.7 um  554.0 / 301.2  622.5 / 337.4  620.8 / 335.0  -1.7
======== ======== ============== ============== ============== =========

(ps; SS late / FF early.) The targets here were the latest taps, because
the moves were chained with no threshold; they test the estimate, not the
choice. The estimate came within 11.2 ps at SS and 7.9 ps at FF, and
within 5.7 ps for eight of the nine. The same trial with placement
parasitics on ``4_cts.odb`` estimated 12.7 to 31.9 ps early at SS, so
the procedure is for routed or globally routed parasitics only.

The round's rule
----------------

With the plan's budget of 60 ps, the procedure moves a buffer while the
spread at either corner exceeds 45 ps, and only where the move narrows it
by 5 ps or more. On ``5_1_grt.odb`` it made one move:

::

   eco SRAM clock skew before: 58.2 ps late at slow, 38.1 ps early at fast, 17 pins
   eco: SRAM clock buffer gen_bank_3__u_spad_bank_u_regfile_clock_buffer from clknet_leaf_52_clk
        (input at 514.5 ps) to u_stream_in/u_roi_fill/u_lookup_clock_gate/clock_balance_net12646
        (load 27.3 um away at 476.6 ps): estimated spread 28.7 ps
   eco SRAM clock skew after: 28.7 ps late at slow, 19.6 ps early at fast, 17 pins

The new tap is a balancing buffer's net ahead of a clock gate, so it is
ungated. Bank 3 moved from 583.5 to 532.9 ps at SS, 50.6 ps earlier,
inside the other eight's 525.4 to 554.0 ps. An earlier SRAM clock takes
setup time from the paths into the bank and gives it to the paths out;
the round repairs timing after the move.

Use
---

The repair round on the routed database (``flow/eco.tcl``) plans the
moves on the routed input's extracted parasitics before its repair and
reports the SRAM spread before and after its detailed route (extracted).
It first moved the buffers ahead of its repair (commit 27f480f); on the
release build's routed database that stopped the incremental global
router with GRT-0228, so it now moves them after repair and
legalization, just before the rip-up, with the nets that the buffers
leave ripped up too (commit 1e7396f, ``route-4``). No routed round with
the move has ended yet.
