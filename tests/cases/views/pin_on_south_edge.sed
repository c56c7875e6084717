# isp_tvalid moved from the north edge to the south edge at the same x
# view: vdsp.lef
# expect: ^FAIL lef/sides .*isp_tvalid on south, wanted north
/^  PIN isp_tvalid$/,/^  END isp_tvalid$/ s/RECT  \([0-9.]*\) [0-9.]* \([0-9.]*\) [0-9.]* ;/RECT  \1 0 \2 0.096 ;/
