foreach lib $::env(PCU_LOOP_LIBS) { read_liberty $lib }
read_verilog $::env(PCU_LOOP_NETLIST)
link_design cascavel_pcu

# CONSTRAINTS AND PARASITICS
# As in the hand-off's timing models, the SDC goes before the SPEF.
set ::clock_tree_built 1
read_sdc $::env(PCU_LOOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PCU_LOOP_SPEF)

set out $::env(PCU_LOOP_OUT)
file mkdir $out
set summary [open $out/summary.txt w]
puts $summary "netlist           $::env(PCU_LOOP_NETLIST)"
puts $summary "parasitics        $::env(PCU_LOOP_SPEF)"
source [file dirname [info script]]/accumulator.tcl
accumulator_report $summary $out default
close $summary
puts [exec cat $out/summary.txt]
