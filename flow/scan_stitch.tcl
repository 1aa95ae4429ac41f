# SCAN STITCHING
# ORFS sources this inside a proc, so the procs below share state only through ::scan.
set ::scan(block) [ord::get_db_block]
set ::scan(chains) {core_clk 7 cfg_clk 1}  ;# chains per clock, numbered in this order

# Clock port behind a net, through buffers, inverters and clock gates
proc scan_clock_root {net} {
  set name [$net getName]
  if {[info exists ::scan(root,$name)]} {
    return $::scan(root,$name)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$root ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set input [$driver findITerm CLK]
    if {$input eq "NULL" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
    }
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set root [scan_clock_root [$input getNet]]
    }
  }
  set ::scan(root,$name) $root
  return $root
}

# Flop whose D the net reaches, through at most two buffers or inverters
proc scan_next_flop {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set term [[$iterm getMTerm] getName]
    if {[string match SDFH* [[$load getMaster] getName]] && $term eq "D"} {
      return $load
    }
    set output [$load findITerm Y]
    if {$depth > 0 && [regexp {^(BUF|INV)} [[$load getMaster] getName]] && [$output getNet] ne "NULL"} {
      set flop [scan_next_flop [$output getNet] [expr {$depth - 1}]]
      if {$flop ne ""} {
        return $flop
      }
    }
  }
  return ""
}

# Serpentine order: bands of rising y, each walked in x, alternating direction
proc scan_serpentine {flops} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set points {}
  foreach flop $flops {
    lappend points [list $flop {*}[$flop getLocation]]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set area [expr {double([lindex $xs end] - [lindex $xs 0] + 1) * ([lindex $ys end] - [lindex $ys 0] + 1)}]
  # A band height of sqrt(3 / density) keeps the strip tour near its shortest.
  set band [expr {max(1.0, sqrt(3.0 * $area / [llength $flops]))}]
  set keyed {}
  foreach point $points {
    lassign $point flop x y
    set row [expr {int(($y - [lindex $ys 0]) / $band)}]
    lappend keyed [list $flop $row [expr {$row % 2 ? -$x : $x}]]
  }
  return [lmap point [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $point 0}]
}

# FLOPS BY CLOCK DOMAIN
set block $::scan(block)
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root [expr {$clock_net eq "NULL" ? "" : [scan_clock_root $clock_net]}]
  if {![dict exists $::scan(chains) $root]} {
    utl::error FLW 9020 "scan flop [$inst getName] is clocked from '$root', which has no chain"
  }
  dict lappend domains $root $inst
}
foreach {clock count} $::scan(chains) {
  if {![dict exists $domains $clock]} {
    utl::error FLW 9027 "no scan flop is clocked from $clock"
  }
}

# SYNCHRONIZERS
# A first stage goes at the head of its chain, followed by the flop it feeds, so that it never
# ends a chain and its output reaches nothing new.
set followers [dict create]
set synchronized [dict create]
foreach {clock count} $::scan(chains) {
  foreach flop [dict get $domains $clock] {
    if {![string match *first_stage* [$flop getName]]} {
      continue
    }
    set second [scan_next_flop [[$flop findITerm QN] getNet] 2]
    if {$second eq "" || [scan_clock_root [[$second findITerm CLK] getNet]] ne $clock} {
      utl::error FLW 9021 "synchronizer [$flop getName] feeds no second stage on $clock"
    }
    dict set followers $flop $second
    dict set synchronized $second 1
  }
}

# CHAINS BY REGION
# Each domain is cut into strips of equal flop count from west to east, and a synchronizer pair
# moves as one so that the lengths differ by two at most.
set chains {}
set chain_clocks {}
foreach {clock count} $::scan(chains) {
  set units {}
  foreach flop [dict get $domains $clock] {
    if {[dict exists $synchronized $flop]} {
      continue
    }
    set size [expr {[dict exists $followers $flop] ? 2 : 1}]
    lappend units [list $flop [lindex [$flop getLocation] 0] $size]
  }
  set total [llength [dict get $domains $clock]]
  set strip 0
  set placed 0
  set members {}
  foreach unit [lsort -integer -index 1 $units] {
    lassign $unit flop x size
    lappend members $flop
    incr placed $size
    if {$strip < $count - 1 && $placed >= round(double($total) * ($strip + 1) / $count)} {
      lappend chains $members
      lappend chain_clocks $clock
      set members {}
      incr strip
    }
  }
  lappend chains $members
  lappend chain_clocks $clock
}

# ORDER WITHIN EACH CHAIN
set ordered {}
foreach members $chains {
  set heads {}
  set rest {}
  foreach flop $members {
    if {[dict exists $followers $flop]} {
      lappend heads $flop [dict get $followers $flop]
    } else {
      lappend rest $flop
    }
  }
  lappend ordered [concat $heads [scan_serpentine $rest]]
}

# PORT BUFFERS
# The scan ports were left unbuffered because the RTL leaves them unused. Each gets a buffer
# beside its pin, and the legalizer moves it to a free site once the chains are in.
proc scan_port_buffer {name bterm input output} {
  set buffer [odb::dbInst_create $::scan(block) [[ord::get_db] findMaster $::scan(buffer)] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set pin [lindex [$bterm getBPins] 0]
  set core [$::scan(block) getCoreArea]
  set x [expr {min(max([[$pin getBBox] xCenter], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([[$pin getBBox] yCenter], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
set ::scan(buffer) BUFx2_ASAP7_75t_L

# STITCHING
# Every SI still carries its flop's own D from the swap, and every scan_out its own tie-low cell.
set listing {}
set index 0
foreach chain $ordered clock $chain_clocks {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL" || [$scan_out getNet] eq "NULL"} {
    utl::error FLW 9022 "scan_in or scan_out of chain $index has no net"
  }
  if {[llength $chain] == 0} {
    utl::error FLW 9023 "chain $index has no flops"
  }
  set last [lindex $chain end]
  if {[string match *first_stage* [$last getName]]} {
    utl::error FLW 9025 "chain $index ends on the synchronizer stage [$last getName]"
  }
  set ties [lmap iterm [[$scan_out getNet] getITerms] {$iterm getInst}]
  foreach tie $ties {
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      utl::error FLW 9024 "scan_out\[$index\] is driven by [$tie getName], not a tie-low cell"
    }
  }

  set previous [odb::dbNet_create $block scan_in_buffered_$index]
  scan_port_buffer scan_in_buffer_$index $scan_in [$scan_in getNet] $previous
  foreach flop $chain {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_link_[$flop getId]]
      [$flop findITerm QN] connect $previous
    }
  }

  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  scan_port_buffer scan_out_buffer_$index $scan_out $previous [$scan_out getNet]

  lappend listing "chain $index $clock [llength $chain]"
  foreach flop $chain {
    lappend listing [$flop getName]
  }
  utl::info FLW 9026 "scan chain $index: $clock, [llength $chain] flops"
  incr index
}

# CHAIN LIST
# The shift simulation reads the order and length of every chain from here.
set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $file [join $listing "\n"]
close $file

# LEGALIZE AND TIE TO THE RAILS
detailed_placement
global_connect
