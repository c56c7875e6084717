# Floorplan: 46% starting utilization. The core width is set in 1.08 um
# steps of about 0.15 points, and one point leaves room for netlist changes
# after the outline is fixed at RTL freeze.
dict set limits utilization_start {45.0 47.0}

# Floorplan: an outline of about 4:1. The height comes in 2.16 um steps, and
# at constant area one step moves the aspect by about 5%, so 5% either way
# is taken for "about".
dict set limits aspect_ratio {3.8 4.2}

# Cell flavours: SLVT on at most 25% of the cells
dict set limits slvt_share 25.0

# Units: about 50,000 placed cells. The figure is an estimate, and 10%
# either way is a little more than the four register-file entries (about
# 970 cells each) between the planned 16 and the smallest accepted 12.
dict set limits placed_cells {45000 55000}

# Clock tree: budgets at SS and FF with routed parasitics, in ps
dict set limits clock_skew 100
dict set limits sram_clock_skew 60
dict set limits insertion_delay 550
