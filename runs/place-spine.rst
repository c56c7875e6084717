Placement with a narrower or fenced spine
=========================================

The placement of commit 31877b2 (the base) leaves the south half of the
spine almost empty while the west lane columns are the densest part of the
core. Two changes were placed from its synthesized netlist, through
floorplan and placement at 4 threads, and neither was adopted:

- ``place-spine-narrow``: the spine 43.2 um wide instead of 64.8 um, given
  as ``SPINE_WIDTH=43.2`` on the make command line, because the flow
  configuration is an input of synthesis. Every lane column is 1.35 um
  wider and the banks move apart with the spine edges.
- ``place-spine-fence``: a placement region over the spine south of the
  bank row, holding ``issue``, the load rotate and ``stream_out``.

Cause
-----

No region holds the central units, so each one settles where its
one-sided connections pull it. A net that reaches all sixteen lanes is as
long wherever its driver sits between the end columns, so the lane
broadcasts give no pull toward the middle. ``issue`` follows its 90-bit
bundle bus to the program store and ends in the channels between the
store and lane 7. The sequencer stays at the store, ``stream_in`` and
``csr`` sit between the store and the spine in the bank row, and the
load-store unit sits in the north half next to the banks. Only
``stream_out``, held by the noc pins, and the load rotate, held by the
lanes, are left in the south half.

Where the central units lie in the base placement (standard-cell area,
centre of that area, and the share inside the spine):

============== ========= ========== ========== ===========
Unit           Area um2  x (um)     y (um)     in spine
============== ========= ========== ========== ===========
load-store     1,858.9   170.2      54.9       71% (51% north)
stream_in      1,126.4   90.4       72.1       26%
stream_out     326.2     151.8      12.4       55%
issue          220.9     61.5       29.3       2%
sequencer      102.5     27.3       52.7       0%
csr            37.5      91.7       68.0       0%
============== ========= ========== ========== ===========

The failing paths do not run through the empty area. At placement the
worst are the ALU of a lane pair into the register-file bypass (52
endpoints, 46 of them in lane 2) and the conflict stall from the load-store
address through the gather arbiter and ``issue`` to the stall copies of
lanes 12 to 15:

.. code-block:: text

   wns max -70.27
   tns max -1270.00
        52     -70.3  gen_lane[*].u_lane -> gen_lane[*].u_lane
         4     -25.5  u_lsu -> gen_lane[*].u_lane

The worst path from the load rotate to a lane has 421.5 ps of slack and
the worst noc output 284.0 ps, so moving either buys nothing.

Results
-------

Utilization is the standard-cell area, taps included, in each box over
the box's area. The spine halves meet at the core's mid-height, and the
lane boxes are the lane regions. Bus lengths are half-perimeters from the
driving cell to the final loads, traced through buffers and inverters.
Timing is setup at SS in the functional mode with placement parasitics.

===================================== ============= ====================== =====================
Figure                                31877b2       ``place-spine-narrow`` ``place-spine-fence``
===================================== ============= ====================== =====================
spine width (um)                      64.8          43.2                   64.8
lane column width, west and east (um) 11.88, 14.31  13.23, 15.66           11.88, 14.31
utilization, spine north half         46.6%         52.7%                  52.5%
utilization, spine south half         21.9%         29.8%                  21.7%
utilization, lanes 0 to 7             56.2 to 58.2% 50.8 to 52.3%          56.2 to 58.2%
utilization, lanes 8 to 15            46.9 to 48.4% 42.9 to 44.3%          46.9 to 48.4%
HPWL after detailed placement (um)    531,584       534,708                549,740
rotate to the lanes (um)              10,447        9,757                  11,276
nets between partner lanes (um)       4,382         4,750                  4,678
issue to its farthest lane, mean (um) 251           246                    185
setup WNS (ps)                        -70.3         -65.0                  -100.8
setup TNS (ps)                        -1,270.0      -2,600.2               -1,238.3
setup endpoints under zero            56            136                    34
placed cells without taps             69,451        69,500                 69,569
===================================== ============= ====================== =====================

.. image:: place-spine-base.png

.. image:: place-spine-narrow.png

.. image:: place-spine-fence.png

The narrower spine shortens the rotate fan-out by 7% and lengthens the
nets between partner lanes by 8%, because the wider columns spread each
lane. It holds the same units as before, and its south half is still at
30%. The conflict stall became the worst group, with 14 lane endpoints at
up to -59.9 ps and 33 in ``stream_in`` through ``stall_hold_writes`` at up
to -65.0 ps, and TNS doubled.

The fence brings ``issue`` to the middle and shortens its reach to the
farthest lane from 251 to 185 um, but the fenced cells line the region's
edges toward their other connections and the south half stays at 22%. The
conflict stall now also crosses from the gather arbiter in the north half
down to ``issue``, which costs a buffer, and reaches the stall copy of
lane 15 at -100.8 ps. The first attempt stopped in detailed placement on
the output buffers of the noc pins, which repair puts inside the region
about 30 um from the nearest free row:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 14 instances:
   [ERROR DPL-0036] Detailed placement failed.

It passed once every cell that repair leaves inside the region joins the
region's group.

The lane regions are the same in the base and in ``place-spine-fence``, yet
the lane-pair group moved from 52 endpoints at -70.3 ps to 14 at -34.9 ps.
The base was placed on 10 threads and the two trials on 4, so placements
that differ only in the thread count or in an unrelated region differ by
about 35 ps, and neither change gains more than that on any group. The
spine stays 64.8 um wide and without a region. Not checked on these
placements: the floorplan check, the early sign-off run, global routing
and hold beyond the placement figure.
