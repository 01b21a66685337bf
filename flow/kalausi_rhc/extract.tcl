# PARASITICS
# One final database in, one SPEF out, with the platform's extraction rules. ASAP7 has
# one set of rules, so the same SPEF serves the slow and the fast corner.
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
file mkdir [file dirname $::env(EXTRACT_SPEF)]
write_spef $::env(EXTRACT_SPEF)
