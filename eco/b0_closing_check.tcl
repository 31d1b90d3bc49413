# Closing round against the sign-off's extraction of its result
# The round may only swap masters: no cell moved, added or removed, no wire
# changed, and each net beside a swapped cell reads at SS as the round's own
# session read it, within 1 ps and 1%. Any miss stops the flow.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] b0_procs.tcl]
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc miss {text} {
    utl::error FLW 979 "b0 closing check: $text"
}

# the routed level, in a database of its own
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $::env(ECO_START)
set routed [[$routed_db getChip] getBlock]
set routed_cells [eco_snapshot $routed]
set routed_wires [eco_wires $routed]

read_db $::env(ECO_FINAL)
set block [ord::get_db_block]

set changes [eco_changes $block $routed_cells]
if {[dict get $changes added] || [dict get $changes moved] || [dict get $changes removed]} {
    miss "cells changed beyond masters: $changes"
}
set rerouted [eco_wires_changed $block $routed_wires]
if {[llength $rerouted]} {
    miss "[llength $rerouted] nets with other wires than the routed level's, first [lindex $rerouted 0]"
}
set swaps [dict get $changes resized]

# The sign-off's extractions before and after the round, apart from their
# header and the cell names that the connection lists carry
proc spef_body {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    set start [string first "*NAME_MAP" $text]
    if {$start < 0} {
        miss "$path has no name map"
    }
    regsub -all {\*D \S+} [string range $text $start end] "" body
    return $body
}
set same_spef [expr {[spef_body $::env(ECO_SPEF_ROUTED)] eq [spef_body $::env(ECO_SPEF_SLOW)]}]

read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach overlay $::env(ECO_OVERLAY) {
    read_sdc $overlay
}
set_propagated_clock [all_clocks]

set nets_file [expr {[info exists ::env(ECO_NETS)] ? $::env(ECO_NETS) : "$::env(REPORTS_DIR)/b0_closing_nets.txt"}]
if {![file exists $nets_file]} {
    miss "no list of the round's nets at $nets_file"
}
set stream [open $nets_file]
set compared 0
set worst_difference 0.0
foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {![regexp {^(\S+) ([\d.]+)$} $line -> name session]} {
        miss "unread line in $nets_file: $line"
    }
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        miss "net $name of the round is not in the final database"
    }
    set signoff [eco_worst_pin_slew $net]
    set difference [expr {abs($signoff - $session)}]
    set worst_difference [expr {max($worst_difference, $difference)}]
    puts [format "b0 closing check: %-40s session %6.2f ps, sign-off extraction %6.2f ps" $name $session $signoff]
    if {$difference > 1.0 || $difference > 0.01 * $session} {
        miss [format "%s reads %.2f ps on the sign-off's extraction, %.2f ps in the round" $name $signoff $session]
    }
    incr compared
}
close $stream
utl::info FLW 978 [format "b0 closing check: %d Vt swaps, no cell moved, no wire changed, sign-off extraction %s the routed level's, %d nets within %.2f ps of the round's session" \
    $swaps [expr {$same_spef ? "equal to" : "different from"}] $compared $worst_difference]
