# ORFS configuration of the ECO routing check (check_eco_route.py): ORFS's gcd example, with the
# detailed-routing settings that flow/drt_pre.tcl and flow/drt_rounds.tcl read. The schedule
# stops after its second round, so that the ECO routing leaves violations for the clean-up
# passes to route (11 at four threads, cleared in the second pass).
# ORFS includes this file before it sets FLOW_HOME, so the path is taken as ORFS takes it.
include $(or $(FLOW_HOME),$(abspath $(dir $(firstword $(MAKEFILE_LIST)))))/designs/asap7/gcd/config.mk

# DETAILED ROUTING
export PCU_DRT_GCELL_STEP ?=
export PCU_DRT_WORKER_SIZE ?= 5
export PCU_DRT_END_ROUND ?= 1
export PCU_DRT_RECOVERY_SIZE ?= 3
export PCU_DRT_THREADS ?= 4
