SHELL := /bin/bash
CONFIG := signoff/cascavel_pcu.toml
OUT := build/signoff
PLACED := build/flow/results/asap7/cascavel_pcu/base/3_place.odb
FINAL_DIR := build/flow/results/asap7/cascavel_pcu/base
FINAL := $(FINAL_DIR)/6_final.odb

.PHONY: all ci model cases-check unit rates liveness liveness-misses verdict-misses count-error directed proofs drt-resume-check eco-route-check bench mutants gpl-checks place-ci early check-floorplan signoff signoff-run \
	reset-sim slvt-share scan-shift final-floorplan accumulator

all: flow-ci

# MODEL AND CASES
model:
	python3 model/test_model.py

cases-check:
	python3 model/gen_cases.py --check

unit:
	python3 tests/unit/arith_vectors.py --jobs 4

# Rate and latency runs of the testbench at SLOTS 12, 16 and 24
rates:
	python3 tests/rate/run_rates.py --jobs 2

# Long random runs with a stall watchdog, at SLOTS 12 and 24
liveness:
	python3 tests/liveness/run_liveness.py --jobs 2

# Seeds whose verdict exceeded the 9-cycle bound by one cycle at SLOTS 24 before the third
# write-queue word (not in CI, for time)
liveness-misses:
	python3 tests/liveness/run_liveness.py --jobs 2 --slots 24 --seeds 10 27 --no-directed

# Seeds whose verdict exceeded the 9-cycle bound at SLOTS 12 with srv_ready held high, lanes in
# step and paused in turn, before the third write-queue word (not in CI, for time)
verdict-misses:
	python3 tests/proofs/side_by_side.py plain --profile row --seeds 24 51 55 69 --patches 6000 \
		--plusargs +serve_high --jobs 2

# Seeds of the reset profile at SLOTS 12 whose verdicts after the count error status was set
# take 11 to 13 cycles. The RTL's verdict assertion checks only the verdicts made while the
# status is clear, which the interface bounds, and the search fails on any failed assertion.
count-error:
	python3 tests/proofs/side_by_side.py plain --profile resets --seeds 13 156 --patches 4000 --jobs 2

# Directed runs of the testbench at SLOTS 12 with probes inside the block: the reissue unit held
# behind a queued pair word of its entry, and a lane waiting for a slot beside a completing last
# point. Each fails when its case is not reached.
directed:
	python3 tests/directed/run_directed.py --jobs 2

# Stop and resume of the detailed-routing schedule, on ORFS's gcd example (about 6 minutes at one
# thread), with the cases that the hook must refuse
drt-resume-check:
	python3 tests/drt_resume/check_resume.py

# ECO routing and its clean-up passes, each in a process of its own, on ORFS's gcd example
# (about 7 minutes at four threads), with the cases that the stage must refuse
eco-route-check:
	python3 tests/eco_route/check_eco_route.py

# Equivalence proofs of the surviving mutants, each also run on a copy that must fail
proofs:
	python3 tests/proofs/mutant_proofs.py
	python3 tests/proofs/bypass_proof.py

# SIGN-OFF GROUPS
# The sign-off command takes every core unless SIGNOFF_CORES is given.
SIGNOFF_CORES ?=
SIGNOFF_JOBS = $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES))

bench:
	signoff run $(CONFIG) $(SIGNOFF_JOBS) --only lock,design,bench --out $(OUT)/bench

mutants:
	signoff run $(CONFIG) $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out $(OUT)/mutants

# The flow checks run on the global placement, the floorplan check on the legal placement,
# because cells beside the notch may overlap it until they are legalized. CI places in the
# variant of flow-ci, without the timing passes.
gpl-checks:
	$(MAKE) -f flow/flow.mk flow-ci

place-ci:
	$(MAKE) -f flow/flow.mk flow-ci-place

early: $(PLACED)
	signoff run $(CONFIG) $(SIGNOFF_JOBS) --early $(PLACED) --out $(OUT)/early

check-floorplan: $(PLACED)
	python3 scripts/check_floorplan.py $(PLACED)

# PROJECT CHECKS
# What the sign-off command does not measure.
reset-sim:
	scripts/reset_sim

slvt-share: $(FINAL)
	python3 scripts/slvt_share.py $(FINAL)

