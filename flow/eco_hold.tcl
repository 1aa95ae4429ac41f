# HELD NETS FOR ECO ROUTING
# Procedures that flow/eco_route.tcl and flow/eco_cleanup.tcl share. A held net is a net that
# keeps its wires while the router routes others: for the router it becomes a special net whose
# shapes are special wires, so that a worker holds only the nets that it routes, and its own
# wire, guides included, is set aside and put back unchanged afterwards. The caller keeps the
# set-aside wires in the global arrays kept and kept_guides, by net name.

# PATCHES
# A routed wire may carry patch rectangles (the router's minimum-area and end-of-line fills),
# stored relative to the point before them. The path iterator passes over them, so they are
# decoded here from the wire's opcodes: 14 is a patch, whose four operands are offsets from the
# last point, and the decoder gives its layer. Left out of the held shapes, the router did not
# see them, and run 20 came out with 4 shorts between a patch and a wire routed again beside it.
proc wire_patches {wire} {
  set indices {}
  set length [odb::dbWire_length $wire]
  for {set i 0} {$i < $length} {incr i} {
    if {([odb::dbWire_getOpcode $wire $i] & 0x1F) == 14} { lappend indices $i }
  }
  if {$indices eq ""} { return {} }
  set layers {}
  set decoder [odb::new_dbWireDecoder]
  odb::dbWireDecoder_begin $decoder $wire
  while {[set op [odb::dbWireDecoder_next $decoder]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_RECT} { lappend layers [odb::dbWireDecoder_getLayer $decoder] }
  }
  odb::delete_dbWireDecoder $decoder
  if {[llength $layers] != [llength $indices]} {
    utl::error FLW 9106 "[[$wire getNet] getName]: [llength $indices] patches in the wire's\
      opcodes, [llength $layers] from its decoder"
  }
  set patches {}
  foreach i $indices layer $layers {
    lassign [odb::dbWire_getCoord $wire $i] x y
    set offsets {}
    for {set k 0} {$k < 4} {incr k} { lappend offsets [odb::dbWire_getData $wire [expr {$i + $k}]] }
    lassign $offsets dx1 dy1 dx2 dy2
    lappend patches [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
  }
  return $patches
}

# SHAPES
# Every shape of a wire: {via VIA X Y X1 Y1 X2 Y2} for a via (a technology or block via, placed
# at X Y, over the box X1 Y1 X2 Y2) and {segment LAYER X1 Y1 X2 Y2} for a segment or a patch.
proc wire_shapes {wire} {
  set shapes {}
  set itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set pshape [odb::new_dbWirePathShape]
  odb::dbWirePathItr_begin $itr $wire
  while {[odb::dbWirePathItr_getNextPath $itr $path]} {
    while {[odb::dbWirePathItr_getNextShape $itr $pshape]} {
      set shape [odb::dbWirePathShape_shape_get $pshape]
      set box [list [odb::dbShape_xMin $shape] [odb::dbShape_yMin $shape] [odb::dbShape_xMax $shape] \
        [odb::dbShape_yMax $shape]]
      if {[odb::dbShape_isVia $shape]} {
        set via [odb::dbShape_getTechVia $shape]
        if {$via eq "NULL"} { set via [odb::dbShape_getVia $shape] }
        lappend shapes [list via $via {*}[odb::dbShape_getViaXY $shape] {*}$box]
      } else {
        lappend shapes [list segment [odb::dbShape_getTechLayer $shape] {*}$box]
      }
    }
  }
  foreach patch [wire_patches $wire] { lappend shapes [list segment {*}$patch] }
  return $shapes
}

# GUIDES
# A held net's guides are taken off while it is held and put back with its wires, in their
# order and with their flags, so that a later round of the ECO can route it again from them.
proc net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    lappend guides [list [$guide getLayer] [expr {$via eq "NULL" ? "" : $via}] [$box xMin] [$box yMin] \
      [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  return $guides
}
proc restore_guides {net guides} {
  foreach item [lreverse $guides] {
    lassign $item layer via x1 y1 x2 y2 congested jumper term
    set guide [odb::dbGuide_create $net $layer [expr {$via eq "" ? "NULL" : $via}] \
      [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
  }
}

# HELD NETS
# A special wire's end style is set to STRIPE, which the router reads without extension, so
# that each shape stands exactly where the regular wire's shape stood. Patches go in as they are.
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes 0
  set patches [llength [wire_patches $wire]]
  foreach item [wire_shapes $wire] {
    if {[lindex $item 0] eq "via"} {
      lassign $item kind via x y
      odb::dbSBox_create $swire $via $x $y STRIPE
    } else {
      lassign $item kind layer x1 y1 x2 y2
      set direction [expr {$x2 - $x1 >= $y2 - $y1 ? $::odb::dbSBox_HORIZONTAL : $::odb::dbSBox_VERTICAL}]
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE $direction
    }
    incr shapes
  }
  incr ::patches $patches
  set guides [net_guides $net]
  $net clearGuides
  $wire detach
  $net setSpecial
  return [list $wire $shapes $guides]
}
# GUIDES FROM WIRES
# A net routed before held nets kept their guides (run 21) has none. Before such a net is routed
# again, each of its wire's shapes gets a guide over the GCells that it crosses, on its layer,
# and each via one on both of its layers. As in the global router's guides, a guide on one
# layer names that layer as its via layer (a guide created without one stops the tool).
proc gcell_span {edges lo hi limit} {
  set first [lsearch -bisect -integer $edges $lo]
  set last [lsearch -bisect -integer $edges $hi]
  set next [expr {$last + 1}]
  return [list [lindex $edges [expr {max($first, 0)}]] \
    [expr {$next < [llength $edges] ? [lindex $edges $next] : $limit}]]
}
proc wire_guide_boxes {net} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set die [$block getDieArea]
  set shapes {}
  foreach item [wire_shapes [$net getWire]] {
    if {[lindex $item 0] eq "via"} {
      lassign $item kind via x y x1 y1 x2 y2
      lappend shapes [list [$via getBottomLayer] [$via getTopLayer] $x1 $y1 $x2 $y2]
      lappend shapes [list [$via getTopLayer] [$via getBottomLayer] $x1 $y1 $x2 $y2]
    } else {
      lassign $item kind layer x1 y1 x2 y2
      lappend shapes [list $layer $layer $x1 $y1 $x2 $y2]
    }
  }
  set made {}
  foreach item $shapes {
    lassign $item layer via x1 y1 x2 y2
    lassign [gcell_span $xs $x1 $x2 [$die xMax]] gx1 gx2
    lassign [gcell_span $ys $y1 $y2 [$die yMax]] gy1 gy2
    set key [list [$layer getName] [$via getName] $gx1 $gy1 $gx2 $gy2]
    if {[lsearch -exact $made $key] >= 0} continue
    lappend made $key
  }
  return $made
}
# Guides from BOXES, each {LAYER VIA_LAYER X1 Y1 X2 Y2} with the layers by name
proc create_guides {net boxes} {
  set tech [ord::get_db_tech]
  foreach box $boxes {
    lassign $box layer via x1 y1 x2 y2
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] \
      [odb::new_Rect $x1 $y1 $x2 $y2] 0
  }
  return [llength $boxes]
}
proc wire_guides {net} {
  return [create_guides $net [wire_guide_boxes $net]]
}

# PIN ACCESS
# The router computes pin access again for every cell; with the stored access points of the
# routed block beside cells that the ECO added or resized, its writer stops on them.
proc wipe_pin_access {} {
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    $inst setPinAccessIdx -1
    lappend masters [$inst getMaster]
  }
  foreach master [lsort -unique $masters] {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index 0} {$index < 16} {incr index} { $mpin clearPinAccess $index }
      }
    }
  }
  foreach access_point [$block getAccessPoints] { odb::dbAccessPoint_destroy $access_point }
}

