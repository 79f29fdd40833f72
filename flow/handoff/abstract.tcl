# Block abstract

set_thread_count 4
read_db $::env(DB_FILE)

# Cover every layer that carries metal over the whole die, so that nothing of the top is routed across
# the block. The pins are cut out of the cover afterwards.
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
