# EXTRACTION FOR THE ECO
# The extractor reorders every net's wire as it reads it, and in run 19, where it ran in the
# ECO's own session, the database that the ECO saved kept that order: the DEF written from it
# ended some paths in a way that the GDS writer reads 6 nm short, and sign-off's layout check
# found 22 wires of the database missing from the GDS. The extraction therefore runs in a
# session of its own, which writes only the SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_in.spef
file delete $::env(DESIGN_NAME).totCap
