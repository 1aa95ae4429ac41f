PCU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PCU_BUILD ?= $(PCU_ROOT)/build/flow
PCU_VARIANT ?= base
# The design and its ORFS configuration: the block's own, or ORFS's gcd example in the check of
# ECO routing (tests/eco_route)
PCU_DESIGN ?= cascavel_pcu
PCU_CONFIG ?= $(PCU_ROOT)/flow/config.mk
# Runs repeat exactly only at a fixed thread count.
PCU_THREADS ?= 8
PCU_RESULTS = $(PCU_BUILD)/results/asap7/$(PCU_DESIGN)/$(PCU_VARIANT)
PCU_REPORTS = $(PCU_BUILD)/reports/asap7/$(PCU_DESIGN)/$(PCU_VARIANT)
PCU_FLOORPLAN = $(PCU_BUILD)/floorplan/$(PCU_VARIANT)

# Bounding box of the L, fixed at RTL freeze from the synthesized area of the frozen RTL at 46%
# utilization (run 09). Empty derives it from the synthesized area again.
PCU_OUTLINE ?= 320.976 314.820
PCU_ROW_GAP ?=

# DFFHQx4 has no scan twin. The platform overwrites DONT_USE_CELLS, so it goes on the command line.
PCU_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PCU_CONFIG) \
	WORK_HOME=$(PCU_BUILD) PCU_BUILD=$(PCU_BUILD) FLOW_VARIANT=$(PCU_VARIANT) NUM_CORES=$(PCU_THREADS) DONT_USE_CELLS="$(PCU_DONT_USE)" \
	$(if $(PCU_RTL),PCU_RTL="$(PCU_RTL)") $(PCU_ORFS_ARGS)

