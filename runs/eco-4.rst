Second routed repair round on eco-3
===================================

``make final THREADS=14`` in the build checkout at commit f2d2272, whose
stage ``make route`` had two rounds: ``flow/eco.tcl`` on the routed
database of the route stage (``5_4_eco.odb``), and ``flow/eco_second.tcl``
on that round's output (``5_route.odb``). The first round's database is
that of ``eco-3``: the files of ``eco-3`` (``5_route.*``) were renamed by
hand to the first round's new name (``5_4_eco.*``), since ``flow/eco.tcl``
and its inputs are unchanged and its content stamp still held. So only the
second round and the final stage ran. A CI run (niced) and a build of a
clean checkout up to global route (lowest priority) ran beside it.

Cause
-----

``eco-3`` left 12 pins over the slew limit at SS, on three nets
(``signoff-3``). Two of the nets are driven by buffers that its
``repair_design`` had added on nets that cross lane columns:

- ``wire18987`` (BUFx2) takes the net of ``place8898`` (at 77.1 x 50.5
  um) to five loads at 128.8 to 215.4 x 50.5 um in lanes 7 to 9; it stood
  at 91.4 x 18.1 um, 32 um south of that line;
- ``wire18986`` (BUFx6f) drives 21 loads at 94 to 126 x 29 to 46 um in
  lanes 5 to 7, and stood in the core's bottom row at 75.8 x 4.9 um.

Neither buffer existed in ``route-3``'s database. A buffer whose nets reach
more than one lane joins no lane group (``flow/lane_members.tcl``), and the
legalizer keeps a cell out of every region whose group it does not belong
to, so both went to the nearest free site outside the columns. Repair had
judged them at the places that it gave them, and nothing timed them again
after the legalizer had moved them. The third net, ``bank_write_data[99]``
(323 ps), is driven from the load-store unit in the spine.

The second round (``flow/eco_second.tcl``) runs ``flow/eco.tcl`` again with
its legalization step extended: each cell that the legalizer may move and
that belongs to no group joins the nearest lane group, when the group's
region holds the cell's centre or lies within two channel widths (2.16
um); a cell that straddles the region's edge is moved inside first. After
the legalizer the round names the cells moved farthest and stops if one
moved more than 20 um. It repairs slew to 10% under the limit and setup to
3 ps above zero (the first round repairs to the limits).

Trials before the run
---------------------

The round was run up to its detailed route on ``eco-3``'s database in a
scratch folder, and its legalization was repeated in sessions of its own
on the same database with the trial's 45 new cells:

=================================================== ======================
Legalization of the 45 new cells                    result
=================================================== ======================
no groups (as ``flow/eco.tcl``)                     largest move 23.1 um
group when the cell's centre lies inside a column   DPL-0017, naming a
                                                    locked flip-flop
the same, without the buffer that straddled the     largest move 22.9 um
west edge of lane 4's column
nearest group within 2.16 um, straddlers moved in   largest move 9.8 um
=================================================== ======================

The DPL-0017 stop came from the straddling buffer: it went away when that
buffer alone stayed out of the group, and the flip-flop that the message
named was locked and in its column.

Before the round
----------------

.. code-block:: text

   eco before slow: worst setup 0.5 ps, worst hold 10.0 ps
   eco before fast: worst setup 331.7 ps, worst hold 3.9 ps
   eco before: setup violations 0, hold violations 0, max slew violations 12
   eco clock_slew: 9550 clock pins, worst 50.7 ps at gen_lane[9].u_lane/stall_copy$_DFF_P_/CLK, 0 nets over 55.0 ps
   eco port skew before slow: 407 port registers, mean 594.2 ps, worst 47.1 ps
   eco port skew before fast: 407 port registers, mean 327.8 ps, worst 39.2 ps

Changes
-------

- ``repair_design`` with 10% slew margin found 37 nets and inserted 40
  buffers.
- Setup repair to 3 ps found one endpoint and swapped one cell's threshold
  flavour; the round's line for this step prints the first round's
  arguments (``-setup_margin 0``), and the line before it the margin used.
