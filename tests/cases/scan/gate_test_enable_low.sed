# the test enable of the stage clock gate in lane 5 tied low, so that its registers shift only while the lane's own enable is high
# expect: chain [0-9]* scan_out expected
/gen_lane\[5\]\.u_lane\/u_stage_gate\/u_icg /,/;/ s/\.SE([^)]*)/.SE(1'b0)/
