# Flow settings by stage, shared by both levels

# Threads
set threads 8

# Placement
set tile_utilization 0.62
set tile_aspect 0.5
set place_density 0.68

# Routing layers
set tile_min_layer M2
set tile_max_layer M6
set top_max_layer M7
