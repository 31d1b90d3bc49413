# Each output port of a slice database and the distance (Manhattan, um) from its pin to the origin of the cell that
# drives it, greatest first. One line a port:
#   DRIVER PORT CELL MASTER UM
# usage: PROBE_ODB=build/slice/results/asap7/csb_slice/b0/6_final.odb openroad -no_splash -no_init -exit \
#            scripts/probes/slice_outputs/driver_distance.tcl
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set box [$bterm getBBox]
    foreach iterm [[$bterm getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        set um [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($units)}]
        lappend rows [list $um [$bterm getName] [$inst getName] [[$inst getMaster] getName]]
    }
}
foreach row [lsort -real -decreasing -index 0 $rows] {
    lassign $row um port cell master
    puts [format "DRIVER %s %s %s %.1f" $port $cell $master $um]
}
