Trial route of the turned program store
=======================================

The floorplan turns the program store (``fakeram_256x128``) R90 at the north
edge of the spine, so that its pins face south. Before anything was built on
that floorplan, ``make dr1`` (``flow/dr1_trial.tcl``) placed the macro with the
project's own macro placement and power grid on the planned outline (core
297 x 74.52 um), put a row of 266 flip-flops that drive and capture its pins
below it, and routed the result with OpenROAD's global and detailed router.

Result
------

The detailed router finds no access point for any pin of the turned macro,
and stops before routing:

.. code-block:: text

   macro u_prog_store   R90   107.592   58.880   191.592   75.600
   [WARNING DRT-0418] Term u_prog_store/rd_out[0] has no pins on routing grid
   (267 such warnings, one for each signal pin)
   [ERROR DRT-0073] No access point for u_prog_store/rd_out[0] (fakeram_256x128).

The origin puts every pin centre on an M5 track, as planned. With the core
top on a multiple of 2.16 um (needed for the banks), the store's bottom edge
and so its pins lie 0.016 um off the M4 tracks, which gives the DRT-0418
warnings. The turned placement was then tried in throwaway variants, each
with the pin access step alone, and every one failed with DRT-0073 on the
first pin:

================================================ =========
Variant                                           Result
================================================ =========
R90, pins on M5 tracks (as planned)               DRT-0073
R90, moved 0.032 um down, pins on M4 and M5        DRT-0073
tracks, with and without the power grid
R90, M4 obstruction cut back 0.1 um from the      DRT-0073
pin edge (run-time copy of the LEF)
R90, every obstruction removed (run-time copy)    DRT-0073
R270 and MXR90                                    DRT-0073
R0, same placed design and grid                   267 pins
                                                  accessed
================================================ =========

The control run, ``DR1_STORE=upright``, places the same macro MY at the
west end of a 349.92 x 87.48 um core, the last-resort floorplan. The same
script routes it completely:

.. code-block:: text

   #macroValidPlanarAp    = 267
   #macroNoAp             = 0
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1712 um.
   dr1: program store MY at 1080 4560, pins reached 267, missed 0

Diagnosis
---------

The pins are 0.024 um squares on M4, which is a horizontal layer. Upright,
each pin sits on a vertical macro edge and is reached by a plain M4 wire in
its preferred direction. Turned, the pins sit on a horizontal edge, where an
M4 wire can only arrive in the wrong direction, and a via from M5 needs the
M4 enclosure of ``VIA45`` (0.046 x 0.024 um, long in x), which is wider than
the pin along the edge. The router accepts neither, even with the macro's
obstructions removed, so the failure lies in how it reaches a turned M4 pin
and not in the grid or the obstructions. No change of origin or power grid
can cure it.

Outcome
-------

With the kit's abstract and this router the turned program store can't be
routed. The turned floorplan is kept only for placement and timing until
the outline is decided. Upright at the west end routes, but needs a core at
least 86 um tall, which keeps either the 4:1 outline (at about 34%
utilization) or 46% utilization (at about 3:1), not both, so one of the two
targets is missed.

The trial ran with the power grid as it was before the store's M6 straps
were joined to M7 (see the record of the first placement), a change that
adds nothing near the pins. Since the store stands upright in the floorplan
(see the record of the upright floorplan), ``flow/dr1_trial.tcl`` places the
turned store by itself, and the grid that it sources no longer has straps
for a turned store, so a new turned trial runs without the store's supply.

Not checked: the kit's DRC deck was not run on the control's layout.
