# SCAN ORDER AFTER THE TREE
# Every chain keeps its flops, but is walked one clock leaf at a time. Flops on one leaf net see
# the same clock arrival, so only the links between leaves can need hold buffers. A synchronizer
# pair keeps its place at the head of its chain.
set ::scan(block) [ord::get_db_block]

proc scan_leaf_key {flop} {
  return [[[$flop findITerm CLK] getNet] getName]
}

proc scan_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Index of the {name point} pair nearest to a point
proc scan_nearest {pairs here} {
  set best 0
  set best_distance [scan_distance $here [lindex $pairs 0 1]]
  for {set index 1} {$index < [llength $pairs]} {incr index} {
    set distance [scan_distance $here [lindex $pairs $index 1]]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  return $best
}

# Nearest neighbour from the given point; returns the flops in visiting order
proc scan_walk {flops start} {
  set left {}
  foreach flop $flops {
    lappend left [list $flop [$flop getLocation]]
  }
  set order {}
  set here $start
  while {[llength $left]} {
    set best [scan_nearest $left $here]
    lassign [lindex $left $best] flop here
    lappend order $flop
    set left [lreplace $left $best $best]
  }
  return $order
}

# CHAINS AS STITCHED
set file [open $::env(RESULTS_DIR)/scan_chains.txt]
set chains {}
set chain_flops [dict create]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock length]} {
    lappend chains [list $index $clock]
    dict set chain_flops $index {}
    continue
  }
  set flop [$::scan(block) findInst $line]
  if {$flop eq "NULL"} {
    utl::error FLW 9040 "scan flop $line of chain $index is not in the design"
  }
  dict lappend chain_flops $index $flop
}
close $file
if {![llength $chains]} {
  utl::error FLW 9041 "no chain in $::env(RESULTS_DIR)/scan_chains.txt"
}

# NEW ORDER
# Leaves are visited by the nearest centroid from the chain's head, and the flops of a leaf by
# nearest neighbour.
set listing {}
set relinked 0
foreach chain $chains {
  lassign $chain index clock
  set flops [dict get $chain_flops $index]
  set heads {}
  while {[llength $flops] > 1 && [string match *first_stage* [[lindex $flops 0] getName]]} {
    lappend heads {*}[lrange $flops 0 1]
    set flops [lrange $flops 2 end]
  }

  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [scan_leaf_key $flop] $flop
  }
  set centroids {}
  dict for {leaf group} $leaves {
    set sx 0
    set sy 0
    foreach flop $group {
      lassign [$flop getLocation] x y
      incr sx $x
      incr sy $y
    }
    lappend centroids [list $leaf [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]]
  }

  set here [[lindex [dict get $chain_flops $index] 0] getLocation]
  set order $heads
  while {[llength $centroids]} {
    set best [scan_nearest $centroids $here]
    set leaf [lindex $centroids $best 0]
    set centroids [lreplace $centroids $best $best]
    set walked [scan_walk [dict get $leaves $leaf] $here]
    lappend order {*}$walked
    set here [[lindex $walked end] getLocation]
  }
  if {[llength $order] != [llength [dict get $chain_flops $index]]} {
    utl::error FLW 9042 "chain $index lost flops in the new order"
  }

  # RELINK
  # The head keeps the scan-in net it has, and the scan-out buffer takes the new tail.
  set previous [[[lindex [dict get $chain_flops $index] 0] findITerm SI] getNet]
  foreach flop $order {
    set si [$flop findITerm SI]
    if {[$si getNet] ne $previous} {
      $si disconnect
      $si connect $previous
      incr relinked
    }
    set previous [[$flop findITerm QN] getNet]
  }
  set buffer [$::scan(block) findInst scan_out_buffer_$index]
  if {$buffer eq "NULL"} {
    utl::error FLW 9043 "chain $index has no scan_out_buffer_$index"
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $previous

  lappend listing "chain $index $clock [llength $order]"
  foreach flop $order {
    lappend listing [$flop getName]
  }
}
utl::info FLW 9044 "scan chains relinked by clock leaf: $relinked scan inputs moved"

# DEAD REPEATERS
# Buffers that repair placed on the old links now drive nothing.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$::scan(block) getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set found 1
  }
}
utl::info FLW 9045 "removed $removed buffers left without loads"

# CHAIN LIST
set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $file [join $listing "\n"]
close $file
