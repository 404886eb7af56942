set_thread_count $::env(FLOW_THREADS)
read_db $::env(STAGE_INPUT)

# ABSTRACT
# Every layer that the block uses is blocked over the whole die, so that the chip routes to the
# pins and never across the block.
write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/$::env(DESIGN).lef
