# Area of the accumulator and setup slack of its update loop, reported into an open summary file.
# The flat netlist keeps the names of the accumulator's registers and clock gates only, so its
# logic is found from them: the fan-in of their data and enable pins back to the nearest
# registers, and the fan-out of the slots and lane results up to the next registers, which is the
# verdict read port.
proc accumulator_report {summary out corner} {
  set named [get_cells $::env(PCU_ACCUMULATOR).*]
  set loop_cells [get_cells $::env(PCU_LOOP_CELLS)]
  if {![llength $named] || ![llength $loop_cells]} {
    error "accumulator cells not found: $::env(PCU_ACCUMULATOR), $::env(PCU_LOOP_CELLS)"
  }

  # CELLS
  set loads {}
  foreach pin [get_pins -of_objects $named -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {D ENA}} {
      lappend loads $pin
    }
  }
  set drivers [get_pins -of_objects $loop_cells -filter "direction == output"]
  array set member {}
  foreach cell $named {
    set member([get_full_name $cell]) 1
  }
  foreach cell [concat [get_fanin -to $loads -flat -only_cells] [get_fanout -from $drivers -flat -only_cells]] {
    if {![regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram)} [get_property $cell ref_name]]} {
      set member([get_full_name $cell]) 1
    }
  }
  set um2 0.0
  set registers 0
  foreach name [array names member] {
    set cell [get_cells $name]
    set um2 [expr {$um2 + [get_property [get_property $cell liberty_cell] area]}]
    if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
      incr registers
    }
  }
  puts $summary [format "accumulator       %d cells, %d registers, %.0f um2" [array size member] $registers $um2]

  # UPDATE LOOP
  # Slots, early reads and lane results, with every path into and out of them.
  report_checks -corner $corner -path_delay max -from $loop_cells -to $loop_cells \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/update_loop.rpt
  report_checks -corner $corner -path_delay max -to $loop_cells -group_path_count 3 -digits 1 > $out/update_loop_in.rpt
  report_checks -corner $corner -path_delay max -from $loop_cells -group_path_count 3 -digits 1 > $out/update_loop_out.rpt
  foreach {label range} [list "update loop      " [list -from $loop_cells -to $loop_cells] \
                              "into the loop    " [list -to $loop_cells] \
                              "out of the loop  " [list -from $loop_cells]] {
    set slacks [lmap path [find_timing_paths -corner $corner -path_delay max {*}$range] {get_property $path slack}]
    if {![llength $slacks]} {
      error "no timed path $label"
    }
    puts $summary [format "%s %.1f ps" $label [tcl::mathfunc::min {*}$slacks]]
  }
}
