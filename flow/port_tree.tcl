# REGISTER CLOCK TRIM
# The built tree is trimmed by register group: the flops behind one gate copy, or the ungated
# flops on one net. Every group must arrive within PCU_REGISTER_WINDOW of the mean of all
# core_clk registers at the slow corner, and the port registers of a group within
# PCU_PORT_WINDOW of the port registers' own mean. Early groups get buffers in front of their
# gate copy or their own flops. Late ones lose those buffers first, and then move to a nearby
# earlier net of the ungated tree, so gating never changes.
source [file dirname [info script]]/port_registers.tcl
set ::clock_trim_clock core_clk
set ::clock_trim_block [ord::get_db_block]
set ::clock_trim_count 0

proc clock_trim_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    utl::error FLW 9060 "no clock arrival at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e12}]
}

proc clock_trim_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The clock port above a net, and the first clock gate on the way ("" when ungated)
proc clock_trim_source {net} {
  set gate ""
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [list [$bterm getName] $gate] }
    set driver [clock_trim_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {$gate eq ""} { set gate $inst }
      set input [$inst findITerm CLK]
    } else {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  return [list "" $gate]
}

# A buffer in front of the given pins, all on one net, placed at their middle
proc clock_trim_buffer {master pins} {
  set block $::clock_trim_block
  set net [[lindex $pins 0] getNet]
  set name port_clock_[incr ::clock_trim_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buf]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    $pin disconnect
    $pin connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
    [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Takes out a buffer and returns the pins that it drove
proc clock_trim_unbuffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set pins {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $input
    lappend pins $iterm
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  return $pins
}

# Buffers whose outputs lost every load, and those above them. Returns the nets destroyed, with
# their names, so that no later move of the round hangs a group on one of them.
proc clock_trim_sweep {net} {
  set destroyed {}
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [clock_trim_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set input [[$inst findITerm A] getNet]
    dict set destroyed $net [$net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
  return $destroyed
}

# Clock pins of registers and SRAMs below a net
proc clock_trim_below {net} {
  if {[info exists ::clock_trim_below($net)]} { return $::clock_trim_below($net) }
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [clock_trim_below [$output getNet]]
        }
      }
    } else {
      incr count
    }
  }
  set ::clock_trim_below($net) $count
  return $count
}

# Ungated nets and their load arrivals, as places to hang a late group. A load on a trunk
# delays every register below it, so only nets with at most PCU_TRIM_TAP_SINKS below qualify.
proc clock_trim_taps {} {
  array unset ::clock_trim_below
  set taps {}
  foreach net [$::clock_trim_block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_trim_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {[string match port_clock_* [$net getName]]} continue
    if {[clock_trim_source $net] ne [list $::clock_trim_clock ""]} continue
    if {[clock_trim_below $net] > $::env(PCU_TRIM_TAP_SINKS)} continue
    set load ""
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { set load $iterm; break } }
    if {$load eq ""} continue
    lassign [[$driver getInst] getLocation] x y
    lappend taps [list $net [clock_trim_arrival $load] $x $y]
  }
  return $taps
}

# Mean arrival of the pins of some groups, and each group's offset from it
proc clock_trim_offsets {groups} {
  set offsets [dict create]
  set sum 0.0
  set count 0
  dict for {key pins} $groups {
    set total 0.0
    foreach pin $pins { set total [expr {$total + $::clock_trim_time($pin)}] }
    dict set offsets $key [expr {$total / [llength $pins]}]
    set sum [expr {$sum + $total}]
    incr count [llength $pins]
  }
  set mean [expr {$sum / $count}]
  dict for {key value} $offsets { dict set offsets $key [expr {$value - $mean}] }
  return [list $mean $offsets]
}

proc clock_trim_measure {groups} {
  array unset ::clock_trim_time
  dict for {key pins} $groups {
    foreach pin $pins { set ::clock_trim_time($pin) [clock_trim_arrival $pin] }
  }
}

