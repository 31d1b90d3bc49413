# Slice clock tree preparation (ORFS PRE_CTS_TCL)

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to
# M6, so it is built and repaired with M5's figures (19 ohm/um) to avoid
# needless tree levels.
set_wire_rc -clock -layer M5

# clock gates
# A gate drives up to 17 flops over as much as 60 um without a buffer, so it
# is built at four times the drive of the wrapper's ICGx1 to keep the clock
# pins' transition within 60 ps at the typical corner.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster $gate_master
        incr gates
    }
}
utl::info FLW 936 "cts: $gates clock gates resized to ICGx4"

# register file clocks
# The tree builder gives macro clock pins a tree of their own, whose arrival
# can differ from the flops' by 100 ps or more. Their pins leave clk here and
# join the register tree once it is built (cts_repair.tcl).
set ::register_file_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeregfile* [[$inst getMaster] getName]]} {
        continue
    }
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            utl::error FLW 930 "cts: [$inst getName]/$pin is not connected"
        }
        lappend ::register_file_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}
utl::info FLW 931 "cts: [llength $::register_file_clocks] register file clock pins held off the tree"
