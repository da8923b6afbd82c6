# ----------------------------------------------------------------------
# pdn_grid.tcl  the power grid from the settings, for the grid stage and
# for the drop analysis of a grid on an older database
# ----------------------------------------------------------------------

# via arrays above M6 take the cut pitch of the settings
proc connect_options {layers} {
    set key [join $layers _]
    if {[info exists ::cut_pitch($key)]} {
        return [list -cut_pitch $::cut_pitch($key)]
    }
    return {}
}

proc build_grid {} {
    global supply_power supply_ground supply_pin_layer grid_straps band_straps cut_pitch
    global macro_masters macro_halo

    add_global_connection -net $supply_power  -pin_pattern {^VDD$} -power
    add_global_connection -net $supply_ground -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power $supply_power -ground $supply_ground

    # Core grid: rails on M1 and M2, straps above
    define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
    add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
    foreach {layer width spacing pitch offset} $grid_straps {
        add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
            -pitch $pitch -offset $offset
    }

    # Straps of one rail over a band: those of the lattice whose centres
    # fall within it
    set tech  [ord::get_db_tech]
    set core  [[ord::get_db_block] getCoreArea]
    set units [$tech getDbUnitsPerMicron]
    foreach {layer width pitch offset net from to} $band_straps {
        if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
            set origin [expr {[$core yMin] / double($units)}]
        } else {
            set origin [expr {[$core xMin] / double($units)}]
        }
        set first [expr {int(ceil(($from - $origin - $offset) / $pitch - 1e-6))}]
        set last  [expr {int(floor(($to - $origin - $offset) / $pitch + 1e-6))}]
        add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch \
            -offset [expr {$offset + $first * $pitch}] -number_of_straps [expr {$last - $first + 1}] \
            -nets $net
    }

    foreach layers {{M1 M2} {M2 M5} {M5 M6} {M6 M7} {M7 M8} {M8 M9}} {
        add_pdn_connect -grid core -layers $layers {*}[connect_options $layers]
    }

    # Macro grid: the core M5 straps cross the macros, whose supply pins
    # are M4 bars.
    define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
        -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    add_pdn_connect -grid macros -layers {M4 M5}

    pdngen
}