proc clock_trim_range {values} {
  if {![llength $values]} { return "(none)" }
  return [format "%+.1f to %+.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# GROUPS
# Sources are looked up once for each clock net, since most flops share a leaf.
set ports [port_registers]
set groups [dict create]
set port_groups [dict create]
set sources [dict create]
set srams {}
foreach inst [$::clock_trim_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set clock [$inst findITerm clk]
  } elseif {[regexp {^(SDFH|DFF)} [$master getName]]} {
    set clock [$inst findITerm CLK]
  } else {
    continue
  }
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set net [$clock getNet]
  if {![dict exists $sources $net]} { dict set sources $net [clock_trim_source $net] }
  lassign [dict get $sources $net] source gate
  if {$source ne $::clock_trim_clock} continue
  if {[$master getType] eq "BLOCK"} {
    lappend srams $clock
    continue
  }
  if {$gate ne ""} {
    set key [list gate [$gate getName]]
  } else {
    set key [list net [$net getName]]
  }
  dict lappend groups $key $clock
  if {[dict exists $ports [$inst getName]]} { dict lappend port_groups $key $clock }
}
if {[dict size $groups] == 0 || [dict size $port_groups] == 0} {
  utl::error FLW 9067 "no register groups of $::clock_trim_clock"
}

# Each group's head is the set of pins that the tree drives for it: the gate copy's clock pin,
# or the group's own flops on their net. Padding buffers are counted, so that a late group
# loses its own before it moves.
set heads [dict create]
set pads [dict create]
dict for {key pins} $groups {
  lassign $key kind name
  if {$kind eq "gate"} {
    dict set heads $key [list [[$::clock_trim_block findInst $name] findITerm CLK]]
  } else {
    dict set heads $key $pins
  }
  dict set pads $key 0
}

# ROUNDS
# Early groups are padded and late ones unpadded or moved in each round. One buffer adds at
# least PCU_PORT_STEP ps at the slow corner. A group aims at the mean of each rule that it
# breaks.
if {[$::clock_trim_block findInst clkbuf_0_$::clock_trim_clock] eq "NULL"} {
  utl::error FLW 9065 "port_tree.tcl needs the built tree of $::clock_trim_clock"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set window $::env(PCU_REGISTER_WINDOW)
set port_window $::env(PCU_PORT_WINDOW)
set step $::env(PCU_PORT_STEP)
set per_micron [$::clock_trim_block getDbUnitsPerMicron]
for {set round 1} {$round <= $::env(PCU_PORT_ROUNDS)} {incr round} {
  sta::find_timing
  clock_trim_measure $groups
  lassign [clock_trim_offsets $groups] mean offsets
  lassign [clock_trim_offsets $port_groups] port_mean port_offsets
  utl::info FLW 9063 [format "trim round %d: registers %.1f ps, groups from %s ps,\
    port registers %.1f ps, groups from %s ps" $round $mean [clock_trim_range [dict values $offsets]] \
    $port_mean [clock_trim_range [dict values $port_offsets]]]

  set early_shift [dict create]
  set late_shift [dict create]
  dict for {key offset} $offsets {
    set rules [list $offset $window]
    if {[dict exists $port_offsets $key]} { lappend rules [dict get $port_offsets $key] $port_window }
    set early 0
    set late 0
    foreach {value limit} $rules {
      if {$value < -$limit} {
        set early [expr {max($early, -$value)}]
      } elseif {$value > $limit} {
        set late [expr {max($late, $value)}]
      }
    }
    if {$early && $late} {
      utl::warn FLW 9064 "[lindex $key 1] is early for one rule and late for the other"
    } elseif {$early} {
      dict set early_shift $key $early
    } elseif {$late} {
      dict set late_shift $key $late
    }
  }
  if {[dict size $early_shift] + [dict size $late_shift] == 0} break

  # Taps are timed before the padding changes them. A group moved in the last round would
  # never be padded back.
  if {$round == $::env(PCU_PORT_ROUNDS)} {
    set late_shift {}
  } elseif {[dict size $late_shift]} {
    set taps [clock_trim_taps]
  }

  # The first buffer in front of flops drives them all, later ones drive that buffer.
  dict for {key shift} $early_shift {
    set buffers [expr {max(1, int($shift / $step))}]
    for {set index 0} {$index < $buffers} {incr index} {
      set head [dict get $heads $key]
      set master BUFx2_ASAP7_75t_L
      if {[llength $head] > 4} { set master BUFx8_ASAP7_75t_L }
      set buffer [clock_trim_buffer $master $head]
      dict set heads $key [list [$buffer findITerm A]]
      dict incr pads $key
    }
  }

  set late 0
  set reach [expr {$::env(PCU_CLOCK_REACH) * $per_micron}]
  dict for {key shift} $late_shift {
    lassign $key kind name
    if {[dict get $pads $key]} {
      dict set heads $key [clock_trim_unbuffer [[lindex [dict get $heads $key] 0] getInst]]
      dict incr pads $key -1
      incr late
      continue
    }

    # A late gate copy, or the first buffer in front of a group, moves to an ungated net that
    # arrives early enough. Late flops without one move there behind a leaf buffer of their
    # own, which is allowed about 40 ps. Later rounds pad both out. Of the nets early enough
    # and within PCU_CLOCK_REACH, the one with the least padding to come plus 2 ps for each
    # micron of wire is taken, and a net takes one group a round, so that no trunk gathers many
    # new loads at once.
    set head [dict get $heads $key]
    set first [[lindex $head 0] getInst]
    set leaf [regexp {^(SDFH|DFF)} [[$first getMaster] getName]]
    set limit [expr {[clock_trim_arrival [lindex $head 0]] - $shift}]
    if {$leaf} {
      set limit [expr {$limit - 40}]
    }
    set xs {}
    set ys {}
    foreach pin $head {
      lassign [$pin getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set best ""
    set index 0
    foreach tap $taps {
      lassign $tap net tap_arrival tx ty
      set distance [expr {abs($tx - $x) + abs($ty - $y)}]
      if {$tap_arrival <= $limit && $distance <= $reach} {
        set cost [expr {$limit - $tap_arrival + 2.0 * $distance / $per_micron}]
        if {$best eq "" || $cost < $best_cost} {
          set best $net
          set best_index $index
          set best_distance $distance
          set best_cost $cost
        }
      }
      incr index
    }
    if {$best eq ""} {
      utl::warn FLW 9061 "no earlier ungated net for [llength [dict get $groups $key]] registers of $name"
      continue
    }
    set taps [lreplace $taps $best_index $best_index]
    set old [[lindex $head 0] getNet]
    foreach pin $head {
      $pin disconnect
      $pin connect $best
    }
    # A tap net that lost its last load to this move is gone, with the buffers above it that
    # drove nothing else, and leaves the round's list of taps.
    set swept [clock_trim_sweep $old]
    set taps [lmap tap $taps {
      if {[dict exists $swept [lindex $tap 0]]} {
        utl::info FLW 9069 "tap [dict get $swept [lindex $tap 0]] swept, having lost its last loads to this move"
        continue
      }
      set tap
    }]
    if {$leaf} {
      set buffer [clock_trim_buffer BUFx8_ASAP7_75t_L $head]
      dict set heads $key [list [$buffer findITerm A]]
    }
    utl::info FLW 9062 "[llength [dict get $groups $key]] registers of $name moved to [$best getName]\
      ([format %.0f [expr {$best_distance / $per_micron}]] um)"
    incr late
  }
  if {[dict size $early_shift] + $late == 0} break
  estimate_parasitics -placement
}

# RESULT
sta::find_timing
clock_trim_measure $groups
lassign [clock_trim_offsets $groups] mean offsets
lassign [clock_trim_offsets $port_groups] port_mean port_offsets
set sram_offsets [lmap pin $srams {expr {[clock_trim_arrival $pin] - $mean}}]
utl::info FLW 9066 [format "clock trim: %d buffers added, register groups from %s ps of %.1f ps,\
  port groups from %s ps of %.1f ps, SRAMs from %s ps of the register mean" $::clock_trim_count \
  [clock_trim_range [dict values $offsets]] $mean [clock_trim_range [dict values $port_offsets]] $port_mean \
  [clock_trim_range $sram_offsets]]
foreach {rule limit} [list $offsets $window $port_offsets $port_window] {
  set outside 0
  dict for {key value} $rule { if {abs($value) > $limit} { incr outside } }
  if {$outside} {
    utl::warn FLW 9068 "$outside groups outside their window of $limit ps after the trim"
  }
}

# PLACEMENT
detailed_placement
global_connect
