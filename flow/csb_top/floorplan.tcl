# Top floorplan: eight slices in two rows of four on the spine

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# slices, by master, numbered by the digit in their instance name
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "csb_slice"} continue
    if {![regexp {(\d+)\D*$} [$inst getName] -> number]} {
        utl::error FLW 201 "slice [$inst getName] has no number in its name"
    }
    lappend slices [list $number $inst]
}
set slices [lsort -integer -index 0 $slices]
if {[llength $slices] != 8} {
    utl::error FLW 202 "expected 8 csb_slice instances, found [llength $slices]"
}

set master [[lindex $slices 0 1] getMaster]
set slice_width [expr {double([$master getWidth]) / $dbu}]
set slice_height [expr {double([$master getHeight]) / $dbu}]
set die [$block getDieArea]
set die_height [expr {double([$die dy]) / $dbu}]

# Place on the site grid and on the M5 pitch (0.054 and 0.048 um), so the
# slices' own pins stay on the top's tracks, and on whole row pairs.
proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# Slices 0 to 3 form the north row in R0 and 4 to 7 the south row in MX, so
# every slice's pin edge faces the spine.
set north_y [snap [expr {$die_height - $::env(TOP_MARGIN_NORTH) - $slice_height}] 0.54]
set south_y [snap $::env(TOP_MARGIN_SOUTH) 0.54]
foreach entry $slices {
    lassign $entry number inst
    set column [expr {$number % 4}]
    set x [expr {$::env(TOP_MARGIN_X) + $column * ($slice_width + $::env(TOP_CHANNEL))}]
    if {$column >= 2} {
        set x [expr {$x + $::env(TOP_CENTRE_CHANNEL) - $::env(TOP_CHANNEL)}]
    }
    set x [snap $x 0.432]
    if {$number < 4} {
        place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX
    }
    $inst setPlacementStatus FIRM
}

# port registers
# Each edge's port registers and its copy of the core reset synchronizer are
# held in a region right inside their pins, because their port budgets leave
# 354 to 631 ps inside the block, and the logic that feeds or drains them
# would otherwise pull them toward the spine centre. The regions are fences,
# which keep every other cell out, repair buffers included, so they are small.
proc hold_near {name box patterns} {
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set width [$site getWidth]
    set height [$site getHeight]

    # whole sites and rows only, or the legalizer leaves cells across the edge
    lassign $box x0 y0 x1 y1
    set x0 [expr {(($x0 + $width - 1) / $width) * $width}]
    set y0 [expr {(($y0 + $height - 1) / $height) * $height}]
    set x1 [expr {($x1 / $width) * $width}]
    set y1 [expr {($y1 / $height) * $height}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    set held 0
    foreach inst [$block getInsts] {
        set inst_name [string map {\\ ""} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                $group addInst $inst
                incr held
                break
            }
        }
    }
    puts "floorplan: $held cells held in $name"
}

set north_row [[lindex $slices 0 1] getBBox]
set south_row [[lindex $slices 4 1] getBBox]
set spine_bottom [$south_row yMax]
set spine_top [$north_row yMin]
set depth [expr {15 * $dbu}]

# The acks' registers fill the north margin above slices 1 and 2, and the top
# of the channel between them, down which the acks then run. The place_taken
# registers, which the place*_valid inputs reach beside the north skids, join
# them: on the main tree they were clocked 104 ps after the mean at FF in run
# 108, and the hold buffers that this put on the shared place*_valid nets cost
# the skid paths their setup.
set centre [expr {([[[lindex $slices 1 1] getBBox] xMax] + [[[lindex $slices 2 1] getBBox] xMin]) / 2}]
set north_reach [expr {30 * $dbu}]
hold_near north_ports [list [expr {$centre - $north_reach}] [expr {[$north_row yMax] - $depth}] \
    [expr {$centre + $north_reach}] [$die yMax]] \
    {u_place_steer?g_stream*?u_north_skid?* u_place_steer?place_taken* u_north_reset_sync?*}
hold_near west_ports [list [$die xMin] $spine_bottom [expr {[$die xMin] + $depth}] $spine_top] \
    {u_ingress?g_verify*?u_skid?* u_ingress?u_open_skid?* u_west_reset_sync?*}
hold_near east_ports [list [expr {[$die xMax] - $depth}] $spine_bottom [$die xMax] $spine_top] \
    {u_cmpl0_merge?u_output?* u_cmpl1_merge?u_output?* u_poison_merge?u_output?* u_east_reset_sync?*}

# report
foreach entry $slices {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    puts [format "%-24s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
