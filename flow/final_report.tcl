# Final report preparation

# Keep the system's own obstructions
# ORFS deletes every routing obstruction before it writes the DEF, and OpenROAD refuses to
# delete the ones that it reserved itself (ODB-1111), which stops the stage.
rename odb::dbObstruction_destroy odb::dbObstruction_destroy_default
proc odb::dbObstruction_destroy {obstruction} {
    if {[$obstruction isSystemReserved]} {
        return
    }
    odb::dbObstruction_destroy_default $obstruction
}
