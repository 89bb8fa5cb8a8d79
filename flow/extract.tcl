# Parasitics of a routed database, for the ECO stage. extract_parasitics drops
# the router's patch wires from the database in memory, so this session
# writes only the SPEF and never the database.
read_db $::env(EXTRACT_ODB)
set platform $::env(PLATFORM_DIR)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
