# ECO ON THE ROUTED DATABASE
# Times the routed, filled block with its own extracted wires at both corners, repairs what
# misses, places only the new and resized cells, and takes the wires off the nets whose pins
# changed or moved. Every other wire stays as detailed routing left it. The global router works
# in incremental mode around the edits and gives the changed nets their guides. The database
# goes on to flow/eco_route.tcl, which routes the changed nets in detail.
source $::env(SCRIPTS_DIR)/load.tcl
proc env_or {name value} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $value}]
}
load_design $::env(PCU_ECO_IN) 5_1_grt.sdc
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tag $::env(PCU_ECO_TAG)
set reports $::env(REPORTS_DIR)/pcu_${tag}_eco
source [file dirname [file normalize [info script]]]/eco_hold.tcl
file mkdir $reports

proc eco_timing {tag} {
  global reports
  set f [open $reports/$tag.txt w]
  foreach corner {slow fast} {
    foreach {kind delay} {setup max hold min} {
      set worst [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack]
      set slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "nan"}]
      set paths [find_timing_paths -corner $corner -path_delay $delay -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
      set tns 0.0
      foreach path $paths { set tns [expr {$tns + [get_property $path slack]}] }
      set line [format "%-6s %-5s worst %9.1f ps  endpoints %5d  total %10.1f ps" $kind $corner \
        $slack [llength $paths] $tns]
      puts $f $line
      utl::info FLW 9090 "ECO $tag: $line"
    }
  }
  close $f
}

# PARASITICS
# Nets that the repair leaves alone keep their extracted values (TAG_eco_in.spef, from
# flow/eco_extract.tcl); nets that it changes get placement estimates until they are routed and
# extracted again in the final report.
set_wire_rc -clock -layer M5
# An edit made outside the repair leaves the estimator with nets to update, and the repair then
# stops (EST-0104), so the parasitics are set again after such edits.
proc eco_parasitics {} {
  estimate_parasitics -placement
  read_spef $::env(RESULTS_DIR)/$::env(PCU_ECO_TAG)_eco_in.spef
}
eco_parasitics
# Scan shift holds the reset pins against the first stage of their synchronizers, which the
# functional constraints leave out as asynchronous. The ECO times and repairs that hold path
# too, and the functional exception comes back before the constraints are written.
set reset_ports [get_ports {core_rst_n cfg_rst_n}]
unset_path_exceptions -hold -from $reset_ports
set reset_paths [llength [find_timing_paths -path_delay min -from $reset_ports -group_path_count 100]]
if {$reset_paths == 0} {
  utl::error FLW 9098 "no hold path from the reset pins after the exception was taken out"
}
report_checks -corner fast -path_delay min -from $reset_ports -format full_clock_expanded \
  -digits 1 > $reports/reset_hold_before.rpt
eco_timing before
report_checks -corner slow -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/setup_before.rpt
report_checks -corner fast -path_delay min -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/hold_before.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/electrical_before.rpt

