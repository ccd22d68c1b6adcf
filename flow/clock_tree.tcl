# ----------------------------------------------------------------------------
# clock_tree.tcl
# Clock tree of the tile and its setup repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_stage 4_place
set_routing_layers -signal $routing_signal_layers -clock $routing_clock_layers
set report_dir $build_dir/reports
file mkdir $report_dir

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------

# The tree's trunks run on the upper layers, whose resistance is a third of
# the platform's average clock wire.
set_wire_rc -clock -layer $cts_wire_layer
build_clock_tree $cts_root_buffer $cts_buffers $cts_max_skew
detailed_placement

# Port budgets count from the mean arrival at the registers once the tree
# stands, so the constraints are read again with the tree built.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Setup repair behind the tree
# ---------------------------------------------------------------------------

# Hold is left for the stage that sees the fast corner.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $place_max_utilization

# The tree's buffers took sites beside the scan enable's tree, whose limits
# are repaired again with the enable free.
repair_design_scan_free -max_utilization $place_max_utilization
detailed_placement
check_placement -verbose

# Buffers and resized cells join the supply nets.
connect_supply

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_latency -clock clk > $report_dir/cts_latency.txt
report_clock_skew -clock clk
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $report_dir/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $report_dir/cts_hold.txt

save_stage 5_cts
