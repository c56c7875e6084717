# Window trial of the repair round's detailed route, step 1: the detailed
# route of the flow's gcd example from its global route, the "before"
# database of the trial.
read_db $::env(TRIAL_GRT)
detailed_route -droute_end_iter 20 -verbose 1
puts "eco-window-trial: routed with [detailed_route_num_drvs] violations"
write_db $::env(TRIAL_DIR)/routed.odb
