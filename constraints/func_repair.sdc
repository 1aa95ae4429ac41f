# The flow repairs against the functional constraints with scan_en left free, so that shift paths
# get hold repair. Its setup belongs to shift mode, so the flow does not build the enable tree for
# 900 MHz. These constraints are not handed off.
source $::env(PCU_FUNC_SDC)

unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
