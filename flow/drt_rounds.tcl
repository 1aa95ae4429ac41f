# DETAILED-ROUTING ROUNDS
# The router is started with -single_step_dr (DETAILED_ROUTE_ARGS), so it stops after pin access
# and track assignment, and this hook runs its rounds one at a time. The rounds are the router's
# own schedule (its strategy table: size, offset, maze iterations, DRC cost, marker cost, fixed
# shape cost, marker decay, rip-up mode, guide following), with one change: no worker is larger
# than PCU_DRT_WORKER_SIZE GCells. The router keeps the nets of a whole batch of 1,024 workers
# until the batch ends, so its peak follows a worker's area. With workers of 7 GCells at the
# global router's step, run 10's first round held 45 GB; with workers of 5 the first round of
# run 16 held 39.4 GiB. The router's own loop would also widen its workers by up to 18 GCells
# when they report congestion, which this schedule does not do.
#
# After each round, the hook logs the round's time, its violations and the process's peak
# resident memory so far (FLW-9081), and it stops at the first round that ends without
# violations, as the router's own loop does.
#
# STOPPING AND GOING ON
# The whole schedule takes longer than a working session on the current RTL (run 29), so it can
# stop between two rounds and go on in a later process from the written database
# (flow/drt_resume.tcl). Only the detailed-routing stage sets PCU_DRT_STATE: the file in which
# the hook then writes the next round, the violations, the minutes of each round run so far,
# whether the schedule is complete and the deadline that it ran to (0 for none). PCU_DRT_DEADLINE (seconds since 1970, from
# PCU_DRT_STOP_BY in flow/flow.mk) stops the schedule before a round that would not end by
# then. The router writes its wires only when the process ends, so a process stopped inside a
# round loses every round that it ran. A round's time is taken as twice the first for the
# second round, and as the round before it, or 10 minutes if more, for any later round: in
# runs 18 and 26 the second round took 1.7 and 1.9 times the first, each of the next four
# less than the round before it, and no round over 10 minutes once one had taken under 10.
#
# PCU_DRT_START_ROUND above 0 goes on from the rounds before it. The router has then read their
# wires from the database but none of their violation markers, and a round that rips up only
# at markers would find none and report a clean block. Before such a round, a first pass in the
# router's incremental mode (rip-up mode 3: a net that has wires keeps them, and only nets
# without wires are routed) runs over every worker and gives the markers back. Rounds 1 and 2
# rip up every net and go on without it, since the pass costs as much as a round or more: on
# run 30's first round, at workers of 3, it had not reached a tenth of its workers after 44
# minutes, with a highest sample of 40.0 GiB. A stop is therefore cheap only before rounds 1
# and 2. In make drt-resume-check, on
# ORFS's gcd example, it found 88 markers where round 0 had left 120 by the router's count, and
# the schedule went on to no violation at round 3, as it does in one process; in trials on the
# same example it left every wire as it was, and found as many markers at workers of 7, 3 and 2
# GCells (49, against 48 from drt::check_drc). Its workers are of PCU_DRT_RECOVERY_SIZE GCells, since the
# router's incremental rounds on a routed block passed 44 GiB in their first batch at workers of
# 5 (run 19), and a batch of smaller workers covers less of the block. A pass that finds no
# marker where the state file names some stops the flow (FLW-9085).

set size_limit $::env(PCU_DRT_WORKER_SIZE)
set end_round $::env(PCU_DRT_END_ROUND)
proc pcu_env {name value} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $value}]
}
set state_file [pcu_env PCU_DRT_STATE ""]
set start_round [pcu_env PCU_DRT_START_ROUND 0]
set deadline [expr {$state_file eq "" ? "" : [pcu_env PCU_DRT_DEADLINE ""]}]

# Rip-up modes: 0 only where markers are, 1 all nets, 2 near markers, 3 only nets without wires.
set s 8
set m 32
set schedule [list \
  [list 7  0  3      $s        0       $s 0.950 1 1] \
  [list 7 -2  3      $s       $s       $s 0.950 1 1] \
  [list 7 -5  3      $s       $s       $s 0.950 1 1]]
