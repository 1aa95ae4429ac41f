# CLOCK GATE SPLIT
# Synthesis leaves one gate for each enable, and some drive over 700 flops. The tree
# under such a gate runs several levels deeper than the tree of the ungated flops, and the
# tree builder does not balance that out (about 500 ps of skew). Each gate is therefore
# cloned, so that every copy drives one cluster of nearby flops and sits at its middle.
set block [ord::get_db_block]
set ::gate_split_limit $::env(PCU_GATE_SINKS)

# Halves a list of {iterm x y} across its wider spread until each part fits the limit
proc gate_split_clusters {sinks} {
  if {[llength $sinks] <= $::gate_split_limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [gate_split_clusters [lrange $sorted 0 [expr {$half - 1}]]] \
    [gate_split_clusters [lrange $sorted $half end]]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set clones 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  if {[llength $sinks] <= $::gate_split_limit} continue

  set clusters [gate_split_clusters $sinks]
  set index 0
  foreach cluster $clusters {
    set xs [lmap sink $cluster {lindex $sink 1}]
    set ys [lmap sink $cluster {lindex $sink 2}]
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split$index"]
      foreach term {CLK ENA SE} {
        [$copy findITerm $term] connect [[$gate findITerm $term] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_split$index"]
      [$copy findITerm GCLK] connect $net
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
utl::info FLW 9033 "clock gates: [llength $gates] split into [expr {[llength $gates] + $clones}] of at most $::gate_split_limit flops"