# STATE BEFORE THE EDITS
# A net's pins, with their cells, the layouts of their masters, places and orientations, tell
# whether it must be routed again. A master's layout is its size, its pins' shapes and its
# obstructions on routing and cut layers, numbered as first met. The library's threshold
# flavours of a cell differ only in their implant layers (checked on all 424 pairs of RVT with
# LVT and SLVT twins), so a threshold swap leaves the net as it is.
array set layouts {}
proc layout_id {master} {
  global layouts layout_of
  set name [$master getName]
  if {[info exists layout_of($name)]} { return $layout_of($name) }
  set text "[$master getWidth] [$master getHeight]"
  foreach mterm [$master getMTerms] {
    append text " [$mterm getName]:"
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        append text " [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  append text " obstructions:"
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} continue
    set via [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
    append text " $via [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  if {![info exists layouts($text)]} { set layouts($text) [array size layouts] }
  set layout_of($name) $layouts($text)
  return $layouts($text)
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [layout_id [$inst getMaster]] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
remove_fillers
array set before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set before([$net getName]) [net_pins $net]
}
array set layout_before {}
foreach inst [$block getInsts] { set layout_before([$inst getName]) [layout_id [$inst getMaster]] }

# CLOCK LEAVES
# The repair leaves clock nets alone, and the clock pins' slew limit is 60 ps at TT. The worst
# clock pins of the routed block are leaves of gate copies, which the tree builder loaded with a
# balancing cell; at TT their slew was about 0.83 of that at SS. The drivers of the clock pins
# over PCU_ECO_CLOCK_SLEW ps at SS take the next size of their kind.
set ladders {
  {BUFx4 BUFx8 BUFx12 BUFx16f BUFx24}
  {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  {INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}
proc next_size {master} {
  global ladders
  if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> kind vt]} { return "" }
  foreach ladder $ladders {
    set at [lsearch -exact $ladder $kind]
    if {$at >= 0 && $at + 1 < [llength $ladder]} {
      set cell [get_lib_cells -quiet [lindex $ladder [expr {$at + 1}]]_$vt]
      if {[llength $cell]} { return [get_name [lindex $cell 0]] }
    }
  }
  return ""
}
set clock_limit [env_or PCU_ECO_CLOCK_SLEW 64]
# Register and SRAM clock pins over the limit, as pairs of the pin's iterm and slew
proc clock_pins_over {limit} {
  set over {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      set iterm [$inst findITerm clk]
    } elseif {[regexp {^(SDFH|DFF|DHL|DLL)} [$master getName]]} {
      set iterm [$inst findITerm CLK]
    } else {
      continue
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
    if {$slew > $limit} { lappend over [list $iterm $slew] }
  }
  return $over
}
array set leaf_drivers {}
set over [clock_pins_over $clock_limit]
foreach pair $over {
  foreach driver [[[lindex $pair 0] getNet] getITerms] {
    if {[$driver isOutputSignal]} { set leaf_drivers([[$driver getInst] getName]) 1 }
  }
}
set clock_pins [llength $over]
set resized 0
foreach name [lsort [array names leaf_drivers]] {
  set inst [$block findInst $name]
  set from [[$inst getMaster] getName]
  set to [next_size $from]
  if {$to eq ""} {
    utl::warn FLW 9095 "ECO: no larger cell for clock driver $name ($from)"
    continue
  }
  replace_cell $name $to
  utl::info FLW 9096 "ECO: clock driver $name $from -> $to"
  incr resized
}
utl::info FLW 9097 "ECO: $clock_pins clock pins over $clock_limit ps at SS, $resized of\
  [array size leaf_drivers] drivers resized"
if {$resized} {
  eco_parasitics
  report_checks -corner slow -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/setup_after_clock.rpt
  set worst 0
  set over [clock_pins_over $clock_limit]
  foreach pair $over { set worst [expr {max($worst, [lindex $pair 1])}] }
  utl::info FLW 9099 "ECO: after resizing, [llength $over] clock pins over $clock_limit ps at SS\
    (worst [format %.1f $worst] ps)"
}

# REPAIR
# On a routed database repair_timing takes its parasitics from the routing, and then has the
# global router re-estimate each net that it changes, which stops (GRT-0703) as soon as a
# resized or new cell's pin leaves its net's guides. The ECO's own copy of the command keeps
# the placement estimates for changed nets, and the global router routes them once, at the end.
set native [info body repair_timing]
set forced {  if { [design_is_routed] } {
    est::set_parasitics_src "detailed_routing"
  }}
set at [string first $forced $native]
if {$at < 0 || [string first $forced $native [expr {$at + 1}]] >= 0} {
  utl::error FLW 9100 "repair_timing no longer sets its parasitics source as the ECO expects"
}
proc eco_repair_timing [info args repair_timing] \
  [string replace $native $at [expr {$at + [string length $forced] - 1}] \
    {  est::set_parasitics_src "placement"}]

# SETUP BY THRESHOLD VOLTAGE
# The library's flavours of a cell share one layout, so a swap to the super-low-threshold twin
# changes no pin and no wire, and the extracted parasitics stay exact. Before any repair that
# adds or moves cells, every combinational cell on the worst path to each endpoint under
# PCU_ECO_VT_MARGIN ps at SS takes its twin, round by round. In run 20 the repair's pin swaps
# had gained 16 ps at one endpoint on estimated wires and lost 14 of them once routed.
proc faster_twin {master} {
  if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $master -> kind]} { return "" }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TAP|FILL|DECAP)} $kind]} { return "" }
  set cell [get_lib_cells -quiet ${kind}_ASAP7_75t_SL]
  if {![llength $cell]} { return "" }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern ${kind}_ASAP7_75t_SL]} { return "" }
  }
  set db [ord::get_db]
  if {[layout_id [$db findMaster $master]] ne [layout_id [$db findMaster ${kind}_ASAP7_75t_SL]]} {
    return ""
  }
  return ${kind}_ASAP7_75t_SL
}
set vt_margin [env_or PCU_ECO_VT_MARGIN 10]
set vt_swaps 0
for {set round 1} {$round <= 20} {incr round} {
  set paths [find_timing_paths -corner slow -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $vt_margin]
  set swaps 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set iterm [$block findITerm [get_full_name [get_property $point pin]]]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      set inst [$iterm getInst]
      set twin [faster_twin [[$inst getMaster] getName]]
      if {$twin eq ""} continue
      replace_cell [$inst getName] $twin
      incr swaps
    }
  }
  utl::info FLW 9104 "ECO: threshold round $round, [llength $paths] endpoints under $vt_margin ps\
    at SS, $swaps cells swapped"
  incr vt_swaps $swaps
  if {$swaps == 0} break
}
if {$vt_swaps} {
  eco_parasitics
}
report_checks -corner slow -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/setup_after_vt.rpt

