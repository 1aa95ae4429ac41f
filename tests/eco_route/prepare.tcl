# Makes the ECO's placed database of the ECO routing check (check_eco_route.py) from a routed
# database without fillers: every PCU_TEST_EVERY-th signal net with two pins or more, in name
# order, loses its wires, as the nets that an ECO changed do. Clock nets keep theirs.
read_db $::env(PCU_TEST_IN)
set block [ord::get_db_block]
set names {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend names [$net getName]
}
set cut 0
set index 0
foreach name [lsort $names] {
  if {$index % $::env(PCU_TEST_EVERY) == 0} {
    odb::dbWire_destroy [[$block findNet $name] getWire]
    incr cut
  }
  incr index
}
if {$cut == 0} {
  error "no net lost its wires"
}
puts "PREPARED $cut of [llength $names] signal nets without wires"
write_db $::env(PCU_TEST_OUT)
