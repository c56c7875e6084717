# the second reset synchronizer stage loads 1, so the core reset is never asserted
# expect: control output unknown
/second_stage\$_DFF_P_ /,/;/ s/\.D([^)]*)/.D(1'b1)/
