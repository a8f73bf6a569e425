# Routed database ECO settings
# Paths with less setup slack than the margin (ps) get faster cells, one
# flavour a round, where the cell's output keeps the hold guard (ps).
set eco_rounds 3
set eco_setup_margin 10
set eco_path_count 2000
# The cluster's final timing loads SS alone, so the guard is wide enough to
# keep the hold buffers that the repair at FF added.
set eco_hold_guard 40