# ROUTING
# The schedule is detailed routing's own (flow/drt_rounds.tcl). Only the nets to route are
# regular nets, so a round that rips up all nets rips up only those. The router writes its
# remaining violations to REPORT, and the count of the last round is returned. A process routes
# once: the router keeps its own copy of the design from its first call, in which the nets held
# then stay special whatever the database says later, so a second call stops (FLW-9124) before
# the router does.
proc eco_detailed_route {report} {
  if {[info exists ::pcu_eco_routed]} {
    utl::error FLW 9124 "a second detailed routing in one process (the first wrote $::pcu_eco_routed);\
      each routing or clean-up pass runs in a process of its own"
  }
  set ::pcu_eco_routed $report
  set drt_args [list -output_drc $report -single_step_dr -verbose 1]
  append_env_var drt_args dbProcessNode -db_process_node 1
  append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  source $::pcu_flow/drt_pre.tcl
  detailed_route {*}$drt_args
  source $::pcu_flow/drt_rounds.tcl
  return $violations
}

# HELD NETS BACK
proc restore_held {} {
  global kept kept_guides
  set block [ord::get_db_block]
  set replaced 0
  foreach name [array names kept] {
    set net [$block findNet $name]
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr replaced
    }
    $kept($name) attach $net
    restore_guides $net $kept_guides($name)
  }
  array unset kept
  array unset kept_guides
  array set kept {}
  array set kept_guides {}
  if {$replaced} {
    utl::error FLW 9103 "the router wrote wires on $replaced held nets"
  }
}