# Accumulator area and update-loop slack at SS, on the netlist and slow-corner extraction of the
# whole sign-off run
SIGNOFF_LAYOUT := $(OUT)/full
accumulator:
	@spef=$$(ls $(SIGNOFF_LAYOUT)/parasitics/*.spef 2>/dev/null | grep -i -E '/(ss|slow)[^/]*\.spef$$' | head -1); \
	test -n "$$spef" || { echo "no slow-corner extraction in $(SIGNOFF_LAYOUT)/parasitics"; exit 1; }; \
	test -f $(SIGNOFF_LAYOUT)/layout/final.v || { echo "no $(SIGNOFF_LAYOUT)/layout/final.v"; exit 1; }; \
	PCU_LOOP_LIBS="$(HANDOFF_LIBS_ss)" PCU_LOOP_NETLIST=$(SIGNOFF_LAYOUT)/layout/final.v PCU_LOOP_SPEF=$$spef \
	PCU_LOOP_SDC=constraints/func.sdc PCU_LOOP_OUT=build/accumulator PCU_ACCUMULATOR="$(PCU_ACCUMULATOR)" \
	PCU_LOOP_CELLS="$(PCU_LOOP_CELLS)" sta -no_init -exit flow/accumulator_final.tcl > build/accumulator.log 2>&1 \
	  || { tail -20 build/accumulator.log; exit 1; }; \
	cat build/accumulator/summary.txt

scan-shift: $(FINAL)
	scripts/scan_shift $(FINAL_DIR)/6_final.v $(FINAL_DIR)/scan_chains.txt

final-floorplan: $(FINAL)
	python3 scripts/check_floorplan.py --stitched $(FINAL)

# FULL SIGN-OFF
# Rebuilds the block to GDS from this checkout, then runs the whole sign-off and the project's
# own checks. It takes hours, so it stays out of CI.
signoff: flow-final
	$(MAKE) --no-print-directory signoff-run

# Only SIGNOFF PASS signs the block off. The command ends with status 0 on SIGNOFF OPEN too
# (every miss under a pending row, as in run 21's whole run), so its verdict line is read as well.
PROJECT_CHECKS := reset-sim slvt-share scan-shift final-floorplan accumulator
signoff-run:
	@set -o pipefail; failed=""; mkdir -p $(OUT); \
	signoff run $(CONFIG) -j $(PCU_THREADS) --record --out $(OUT)/full | tee $(OUT)/full.log \
	  || failed="$$failed signoff"; \
	grep -q '^SIGNOFF PASS ' $(OUT)/full.log || failed="$$failed signoff-verdict"; \
	for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	[ -z "$$failed" ] || { echo "failed:$$failed"; exit 1; }

# CI
# Every step runs, and the closing line counts them. The steps run side by side in three lanes,
# and each step's log (build/ci/STEP.log) is printed when the step ends. A step counts as passed
# only when it wrote its result, so a step that could not start counts as failed.
CI_STEPS := model cases-check unit rates liveness directed count-error eco-route-check mutants gpl-checks place-ci check-floorplan early
CI_LOGS := build/ci
CI_TARGETS = $(CI_STEPS:%=ci-%)

# CORES
# The 15 cores are shared out as 4 for the testbench lane, 2 for the flow and 9 for the
# sign-off groups. The last flow steps wait for the testbench lane, so that they can use its
# 4 cores as well. Most flow stages use one thread whatever their count.
CI_FLOW_THREADS := 2
CI_MUTANT_CORES := 9
CI_EARLY_CORES := 4

ci: PLACED := build/flow/results/asap7/cascavel_pcu/ci/3_place.odb
ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory -k -j $(words $(CI_STEPS)) --output-sync=target $(CI_TARGETS) PLACED=$(PLACED) || true
	@passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat $(CI_LOGS)/$$step.result 2>/dev/null)" = pass ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	[ -z "$$missed" ] || echo "failed steps:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Each step runs in a make of its own with -j1, because the flow's recipes name several ORFS
# stages on one command line, which a shared job server would start together.
$(CI_TARGETS): ci-%:
	@started=$$(date +%s); \
	if $(MAKE) -j1 --output-sync=none --no-print-directory $* PLACED=$(PLACED) $(CI_ARGUMENTS) > $(CI_LOGS)/$*.log 2>&1; \
	then result=pass; else result=fail; fi; \
	echo $$result > $(CI_LOGS)/$*.result; \
	echo "=== $* $$result after $$(($$(date +%s) - started)) s"; \
	cat $(CI_LOGS)/$*.log

ci-mutants: CI_ARGUMENTS = SIGNOFF_CORES=$(CI_MUTANT_CORES)
ci-place-ci: CI_ARGUMENTS = PCU_THREADS=$(CI_FLOW_THREADS)
ci-gpl-checks: CI_ARGUMENTS = PCU_THREADS=1
ci-early: CI_ARGUMENTS = SIGNOFF_CORES=$(CI_EARLY_CORES)

# LANES
# A step starts after the steps listed for it have ended, whatever their result. The flow
# places first, and the checks at global placement then find it built and run beside the
# checks of the legal placement.
ci_after = $(filter $(1:%=ci-%),$(CI_TARGETS))
ci-cases-check: | $(call ci_after,model)
ci-unit: | $(call ci_after,cases-check)
ci-rates: | $(call ci_after,unit)
ci-liveness: | $(call ci_after,rates)
ci-directed: | $(call ci_after,liveness)
ci-count-error: | $(call ci_after,directed)
ci-eco-route-check: | $(call ci_after,count-error)
ci-gpl-checks ci-check-floorplan ci-early: | $(call ci_after,place-ci directed)

.PHONY: $(CI_TARGETS)

include flow/flow.mk
include flow/handoff.mk
