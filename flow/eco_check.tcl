# ROUTING CHECK AFTER THE ECO
# The router's rule check (drt::check_drc) on the ECO's routed database, with every net regular
# again. During ECO routing the held nets are special wires, and the router did not report rule
# breaks between their line ends and corners and the wires that it drew beside them: run 21's
# ECO came out of the router with no violation, and sign-off's routing check listed 183 markers,
# 180 of them between a held net and a net routed again. The same check on run 21's database,
# in 6 um boxes around three of those markers, listed each of them.
#
# The whole block in one call held over 28 GiB before it was stopped (its rule workers are
# created in batches of 1,024), so the die is checked in square tiles of PCU_ECO_CHECK_TILE_UM,
# one call each. The nets' global-routing guides are taken off first, in memory only: the check
# does not read them, and with them the router's guide reader passed 46 GB on this block. The
# database is not written.
#   PCU_CHECK_IN     routed database in RESULTS_DIR
#   PCU_CHECK_AROUND a report of an earlier check, whose nets a clean-up pass routed again; if
#                    given, only the tiles within 1 um of those nets' wires are checked
#   PCU_CHECK_STEM   name of the report, REPORTS_DIR/STEM.rpt (the router's report format), and
#                    of STEM.count, which holds the number of markers
set pcu_flow [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
proc env_or {name value} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $value}]
}
load_design $::env(PCU_CHECK_IN) 5_1_grt.sdc
set block [ord::get_db_block]
set stem $::env(PCU_CHECK_STEM)
set report $::env(REPORTS_DIR)/$stem.rpt
set scratch $::env(REPORTS_DIR)/${stem}_tile.rpt
file delete -force $report $::env(REPORTS_DIR)/$stem.count $scratch

set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    $net clearGuides
    incr guided
  }
}

# One marker of the router's report is a 'violation type:' line and the lines under it. A marker
# on a tile's edge is found from both tiles; it is kept once.
proc read_markers {file} {
  set markers {}
  set current ""
  set f [open $file]
  while {[gets $f line] >= 0} {
    if {[regexp {^violation type:} $line]} {
      if {$current ne ""} { lappend markers $current }
      set current $line
    } elseif {$current eq ""} {
      close $f
      utl::error FLW 9111 "$file: a line before the first marker: $line"
    } else {
      append current "\n$line"
    }
  }
  close $f
  if {$current ne ""} { lappend markers $current }
  return $markers
}

