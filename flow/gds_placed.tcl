read_db $::env(PLACED_ODB)

# Rows are filled as the finish stage fills them, so that the preview's layer densities are the routed design's
filler_placement $::env(FILL_CELLS)
check_placement

write_def $::env(PLACED_DEF)