- Hold repair to 5 ps inserted 5 buffers.
- Estimate after repair: setup +3.1 ps at SS, hold +5.2 ps at FF, no pin
  over the slew limit.
- 78,653 unchanged cells were locked. 31 of the 46 movable cells joined a
  lane group, and the legalizer moved 40 of them, the farthest by 9.8 um
  (two hold buffers beside the program store; the farthest new slew buffer
  3.4 um).
- 1,040 nets changed and 946 of them had wires, which were destroyed. A
  load moved to a new buffer counts as changed, so all of its nets are
  rerouted.

Detailed route
--------------

The first attempt stopped with DRT-1231 on a scan-enable pin that the
round had not touched (``gen_lane[5].u_lane/u_vrf/gen_entry[7].value[5]``,
net ``net12211``), 55 minutes into its first pass, not 11 as in
``eco-3``. The round ripped that net up and started again. The second
attempt did not converge:

============ ======= ====== ====== ===== ===== =====
Pass         0       1      2      3     4     5
============ ======= ====== ====== ===== ===== =====
violations   18,361  9,591  9,008  6,766 6,585 6,567
minutes      50      56     33     30    12    7
============ ======= ====== ====== ===== ===== =====

``eco-3`` had 12,724, 3,741, 3,288, 156 and 38 after the same passes.
After pass 3 the violations (shorts, end-of-line keep-outs and metal
spacing from M1 to M6) fell by less than 3% a pass, so the run was
stopped in its sixth pass, 4 hours 35 minutes after the round started.
No database was written, and the final stage did not run.

The cause was not known when the run was stopped (it is given in the
last section). The round differs from ``eco-3`` in two ways,
and each can crowd the router: 31 new cells, most of them ``BUFx12f``
and ``BUFx16f``, were legalized inside the dense lane columns rather than
in the channels, and the 10% slew margin made repair buffer 37 nets with
large buffers. Both rounds routed every net of the die again from its
guides (track assignment of 1,010,490 guides), not only the ripped nets.
Which difference left the violations was not measured.

A trial after the run routed the round's repaired database
(``5_route_repaired.odb``, written before the detailed route) in a session
of its own with the guides of every untouched net removed, so that only
the 1,035 nets without wires had guides. Track assignment then took
26,017 wires instead of 730,347. The first pass still worked through
every window at the same pace (30% after 17 minutes, with 4,658 violations, against 3,822 at that
point of the round's first attempt), and its memory rose to 29 GB, so
the trial was stopped there. Removing guides does not make the route
local, and the trial does not separate the causes above.

The two-round stage was taken out of ``make route`` again, so that the
stage is the single round of ``eco-3``, and ``flow/eco_second.tcl`` is in
commit f2d2272 only. ``make eco`` takes ``ECO_SCRIPT`` to run such a
variant on a copy. In the build checkout the first round's files were
renamed back to ``5_route.*``. The 12 slew pins of ``signoff-3`` stay
open.

Cause of the non-convergence
----------------------------

Read afterwards from the logs of the two attempts. The first attempt had
reached 70% of its first pass when it stopped on DRT-1231, with 6,556
violations counted. The second attempt ran in the same session, and its
first progress line, at 10% of its first pass, already counted 6,556. It
ended its first pass with 18,361 and its sixth with 6,567; less the 6,556,
that is 11,805 after the first pass and 11 after the sixth, against
12,724 and 24 in ``eco-3``. ``eco-3``'s first attempt had stopped 11
minutes in, at 10% of its first pass with no violation counted, and its
second attempt started from none and converged. So the router kept the
stopped attempt's state in the session, its violations at least, and the
next ``detailed_route`` could not clear them. The two differences named
above are not needed to explain the result; neither was measured alone.

The round now runs each attempt of the detailed route in a session of its
own (``flow/eco_route.tcl``) from the written repaired database, and rips
up the nets of a DRT-1231 in the round's own session before it writes the
database again (commit 940be83). Its check that every net routed in the
input has wires again was seen to fail on a list with a net of no wires
(ORFS's ``gcd``, in a scratch folder). A detailed route of this die with
the change has not run yet.
