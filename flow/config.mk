PCU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PCU_BUILD ?= $(PCU_ROOT)/build/flow

# DESIGN
export DESIGN_NAME = cascavel_pcu
export DESIGN_NICKNAME = cascavel_pcu
export PLATFORM = asap7
export PCU_RTL ?= $(sort $(wildcard $(PCU_ROOT)/rtl/*.sv))
export VERILOG_FILES = $(PCU_RTL)
export SYNTH_HDL_FRONTEND = slang
# The flow reads a repair variant of the functional constraints that leaves scan_en free.
export PCU_FUNC_SDC = $(PCU_ROOT)/constraints/func.sdc
export SDC_FILE = $(PCU_ROOT)/constraints/func_repair.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# CORNERS
# The kit's default corner is the fast one, so synthesis is pointed at SS.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# The stock adder map and ABC's own pass in synth gave slow arithmetic at this size.
# Registers stay out of the memories' read ports (-nordff). A read address register merged
# into its port came back as an unnamed copy beside the named one (36 flops), which the
# sign-off comparison with the RTL can pair only by structure.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nordff
export ABC_AREA = 0

# FLOORPLAN
export PCU_FLOORPLAN = $(PCU_BUILD)/floorplan/$(FLOW_VARIANT)
include $(wildcard $(PCU_FLOORPLAN)/outline.mk)
# The generated floorplan places the SRAMs and pins itself, so neither placer runs on them.
export FOOTPRINT_TCL = $(PCU_FLOORPLAN)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PCU_ROOT)/flow/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
# The floorplan's own repair_timing took 6.5 minutes here and left the worst slack where it was,
# so the synthesis buffers are only removed and repair waits for placement.
export REMOVE_ABC_BUFFERS = 1

# POWER
export PDN_TCL = $(PCU_ROOT)/flow/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PCU_ROOT)/flow/supplies.tcl
export POST_RESIZE_TCL = $(PCU_ROOT)/flow/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(PCU_ROOT)/flow/supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PCU_ROOT)/flow/supplies.tcl
export TNS_END_PERCENT = 100
# Cells padded by two sites each side in global placement and one in detailed placement (also
# in flow/grt_post.tcl): the first round of detailed routing took 54.8 minutes, not 150.6 (run 35)
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# CLOCK TREE
export PRE_CTS_TCL = $(PCU_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PCU_ROOT)/flow/cts_post.tcl
export PCU_SDC = $(PCU_ROOT)/constraints/func_repair.sdc
export PCU_GATE_SINKS = 32
# Register groups trimmed after the tree (flow/port_tree.tcl): each group within the register
# window of the mean of all core_clk registers, and its port registers within the port window
# of theirs (ps), buffers of at least the step (ps), at most so many rounds. A late group moves
# only to a net with at most PCU_TRIM_TAP_SINKS clock pins below it and within
# PCU_CLOCK_REACH of its driver.
export PCU_PORT_TREE ?= 1
export PCU_REGISTER_WINDOW = 25
export PCU_PORT_WINDOW = 20
export PCU_PORT_STEP = 15
export PCU_PORT_ROUNDS = 16
export PCU_TRIM_TAP_SINKS = 256
# Repair waits for the constraints that count from the built tree (flow/cts_post.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# Registers on a trunk net further than this from its driver move to the nearest leaf (um).
export PCU_CLOCK_REACH = 40
# Extra arguments of the repair after the tree; "none" skips it. On the frozen RTL the setup
# pass reached -81 ps in 350 moves and then circled between -72 and -80 ps for 950 more, so it
# is cut off at 400 and hold repair follows.
export PCU_CTS_REPAIR ?= -max_iterations 400
# Relink the scan chains by clock leaf after the tree (flow/scan_reorder.tcl).
export PCU_SCAN_REORDER ?= 1
# Flat sign-off reads hold a few ps worse than the flow.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Clock nets on M4 to M7, trunks at double spacing, and more room on M2
# (flow/grt_pre.tcl).
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(PCU_ROOT)/flow/grt_pre.tcl
# Run 27 ended global routing with 4 overflow on M4 at 0.25, at the west column's pin edge, where
# the SRAM read data leaves on M4 beside the channel's third write-queue words.
export PCU_LAYER_ADJUSTMENTS = M2 0.35 M3 0.25 M4 0.20 M5 0.25 M6 0.25 M7 0.25
# The router gives the worst tenth of the nets by slack first choice of resources and keeps them
# off the high-resistance layers. Without it a critical two-pin net of 82 um was routed round
# the west SRAM column for 370 um on M2 and M3 (run 10, 385 ps of wire delay).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
  -critical_nets_percentage 10
export ENABLE_RESISTANCE_AWARE = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
# Repair with global-route parasitics (flow/grt_post.tcl). Setup margin from run 10's
# correlation of global routes against extraction (11 ps better in the median, up to 100 ps
# worse at the tail). Run 10's hold was 29 ps worse at sign-off, but with clock nets of up to
# 1 ns slew. A 35 ps hold margin put 24,503 endpoints under repair in run 14, which added
# buffers for margin alone with the worst slack unmoved, so the margin is the tree's own and
# the rest waits for extracted wires.
export POST_GLOBAL_ROUTE_TCL = $(PCU_ROOT)/flow/grt_post.tcl
# Below 151 um the resizer adds delay (RSZ-0065); at 120 um it buffered 2,489 nets in run 12.
export PCU_GRT_MAX_WIRE = 200
export PCU_GRT_SETUP_MARGIN = 25
export PCU_GRT_HOLD_MARGIN = 10
# The hold pass did not stop at this count in run 14b (610 iterations and on, worst slack
# unmoved at -26.6 ps), so it bounds nothing yet.
export PCU_GRT_HOLD_ITERATIONS = 400
export PCU_GRT_SETUP_ITERATIONS = 600
# The flow's own repair after global routing is off, since flow/grt_post.tcl bounds its own.
export SKIP_INCREMENTAL_REPAIR = 1
# The router runs to convergence. Antenna repair after detailed routing would route again in
# full, so the diodes come from the repair after global routing only.
export SKIP_ANTENNA_REPAIR_POST_DRT ?= 1

# DETAILED ROUTING
# The router runs on the global router's GCells (an empty PCU_DRT_GCELL_STEP keeps them; a step
# in DBU replaces them, flow/drt_pre.tcl), and its rounds run one at a time from a hook
# (flow/drt_rounds.tcl) with workers of at most PCU_DRT_WORKER_SIZE GCells. The resident set
# climbs through each batch of 1,024 workers and falls when the batch ends. Its highest batch
# comes late in the first round whatever the worker size: with workers of 5, run 17's first
# round took 50.0 minutes, left 81,436 violations and peaked at 40.5 GiB; with workers of 4 it
# took 57.6 minutes, left 95,494 and peaked at 40.7 GiB. PCU_DRT_END_ROUND stops the schedule
# after that round (64 runs it all).
export PRE_DETAIL_ROUTE_TCL = $(PCU_ROOT)/flow/drt_pre.tcl
export POST_DETAIL_ROUTE_TCL = $(PCU_ROOT)/flow/drt_rounds.tcl
export DETAILED_ROUTE_ARGS = -single_step_dr -verbose 1
export PCU_DRT_GCELL_STEP ?=
export PCU_DRT_WORKER_SIZE ?= 5
export PCU_DRT_END_ROUND ?= 64
# Workers of the pass that finds the violation markers again when the schedule goes on in a new
# process (flow/drt_rounds.tcl)
export PCU_DRT_RECOVERY_SIZE ?= 3
# The router's memory follows its batch of workers, not its threads: on run 16's global routes
# the first tenth of the first round held 27.3 GB at 14 threads, as run 14b did at 8.
export PCU_DRT_THREADS ?= 14

# ECO
# Repair after routing with the routed wires' own parasitics, then routing of only the nets that
# the repair changed (flow/eco.tcl, then flow/eco_route.tcl). While those are routed on the
# schedule of DETAILED ROUTING, every other net is held as special wires. Margins in ps; the
# hold margin is HOLD_SLACK_MARGIN unless PCU_ECO_HOLD_MARGIN is given. On run 18's final database the flow's own extraction read the
# worst 200 setup endpoints at SS at most 4.9 ps better than sign-off (median 0.0), and the
# worst 200 hold endpoints at FF at most 2.6 ps better, so the setup margin is 5 ps. Clock pins
# over PCU_ECO_CLOCK_SLEW ps at SS get a larger leaf driver: the limit is 60 ps at TT, and the
# routed block's clock pins had 0.83 of their SS slew at TT.
# Before the repair, combinational cells on paths under PCU_ECO_VT_MARGIN ps at SS take their
# super-low-threshold twins (same layout, so no wire changes), and nets with a load pin over
# PCU_ECO_SLEW_TARGET ps at SS on the extracted wires are repaired one by one with at least
# PCU_ECO_SLEW_NET_MARGIN percent off the limit, more where the estimate reads under the
# extraction: in run 20 the design repair passed 19 load pins that read 0.321 to 0.343 ns on the
# extracted wires, and nets routed again near the edits came out with up to a third more
# resistance. Nets over PCU_ECO_FRAGILE_SLEW ps are held rather than routed again as neighbours. The timing repair swaps no pins: in run 20 a pin swap
# gained 16 ps on estimated wires and lost 14 of them once routed.
export PCU_ECO_DESIGN_ARGS ?=
export PCU_ECO_SETUP_MARGIN ?= 5
export PCU_ECO_VT_MARGIN ?= 10
export PCU_ECO_SLEW_TARGET ?= 280
export PCU_ECO_SLEW_NET_MARGIN ?= 30
export PCU_ECO_FRAGILE_SLEW ?= 200
export PCU_ECO_CLOCK_SLEW ?= 64
export PCU_ECO_SETUP_ARGS ?= -max_iterations 600 -skip_pin_swap
export PCU_ECO_HOLD_ARGS ?=

# FINAL
export PRE_FINAL_REPORT_TCL = $(PCU_ROOT)/flow/final_pre.tcl

# REPORTS
export SKIP_REPORT_METRICS = 1
