HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow

# SOURCE DATABASE
# The final database that make signoff leaves. Another run's results folder can stand in for it.
HANDOFF_FINAL_DIR ?= $(HANDOFF_ROOT)/build/flow/results/asap7/cascavel_pcu/base
HANDOFF_OUT ?= $(HANDOFF_ROOT)/build/handoff
# Each session takes one thread, so make -j2 runs two at a time.
HANDOFF_THREADS ?= 1
HANDOFF_ODB = $(abspath $(HANDOFF_FINAL_DIR))/6_final.odb
HANDOFF_WORK = $(HANDOFF_OUT)/work
HANDOFF_SOURCE_LINE = $(HANDOFF_WORK)/source.txt
HANDOFF_SOURCE = $$(cat $(HANDOFF_SOURCE_LINE))

# PLATFORM
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_TECH_LEF = $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef
HANDOFF_RCX_RULES = $(HANDOFF_PLATFORM)/rcx_patterns.rules
HANDOFF_LIB_NAMES = AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
	SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz
handoff_libs = $(foreach vt,LVT RVT SLVT,$(foreach name,$(HANDOFF_LIB_NAMES), \
	$(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt)_$(1),$(name)))) \
	$(HANDOFF_PLATFORM)/lib/NLDM/fakeram7_64x256.lib
HANDOFF_CORNERS = ss ff
HANDOFF_LIBS_ss = $(call handoff_libs,SS)
HANDOFF_LIBS_ff = $(call handoff_libs,FF)

# The views never start the flow. A missing database stops make before any rule runs, because
# the flow's own rules would otherwise rebuild it from synthesis.
ifneq ($(filter handoff%,$(MAKECMDGOALS)),)
ifneq ($(words $(wildcard $(HANDOFF_ODB) $(HANDOFF_FINAL_DIR)/6_final.gds)),2)
$(error $(HANDOFF_ODB) is missing: run make signoff first, or give HANDOFF_FINAL_DIR a run's results folder)
endif
endif

HANDOFF_VIEWS = $(addprefix $(HANDOFF_OUT)/cascavel_pcu, .gds .lef .v _physical.v _func.sdc _shift.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef _budget_$(corner).sdc))

.SECONDARY: $(HANDOFF_WORK)/derates.sdc $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF_WORK)/, \
	cascavel_pcu_$(corner).lib arrivals_$(corner).txt ports_flat_$(corner).txt ports_model_$(corner).txt))
.PHONY: handoff handoff-check handoff-check-views handoff-check-boundary handoff-clean

handoff: $(HANDOFF_OUT)/manifest.txt

# Every view names the database that it came from in its first line. A GDS has no comment,
# so the manifest names its source.
$(HANDOFF_SOURCE_LINE): $(HANDOFF_ODB)
	@mkdir -p $(@D)
	echo "source $(HANDOFF_ODB) sha256 $$(sha256sum $< | cut -d' ' -f1)" > $@

$(HANDOFF_OUT)/manifest.txt: $(HANDOFF_VIEWS)
	{ cat $(HANDOFF_SOURCE_LINE); echo "gds $(abspath $(HANDOFF_FINAL_DIR))/6_final.gds"; \
		cd $(HANDOFF_OUT) && sha256sum $(notdir $^); } > $@

# GDS
$(HANDOFF_OUT)/cascavel_pcu.gds: $(HANDOFF_SOURCE_LINE)
	cp $(HANDOFF_FINAL_DIR)/6_final.gds $@

# LEF
$(HANDOFF_OUT)/cascavel_pcu.lef: $(HANDOFF_SOURCE_LINE) $(HANDOFF_ROOT)/flow/handoff_lef.tcl
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LEF=$@ HANDOFF_SOURCE="$(HANDOFF_SOURCE)" \
		openroad -no_init -exit $(HANDOFF_ROOT)/flow/handoff_lef.tcl > $(HANDOFF_WORK)/lef.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/lef.log; exit 1; }

# NETLISTS AND PARASITICS
$(HANDOFF_WORK)/extracted.spef: $(HANDOFF_SOURCE_LINE) $(HANDOFF_ROOT)/flow/handoff_extract.tcl
	cd $(HANDOFF_WORK) && HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_THREADS=$(HANDOFF_THREADS) \
		HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) openroad -no_init -exit $(HANDOFF_ROOT)/flow/handoff_extract.tcl \
		> extract.log 2>&1 || { tail -20 extract.log; exit 1; }

