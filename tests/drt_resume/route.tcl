# Detailed routing of a database with the project's hooks (flow/drt_pre.tcl, flow/drt_rounds.tcl)
# outside ORFS's stage scripts, for the check in check_resume.py. PCU_TEST_IN and PCU_TEST_OUT
# name the databases; PCU_TEST_ROUNDS names the rounds script (a damaged copy for one case);
# PCU_TEST_DEF, if set, also writes the result as DEF.
read_db $::env(PCU_TEST_IN)
source $::env(PCU_FLOW)/drt_pre.tcl
# PCU_TEST_RESUME marks a database with wires; it is routed as flow/drt_resume.tcl routes it.
detailed_route -single_step_dr -verbose 0
if {$::env(PCU_TEST_NO_ROUNDS)} {
  drt::step_end
} else {
  source $::env(PCU_TEST_ROUNDS)
}
write_db $::env(PCU_TEST_OUT)
if {[info exists ::env(PCU_TEST_DEF)]} {
  write_def $::env(PCU_TEST_DEF)
}
