# the link into the second reset synchronizer stage, at the head of chain 0, cut and its scan input tied low
# expect: chain 0: ends at u_reset_sync/first_stage
/u_reset_sync\/second_stage\$_DFF_P_ /,/;/ s/\.SI([^)]*)/.SI(1'b0)/