foreach {mult fixed} {1 2 1 2 1 2 1 2 1 2 1 2 1 2 2 3 2 3 2 3 2 3 2 3 2 4 2 4} offset {0 -1 -2 -3 -4 -5 -6 0 -1 -2 -3 -4 -5 -6} {
  lappend schedule [list 7 $offset 8 [expr {$mult * $s}] $m [expr {$fixed * $s}] 0.950 0 0]
}
lappend schedule \
  [list 7 -3  8      $s       $m  [expr {4 * $s}] 0.950 1 0] \
  [list 7  0  8  [expr {4 * $s}] $m [expr {4 * $s}] 0.950 0 0] \
  [list 7 -1  8  [expr {4 * $s}] $m [expr {4 * $s}] 0.950 0 0]
foreach offset {-2 -3 -4} {
  lappend schedule [list 7 $offset 8 [expr {4 * $s}] $m [expr {10 * $s}] 0.950 0 0]
}
lappend schedule \
  [list 7 -5  8      $s       $m  [expr {10 * $s}] 0.950 2 0] \
  [list 7 -6  8  [expr {4 * $s}] $m [expr {10 * $s}] 0.950 0 0] \
  [list 5 -2  8      $s       $m  [expr {10 * $s}] 0.950 1 0]
foreach offset {0 -1 -2 -3} {
  lappend schedule [list 7 $offset 8 [expr {8 * $s}] [expr {2 * $m}] [expr {10 * $s}] 0.950 0 0]
}
lappend schedule \
  [list 7 -4  8      $s       $m  [expr {50 * $s}] 0.950 2 0] \
  [list 7 -5  8  [expr {8 * $s}] [expr {2 * $m}] [expr {50 * $s}] 0.950 0 0] \
  [list 7 -6  8  [expr {8 * $s}] [expr {2 * $m}] [expr {50 * $s}] 0.950 0 0] \
  [list 3 -1  8      $s       $m  [expr {50 * $s}] 0.950 1 0]
foreach offset {0 -1 -2} {
  lappend schedule [list 7 $offset 8 [expr {16 * $s}] [expr {4 * $m}] [expr {50 * $s}] 0.950 0 0]
}
lappend schedule \
  [list 7 -3  8      $s       $m  [expr {50 * $s}] 0.950 2 0] \
  [list 7 -4  8 [expr {16 * $s}] [expr {4 * $m}] [expr {50 * $s}] 0.950 0 0] \
  [list 7 -5  8 [expr {16 * $s}] [expr {4 * $m}] [expr {50 * $s}] 0.950 0 0] \
  [list 7 -6  8 [expr {16 * $s}] [expr {4 * $m}] [expr {100 * $s}] 0.990 0 0] \
  [list 3 -2  8      $s       $m  [expr {100 * $s}] 0.990 1 0] \
  [list 7  0 16 [expr {16 * $s}] [expr {4 * $m}] [expr {100 * $s}] 0.990 0 0] \
  [list 7 -1 16 [expr {16 * $s}] [expr {4 * $m}] [expr {100 * $s}] 0.990 0 0] \
  [list 7 -2 16      $s       $m  [expr {100 * $s}] 0.990 2 0]
foreach offset {-3 -4 -5 -6} {
  lappend schedule [list 7 $offset 16 [expr {16 * $s}] [expr {4 * $m}] [expr {100 * $s}] 0.990 0 0]
}
lappend schedule \
  [list 3  0  8      $s       $m  [expr {100 * $s}] 0.990 1 0] \
  [list 7  0 32 [expr {32 * $s}] [expr {8 * $m}] [expr {100 * $s}] 0.999 0 0] \
  [list 7 -1 32      $s       $m  [expr {100 * $s}] 0.999 2 0]
foreach offset {-2 -3 -4 -5 -6} {
  lappend schedule [list 7 $offset 32 [expr {32 * $s}] [expr {8 * $m}] [expr {100 * $s}] 0.999 0 0]
}
lappend schedule \
  [list 3 -1  8      $s       $m  [expr {100 * $s}] 0.999 1 0] \
  [list 7  0 64      $s       $m  [expr {100 * $s}] 0.999 2 0]
foreach offset {-1 -2 -3 -4 -5 -6} {
  lappend schedule [list 7 $offset 64 [expr {64 * $s}] [expr {16 * $m}] [expr {100 * $s}] 0.999 0 0]
}
if {[llength $schedule] != 65} {
  utl::error FLW 9082 "the detailed-routing schedule has [llength $schedule] rounds, not 65"
}

