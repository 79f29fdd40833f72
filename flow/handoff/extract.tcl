# Parasitics of the routed block

set_thread_count 4
read_db $::env(DB_FILE)

# ASAP7 has one set of extraction rules, so every corner is extracted with the same rules and its SPEF
# differs from the others only by name.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