# The global router takes the routed block as it is, and follows the edits from here on. It
# starts after the clock drivers' resizing and the threshold swaps: with it started before
# them, the nets of swapped cells lost their wires during the repair and got no guides (run
# 22's third trial: 10 nets left unrouted, each with a cell swapped to its SLVT twin, none of
# them among the changed nets). The resized drivers' nets are changed nets, which keep or get
# guides below.
global_route -start_incremental

# SLEW BY NET
# The design repair judges a net by its estimated tree, and run 20 showed it passing nets that
# the extraction read over the limit (19 load pins from 0.321 to 0.343 ns at SS kept their
# nets), while nets that are routed again near the edits came out with up to a third more
# resistance. Each net with a load pin over PCU_ECO_SLEW_TARGET ps at SS on the extracted
# wires is therefore repaired on its own. Its margin follows the net: the repair must bring the
# estimated slew at its worst load pin to 90 percent of the limit, scaled by the estimate's
# ratio to the extraction there, and takes at least PCU_ECO_SLEW_NET_MARGIN percent off. A flat
# 30 percent did not reach nets whose estimate reads far under their extraction: run 22 kept
# net48487, a wire buffer's net to four clock gates' scan enables, at 0.379 ns after two rounds.
# Nets over PCU_ECO_FRAGILE_SLEW ps that the repair does not change are listed for
# flow/eco_route.tcl, which holds them rather than routing them again as neighbours: in run 22
# net37132 (six loads) went from 0.228 ns to 0.335 ns when it was routed again as one.
set slew_target [env_or PCU_ECO_SLEW_TARGET 280]
set fragile_limit [env_or PCU_ECO_FRAGILE_SLEW 200]
array set extracted {}
array set worst_pin {}
set fragile {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set worst 0.0
  set worst_at ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] && [set slew [get_property $pin slew_max]] > $worst} {
      set worst $slew
      set worst_at $pin
    }
  }
  if {$worst > $slew_target} {
    set extracted([$net getName]) $worst
    set worst_pin([$net getName]) $worst_at
  } elseif {$worst > $fragile_limit} {
    lappend fragile [$net getName]
  }
}
utl::info FLW 9105 "ECO: [array size extracted] nets with a load pin over $slew_target ps at SS,\
  [llength $fragile] more over $fragile_limit ps"
