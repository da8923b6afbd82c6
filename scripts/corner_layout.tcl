# ----------------------------------------------------------------------
# corner_layout.tcl  libraries of one corner and the final layout
# ----------------------------------------------------------------------

# The caller's fail reports a missing library. The macros have one
# typical view, which serves every corner.
proc read_corner_layout {platform kit corner def_file} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef [lsort [glob $kit/*.lef]] {
        read_lef $lef
    }

    foreach vt {L R SL} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            # FF RVT SIMPLE comes in two releases: take the older, as the flow does
            set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib*]]
            if {![llength $found]} {
                fail "no $group ${vt}VT $corner library in $platform"
            }
            read_liberty [lindex $found 0]
        }
    }
    foreach lib [lsort [glob $kit/*.lib]] {
        read_liberty $lib
    }

    read_def $def_file
}