PCU_SOURCES = $(or $(PCU_RTL),$(wildcard $(PCU_ROOT)/rtl/*.sv))

# STAGE SETTINGS
# Each stage depends on its own sections of config.mk, so an edit restarts the flow from the
# stage that it changes. A stamp is rewritten only when its text changes.
define settings
$(PCU_BUILD)/stamps/$(PCU_VARIANT)/$(1): $(PCU_CONFIG)
	@mkdir -p $$(@D)
	@awk '/^# [A-Z ]+$$$$/ {keep = ($$$$0 ~ /^# ($(2))$$$$/)} keep' $$< > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new
endef
$(eval $(call settings,synth,DESIGN|CORNERS|SYNTHESIS))
$(eval $(call settings,floorplan,FLOORPLAN|POWER))
$(eval $(call settings,place,PLACEMENT))
$(eval $(call settings,cts,CLOCK TREE))
$(eval $(call settings,route,ROUTING))
$(eval $(call settings,droute,DETAILED ROUTING))
$(eval $(call settings,eco,ECO))
$(eval $(call settings,eco_route,DETAILED ROUTING))
$(eval $(call settings,eco_check,DETAILED ROUTING|ECO))

# STAGE INPUTS
# A fresh checkout gives every file a new date, so the scripts and sources a stage reads are
# compared by content. The list of hashes is rewritten only when one of them changes.
define inputs
$(PCU_BUILD)/stamps/$(PCU_VARIANT)/$(1).inputs: FORCE
	@mkdir -p $$(@D)
	@cd $(PCU_ROOT) && sha256sum $(2) > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new
endef
$(eval $(call inputs,synth,$(patsubst $(PCU_ROOT)/%,%,$(PCU_SOURCES)) constraints/func.sdc constraints/func_repair.sdc))
$(eval $(call inputs,floorplan,flow/floorplan.py flow/pdn.tcl flow/scan_swap.tcl))
$(eval $(call inputs,place,flow/supplies.tcl))
$(eval $(call inputs,cts,flow/cts_pre.tcl flow/cts_post.tcl flow/clock_leaves.tcl flow/port_tree.tcl flow/port_registers.tcl flow/gate_split.tcl flow/scan_stitch.tcl flow/scan_reorder.tcl \
	flow/supplies.tcl constraints/func.sdc constraints/func_repair.sdc))
$(eval $(call inputs,route,flow/supplies.tcl flow/grt_pre.tcl flow/grt_post.tcl))
$(eval $(call inputs,droute,flow/drt_pre.tcl flow/drt_rounds.tcl flow/drt_resume.tcl))
$(eval $(call inputs,eco_extract,flow/eco_extract.tcl))
$(eval $(call inputs,eco,flow/eco.tcl flow/eco_hold.tcl))
$(eval $(call inputs,clock_guides,flow/clock_guides.tcl flow/eco_hold.tcl))
$(eval $(call inputs,eco_route,flow/eco_route.tcl flow/eco_cleanup.tcl flow/eco_hold.tcl flow/drt_pre.tcl flow/drt_rounds.tcl))
$(eval $(call inputs,eco_check,flow/eco_check.tcl flow/eco_cleanup.tcl flow/eco_hold.tcl flow/drt_pre.tcl flow/drt_rounds.tcl))

PCU_STAMPS = $(PCU_BUILD)/stamps/$(PCU_VARIANT)/$(1) $(PCU_BUILD)/stamps/$(PCU_VARIANT)/$(1).inputs

# A GCell step, worker size or last round for detailed routing given on the command line redoes
# that stage too
$(PCU_BUILD)/stamps/$(PCU_VARIANT)/droute.step: FORCE
	@mkdir -p $(@D)
	@echo "$(PCU_DRT_GCELL_STEP) $(PCU_DRT_WORKER_SIZE) $(PCU_DRT_END_ROUND)" > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

.PHONY: FORCE
FORCE:

.PHONY: flow-synth flow-floorplan flow-gpl flow-place flow-cts flow-grt flow-route flow-final flow-checks flow-ci flow-ci-place flow-ci-floorplan flow-reports \
	flow-picture flow-congestion flow-feed-points flow-clean flow-clock-report

# SYNTHESIS
$(PCU_RESULTS)/1_synth.odb: $(call PCU_STAMPS,synth)
	$(ORFS) clean_synth
	$(ORFS) synth

flow-synth: $(PCU_RESULTS)/1_synth.odb

# FLOORPLAN
$(PCU_FLOORPLAN)/floorplan.tcl: $(PCU_RESULTS)/1_synth.odb $(PCU_BUILD)/stamps/$(PCU_VARIANT)/floorplan.inputs
	python3 $(PCU_ROOT)/flow/floorplan.py --netlist $(PCU_RESULTS)/1_2_yosys.v \
		--stat $(PCU_REPORTS)/synth_stat.txt --out $(PCU_FLOORPLAN) \
		$(if $(PCU_OUTLINE),--outline $(PCU_OUTLINE)) $(if $(PCU_ROW_GAP),--row-gap $(PCU_ROW_GAP))

$(PCU_RESULTS)/2_floorplan.odb: $(PCU_FLOORPLAN)/floorplan.tcl $(call PCU_STAMPS,floorplan)
	$(ORFS) do-floorplan

flow-floorplan: $(PCU_RESULTS)/2_floorplan.odb

# PLACEMENT
$(PCU_RESULTS)/3_3_place_gp.odb: $(PCU_RESULTS)/2_floorplan.odb $(call PCU_STAMPS,place)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

flow-gpl: $(PCU_RESULTS)/3_3_place_gp.odb

# Timing repair after legalization, with ideal clocks, takes the last long paths that placement
# left; the repaired database becomes the placement result.
PCU_PLACE_REPAIR ?= 1
$(PCU_RESULTS)/3_place.odb: $(PCU_RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc
	$(if $(filter 1,$(PCU_PLACE_REPAIR)),$(ORFS) do-3_6_place_repair_timing,cp $(PCU_RESULTS)/3_5_place_dp.odb $(PCU_RESULTS)/3_6_place_repair_timing.odb)
	cp $(PCU_RESULTS)/3_6_place_repair_timing.odb $@

flow-place: $(PCU_RESULTS)/3_place.odb

# CLOCK TREE
$(PCU_RESULTS)/4_cts.odb: $(PCU_RESULTS)/3_place.odb $(call PCU_STAMPS,cts)
	$(ORFS) do-4_1_cts do-4_cts

flow-cts: $(PCU_RESULTS)/4_cts.odb

# ROUTING
$(PCU_RESULTS)/5_1_grt.odb: $(PCU_RESULTS)/4_cts.odb $(call PCU_STAMPS,route)
	$(ORFS) do-5_1_grt

flow-grt: $(PCU_RESULTS)/5_1_grt.odb

# Detailed routing keeps the nets of a whole batch of workers at once (flow/drt_pre.tcl). With
# glibc's allocator the first round of run 05 grew past 40 GB and was killed; with jemalloc,
# which hands freed pages back, the largest batch peaked at 30 GB.
PCU_MALLOC ?= $(firstword $(wildcard /usr/lib/x86_64-linux-gnu/libjemalloc.so.2 /usr/lib/libjemalloc.so.2))
# The stage's rounds can stop between two rounds (flow/drt_rounds.tcl): PCU_DRT_STOP_BY, any
# time that 'date -d' reads, such as 11:30 or '+5 hours', stops them before a round that would
# not end by then. 5_2_route.state names the next round and whether the schedule is complete;
# while it is not, each make goes on from 5_2_route.odb (flow/drt_resume.tcl) and stops with
# FLW-9088 if the rounds stop again. A make with the deadline that the rounds last stopped at
# does not go on, since its first round would stop there again. A schedule that stopped and went on does not repeat one
# that ran in one process, since the router's own costs of earlier markers are not kept.
PCU_DRT_STOP_BY ?=
pcu_drt_deadline := $(if $(PCU_DRT_STOP_BY),$(shell date -d '$(PCU_DRT_STOP_BY)' +%s))
ifneq ($(PCU_DRT_STOP_BY),)
ifeq ($(pcu_drt_deadline),)
$(error PCU_DRT_STOP_BY '$(PCU_DRT_STOP_BY)' is no time that date -d reads)
endif
endif
pcu_drt_env = PCU_DRT_DEADLINE=$(pcu_drt_deadline) LD_PRELOAD=$(PCU_MALLOC)
$(PCU_RESULTS)/5_2_route.state: $(PCU_RESULTS)/5_1_grt.odb $(call PCU_STAMPS,droute) \
		$(PCU_BUILD)/stamps/$(PCU_VARIANT)/droute.step
	@test -n "$(PCU_MALLOC)" || { echo "libjemalloc.so.2 not found (Debian package libjemalloc2)"; exit 1; }
	rm -f $@ $@.new
	PCU_DRT_STATE=$@.new $(pcu_drt_env) $(ORFS) do-5_2_route
	mv $@.new $@

$(PCU_RESULTS)/5_3_fillcell.odb: $(PCU_RESULTS)/5_2_route.state
	@set -e; state=$<; \
	field() { awk -v key=$$1 '$$1 == key {print $$2}' $$state; }; \
	test -n "$$(field next_round)" -a -n "$$(field complete)" -a -n "$$(field deadline)" || \
	  { echo "[ERROR FLW-9088] $$state is not a state file of the rounds"; exit 1; }; \
	if [ "$$(field complete)" != 1 ] && [ "$$(field deadline)" != "$(or $(pcu_drt_deadline),none)" ]; then \
	  next=$$(field next_round); \
	  PCU_DRT_STATE=$$state.new PCU_DRT_PREVIOUS=$$state PCU_DRT_START_ROUND=$$next $(pcu_drt_env) \
	    $(ORFS) run RUN_SCRIPT=$(PCU_ROOT)/flow/drt_resume.tcl RUN_LOG_NAME_STEM=5_2_route_from$$next; \
	  mv $$state.new $$state; \
	fi; \
	if [ "$$(field complete)" != 1 ]; then \
	  echo "[ERROR FLW-9088] detailed routing stopped before round $$(field next_round) ($$state);" \
	    "make goes on from 5_2_route.odb, with a later PCU_DRT_STOP_BY or none"; exit 1; \
	fi
	$(ORFS) do-5_3_fillcell

# ECO on the routed database (flow/eco.tcl): repair with the extracted wires, place the new and
# resized cells, and route again only the nets whose pins changed or moved. It is on by default,
# since the routed block misses without it (run 18); PCU_ECO=0 passes the routed database on
# unchanged. Each of PCU_ECO_ROUNDS rounds (at most 3) extracts, repairs and
# routes the result of the round before it; its files carry its tag (5_4 for the first round,
# 5_6 for the second, 5_8 for the third), and its routing log and result the next (5_5, 5_7,
# 5_9). The routing check below then writes 5_route.odb. Two rounds by default: after one round
# on run 18's routed block, run 21 still had 12 pins over the slew limit and 3 clock pins over
# 60 ps at TT, each from a net whose extraction the round's estimate read low.
PCU_ECO ?= 1
PCU_ECO_ROUNDS ?= 2
eco_tag_1 = 5_4
eco_tag_2 = 5_6
eco_tag_3 = 5_8
eco_route_tag_1 = 5_5
eco_route_tag_2 = 5_7
eco_route_tag_3 = 5_9
eco_in_1 = 5_3_fillcell.odb
eco_in_2 = 5_5_eco_route.odb
eco_in_3 = 5_7_eco_route.odb
eco_out = $(eco_route_tag_$(1))_eco_route.odb
eco_env = PCU_ECO_IN=$(eco_in_$(1)) PCU_ECO_TAG=$(eco_tag_$(1)) PCU_ECO_ROUTE_TAG=$(eco_route_tag_$(1))
# Each round's routing (flow/eco_route.tcl) writes TAG_eco_routed.odb and the count of the
# violations that the router left. While some are left, for at most PCU_ECO_CLEANUP_PASSES
# passes, a clean-up pass (flow/eco_cleanup.tcl) routes the nets that they name again with every
# other net held, each pass in a process of its own: the router keeps its own copy of the design
# from its first call in a process, in which the nets held in that call stay special, so a
# second call in the same process stops (make eco-route-check). Violations left after the last
# pass stop the flow (FLW-9109), with the last pass's database and report kept.
PCU_ECO_CLEANUP_PASSES ?= 2
# Guides from the clock nets' wires of the first detailed routing, for the clock nets that an
# ECO round changes (flow/clock_guides.tcl)
$(PCU_RESULTS)/5_3_clock_guides.txt: $(PCU_RESULTS)/5_3_fillcell.odb $(PCU_BUILD)/stamps/$(PCU_VARIANT)/clock_guides.inputs
	$(ORFS) run RUN_SCRIPT=$(PCU_ROOT)/flow/clock_guides.tcl RUN_LOG_NAME_STEM=5_3_clock_guides

define eco_round
$(PCU_RESULTS)/$(eco_tag_$(1))_eco_in.spef: $(PCU_RESULTS)/$(eco_in_$(1)) $(PCU_BUILD)/stamps/$(PCU_VARIANT)/eco_extract.inputs
	$(call eco_env,$(1)) $(ORFS) run RUN_SCRIPT=$(PCU_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=$(eco_tag_$(1))_eco_extract

$(PCU_RESULTS)/$(eco_tag_$(1))_eco_placed.odb: $(PCU_RESULTS)/$(eco_tag_$(1))_eco_in.spef $(call PCU_STAMPS,eco) \
		$(PCU_RESULTS)/5_3_clock_guides.txt
	$(call eco_env,$(1)) $(ORFS) run RUN_SCRIPT=$(PCU_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=$(eco_tag_$(1))_eco

$(PCU_RESULTS)/$(call eco_out,$(1)): $(PCU_RESULTS)/$(eco_tag_$(1))_eco_placed.odb $(call PCU_STAMPS,eco_route)
	@test -n "$(PCU_MALLOC)" || { echo "libjemalloc.so.2 not found (Debian package libjemalloc2)"; exit 1; }
	rm -f $$@
	$(call eco_env,$(1)) LD_PRELOAD=$(PCU_MALLOC) $(ORFS) run RUN_SCRIPT=$(PCU_ROOT)/flow/eco_route.tcl \
		RUN_LOG_NAME_STEM=$(eco_route_tag_$(1))_eco_route
	@set -e; stem=$(eco_route_tag_$(1))_eco; reports=$(PCU_REPORTS)/pcu_$(eco_tag_$(1))_eco; \
	in=$$$${stem}_routed.odb; report=$$$$reports/$$$${stem}_route_drc; pass=0; \
	while :; do \
	  count=$$$$(cat $$$$report.count 2>/dev/null || true); \
	  case "$$$$count" in ''|*[!0-9]*) echo "[ERROR FLW-9125] no count of routing violations in $$$$report.count"; exit 1;; esac; \
	  if [ "$$$$count" = 0 ]; then break; fi; \
	  if [ $$$$pass -ge $(PCU_ECO_CLEANUP_PASSES) ]; then \
	    echo "[ERROR FLW-9109] $$$$count routing violations left after $$$$pass clean-up passes: $$$$report.rpt, on $$$$in"; \
	    exit 1; \
	  fi; \
	  pass=$$$$((pass + 1)); \
	  LD_PRELOAD=$(PCU_MALLOC) $(ORFS) run RUN_SCRIPT=$(PCU_ROOT)/flow/eco_cleanup.tcl RUN_LOG_NAME_STEM=$$$${stem}_clean$$$$pass \
	    PCU_CLEANUP_IN=$$$$in PCU_CLEANUP_REPORT=$$$$report.rpt PCU_CLEANUP_EXPECTED=$$$$count \
	    PCU_CLEANUP_OUT=$$$${stem}_clean$$$$pass.odb; \
	  in=$$$${stem}_clean$$$$pass.odb; report=$$$$reports/$$$${stem}_clean$$$${pass}_drc; \
	done; \
	cp $(PCU_RESULTS)/$$$${in%.odb}.sdc $(PCU_RESULTS)/$(eco_route_tag_$(1))_eco_route.sdc; \
	cp $(PCU_RESULTS)/$$$$in $$@.new; mv $$@.new $$@
endef
ifeq ($(PCU_ECO),1)
ifeq ($(filter $(PCU_ECO_ROUNDS),1 2 3),)
$(error PCU_ECO_ROUNDS is $(PCU_ECO_ROUNDS); 1, 2 or 3 rounds are named)
endif
$(foreach round,$(wordlist 1,$(PCU_ECO_ROUNDS),1 2 3),$(eval $(call eco_round,$(round))))

# Routing check of the last round's result with every net regular (flow/eco_check.tcl). While
# markers remain, for at most PCU_ECO_CHECK_PASSES passes, the nets that they name are routed
# again with every other net held (flow/eco_cleanup.tcl, one router pass), and the result is
# checked again in the tiles around them. A clean result becomes 5_route.odb; markers left
# after the last pass stop the flow, with their report kept. Run 22 went from 220 markers to
# 23, 1 and none in three passes.
PCU_ECO_CHECK_PASSES ?= 3
eco_last = $(call eco_out,$(PCU_ECO_ROUNDS))
$(PCU_RESULTS)/5_route.odb: $(PCU_RESULTS)/$(eco_last) $(call PCU_STAMPS,eco_check)
	@set -e; in=$(eco_last); pass=0; around=; \
	while :; do \
	  $(ORFS) run RUN_SCRIPT=$(PCU_ROOT)/flow/eco_check.tcl RUN_LOG_NAME_STEM=5_eco_check$$pass \
	    PCU_CHECK_IN=$$in PCU_CHECK_STEM=5_eco_check$$pass PCU_CHECK_AROUND=$$around; \
	  markers=$$(cat $(PCU_REPORTS)/5_eco_check$$pass.count); \
	  if [ "$$markers" = 0 ]; then \
	    cp $(PCU_RESULTS)/$$in $@.new && cp $(PCU_RESULTS)/$${in%.odb}.sdc $(PCU_RESULTS)/5_route.sdc; \
	    mv $@.new $@; exit 0; \
	  fi; \
	  if [ $$pass -ge $(PCU_ECO_CHECK_PASSES) ]; then \
	    echo "[ERROR FLW-9113] $$markers routing check markers left after $$pass clean-up passes:\
	      $(PCU_REPORTS)/5_eco_check$$pass.rpt, on $$in"; exit 1; \
	  fi; \
	  pass=$$((pass + 1)); \
	  LD_PRELOAD=$(PCU_MALLOC) $(ORFS) run RUN_SCRIPT=$(PCU_ROOT)/flow/eco_cleanup.tcl RUN_LOG_NAME_STEM=5_eco_clean$$pass \
	    PCU_CLEANUP_IN=$$in PCU_CLEANUP_REPORT=$(PCU_REPORTS)/5_eco_check$$((pass - 1)).rpt \
	    PCU_CLEANUP_EXPECTED=$$markers PCU_CLEANUP_OUT=5_eco_clean$$pass.odb; \
	  in=5_eco_clean$$pass.odb; around=$(PCU_REPORTS)/5_eco_check$$((pass - 1)).rpt; \
	done
else
$(PCU_RESULTS)/5_route.odb: $(PCU_RESULTS)/5_3_fillcell.odb
	$(ORFS) do-5_route do-5_route.sdc
endif

flow-route: $(PCU_RESULTS)/5_route.odb

# FINAL DATABASE AND GDS
$(PCU_RESULTS)/6_final.gds: $(PCU_RESULTS)/5_route.odb
	$(ORFS) do-finish
	$(ORFS) do-gds

flow-final: $(PCU_RESULTS)/6_final.gds

# CHECKS
# Fails on an SDC object that matches nothing, an unconstrained endpoint, an illegal SRAM or
# an unconnected supply, in both modes.
PCU_CHECK_STAGE ?= 3_3_place_gp
PCU_CHECK_ODB ?= $(PCU_RESULTS)/$(PCU_CHECK_STAGE).odb
PCU_CHECK_SDCS ?= $(PCU_ROOT)/constraints/func.sdc $(PCU_ROOT)/constraints/func_repair.sdc $(PCU_ROOT)/constraints/shift.sdc
flow-checks: $(PCU_CHECK_ODB)
	$(foreach sdc,$(PCU_CHECK_SDCS),$(ORFS) run RUN_SCRIPT=$(PCU_ROOT)/flow/checks.tcl \
		RUN_LOG_NAME_STEM=checks_$(basename $(notdir $(sdc))) PCU_CHECK_STAGE=$(PCU_CHECK_STAGE) \
		PCU_CHECK_ODB=$(PCU_CHECK_ODB) PCU_CHECK_SDC=$(sdc) &&) true

# CI places without timing or routability passes or timing repair, in a variant of its own, to
# stay near its time budget; the checks do not depend on them.
PCU_CI = $(MAKE) -f $(PCU_ROOT)/flow/flow.mk PCU_VARIANT=ci PCU_PLACE_REPAIR=0 \
	PCU_ORFS_ARGS="GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0"
flow-ci:
	$(PCU_CI) flow-gpl
	$(PCU_CI) flow-checks PCU_CHECK_STAGE=3_3_place_gp

# Port buffers can stand over the notch edge until legalization, so the floorplan check reads
# the detailed placement.
flow-ci-place:
	$(PCU_CI) flow-place

flow-ci-floorplan: flow-ci flow-ci-place
	python3 $(PCU_ROOT)/scripts/check_floorplan.py $(PCU_BUILD)/results/asap7/cascavel_pcu/ci/3_place.odb

# REPORTS
# The accumulator, and its update loop of slots, early reads and lane results (flow/accumulator.tcl)
export PCU_ACCUMULATOR = front.accumulator
export PCU_LOOP_CELLS = front.accumulator.g_slot*bound_q* front.accumulator.g_lane*stored_q* front.accumulator.g_lane*result_q*
PCU_REPORT_STAGE ?= 3_place
flow-reports: $(PCU_RESULTS)/$(PCU_REPORT_STAGE).odb
	$(ORFS) run RUN_SCRIPT=$(PCU_ROOT)/flow/reports.tcl RUN_LOG_NAME_STEM=reports_$(PCU_REPORT_STAGE) \
		PCU_REPORT_STAGE=$(PCU_REPORT_STAGE)

PCU_PICTURE ?= $(PCU_REPORTS)/$(PCU_REPORT_STAGE).png
PCU_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef)
flow-picture: $(PCU_RESULTS)/$(PCU_REPORT_STAGE).odb
	printf 'read_db %s\nwrite_def %s\n' $< $(PCU_RESULTS)/$(PCU_REPORT_STAGE).def > $(PCU_RESULTS)/write_def.tcl
	openroad -no_init -exit $(PCU_RESULTS)/write_def.tcl
	klayout -zz -r $(PCU_ROOT)/flow/picture.py -rd def=$(PCU_RESULTS)/$(PCU_REPORT_STAGE).def \
		-rd lefs="$(PCU_LEFS)" -rd png=$(PCU_PICTURE)

# Routing congestion of the global routes, from the usage that the global router stored
PCU_CONGESTION_PICTURE ?= $(PCU_REPORTS)/5_1_grt_congestion.jpg
flow-congestion: $(PCU_RESULTS)/5_1_grt.odb
	QT_QPA_PLATFORM=offscreen PCU_CONGESTION_ODB=$< PCU_CONGESTION_PICTURE=$(PCU_CONGESTION_PICTURE) \
		openroad -no_init -exit $(PCU_ROOT)/flow/congestion_picture.tcl

flow-clean:
	rm -rf $(PCU_RESULTS) $(PCU_REPORTS) $(PCU_FLOORPLAN) $(PCU_BUILD)/stamps/$(PCU_VARIANT) \
		$(PCU_BUILD)/logs/asap7/$(PCU_DESIGN)/$(PCU_VARIANT) $(PCU_BUILD)/objects/asap7/$(PCU_DESIGN)/$(PCU_VARIANT)

PCU_FEED_FILE ?= $(PCU_ROOT)/signoff/power_sources.toml
flow-feed-points: $(PCU_RESULTS)/2_floorplan.odb
	PCU_FEED_ODB=$< PCU_FEED_FILE=$(PCU_FEED_FILE) openroad -no_init -exit $(PCU_ROOT)/flow/feed_points.tcl

# CLOCK GROUPS
# Clock arrival and slew at every register and SRAM clock pin, by group, one session a corner,
# with the parasitics that PCU_CLOCK_PARASITICS names (placement, global_routing or extraction).
PCU_CLOCK_PARASITICS ?= placement
flow-clock-report: $(PCU_RESULTS)/$(PCU_REPORT_STAGE).odb
	$(foreach corner,WC BC,$(ORFS) run RUN_SCRIPT=$(PCU_ROOT)/flow/clock_report.tcl \
		RUN_LOG_NAME_STEM=clock_$(PCU_REPORT_STAGE)_$(corner) PCU_REPORT_STAGE=$(PCU_REPORT_STAGE) \
		PCU_REPORT_SDC=3_place.sdc PCU_CLOCK_PARASITICS=$(PCU_CLOCK_PARASITICS) CORNERS= CORNER=$(corner) &&) true
