# SLVT share and hold-buffer share of one level's database
#   TARGETS_ODB=build/slice/results/asap7/csb_slice/base/6_final.odb [TARGETS_ECO=1] openroad -exit -no_init checks/targets.tcl
# The hold-buffer limit holds after the ECO, so it is judged only with TARGETS_ECO=1. Repair names its hold buffers
# and delay cells hold<N>; HOLD_PREFIXES adds the prefixes of buffers that an ECO script inserts by name.

proc fail {text} {
    puts "targets: FAIL $text"
    exit 1
}

if {![info exists ::env(TARGETS_ODB)] || ![file exists $::env(TARGETS_ODB)]} {
    fail "no database: set TARGETS_ODB to an existing .odb"
}
set eco [expr {[info exists ::env(TARGETS_ECO)] && $::env(TARGETS_ECO) eq "1"}]
set hold_prefixes {hold}
if {[info exists ::env(HOLD_PREFIXES)]} {
    lappend hold_prefixes {*}$::env(HOLD_PREFIXES)
}

read_db $::env(TARGETS_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(TARGETS_ODB) holds no block"
}
set units [$block getDbUnitsPerMicron]

# own standard cells; macros, hardened blocks, taps, fillers and decaps are left out
set cells 0
set slvt_cells 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
set hold_masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
        incr slvt_cells
    }
    foreach prefix $hold_prefixes {
        if {[regexp "^${prefix}\[0-9\]+\$" [$inst getName]]} {
            incr hold_cells
            set hold_area [expr {$hold_area + $area}]
            dict incr hold_masters $name
            break
        }
    }
}
if {$cells == 0} {
    fail "no standard cell in [$block getName]"
}

set misses 0
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
set hold_share [expr {100.0 * $hold_area / $cell_area}]
puts [format "targets: %s, %d standard cells, %.1f um2" [$block getName] $cells $cell_area]
set verdict [expr {$slvt_share <= 25.0 ? "ok" : "MISS"}]
puts [format "targets: %-4s SLVT cells %d of %d, %.2f%% (limit 25%% per level)" $verdict $slvt_cells $cells $slvt_share]
if {$verdict ne "ok"} {
    incr misses
}

set masters [join [lmap {master count} $hold_masters {format "%s %d" $master $count}] ", "]
if {$eco} {
    set verdict [expr {$hold_share <= 8.0 ? "ok" : "MISS"}]
    if {$verdict ne "ok"} {
        incr misses
    }
} else {
    set verdict "info"
}
puts [format "targets: %-4s hold buffers %d, %.1f um2, %.2f%% of cell area (limit 8%% per level after the ECO)" \
    $verdict $hold_cells $hold_area $hold_share]
if {$hold_cells} {
    puts "targets:      hold buffer masters: $masters"
}

if {$misses} {
    fail "$misses targets missed"
}
puts "targets: PASS"
