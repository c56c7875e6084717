Second full sign-off run
========================

``signoff run signoff/vdsp.toml --record -j 8`` on the final database of
``route-3``: stages to global route from commit f309423, detailed route,
and the routed repair round and final stage from commit 61fceb5 (``make
final THREADS=14 ECO_REROUTE=0``, whose repair round ends after its
threshold swaps). The run ran in the build's own checkout, where the
locked limits are not at hand, so its ``lock`` check had nothing to
compare; ``signoff run --only lock,design`` in the project checkout
covers that. It took 35 minutes, beside the hand-off views and a second
repair round. It wrote ``runs/signoff.csv`` in that checkout, and the file
was not taken into the project, because this database is open (below); the
committed file is still that of ``signoff-1``.

.. code-block:: text

   SIGNOFF FAIL vdsp (not signed off): 21 passed; failed: routing, drc, lvs,
   parasitics, slack, clocks, electrical; not applicable: lock, frozen, antenna,
   rebuilt, levels, record

Passed
------

Function (bench, coverage, mutants, gate-level simulation of the synthesized
and the final netlist), logic (size, equivalence, the final netlist against
the RTL, structure, crossings), placement, macros, grid, power, IR drop,
corners, the constraints (sdc, constrained, exceptions), goals and the
planted fault.

============================== ================== ==================
Figure                         ``signoff-1``      ``signoff-2``
============================== ================== ==================
placed cells                   77,929             78,512
utilization                    52.0%              52.3%
wire length (um)               738,722            767,755
setup at SS (ps)               -61.6              +1.0
hold at FF (ps)                -9.3               -30.0
power, workload (mW)           76.0               77.6
macro power (mW)               56.9               57.0
static IR drop                 13.0 mV (1.85%)    13.0 mV (1.85%)
clock skew, SS (ps)            263.7              202.3
clock latency, mean (ps)                          539.4
port skew (ps)                 45.9               66.6 (limit 55.6)
clock slew at TT (ps)          234.5              94.9
router rule violations         0                  39,868
DRC markers judged             0                  22,169
============================== ================== ==================

The power figures rest on the macros as the run's own report gives them
(``power/instances.tsv``): the eight ``fakeregfile_128x64`` at 4.98 to
5.01 mW each and the ``fakeram_256x128`` at 2.55 mW, 42.5 mW in all from
the power tables of their models, to which the locked limits add the
specification's stated powers of 1.5 and 2.5 mW (14.5 mW), so the 57.0 mW
of macro power counts the SRAMs twice. The cells draw 20.7 mW. The IR
drop figure rests on the same 77.6 mW.

Failed
------

Seven open nets. The routed repair round's two threshold swaps (the stall
register of ``issue`` and ``u_csr/mac_shift[0]``) took the wires off the
seven nets of those two cells, and the round without rerouting wrote the
database so. The same seven nets fail ``opens`` (lvs and routing) and
``parasitics`` at every corner:

.. code-block:: text

   fail opens: 7 of 78843 nets open: clock_balance_net12819, u_csr/_046_, net8250,
        net12249, u_issue/_0000_ and 2 more
   fail SS: 7 of 78835 loaded nets have no or partial parasitics (unrouted or open?):
        mac_shift\[0\], net12249, net8250, u_csr/_046_, u_issue/_0000_ and 2 more

The repair round now lists the nets that lose their wires and stops when it
may not reroute (commit 2bb61dd); run on the same routed database it named
the same seven nets and stopped.

Router rules and DRC. Sign-off's check of the router's
rules counts 39,868 violations (corner spacing on M2 to M7: 1,278, 7,482,
3,689, 678, 12 and 2; end-of-line keep-out on M2), where the detailed
router ended with none, and the deck counts 22,169 markers on the 62
windows that it drew, mostly ``V1.M2.EN.2`` (19,842) and corner spacing on
M2 and M3, together with 13 shapes of the database that the GDS lacks.
``signoff-1`` had none of these. The cause is the repair round's
extraction: ``extract_parasitics`` rewrites every wire of the database that
it runs on (the 258 wire entries of net ``_00_`` in the routed database
became 50, in a session that only extracted), and the round wrote its
database from that session. Every one of the 78,835 routed nets differs
between the routed database and the round's output. ``signoff-1`` read
the routed database directly, with no repair round. The round now
extracts in a session of its own on a written database and reads only the
SPEF (``flow/extract.tcl``, commit 1587df7).

Timing and electrical:

.. code-block:: text

   fail hold/func/FF: -0.029983 ns, u_lsu/u_gather_arbiter/remaining[6] to
        gen_lane[2].u_lane/stall_copy D; 7 of 19961 endpoints miss
   fail hold/func/TT: -0.007394 ns, the same path; 3 endpoints miss
   fail slew/func/SS: 86 pins over; worst place9834/A 0.4501 ns (at most 0.32)
   fail slew/func/TT: 94.874 ps (at most 60), gen_lane[9].u_lane/stall_copy/CLK; 4 of 9123 pins over
   fail port_skew/func/SS/core_clk: 0.066592 ns (at most 0.05555),
        u_stream_out/noc_tlast CLK at 0.606, mean 0.5394; 8 of 435 port registers over

The capture and shift modes fail the same hold, slew and port skew items.
The worst hold path ends at a stall copy whose data net (``net8250``) is one
of the open nets, so it is timed without its wire, and setup met at SS
(+1.0 ps) is not taken as met for the same reason: the output net of the
stall register, whose paths were the worst at SS before the swaps
(-32.6 ps), is one of the open nets (``u_issue/_0000_``). The repair round's own session, on the routed database
before the swaps, read 12 hold endpoints under zero at FF (-5.5 ps) and the
same 86 slew pins. The clock slew at TT is the leaf net that
``flow/clock_slew.tcl`` found (94.9 ps, the same figure). Three pending
rows (``setup/func/SS``, ``setup/capture/SS``, ``port_buffers``) had
nothing failing under them; the port buffers now stand, so that row is
removed, and the setup rows stay until setup is met on a closed database.

Not run
-------

The rest of ``make signoff`` (``signoff-full``, ``scan-shift``, ``targets``
and the four-state checks on this netlist) did not run on this database.
``make views`` wrote the seven views, and ``make check-views`` read them
back: 65 of 65 items passed. A repair round with rerouting started on a
copy of the routed database (rerouting 922 changed nets, and the seven
nets without wires) and was killed out of memory (30 GB) in the first pass
of its detailed route, after about 25 minutes on 8 threads beside the
sign-off run.