set dbu [$block getDbUnitsPerMicron]
set step [expr {int([env_or PCU_ECO_CHECK_TILE_UM 40] * $dbu)}]
set die [$block getDieArea]
set start [clock seconds]
set scope "the whole die"
if {[env_or PCU_CHECK_AROUND ""] ne ""} {
  source $pcu_flow/eco_hold.tcl
  lassign [drc_report_nets $::env(PCU_CHECK_AROUND) ""] markers names
  set bloat $dbu
  array set wanted {}
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
      utl::error FLW 9111 "$name, routed again after [file tail $::env(PCU_CHECK_AROUND)], has no wire"
    }
    set bx1 [$die xMax]; set by1 [$die yMax]; set bx2 [$die xMin]; set by2 [$die yMin]
    foreach item [wire_shapes [$net getWire]] {
      lassign [lrange $item end-3 end] x1 y1 x2 y2
      set bx1 [expr {min($bx1, $x1)}]; set by1 [expr {min($by1, $y1)}]
      set bx2 [expr {max($bx2, $x2)}]; set by2 [expr {max($by2, $y2)}]
    }
    for {set i [expr {max(0, $bx1 - $bloat - [$die xMin]) / $step}]} \
        {$i <= ($bx2 + $bloat - [$die xMin]) / $step} {incr i} {
      for {set j [expr {max(0, $by1 - $bloat - [$die yMin]) / $step}]} \
          {$j <= ($by2 + $bloat - [$die yMin]) / $step} {incr j} {
        set wanted($i,$j) 1
      }
    }
  }
  set scope "[array size wanted] tiles around the [llength $names] nets of [file tail $::env(PCU_CHECK_AROUND)]"
}
# SEAMS
# The check's rule workers span 7 GCells each, and it can make up a marker on a worker's edge:
# on run 21's database, with the global router's GCells of 0.57 um, each of the 266 markers
# between nets that sign-off's routing check did not list lay on an edge of that 3.99 um grid of
# workers, while all 183 that it listed were found. The tiles are therefore checked twice, on
# the block's GCells and on GCells of PCU_ECO_CHECK_GCELL_UM (0.85 um by default: workers of
# 5.95 um, whose edges meet the first grid's nowhere inside the die), set in memory only, and a
# marker counts only when both checks find it, with the same nets and box.
proc check_tiles {} {
  global block die step scratch
  set found {}
  array set seen {}
  set tiles 0
  for {set x [$die xMin]} {$x < [$die xMax]} {incr x $step} {
    for {set y [$die yMin]} {$y < [$die yMax]} {incr y $step} {
      if {[array exists ::wanted]
          && ![info exists ::wanted([expr {($x - [$die xMin]) / $step}],[expr {($y - [$die yMin]) / $step}])]} {
        continue
      }
      set x2 [expr {min($x + $step, [$die xMax])}]
      set y2 [expr {min($y + $step, [$die yMax])}]
      file delete -force $scratch
      drt::check_drc -box [list $x $y $x2 $y2] -output_file $scratch -marker_name pcu_eco_check
      if {![file exists $scratch]} {
        utl::error FLW 9111 "the rule check wrote no report for the tile at $x $y"
      }
      foreach marker [read_markers $scratch] {
        if {[info exists seen($marker)]} continue
        set seen($marker) 1
        lappend found $marker
      }
      incr tiles
    }
  }
  set ::tiles $tiles
  return $found
}
set grid [$block getGCellGrid]
if {$grid eq "NULL" || [llength [$grid getGridX]] < 2} {
  utl::error FLW 9111 "the block has no GCell grid"
}
set xs [$grid getGridX]
set first_um [expr {([lindex $xs 1] - [lindex $xs 0]) / double($dbu)}]
set first [check_tiles]
set gcell [expr {int([env_or PCU_ECO_CHECK_GCELL_UM 0.85] * $dbu)}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {([$die xMax] - [$die xMin]) / $gcell}] $gcell
$grid addGridPatternY [$die yMin] [expr {([$die yMax] - [$die yMin]) / $gcell}] $gcell
set second [check_tiles]
array set in_second {}
foreach marker $second { set in_second($marker) 1 }
set kept {}
foreach marker $first {
  if {[info exists in_second($marker)]} { lappend kept $marker }
}
set seams [expr {[llength $first] + [llength $second] - 2 * [llength $kept]}]
file delete -force $scratch

foreach marker $kept {
  if {![regexp {\n\s*srcs:\s*([^\n]*)} $marker -> sources] || [string trim $sources] eq ""} {
    utl::error FLW 9111 "a marker that names nothing in the rule check's report: $marker"
  }
}
set f [open $report w]
foreach marker $kept { puts $f $marker }
close $f
array set kinds {}
foreach marker $kept {
  if {![regexp {^violation type:\s*([^\n]*)} $marker -> kind]
      || ![regexp {\son Layer (\S+)} $marker -> layer]} {
    utl::error FLW 9111 "a marker without its type or layer in $report: $marker"
  }
  incr kinds($kind/$layer)
}
set summary {}
foreach key [lsort [array names kinds]] { lappend summary "$kinds($key) $key" }
utl::info FLW 9112 "routing check of $::env(PCU_CHECK_IN): [llength $kept] markers in $tiles tiles\
  of [env_or PCU_ECO_CHECK_TILE_UM 40] um ($scope), found on GCells of $first_um um and of\
  [env_or PCU_ECO_CHECK_GCELL_UM 0.85] um ($seams markers found on one only), [expr {[clock seconds]\
  - $start}] s, guides of $guided nets set aside[expr {[llength $kept] ? ": [join $summary {, }]" : ""}]"
set f [open $::env(REPORTS_DIR)/$stem.count w]
puts $f [llength $kept]
close $f
