# Pieces shared by the OpenSTA scripts that time one mode and corner a session

# ASAP7 standard cells of one corner (SS, TT or FF)
proc read_asap7_corner {tag} {
    set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach vt {RVT LVT SLVT} {
        read_liberty $libraries/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty $libraries/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty $libraries/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty $libraries/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty $libraries/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
}

# The register files, which ship a typical view only; it stands in at every corner.
proc read_asap7_register_files {} {
    set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    read_liberty $libraries/fakeregfile_128x64.lib
    read_liberty $libraries/fakeregfile_32x46.lib
}

# The worst of the paths that find_timing_paths selects, as one line:
# SLACK LABEL SLACK_PS FROM TO, or SLACK LABEL none - - where no path is timed.
proc worst_slack {label side args} {
    set ends [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        puts "SLACK $label none - -"
        return
    }
    set worst ""
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set from [get_full_name [get_property $end startpoint]]
            set to [get_full_name [get_property $end endpoint]]
        }
    }
    # Slack comes back in the SDC's unit (ps).
    puts [format "SLACK %s %.1f %s %s" $label $worst $from $to]
}
