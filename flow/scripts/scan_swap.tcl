# Scan flop swap, run after the floorplan (ORFS POST_FLOORPLAN_TCL)

set block [ord::get_db_block]
set db [ord::get_db]

# synchronizer flops, found by their source file in the synthesized netlist
# They keep plain masters: a scan mux in front of a first stage would add a
# second source to the crossing.
proc scan_synchronizer_flops {netlist top} {
    set file [open $netlist]
    set module ""
    set source ""
    while {[gets $file line] >= 0} {
        if {[regexp {^module\s+(\S+)\s*\(} $line -> name]} {
            set module [string trimleft $name \\]
            set children($module) {}
            set synchronizer($module) {}
        } elseif {[regexp {^\s*\(\*.*\*\)\s*$} $line]} {
            regexp {src = "([^"]*)"} $line -> source
            continue
        } elseif {$module ne "" && [regexp {^\s+(\S+)\s+(\S+)\s+\($} $line -> type instance]} {
            set instance [string trimleft $instance \\]
            lappend children($module) [list [string trimleft $type \\] $instance]
            if {[regexp {csb_(reset_)?sync\.sv:} $source]} {
                lappend synchronizer($module) $instance
            }
        }
        set source ""
    }
    close $file

    set found {}
    set pending [list [list $top ""]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item module path
        foreach instance $synchronizer($module) {
            lappend found [string trimleft "$path/$instance" /]
        }
        foreach child $children($module) {
            lassign $child type instance
            if {[info exists children($type)]} {
                lappend pending [list $type [string trimleft "$path/$instance" /]]
            }
        }
    }
    return $found
}

set synchronizers [scan_synchronizer_flops $::env(RESULTS_DIR)/1_2_yosys.v $::env(DESIGN_NAME)]
puts "scan: [llength $synchronizers] synchronizer cells stay as they are"

# scan enable net
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
    utl::error FLW 900 "scan: the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]

# swap every rising-edge flop outside the synchronizers
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
            lappend kept "[$inst getName] ($master)"
        }
        continue
    }
    set name [$inst getName]
    if {[string map {\\ ""} $name] in $synchronizers} {
        lappend kept "$name ($master)"
        continue
    }

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    if {$scan_master eq "NULL"} {
        utl::error FLW 901 "scan: no SDFHx${drive} for $name"
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

puts "scan: $swapped flops swapped to SDFH, [llength $kept] sequential cells kept"
foreach line [lsort $kept] {
    puts "scan: kept $line"
}
