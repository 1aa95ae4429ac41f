# CLOCK GUIDES OF THE FIRST DETAILED ROUTING
# Writes, for every clock net of the routed block (5_3_fillcell.odb), guides made from its
# wires: one guide over the GCells that each shape crosses, on its layer, and one on both layers
# of each via (flow/eco_hold.tcl, wire_guide_boxes). The ECO (flow/eco.tcl) gives a clock net
# whose pins it changes these guides, so that the net is routed again along the layers that the
# tree's routing gave it. The global router's incremental mode gives the clock layers (M4 to
# M7) only to clock nets that drive other clock cells; a leaf net gets the signal layers, and in
# run 22 the nets of four resized leaf drivers went from M6 and M7 to M2 and M3 (one from 104 um
# on M6/M7 to 65 um on M2/M3, its worst clock pin from 58.4 to 81.4 ps at SS).
# Output: RESULTS_DIR/5_3_clock_guides.txt, one Tcl list per line: NET {LAYER VIA X1 Y1 X2 Y2}...
source [file dirname [file normalize [info script]]]/eco_hold.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set block [ord::get_db_block]
set out $::env(RESULTS_DIR)/5_3_clock_guides.txt
set f [open $out.new w]
set nets 0
set guides 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  set boxes [wire_guide_boxes $net]
  puts $f [list [$net getName] {*}$boxes]
  incr nets
  incr guides [llength $boxes]
}
close $f
if {[llength $unrouted]} {
  utl::error FLW 9117 "[llength $unrouted] clock nets of 5_3_fillcell.odb have no wires:\
    [join [lrange $unrouted 0 9] {, }]"
}
if {$nets == 0} {
  utl::error FLW 9117 "no routed clock net in 5_3_fillcell.odb"
}
file rename -force $out.new $out
utl::info FLW 9118 "guides of $nets clock nets ($guides guides) written to $out"
