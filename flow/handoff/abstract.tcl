# Abstract LEF of the final layout (HANDOFF_DB) for the top level
read_db $::env(HANDOFF_DB)

# Every layer that the block uses is blocked whole over the block, so the
# top routes over it only on layers that the block leaves free
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
