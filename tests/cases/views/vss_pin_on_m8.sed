# the ground pin put on M8, below the power-only top layer
# view: vdsp.lef
# expect: ^FAIL lef/supply VSS on M8
/^  PIN VSS$/,/^  END VSS$/ s/LAYER M9 ;/LAYER M8 ;/
