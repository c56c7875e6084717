# scan_in[2] and scan_in[3] exchanged, so that each chain ends at the other's scan_out
# expect: scan_in\[2\] reaches scan_out\[3\]
s/(scan_in\[2\])/(scan_in[swap])/
s/(scan_in\[3\])/(scan_in[2])/
s/(scan_in\[swap\])/(scan_in[3])/