if {[array size extracted]} {
  estimate_parasitics -placement
  array set estimated {}
  foreach name [array names extracted] {
    set estimated($name) [get_property $worst_pin($name) slew_max]
  }
  eco_parasitics
  set base_margin [env_or PCU_ECO_SLEW_NET_MARGIN 30]
  foreach name [lsort [array names extracted]] {
    set ratio [expr {$estimated($name) / $extracted($name)}]
    set margin [expr {min(90, max($base_margin, round(100.0 * (1.0 - 0.9 * $ratio))))}]
    utl::info FLW 9114 [format "ECO: slew of %s: %.1f ps extracted, %.1f ps estimated, repaired\
      with %d%% off the limit" $name $extracted($name) $estimated($name) $margin]
    rsz::repair_net_cmd [get_nets $name] 0 $margin 0
  }
}
set f [open $::env(RESULTS_DIR)/${tag}_eco_fragile.txt w]
foreach name $fragile { puts $f $name }
close $f

repair_design {*}[env_or PCU_ECO_DESIGN_ARGS ""]
report_checks -corner slow -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/setup_after_design.rpt
eco_repair_timing -setup -setup_margin [env_or PCU_ECO_SETUP_MARGIN 0] {*}[env_or PCU_ECO_SETUP_ARGS ""] \
  -verbose

# HOLD AT THE INPUT PORTS
# The block's constraints drive every input through a BUFx2 cell, whose delay comes on top of
# the minimum outside delay, while the hand-off views are timed with an ideal edge at each pin:
# run 22's views missed hold at SS at six pt_data inputs by up to 4.8 ps, with sign-off's hold
# met. For the hold repair, each input's minimum outside delay is taken PCU_ECO_PORT_HOLD_MARGIN
# ps earlier, so that with the repair's own margin the port paths also meet hold with an ideal
# edge; the constraints' own values come back after the repair. The driver's part is its delay
# and the slower edge that it gives the capturing flop (3.5 ps on a bare pin in a test of the
# SS library). At 20 ps the repair put 1,199 hold buffers on 1,606 endpoints (run 24's first
# trial). The values are read from the constraints that the database was loaded with
# (5_1_grt.sdc); the reset pins are left out. Without -add_delay the command sets the minimum
# of the port's delay at the same clock and reference pin and leaves its maximum.
set port_margin [env_or PCU_ECO_PORT_HOLD_MARGIN 15]
set min_delays [read_min_input_delays $::env(RESULTS_DIR)/5_1_grt.sdc {core_rst_n cfg_rst_n}]
proc set_min_input_delays {min_delays offset} {
  foreach item $min_delays {
    lassign $item value clock reference port
    set_input_delay [expr {$value - $offset}] -clock [get_clocks $clock] -min \
      -reference_pin [get_pins $reference] [get_ports $port]
  }
}
set_min_input_delays $min_delays $port_margin
utl::info FLW 9122 "ECO: hold repair with the minimum input delay of [llength $min_delays] inputs\
  $port_margin ps earlier"
eco_repair_timing -hold -setup_margin 0 -hold_margin [env_or PCU_ECO_HOLD_MARGIN $::env(HOLD_SLACK_MARGIN)] \
  {*}[env_or PCU_ECO_HOLD_ARGS ""] -verbose
set_min_input_delays $min_delays 0
report_checks -corner fast -path_delay min -from $reset_ports -format full_clock_expanded \
  -digits 1 > $reports/reset_hold_after.rpt
eco_timing repaired

# PLACEMENT OF NEW AND RESIZED CELLS
# Cells that kept their layout are locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists layout_before($name)] || $layout_before($name) ne [layout_id [$inst getMaster]]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# NETS TO ROUTE AGAIN
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[info exists before($name)] && $before($name) eq [net_pins $net]} continue
  lappend changed $net
}
# The global router routes again only the nets that its callbacks marked, and it left some
# changed nets without guides (run 22's trials: 22, then 12, not identified; taking a pin off
# and back did not mark them). In a first round such a net keeps the guides of its first
# routing; a net that an earlier round held has none, and gets guides from its wires before
# they are removed.
set cleared 0
set made_guides 0
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    if {![llength [$net getGuides]]} { incr made_guides [wire_guides $net] }
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
set f [open $reports/nets_changed.txt w]
foreach net $changed { puts $f [$net getName] }
close $f
utl::info FLW 9091 "ECO: [llength $changed] nets changed, the wires of $cleared removed\
  ($made_guides guides made from the wires of nets that had none)"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# CLOCK NETS ROUTED AGAIN
