Clock tree: early SRAM clocks, static test inputs and chain order
=================================================================

The first clock tree (see its record) left 14,777 hold buffers and -67.9 ps
of hold at the banks' write-data pins. In that run each SRAM already had a
clock buffer of its own, fed from the net above the nearest leaf of the
register tree, so the banks were clocked level with or after the
flip-flops. An earlier attempt that put the SRAM clock pins straight on the
nearest leaf was stopped: those leaves clock only the 561 ungated
flip-flops, the east banks hung up to 63 um from theirs, and bank 7 was
clocked 230 ps after the flip-flops that write it (hold -229.6 ps at SS
before repair). Three more runs on the upright placement decided the
settings that ``make cts`` now uses.

The tree
--------

The tree builder puts the 426 clock gates on a tree of their own and the 561
ungated flip-flops on a second one, and balances the two. Its root buffer
stands at x = 173 um, near the middle of the core, fed from the west clock
pin through one buffer at x = 89 um, so the stock tree already has the trunk
that the specification asks for, and no tree of the project's own was built.
At placement parasitics the flip-flops' clock arrives at SS between 378 and
465 ps, 10% of them before 388 ps and 10% after 440 ps. The gated branches
make the spread: the clock gates' own pins arrive between 253 and 395 ps.
Neither ``-balance_levels`` nor smaller clusters of clock gates (10 within
20 um) narrowed it.

Early SRAM clocks
-----------------

Each macro's clock buffer is now fed from the ungated net of the tree whose
arrival brings the macro closest to 40 ps ahead of the flip-flops' mean at
SS. Every SRAM input needs 55 ps of hold with the derate, and the early macro
clock covers most of it, while the bank address and data stage has several
hundred ps of setup to spare. The tap is chosen on an estimate of the
buffer's stage, then again with the stage as timed:

.. code-block:: text

   clock tree: gen_bank\[7\].u_spad_bank/u_regfile/rclk at 392.5 ps, target 401.9 ps, flip-flops' mean 441.9 ps
   clock tree: u_prog_store/u_ram/clk at 386.3 ps, target 401.9 ps, flip-flops' mean 441.9 ps

With this alone, hold repair still met 8,275 endpoints under its margin of
15 ps and left 27 ps at FF after 11,718 buffers. Of the endpoints that failed
at zero margin most were scan inputs (``QN`` to ``SI``, 1,619, median -8 ps,
worst -80 ps) between flip-flops of different gated branches, and the
scan-enable pins of all 9,107 flip-flops were timed for hold too, because the
flow's constraints leave ``scan_en`` free.

Static test inputs, chain order, margin
---------------------------------------

Three changes followed together:

- The flow's constraints exclude hold from ``scan_en`` and ``test_mode``,
  which every sign-off mode holds by case analysis, with the reason beside
  the exception.
- Scan stitching orders the flip-flops of a half band by clock gate, so that
  few links cross between gated branches.
- The hold margin is 10 ps.

The first run with them stopped in legalization, on four hold buffers of
``scan_in`` pins that repair had put at the west pins, over the program
store, beyond the legalizer's reach from any row outside a lane column:

.. code-block:: text

   [INFO DPL-0035]  hold16204
   [ERROR DPL-0036] Detailed placement failed.

The lane columns now leave a channel of 2.16 um along the store's pin edge,
and buffers that repair names at the top join a lane's group when all the
cells on their nets belong to that lane (223 in this run), so the
legalizer keeps them in their column. The global route step's own
legalizer gets the same treatment through a wrapper.

Figures
-------

Worst slack of the functional clock at placement parasitics.

============================== ============ ============ ============ ==========
Figure                         first tree   early SRAM   test inputs, store
                                            clocks       chains,      channel
                                                         10 ps
============================== ============ ============ ============ ==========
hold before repair, SS (ps)    -131.1       -95.6        -88.8        -90.8
hold before repair, FF (ps)    -131.3       -64.2        -62.2        -60.1
endpoints under the margin     8,789        8,275        2,358        2,124
hold buffers                   14,777       11,718       3,870        3,779
hold after repair, SS (ps)                  -9.0         stopped      25.0
hold after repair, FF (ps)                  -27.0        stopped      9.1
hold after repair, worst (ps)  -67.9        -27.0        stopped      9.1
setup after repair, SS (ps)                 -44.3        stopped      -0.5
============================== ============ ============ ============ ==========

The last run took 17 minutes from synthesis of the constraints through the
tree, on 10 threads.