proc pcu_peak_gib {} {
  set status [open /proc/[pid]/status]
  set text [read $status]
  close $status
  if {![regexp {VmHWM:\s+(\d+) kB} $text -> kib]} {
    utl::error FLW 9083 "no VmHWM line in /proc/[pid]/status"
  }
  return [format %.1f [expr {$kib / 1048576.0}]]
}

# The state of the rounds before PCU_DRT_START_ROUND, and the recovery of their markers
set minutes {}
set violations -1
if {$start_round > 0} {
  set previous [pcu_env PCU_DRT_PREVIOUS ""]
  if {$previous eq "" || ![file exists $previous]} {
    utl::error FLW 9084 "PCU_DRT_START_ROUND is $start_round but no state file names the rounds before it"
  }
  set channel [open $previous]
  array set before [read $channel]
  close $channel
  if {$before(next_round) != $start_round} {
    utl::error FLW 9084 "PCU_DRT_START_ROUND is $start_round but $previous goes on at round $before(next_round)"
  }
  set minutes $before(minutes)
  if {[lindex $schedule $start_round 7] == 1} {
    # The next round rips up every net and needs no markers. The router's first iteration sets
    # up nets without wires and cannot start such a round (on gcd it stopped the router), so a
    # markers-only step, which finds no marker and returns at once, moves it past that.
    drt::step_dr $size_limit 0 1 $s 0 $s 0.950 0 0
    set violations [detailed_route_num_drvs]
    utl::info FLW 9086 "round $start_round rips up every net, so no marker is recovered ($violations after a markers-only step)"
  } else {
    set recovery [pcu_env PCU_DRT_RECOVERY_SIZE 3]
    set start [clock seconds]
    drt::step_dr $recovery 0 1 $s 0 $s 0.950 3 0
    set violations [detailed_route_num_drvs]
    utl::info FLW 9086 [format "markers of rounds 0 to %d recovered (size %d, rip-up 3): %.1f min, %d violations (%d when written), peak %s GiB" \
      [expr {$start_round - 1}] $recovery [expr {([clock seconds] - $start) / 60.0}] $violations $before(violations) [pcu_peak_gib]]
    if {$violations == 0 && $before(violations) > 0} {
      utl::error FLW 9085 "the recovery pass found no violation marker, where $before(violations) were written after round [expr {$start_round - 1}]"
    }
  }
}

set round 0
set stopped ""
foreach row $schedule {
  if {$round < $start_round} {
    incr round
    continue
  }
  if {$round > $end_round} {
    set stopped "PCU_DRT_END_ROUND is $end_round"
    break
  }
  if {$deadline ne "" && [llength $minutes]} {
    set last [lindex $minutes end]
    set expected [expr {$round == 1 ? 2 * $last : max($last, 10.0)}]
    if {[clock seconds] + 60 * $expected > $deadline} {
      set stopped [format "round %d could take %.0f minutes and the deadline is %s UTC" $round $expected \
        [clock format $deadline -format %H:%M -gmt 1]]
      break
    }
  }
  lassign $row size offset maze drc marker fixed decay ripup guide
  # A smaller worker takes its offset in proportion, so that its edges still move from round
  # to round: 0, -2 and -5 of 7 become 0, -1 and -4 of 5.
  if {$size > $size_limit} {
    set offset [expr {-round(-$offset * double($size_limit) / $size)}]
    set size $size_limit
  }
  set start [clock seconds]
  drt::step_dr $size $offset $maze $drc $marker $fixed $decay $ripup $guide
  set violations [detailed_route_num_drvs]
  set took [expr {([clock seconds] - $start) / 60.0}]
  utl::info FLW 9081 [format "round %d (size %d, offset %d, rip-up %d): %.1f min, %d violations, peak %s GiB" \
    $round $size $offset $ripup $took $violations [pcu_peak_gib]]
  lappend minutes [format %.1f $took]
  incr round
  if {$violations == 0} break
}
if {$stopped ne ""} {
  utl::info FLW 9087 "detailed routing stops before round $round with $violations violations: $stopped"
}
drt::step_end
if {$state_file ne ""} {
  set complete [expr {$stopped eq "" ? 1 : 0}]
  set channel [open $state_file w]
  puts $channel "next_round $round"
  puts $channel "violations $violations"
  puts $channel "minutes [list $minutes]"
  puts $channel "complete $complete"
  puts $channel "deadline [expr {$deadline eq "" ? 0 : $deadline}]"
  close $channel
}
