# SUPPLY PINS
source [file dirname [info script]]/supplies.tcl

# REPAIR WITH GLOBAL ROUTES
# The incremental routes after each repair may leave some overflow where the first route had
# none (run 12: 3,498 buffers on 2,489 nets stopped it with GRT-0116), so they allow it and
# their congestion reports count it for the detailed router.
# The tree's repair saw placement wires. Long nets end up on the lower metals, so slew,
# capacitance and wire length are repaired first, then setup with a margin for what global
# routes still miss against extraction, then hold.
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
repair_design -max_wire_length $::env(PCU_GRT_MAX_WIRE) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(PCU_GRT_SETUP_MARGIN) -repair_tns 100 \
  -max_iterations $::env(PCU_GRT_SETUP_ITERATIONS) -verbose
repair_timing -hold -setup_margin 0 -hold_margin $::env(PCU_GRT_HOLD_MARGIN) \
  -max_iterations $::env(PCU_GRT_HOLD_ITERATIONS) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair_timing.rpt
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
