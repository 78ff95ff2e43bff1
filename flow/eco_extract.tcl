# Shapinsay-FGX extraction ahead of the routed repair

source $::env(PROJECT_ROOT)/flow/load.tcl
set results $::env(RESULTS_DIR)

set ::clock_tree_built 1
load_stage $results/5_2_route.odb

# Extract in a session of its own, since extraction drops the router's patches
extract_corners $results/5_2_route
puts "wrote $results/5_2_route_slow.spef and $results/5_2_route_fast.spef"
