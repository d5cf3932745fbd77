# Opah-TRK final report hook

# Keep the obstructions that the database places over the notch of the die outline. The
# stock report removes every obstruction before it writes the DEF, and stops on these with
# ODB-1111.
rename odb::dbObstruction_destroy odb::dbObstruction_destroy_any
proc odb::dbObstruction_destroy {obstruction} {
  if {![$obstruction isSystemReserved]} {
    odb::dbObstruction_destroy_any $obstruction
  }
}