# CLEAN-UP
# A violation that the schedule leaves may stand between a routed net and a held one, which the
# router cannot move (run 21: one M3 short between an SRAM output net routed again and its held
# neighbour, over the last 57 rounds). A clean-up pass (eco_cleanup, from flow/eco_cleanup.tcl)
# routes the signal nets that a report names again from their guides, held ones too, with every
# other net held. Each pass runs in a process of its own, and the passes are counted by their
# caller (flow/flow.mk): the router keeps its own copy of the design from its first call in a
# process, in which the nets held in that call stay special, so a second call in the same
# process stops. The report is the router's own or the routing check's (flow/eco_check.tcl);
# both list each marker's nets as net:NAME, with the name as the database spells it. The report
# is read in full: a marker without a signal net of the block, or a count that differs from the
# one that the report's writer gave (EXPECTED, unless empty), stops the stage. A supply net in a
# marker is left as it is, and the signal net beside it is routed again.
proc drc_report_nets {report expected} {
  if {![file exists $report]} {
    utl::error FLW 9107 "no routing violation report $report"
  }
  set block [ord::get_db_block]
  set f [open $report]
  set markers 0
  set names {}
  while {[gets $f line] >= 0} {
    if {[regexp {^violation type:} $line]} {
      incr markers
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      set found 0
      foreach source [split [string trim $sources]] {
        if {![regexp {^net:(.+)$} $source -> name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          close $f
          utl::error FLW 9107 "$report names $name, which is not a net of the block"
        }
        if {[$net getSigType] in {POWER GROUND}} continue
        lappend names $name
        incr found
      }
      if {!$found} {
        close $f
        utl::error FLW 9107 "a routing violation in $report names no signal net: $line"
      }
    }
  }
  close $f
  if {$expected ne "" && $markers != $expected} {
    utl::error FLW 9107 "$report lists $markers violations, where its writer counted $expected"
  }
  return [list $markers [lsort -unique $names]]
}
# The router's REPORT, read in full against the router's COUNT; the count is written beside it
# as REPORT's name with .count, for the caller of the clean-up passes, and returned.
proc write_violation_count {report count} {
  lassign [drc_report_nets $report $count] markers names
  set f [open [file rootname $report].count w]
  puts $f $markers
  close $f
  return $markers
}
# The signal nets with wires in NAMES lose them, to be routed again from their guides (made from
# their wires first where they have none), and every other signal net with wires is held.
proc hold_all_but {names} {
  global kept kept_guides
  array set selected {}
  foreach name $names { set selected($name) 1 }
  array set kept {}
  array set kept_guides {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[info exists selected([$net getName])]} {
      if {![llength [$net getGuides]]} {
        utl::info FLW 9110 "[$net getName] has no guides: [wire_guides $net] made from its wires"
      }
      odb::dbWire_destroy [$net getWire]
      continue
    }
    lassign [hold_net $net] wire count guides
    set kept([$net getName]) $wire
    set kept_guides([$net getName]) $guides
  }
}
# One clean-up pass on the violations of REPORT (EXPECTED of them, unless empty); the router
# writes those that it leaves to NEXT_REPORT, beside which their count is written, and it is
# returned.
proc eco_cleanup {report expected next_report} {
  lassign [drc_report_nets $report $expected] markers names
  if {$markers == 0} {
    utl::error FLW 9107 "$report lists no routing violation for a clean-up pass"
  }
  utl::info FLW 9108 "ECO clean-up pass: $markers violations; [join $names {, }]\
    routed again with every other net held"
  hold_all_but $names
  wipe_pin_access
  set left [eco_detailed_route $next_report]
  restore_held
  set left [write_violation_count $next_report $left]
  if {$left} {
    utl::info FLW 9116 "$left routing violations left after the clean-up pass, for the caller's\
      next pass or routing check"
  }
  return $left
}

