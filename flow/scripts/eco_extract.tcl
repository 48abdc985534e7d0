# ECO extraction of a routed database

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_EXTRACT_INPUT)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_OUTPUT)
