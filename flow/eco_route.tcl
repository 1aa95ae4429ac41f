# ECO ROUTING
# Detailed routing of the nets that the ECO (flow/eco.tcl) left without wires, on its placed
# database. It writes TAG_eco_routed.odb, and beside the router's report of the violations that
# it left their count, from which flow/flow.mk runs the clean-up passes (flow/eco_cleanup.tcl),
# each in a process of its own. Every net that still has its wires is held: for the router it
# becomes a special net whose shapes are special wires, so that a worker holds only the nets
# that it routes, and its own wires are set aside and put back unchanged afterwards. Without
# that, the router's incremental rounds copy every net within a worker's reach, and their first
# batch held over 44 GiB (run 19, workers of 5 and of 48 GCells), over the machine's free memory.
set pcu_flow [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
proc env_or {name value} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $value}]
}
load_design $::env(PCU_ECO_TAG)_eco_placed.odb 5_1_grt.sdc
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)/pcu_$::env(PCU_ECO_TAG)_eco
set stem $::env(PCU_ECO_ROUTE_TAG)_eco
file mkdir $reports
source $pcu_flow/eco_hold.tcl

# NEIGHBOURS
# A cell that the ECO added, moved or resized has every signal pin on a net to route. Its pins
# may lie under wires of held nets, which the router could then neither use nor move (run 19's
# first trial ended with 44 shorts on M2 that no round mended, and its stubborn-tile round grew
# past 45 GiB). Nets with a shape on M1 to M3, or a via from M1 or M2, within
# PCU_ECO_NEIGHBOUR_UM of such a cell lose their wires and are routed again from their guides
# with the changed nets. Kept as regular nets with their wires among the held ones, they left
# over 500,000 violations at a fifth of the first round (run 19), against 1,641 for the whole
# first round with every neighbour held. Clock nets and nets with a non-default rule are held
# all the same, and so are the nets that flow/eco.tcl lists as near the slew limit
# (TAG_eco_fragile.txt), since a net routed again can come out longer (run 22: net37132 from
# 0.228 to 0.335 ns at SS). A neighbour without guides (held in a round before held nets kept
# theirs) gets guides from its wires first.
proc to_route {net} {
  return [expr {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
}
set margin [expr {int([env_or PCU_ECO_NEIGHBOUR_UM 0.2] * [$block getDbUnitsPerMicron])}]
set bin 2000
array set boxes {}
set changed_cells 0
foreach inst [$block getInsts] {
  set signal 0
  set routed 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    incr signal
    if {[to_route $net]} { incr routed }
  }
  if {$signal == 0 || $routed < $signal} continue
  incr changed_cells
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $margin}]
  set y1 [expr {[$box yMin] - $margin}]
  set x2 [expr {[$box xMax] + $margin}]
  set y2 [expr {[$box yMax] + $margin}]
  for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
    for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
      lappend boxes($i,$j) [list $x1 $y1 $x2 $y2]
    }
  }
}
proc near_changed_cell {net} {
  foreach item [wire_shapes [$net getWire]] {
    if {[lindex $item 0] eq "via"} {
      lassign $item kind via x y x1 y1 x2 y2
      if {[[$via getBottomLayer] getName] ni {M1 M2}} continue
    } else {
      lassign $item kind layer x1 y1 x2 y2
      if {[$layer getName] ni {M1 M2 M3}} continue
    }
    if {[overlaps_changed_cell $x1 $y1 $x2 $y2]} { return 1 }
  }
  return 0
}
proc overlaps_changed_cell {x1 y1 x2 y2} {
  global boxes bin
  for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
    for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
      if {![info exists boxes($i,$j)]} continue
      foreach box $boxes($i,$j) {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} { return 1 }
      }
    }
  }
  return 0
}

set fragile_file $::env(RESULTS_DIR)/$::env(PCU_ECO_TAG)_eco_fragile.txt
if {![file exists $fragile_file]} {
  utl::error FLW 9115 "no list of nets near the slew limit, $fragile_file"
}
array set fragile {}
set f [open $fragile_file]
foreach name [split [string trim [read $f]] "\n"] { if {$name ne ""} { set fragile($name) 1 } }
close $f
set fragile_held 0

array set kept {}
array set kept_guides {}
set shapes 0
set patches 0
set to_route 0
set neighbours 0
set unguided 0
set made_guides 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[$net getWire] eq "NULL"} {
    if {[to_route $net]} { incr to_route }
    continue
  }
  if {[$net getSigType] ne "CLOCK" && [$net getNonDefaultRule] eq "NULL" && [near_changed_cell $net]
      && [info exists fragile([$net getName])]} {
    incr fragile_held
  } elseif {[$net getSigType] ne "CLOCK" && [$net getNonDefaultRule] eq "NULL"
      && ![info exists fragile([$net getName])] && [near_changed_cell $net]} {
    if {![llength [$net getGuides]]} {
      incr made_guides [wire_guides $net]
      incr unguided
    }
    odb::dbWire_destroy [$net getWire]
    incr neighbours
    continue
  }
  lassign [hold_net $net] wire count guides
  set kept([$net getName]) $wire
  set kept_guides([$net getName]) $guides
  incr shapes $count
}
utl::info FLW 9102 "ECO routing: $to_route nets to route, and $neighbours neighbours of the $changed_cells\
  added, moved or resized cells to route again ($unguided of them without guides, given $made_guides\
  from their wires; $fragile_held more held as near the slew limit); [array size kept] nets held\
  ($shapes shapes, $patches of them patches)"

wipe_pin_access
set violations [eco_detailed_route $reports/${stem}_route_drc.rpt]
restore_held
write_violation_count $reports/${stem}_route_drc.rpt $violations
eco_finish $reports $stem ${stem}_routed.odb
