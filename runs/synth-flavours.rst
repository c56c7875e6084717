Synthesis at full size and the SLVT share
=========================================

The first synthesis of ``vdsp`` (``VREG_COUNT`` 16) followed the flow's
notes for this kit at size: hierarchy kept (``SYNTH_HIERARCHICAL=1``,
``SYNTH_MINIMUM_KEEP_SIZE=0``), ``-noabc``, no adder map, ABC's delay script
at 1,111 ps, and LVT, RVT and SLVT all available.

.. code-block:: text

   Chip area for top module '\vdsp': 14129.909540
   89975 1.41E+04 cells
   {'L': 14685, 'R': 39957, 'SL': 35324}

ABC made 39% of the cells SLVT, against the 25% that the specification
allows, and the netlist had 90,000 cells. The flow now leaves SLVT out of
synthesis (``SYNTH_DONT_USE`` in the Makefile) and lets only timing repair
swap critical cells to it.

========================= ============== ===============
Figure                    LVT, RVT, SLVT LVT and RVT
========================= ============== ===============
cells                     89,975         70,563
flip-flops                9,269          9,139
clock gates               426            426
buffers                   8,667          5,597
cell area (um2)           10,479         9,057
with the macros (um2)     14,130         12,639
SLVT share                39%            0%
========================= ============== ===============

Own cells of each module in the second netlist (the RTL moved slightly
between the two runs, so they are not a strict comparison):

=================== ========= ======= ==========
Module              Instances Cells   Area (um2)
=================== ========= ======= ==========
``vrf``             16        14,560  2,092
``mac_lane``        16        13,770  1,795
``lsu``             1         12,683  1,270
``alu_lane``        16        9,696   1,015
``roi_fill``        1         5,495   798
``gather_arbiter``  1         2,714   322
``load_rotate``     1         2,087   275
``spad_bank``       8         2,008   2,521 (macros in)
``stream_out``      1         1,836   285
``lane``            16        1,688   266
``issue``           1         1,296   189
``stream_in``       1         1,084   179
``seq``             1         871     109
``clock_gate``      426       426     112
``csr``             1         310     38
other               3         39      1,385 (program store in)
=================== ========= ======= ==========

At 70,600 cells the netlist is 1.7 times the plan's 42,000 logic cells
before scan, clock tree and hold repair, and the load-store unit with its
rotate and arbiter is 17,500 cells against 9,000 planned.

A second synthesis of the same RTL at ``VREG_COUNT`` 12 (LVT and RVT) gave
66,699 cells and 12,092 um2 with the macros, with ``vrf`` at 10,752 cells.
One register-file entry therefore costs about 970 cells and 137 um2, close
to the plan's 900, so no value in the allowed range of 12 to 24 brings the
placed design near 50,000 cells.

Not checked: timing of the first netlist, which was not placed.
