# Whether each RVT master of the platform has LVT and SLVT twins of the same
# size, site, pin shapes and obstructions, implant layers aside
#   openroad -exit -no_init scripts/probes/vt_twins.tcl

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef -library $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set db [ord::get_db]

proc footprint {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend pins [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set obstructions {}
    set implants {}
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        if {[regexp {VT[NP]$} $layer]} {
            lappend implants $layer
            continue
        }
        lappend obstructions [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [list [list [$master getWidth] [$master getHeight] [[$master getSite] getName] \
        [lsort $pins] [lsort $obstructions]] [lsort -unique $implants]]
}

set same 0
set differ 0
set missing 0
set implant_layers [dict create]
foreach master [[$db findLib asap7sc7p5t_28_R_1x_220121a] getMasters] {
    lassign [footprint $master] shape implants
    dict set implant_layers R $implants
    foreach vt {L SL} {
        set twin [$db findMaster [regsub {_R$} [$master getName] _$vt]]
        if {$twin eq "NULL"} {
            incr missing
            puts "vt_twins: [$master getName] has no $vt twin"
            continue
        }
        lassign [footprint $twin] twin_shape twin_implants
        dict set implant_layers $vt $twin_implants
        if {$twin_shape eq $shape} {
            incr same
        } else {
            incr differ
            puts "vt_twins: [$twin getName] differs from [$master getName]"
        }
    }
}
puts "vt_twins: [expr {$same + $differ + $missing}] twins of RVT masters: $same alike, $differ different, $missing missing"
dict for {vt layers} $implant_layers {
    puts "vt_twins: ${vt}VT implant obstructions [join $layers {, }]"
}
