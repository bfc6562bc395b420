# Extraction reorders every wire into one path per branch and loses the router's segment
# ends, so it runs in a session of its own that writes no database. Extracted in the repair
# session, whose database keeps the routed wires of every unchanged net, lane-final-r5's
# first round read 2.4 million markers in its route.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
read_db $::env(JTB_ECO_INPUT)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(JTB_ECO_SPEF)
