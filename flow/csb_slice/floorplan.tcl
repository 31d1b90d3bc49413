# Slice macro placement (ORFS MACRO_PLACEMENT_TCL)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The register files stand in one row along the north core edge, west to east
# in data-flow order: the bitmaps over the event pipelines, then the commit
# engine's memories, and the completion FIFO at the east edge over the outputs.
set roles {
    verify_bitmap   u_verify[./]*
    place_bitmap    u_place[./]*
    descriptors     u_descriptors[./]*
    conn_table      u_commit[./]*
    cmpl_fifo       u_cmpl_fifo[./]*
}

set macros {}
foreach inst [$block getInsts] {
    if {[string match fakeregfile* [[$inst getMaster] getName]]} {
        lappend macros $inst
    }
}
set ordered {}
foreach {role pattern} $roles {
    set matches {}
    foreach inst $macros {
        if {[string match $pattern [$inst getName]]} {
            lappend matches $inst
        }
    }
    if {[llength $matches] != 1} {
        utl::error FLW 920 "floorplan: $role matches [llength $matches] register files ($pattern)"
    }
    lappend ordered [lindex $matches 0]
}
if {[llength $ordered] != [llength $macros]} {
    utl::error FLW 921 "floorplan: [llength $macros] register files, [llength $ordered] placed by role"
}

# Every macro has its pins on its west edge (M4) and keeps a pin channel there.
# The channel is the macros' row halo, so the tap step cuts its rows and no
# standard cell lands in it.
set channel [expr {round($::env(MACRO_ROWS_HALO_X) * $units)}]

# Origins sit on the 48 nm M4 pitch, so that every M4 pin of a macro is on an
# M4 track. The macros are upright in R0 and flush with the north core edge,
# so no short rows are left above them.
set pitch [expr {round(0.048 * $units)}]
set top [$core yMax]
set right [$core xMax]
foreach inst [lreverse $ordered] {
    set master [$inst getMaster]
    set x [expr {(($right - [$master getWidth]) / $pitch) * $pitch}]
    set y [expr {(($top - [$master getHeight]) / $pitch) * $pitch}]
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set right [expr {$x - $channel}]
    puts "floorplan: [$inst getName] at [expr {double($x) / $units}] [expr {double($y) / $units}]"
}
if {$right < [$core xMin]} {
    utl::error FLW 922 "floorplan: the register files do not fit along the north edge"
}

# Hold buffers for the macro inputs go just below each channel mouth. A soft
# blockage keeps global placement out, so that room is still free at the clock
# tree stage, where hold is repaired.
set reserve [expr {round(4.32 * $units)}]
foreach inst $ordered {
    set box [$inst getBBox]
    set blockage [odb::dbBlockage_create $block \
        [expr {[$box xMin] - $channel}] [expr {[$box yMin] - $reserve}] \
        [expr {[$box xMin] + $channel / 2}] [$box yMin]]
    $blockage setSoft
}