# The incremental global router gives the clock layers only to clock nets that drive other
# clock cells, and routes a leaf net on the signal layers: run 22's second round resized four
# leaf drivers, and their nets went from M6 and M7 to M2 and M3 (one from 104 um on M6/M7 to
# 65 um on M2/M3, its worst clock pin from 58.4 to 81.4 ps at SS). A changed clock net is
# therefore routed from the guides of its wires in the first detailed routing
# (5_3_clock_guides.txt, flow/clock_guides.tcl), together with the global router's new guides
# within PCU_ECO_CLOCK_PIN_GCELLS GCells of each of its pins, which reach pins that the
# placement moved. A changed clock net without first-routing guides keeps the new ones.
set guide_file $::env(RESULTS_DIR)/5_3_clock_guides.txt
array set first_guides [read_clock_guides $guide_file]
set grid [$block getGCellGrid]
set grid_xs [$grid getGridX]
set grid_ys [$grid getGridY]
set die [$block getDieArea]
set reach [env_or PCU_ECO_CLOCK_PIN_GCELLS 3]
# The window of REACH GCells on each side of the GCells under a box
proc gcell_window {edges lo hi limit reach} {
  set first [expr {max([lsearch -bisect -integer $edges $lo] - $reach, 0)}]
  set next [expr {[lsearch -bisect -integer $edges $hi] + 1 + $reach}]
  return [list [lindex $edges $first] [expr {$next < [llength $edges] ? [lindex $edges $next] : $limit}]]
}
set clock_nets 0
set clock_first 0
set clock_kept 0
set f [open $reports/clock_guides.txt w]
foreach net $changed {
  if {[$net getSigType] ne "CLOCK"} continue
  incr clock_nets
  set name [$net getName]
  if {![info exists first_guides($name)]} {
    puts $f "$name: no first-routing guides, [llength [$net getGuides]] new guides kept"
    continue
  }
  set windows {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend windows [concat \
      [gcell_window $grid_xs [$box xMin] [$box xMax] [$die xMax] $reach] \
      [gcell_window $grid_ys [$box yMin] [$box yMax] [$die yMax] $reach]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend windows [concat \
      [gcell_window $grid_xs [$box xMin] [$box xMax] [$die xMax] $reach] \
      [gcell_window $grid_ys [$box yMin] [$box yMax] [$die yMax] $reach]]
  }
  set near {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    foreach window $windows {
      lassign $window wx1 wx2 wy1 wy2
      set x1 [expr {max([$box xMin], $wx1)}]
      set y1 [expr {max([$box yMin], $wy1)}]
      set x2 [expr {min([$box xMax], $wx2)}]
      set y2 [expr {min([$box yMax], $wy2)}]
      if {$x1 >= $x2 || $y1 >= $y2} continue
      lappend near [list [[$guide getLayer] getName] \
        [expr {$via eq "NULL" ? [[$guide getLayer] getName] : [$via getName]}] $x1 $y1 $x2 $y2]
    }
  }
  set near [lsort -unique $near]
  set total [llength [$net getGuides]]
  $net clearGuides
  create_guides $net [concat $first_guides($name) $near]
  puts $f "$name: [llength $first_guides($name)] first-routing guides and [llength $near] of the\
    global router's near its pins, in place of $total"
  incr clock_first
  incr clock_kept [llength $near]
}
close $f
utl::info FLW 9120 "ECO: $clock_nets changed clock nets, $clock_first of them given the guides of\
  their first routing ($clock_kept new guides kept near their pins)"

# Every net left without wires must have a guide, or the detailed router passes over it.
set unguided {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[llength [$net getGuides]] == 0} { lappend unguided [$net getName] }
}
if {[llength $unguided]} {
  utl::error FLW 9092 "[llength $unguided] nets without wires have no global-routing guide:\
    [join [lrange $unguided 0 9] {, }]"
}

set_false_path -hold -from $reset_ports
orfs_write_db $::env(RESULTS_DIR)/${tag}_eco_placed.odb
