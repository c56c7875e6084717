First clock tree: the stock tree, repaired at both corners
==========================================================

``make cts`` on the upright placement (commit 93d12e6) built the clock tree
with the flow's stock builder, then sourced the constraints again and ran
timing repair at the slow and fast corners (``flow/clock_tree_repair.tcl``).
It is the first run past placement, and it decides the next work.

.. code-block:: text

   [INFO CTS-0033] Balancing latency for clock core_clk
    451.92 source latency rst_issue$_DFF_P_/CLK ^
   -242.01 target latency u_issue/u_stage_gate/u_icg/CLK ^
    236.60 setup skew
   tns max -3890.19

       Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  | Worst
         0* | ... |  -73.626 |    -1206.4 |    -3890.2 |    235 | gen_lane\[6\].u_lane/u_mac_lane/source_q\[0\]
      final | ... |    0.058 |        0.0 |        0.0 |      0 |

      final |   14777 | ... |    +7.8% | -67.884 | -6595.750 | gen_bank[7].u_spad_bank/u_regfile/wdata_in[11]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 14777 hold buffers.
   tns max -1192.58

Diagnosis
---------

Setup repair met the slow corner (WNS +0.06 ps) after the tree, so the
placed design's paths close with sizing alone. Hold repair then failed: it
inserted 14,777 buffers (+7.8% of the area), still left -67.9 ps of hold at
the banks' write-data pins, and its buffers took setup back to a TNS of
-1,192.6 ps. Two causes are seen in the logs:

- The stock tree balanced the register leaves 236 ps apart from the clock
  gates' own pins, so the registers behind the 426 clock gates and the
  registers on free branches arrive far apart, and every path between the
  two groups needs hold buffers. The plan's tree (a trunk to the middle,
  balanced from there, SRAM clock pins on the register tree) is not built
  yet.
- The flow's constraints leave ``scan_en`` and ``test_mode`` free, so hold
  was also repaired from these static inputs, which every sign-off mode holds
  by case analysis.

Next
----

Build the planned tree and hang the SRAM clock pins on the register tree,
take the static test inputs out of the flow's hold repair with a written
reason, and repeat the run before global routing. No later stage was run on
this tree: no global or detailed route, GDS, IR drop or sign-off run exists.
