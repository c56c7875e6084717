# Extraction of a written database, in a session of its own
# extract_parasitics rewrites every wire of the database that it runs on
# (route-3: the 258 wire entries of net _00_ became 50), and a database
# written after it breaks the router's rules and the GDS (signoff-2), so
# the repair round extracts here and reads only the SPEF.
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
