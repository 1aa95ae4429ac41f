# REPAIR EFFORT
# The flow's repair after global routing reads TNS_END_PERCENT, which placement sets for itself.
set ::env(TNS_END_PERCENT) $::env(PCU_GRT_TNS_END_PERCENT)
