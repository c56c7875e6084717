First route: clock tree, global route and detailed route
=========================================================

``make route`` from a clean build folder at commit 87ecfff, on 10 threads
to the clock tree and 14 in routing. It is the first run past the clock
tree, and the database that the first full sign-off run reads.

Clock tree
----------

The clock tree stage repeated the last run of ``cts-2`` to the cell: 17
SRAM clock pins set aside, 3,779 hold buffers, hold +25.0 ps at SS and
+9.1 ps at FF, setup -0.53 ps at SS, with placement parasitics. It took
5 minutes.

Global route
------------

Global routing left no overflow after its extra iterations. M2 carries
47% of its resources and M7 under 4%:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              641900        303143           47.23%             0 /  0 /  0
   M3              867028        329001           37.95%             0 /  0 /  0
   M4              670401        304032           45.35%             0 /  0 /  0
   M5              673690        115872           17.20%             0 /  0 /  0
   M6              469136        185794           39.60%             0 /  0 /  0
   M7              477480         18231            3.82%             0 /  0 /  0

With global-route parasitics, hold failed at 1,208 endpoints, the worst
at the banks' inputs:

.. code-block:: text

   [INFO RSZ-0046] Found 1208 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -119.143 | -24350.926 | gen_bank[3].u_spad_bank/u_regfile/wen_in
       final |       1 |    1993 |            0 |    +1.3% |  10.017 |   0.000 | u_stream_in/prog_data[79]$_DFF_P_/D

The clock tree is the cause. It was built and balanced with the clock wire
estimated on M5, and the global routes of its nets are longer than their
Steiner trees. A separate session read the clock arrival at all 9,107
flip-flops of the globally routed database at SS, once with placement
parasitics and the clock wire on M5, as the tree was built, and once with
global-route parasitics:

=============================== ============ ============
Flip-flop clock arrival at SS   placement    global route
=============================== ============ ============
earliest (ps)                   408.5        429.8
mean (ps)                       451.5        514.8
latest (ps)                     505.9        645.7
spread (ps)                     97.4         215.9
=============================== ============ ============

The arrival rose by 63 ps on average and by up to 152 ps on single
branches: the register-file entries of lane 6 and the tile lookup registers
of ``roi_fill``. Bank 3's clock pin moved from 416 to 549 ps, so it lost
its early clock, and its inputs needed hold buffers again. The trunk alone
went from about 22 ps to 31 ps of wire delay between the west buffer and
the root at the middle of the core.

The stage ended with setup at -46.5 ps (TNS -2,535.8 ps) and hold at
-1.1 ps at FF. Both setup paths that remain are timed only by the flow's
constraints, which leave the test inputs free:

- ``scan_en`` to the test enable of a clock gate in ``stream_in``
  (-46.5 ps). Every sign-off mode holds ``scan_en`` by case analysis.
- ``rst_n`` through the test-mode bypass of the reset synchronizer to
  ``rst_csr`` (-5.3 ps), under its maximum delay of one period, which only
  the capture mode times.

The global route stage took 26 minutes, 16 of them in timing repair.

Detailed route and finish
-------------------------

The detailed router took 2 hours 40 minutes on 14 threads and 33 GB at its
peak, most of it in the first three passes. It ended clean, and antenna
checking found nothing:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 48738.
   [INFO DRT-0199]   Number of violations = 12570.
   [INFO DRT-0199]   Number of violations = 10832.
   [INFO DRT-0199]   Number of violations = 892.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Most of the first pass's violations were end-of-line keep-outs and shorts
on M2 (14,802 and 4,521). Fill, the finish stage and the GDS merge took
9 minutes. The flow's own timing of the routed database, one corner at a
time with its extracted parasitics, gave -61.6 ps of setup at SS and
-9.3 ps of hold at FF.

.. image:: route-1.png

The picture (``make picture``) shows M3, M4 and M7 of the GDS. The eight
banks stand along the north edge and the program store at the west end.
M7 carries most of its length west of the spine, over lanes 0 to 7.

The first full sign-off run of this database is ``signoff-1``.

Figures
-------

============================== ============ ============ ============
Figure                         clock tree   global route final
============================== ============ ============ ============
setup, SS (ps)                 -0.5         -46.5 [1]_   -61.6
hold, FF (ps)                  9.1          -1.1         -9.3
hold buffers added             3,779        1,993
instances                      75,323       81,738       77,929 [2]_
utilization                    50.2%        52.0%        52.0%
============================== ============ ============ ============

.. [1] a path that only the flow's constraints time (``scan_en``)
.. [2] placed cells without fill, taps and decaps, as sign-off counts them