$(HANDOFF_WORK)/netlist.v $(HANDOFF_WORK)/netlist_physical.v: $(HANDOFF_WORK)/extracted.spef

$(HANDOFF_OUT)/cascavel_pcu.v: $(HANDOFF_WORK)/netlist.v
	{ echo "// $(HANDOFF_SOURCE)"; cat $<; } > $@

$(HANDOFF_OUT)/cascavel_pcu_physical.v: $(HANDOFF_WORK)/netlist_physical.v
	{ echo "// $(HANDOFF_SOURCE)"; cat $<; } > $@

# The platform has one set of extraction rules, so the two corners carry the same values.
$(HANDOFF_OUT)/cascavel_pcu_%.spef: $(HANDOFF_WORK)/extracted.spef
	{ echo "// $(HANDOFF_SOURCE), corner $*"; cat $<; } > $@

# TIMING MODELS
# One corner a session, because with several loaded the fast model takes the slow corner's
# clock to output. The driving cell is left out, or the model counts the clock port's driver
# into every arc.
$(HANDOFF_WORK)/model_func.sdc: $(HANDOFF_ROOT)/constraints/func.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(HANDOFF_WORK)/cascavel_pcu_%.lib $(HANDOFF_WORK)/arrivals_%.txt: $(HANDOFF_OUT)/cascavel_pcu_%.spef \
		$(HANDOFF_WORK)/model_func.sdc $(HANDOFF_ROOT)/flow/handoff_liberty.tcl
	cd $(HANDOFF_WORK) && HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_THREADS=1 \
		HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_SDC=$(HANDOFF_WORK)/model_func.sdc HANDOFF_SPEF=$< \
		HANDOFF_ARRIVALS=$(HANDOFF_WORK)/arrivals_$*.txt HANDOFF_LIB=$(HANDOFF_WORK)/cascavel_pcu_$*.lib \
		openroad -no_init -exit $(HANDOFF_ROOT)/flow/handoff_liberty.tcl > liberty_$*.log 2>&1 \
		|| { tail -20 liberty_$*.log; exit 1; }

# The writer drops the SDC's derates, so each model is aligned with the flat netlist, derated as
# at sign-off, port by port (flow/handoff_align.tcl).
$(HANDOFF_WORK)/derates.sdc: $(HANDOFF_ROOT)/constraints/func.sdc
	@mkdir -p $(@D)
	grep '^set_timing_derate' $< > $@

$(HANDOFF_WORK)/ports_flat_%.txt: $(HANDOFF_OUT)/cascavel_pcu.v $(HANDOFF_OUT)/cascavel_pcu_%.spef \
		$(HANDOFF_OUT)/cascavel_pcu_budget_%.sdc $(HANDOFF_WORK)/derates.sdc $(HANDOFF_ROOT)/flow/handoff_ports.tcl
	HANDOFF_DESIGN=flat HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_NETLIST=$< HANDOFF_SPEF=$(word 2,$^) \
		HANDOFF_BUDGET=$(word 3,$^) HANDOFF_DERATES=$(word 4,$^) HANDOFF_PORTS=$@ \
		sta -no_init -exit $(HANDOFF_ROOT)/flow/handoff_ports.tcl > $(HANDOFF_WORK)/ports_flat_$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/ports_flat_$*.log; exit 1; }

$(HANDOFF_WORK)/ports_model_%.txt: $(HANDOFF_WORK)/cascavel_pcu_%.lib $(HANDOFF_OUT)/cascavel_pcu_budget_%.sdc \
		$(HANDOFF_ROOT)/flow/handoff_ports.tcl
	HANDOFF_DESIGN=model HANDOFF_LIBS=$< HANDOFF_BUDGET=$(word 2,$^) HANDOFF_PORTS=$@ \
		sta -no_init -exit $(HANDOFF_ROOT)/flow/handoff_ports.tcl > $(HANDOFF_WORK)/ports_model_$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/ports_model_$*.log; exit 1; }

