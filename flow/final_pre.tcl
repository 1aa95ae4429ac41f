# SYSTEM OBSTRUCTIONS
# The L-shaped die gives the database implant obstructions over the notch that it marks as its
# own. The final report deletes every obstruction before writing the DEF and stops with
# ODB-1111 on those, so they are passed over.
rename odb::dbObstruction_destroy odb::dbObstruction_destroy_any
proc odb::dbObstruction_destroy {obstruction} {
  if {![$obstruction isSystemReserved]} {
    odb::dbObstruction_destroy_any $obstruction
  }
}
