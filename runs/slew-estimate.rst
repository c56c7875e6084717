Estimated against extracted slew on eco-3's routed database
===========================================================

``make slew-estimate SLEW_ESTIMATE_SCALES="1:1 1.2:1.5 1.3:1 1:1.2 1:1.8"
SLEW_ESTIMATE_THREADS=1`` in the build checkout at commit 940be83, on the
routed database of ``eco-3`` (``5_route.odb``, release 1.0) and its
extracted parasitics (``5_route.spef``). For each setting of the signal
layers M2 to M7 (the platform's resistance and capacitance times the two
factors), ``scripts/slew_estimate.tcl`` estimates every net from the
database's global routes and reads the extracted parasitics in the same
session, and ``scripts/slew_estimate.py`` compares the worst load slew at
SS of each net.

Why
---

The routed repair round (``flow/eco.tcl``) times the nets that it changes
on the global route's estimate and every other net on its extracted
parasitics. ``eco-3`` repaired all 86 slew pins on its estimate and left
12 pins on three nets over 320 ps once routed and extracted. Two of those
nets had been moved by the legalizer (``eco-4``), but the estimate itself
was also low, on these nets and on the others.

Result
------

Ratio of extracted to estimated worst load slew. "Routed" is the 1,084
nets at 200 ps or more extracted; "near the limit" is the nets estimated
between 200 and 320 ps.

=================== ====== ===== ===== ===== ===== ===== =====
Signal layers       routed                    near the limit
------------------- ------------------------ -----------------
R x, C x            median p90   p99   max   nets  p99   max
=================== ====== ===== ===== ===== ===== ===== =====
platform (1, 1)     1.147  1.315 1.475 1.658 679   1.338 1.477
R 1.3               1.065  1.221 1.344 1.453 959   1.252 1.326
C 1.2               0.998  1.141 1.289 1.460 1,249 1.209 1.305
R 1.2, C 1.5        0.812  0.928 1.031 1.146 2,269 0.994 1.146
C 1.8               0.734  0.870 1.024 1.188 2,788 0.955 1.188
=================== ====== ===== ===== ===== ===== ===== =====

The three nets over the limit, estimated with the platform's layers and
with R 1.2, C 1.5, against their extracted slew:

======================== ================ ================ =========
Net                      platform (ps)    R 1.2, C 1.5     extracted
======================== ================ ================ =========
``net18986`` (wire18987) 305.5            484.4            393.1
``net18985`` (wire18986) 225.5            342.7            333.0
``bank_write_data[99]``  252.6            388.2            322.6
======================== ================ ================ =========

The platform's estimate is 15% low in the median and up to 66% low. The
worst ratios are on nets of 150 to 200 ps with 20 to 30 loads across two
or three lane columns, such as ``net9906`` (``place9907``, BUFx5, 21
loads): its routed wire has 223 vias and runs 47 um on M4 and 45 um on
M5. Capacitance alone at 1.2 brings the median to 1.0 but leaves the
spread. With resistance at 1.2 and capacitance at 1.5, no net came out
more than 15% over its estimate, and the three nets over the limit are
all over it on the estimate.

Use
---

The repair round now estimates with the signal layers at R 1.2, C 1.5,
and repairs slew to 10% under the limit (commit 940be83). The scaling
touches only the nets that the round changes; the others keep their
extracted parasitics, and the 10% margin on them takes in the 34 nets
between 288 and 320 ps extracted here, besides the three over 320 ps. The factors were read from this
one database, whose routes they describe; they are not checked on
another.
