# Routed database ECO settings
# Paths with less setup slack than the margin (ps) get faster cells, one
# flavour a round, where the cell's output keeps the hold guard (ps).
set eco_rounds 3
set eco_setup_margin 10
set eco_path_count 2000
set eco_hold_guard 15
