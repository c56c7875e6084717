# Window trial, step 3: the router's rule check of a database, written as a
# report for the comparison.
read_db $::env(TRIAL_DB)
drt::check_drc -output_file $::env(TRIAL_REPORT)