$(HANDOFF_OUT)/cascavel_pcu_%.lib: $(HANDOFF_WORK)/cascavel_pcu_%.lib $(HANDOFF_WORK)/ports_flat_%.txt \
		$(HANDOFF_WORK)/ports_model_%.txt $(HANDOFF_ROOT)/flow/handoff_align.tcl
	HANDOFF_MODEL=$< HANDOFF_FLAT_PORTS=$(word 2,$^) HANDOFF_MODEL_PORTS=$(word 3,$^) HANDOFF_CORNER=$* \
		HANDOFF_LIB=$@ HANDOFF_SOURCE="$(HANDOFF_SOURCE)" tclsh $(HANDOFF_ROOT)/flow/handoff_align.tcl \
		> $(HANDOFF_WORK)/align_$*.log 2>&1 || { cat $(HANDOFF_WORK)/align_$*.log; rm -f $@; exit 1; }
	cat $(HANDOFF_WORK)/align_$*.log

# CONSTRAINTS
$(HANDOFF_OUT)/cascavel_pcu_%.sdc: $(HANDOFF_ROOT)/constraints/%.sdc $(HANDOFF_SOURCE_LINE)
	{ echo "# $(HANDOFF_SOURCE)"; cat $<; } > $@

$(HANDOFF_OUT)/cascavel_pcu_budget_%.sdc: $(HANDOFF_WORK)/arrivals_%.txt $(HANDOFF_ROOT)/flow/handoff_budget.tcl
	HANDOFF_ARRIVALS=$< HANDOFF_BUDGET=$@ HANDOFF_CORNER=$* HANDOFF_SOURCE="$(HANDOFF_SOURCE)" \
		tclsh $(HANDOFF_ROOT)/flow/handoff_budget.tcl

# CHECKS
# Both checks run whatever the other gives, and the closing line names the ones that failed.
HANDOFF_NOTCH ?= 192.240 172.800
handoff-check:
	@failed=""; \
	$(MAKE) --no-print-directory -f $(HANDOFF_ROOT)/flow/handoff.mk handoff-check-views || failed="$$failed check_views"; \
	$(MAKE) --no-print-directory -f $(HANDOFF_ROOT)/flow/handoff.mk handoff-check-boundary || failed="$$failed check_boundary"; \
	[ -z "$$failed" ] || { echo "failed:$$failed"; exit 1; }

handoff-check-views: $(HANDOFF_OUT)/manifest.txt
	python3 $(HANDOFF_ROOT)/scripts/check_views.py --odb $(HANDOFF_ODB) --views $(HANDOFF_OUT) \
		--work $(HANDOFF_WORK)/check_views --sdc $(HANDOFF_ROOT)/constraints/func.sdc $(foreach corner,$(HANDOFF_CORNERS),--libs-$(corner) "$(HANDOFF_LIBS_$(corner))")

handoff-check-boundary: $(HANDOFF_OUT)/manifest.txt
	@failed=""; \
	for corner in $(HANDOFF_CORNERS); do \
	  CHECK_CORNER=$$corner CHECK_TECH_LEF=$(HANDOFF_TECH_LEF) CHECK_LEF=$(HANDOFF_OUT)/cascavel_pcu.lef \
	    CHECK_LIB=$(HANDOFF_OUT)/cascavel_pcu_$$corner.lib CHECK_BUDGET=$(HANDOFF_OUT)/cascavel_pcu_budget_$$corner.sdc \
	    CHECK_NOTCH="$(HANDOFF_NOTCH)" CHECK_REPORT=$(HANDOFF_OUT)/boundary_$$corner.txt CHECK_WORK=$(HANDOFF_WORK) \
	    openroad -no_init -exit $(HANDOFF_ROOT)/scripts/check_boundary.tcl > $(HANDOFF_WORK)/boundary_$$corner.log 2>&1 \
	    || failed="$$failed $$corner"; \
	  grep -v '^FAIL' $(HANDOFF_WORK)/boundary_$$corner.log | grep -A100 '^factor buffer' || tail -20 $(HANDOFF_WORK)/boundary_$$corner.log; \
	done; \
	[ -z "$$failed" ] || { echo "check_boundary failed at:$$failed (ports in $(HANDOFF_OUT)/boundary_*.txt)"; exit 1; }

handoff-clean:
	rm -rf $(HANDOFF_OUT)
