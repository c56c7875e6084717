Closure build: global route, detailed route and the first routed repair round
==============================================================================

A clean ``make signoff THREADS=14`` in a separate checkout of commit b2488ba,
on a build folder of its own. Its stages up to detailed routing have the
inputs of commit 31877b2 (the later commits change only the repair round,
the views and the records). The build went through global and detailed
routing and fill. The repair round on the routed database stopped twice:
once with a crash of the tool, fixed in commit b2488ba, and once when the
machine was stopped. So ``route-2`` has no final database, and its
sign-off was not run.

Global route
------------

The stage took 31 minutes 37 seconds on 14 threads, with no overflow:

============ ======= ======= ======= ======= ======= =======
Layer        M2      M3      M4      M5      M6      M7
============ ======= ======= ======= ======= ======= =======
usage        52.01%  44.47%  52.84%  24.86%  44.72%  7.40%
============ ======= ======= ======= ======= ======= =======

Wire length 920,629 um. The flow's repair on the global routes, from its
log:

- ``repair_design``: 238 slew violations, 346 buffers inserted in 214
  nets, 59 cells resized;
- setup: 704 endpoints under zero, worst -157.3 ps (TNS -25,746.8 ps), to
  +0.116 ps, with 48 buffers and 401 cells resized (316 of them threshold
  swaps);
- hold: 1,462 endpoints under zero, worst -164.0 ps, to -56.2 ps; the
  repair gave up (``RSZ-0064``) after 1,071 seconds.

The flow's report at the end of the stage gave -34.9 ps of setup slack, so
the legalization and incremental routes after the repair took back what it
had won.

A session of the project's own with one corner loaded and the stage's
global route parasitics (``5_1_grt_slow.spef``, ``5_1_grt_fast.spef``)
read:

- setup at SS: -24.8 ps on 38 endpoints, the gather arbiter's rows in the
  load-store unit, fed from the lanes' index bytes; the worst stall copy
  (lane 14) at -15.4 ps;
- hold at FF: -57.2 ps on the gather arbiter's scan links, row 28 to
  row 25.

The hold miss is a clock arrival. Row 25's clock arrives at 508 ps at FF
through ``clkbuf_leaf_30`` (116 ps with its long wire), then two balancing
buffers with long wires of their own, while the launching row 46 is clocked
at 321 ps. The latest flip-flops at SS are the base registers of ``csr``
(752 ps) and the gather arbiter's rows (680 ps), behind the same balancing
buffers.

``make targets`` on the global route parasitics:

============================ ========= ========= ==========
Figure                       SS        FF        budget
============================ ========= ========= ==========
clock insertion (ps)         709.1     477.6     550
clock skew (ps)              196.0     160.2     100
SRAM clock skew (ps)         54.2      40.8      60
placed cells                 78,446              about 50,000
utilization, placed          51.9%
============================ ========= ========= ==========

The flow's constraints against sign-off's
-----------------------------------------

The same session as above, once with each SDC (the flow's ``flow.sdc``,
and sign-off's ``func.sdc`` and ``capture.sdc``) on the same parasitics,
gave the same 38 setup endpoints under zero at SS with the same worst
path at -24.8 ps. The flow's constraints therefore time what sign-off
times. The 207 endpoints that the flow's report of ``route-1`` counted
against sign-off's 28 can no longer be traced, since that database is gone;
the difference left here is the one between the flow's session, which
holds both corners and estimates the changed nets, and a session with one
corner loaded from the written parasitics (+0.1 against -24.8 ps).

Detailed route
--------------

The detailed route step took 2 hours 24 minutes on 14 threads (the stage
2 hours 27 minutes), with a peak of 34.0 GB. Violations after each
iteration, against ``route-1``:

============ ======= ====== ====== ===== ==== ==== ==== ==== ====
Iteration    0       1      2      3     4    5    6    7    8
============ ======= ====== ====== ===== ==== ==== ==== ==== ====
route-1      48,738  12,570 10,832 892
route-2      39,201  8,149  6,983  321   48   27   13   13   0
============ ======= ====== ====== ===== ==== ==== ==== ==== ====

After the first iteration, M2 held 11,043 end-of-line keep-out violations
(14,802 in ``route-1``) and 2,008 shorts (4,521). The global route
adjustments that keep half of M2 and 40% of M3 free took the first
iteration's count down by a fifth and the run down by 13 minutes, not more.
The routed wire length is 767,794 um with 1,012,484 vias, and the
router's antenna check found no violation.

Repair round on the routed database
-----------------------------------

The round extracted the routed parasitics and read, before any change:

- setup at SS: -40.6 ps on 42 endpoints, the worst the enable of the
  stream input's command clock gate (``u_stream_in/u_command_clock_gate/u_icg/ENA``);
- hold at FF: -57.3 ps, the same scan link into the gather arbiter's
  row 25.

Its first attempt stopped with a segmentation fault when the first
threshold swap called back into the global router:

.. code-block:: text

   grt::GlobalRouter::addDirtyNet
   ... rsz::VTSwapSpeedMove ... swapMaster

The incremental global route now starts before any swap (commit b2488ba).
The second attempt was ended by the machine's stop, before its detailed
route.

What followed
-------------

Two findings went into the next build (commit 10c5c59): the setup
repair at global route works to a margin of 30 ps, because the routed
database read 40 ps worse than the flow's estimate after repair, and the
hold endpoints that repair leaves at global route get one buffer each
there (``flow/hold_leftovers.tcl``), as the routed round already did,
so that the routed round is left with threshold swaps and needs no second
detailed route. On the global route database of this build that loop added
14 buffers and took hold at FF from -57.2 to +5.3 ps with setup unchanged.