# FINISH
# Antenna report, a stop on any unrouted net (its database kept), fillers, and the result.
proc eco_finish {reports stem out} {
  check_antennas -report_file $reports/${stem}_antennas.log
  if {![design_is_routed -verbose]} {
    orfs_write_db $::env(RESULTS_DIR)/${stem}_unrouted.odb
    utl::error FLW 9093 "the ECO left nets unrouted (${stem}_unrouted.odb kept)"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/$out
  orfs_write_sdc $::env(RESULTS_DIR)/[file rootname $out].sdc
}

# INPUT DELAYS AND CLOCK GUIDES
# Minimum input delays of an SDC written by the flow, as {VALUE CLOCK REFERENCE_PIN PORT}, without
# the ports in EXCLUDE. A line that the pattern does not match stops the stage.
proc read_min_input_delays {sdc exclude} {
  set delays {}
  set f [open $sdc]
  while {[gets $f line] >= 0} {
    if {![regexp {^set_input_delay } $line] || ![regexp { -min } $line]} continue
    if {![regexp {^set_input_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] -min -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
        $line -> value clock reference port]} {
      close $f
      utl::error FLW 9121 "minimum input delay not read: $line"
    }
    if {$port in $exclude} continue
    lappend delays [list $value $clock $reference $port]
  }
  close $f
  if {[llength $delays] == 0} {
    utl::error FLW 9121 "no minimum input delay in [file tail $sdc]"
  }
  return $delays
}

# Guides of flow/clock_guides.tcl as NET BOXES pairs for array set
proc read_clock_guides {file} {
  if {![file exists $file]} {
    utl::error FLW 9119 "no guides of the first routing's clock nets, $file"
  }
  set guides {}
  set f [open $file]
  while {[gets $f line] >= 0} {
    if {[catch {llength $line} count] || $count < 2} {
      close $f
      utl::error FLW 9119 "clock guide line not read: [string range $line 0 80]"
    }
    foreach box [lrange $line 1 end] {
      if {[llength $box] != 6} {
        close $f
        utl::error FLW 9119 "clock guide of [lindex $line 0] not read: $box"
      }
    }
    lappend guides [lindex $line 0] [lrange $line 1 end]
  }
  close $f
  if {![llength $guides]} {
    utl::error FLW 9119 "no clock guide in $file"
  }
  return $guides
}
