# Routing blockages over the slices (ORFS POST_PDN_TCL)

# A slice's abstract obstructs M1 to M6 over its core only, which leaves its
# margins open to the top's router. Each outline is blocked on M1 to M6 here,
# except a 1 um strip along the pin edge, so the top crosses a slice on M7
# alone. This runs after the grid, so that its cuts onto the slices' M6
# supply pins are made before any M6 blockage exists.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set pin_strip [expr {round(1.0 * [$block getDbUnitsPerMicron])}]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "csb_slice"} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {[$inst getOrient] eq "R0"} {
        incr y0 $pin_strip
    } else {
        incr y1 -$pin_strip
    }
    foreach name {M1 M2 M3 M4 M5 M6} {
        odb::dbObstruction_create $block [$tech findLayer $name] $x0 $y0 $x1 $y1
    }
}
