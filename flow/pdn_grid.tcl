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
    widen_bar_vias
}

# The grid generator keeps a via's M5 enclosure inside the crossing of
# a strap with a macro's M4 bar, so the 0.096 um bars get one row of V4
# cuts, although the bar and the strap hold two. Every via from M4 to M5
# inside a macro is therefore replaced by the array of the settings.
proc widen_bar_vias {} {
    global bar_via supply_power supply_ground macro_masters
    set tech  [ord::get_db_tech]
    set block [ord::get_db_block]
    set units [$tech getDbUnitsPerMicron]

    # a database drawn with this grid already holds the via
    set via [$block findVia [dict get $bar_via name]]
    if {$via eq "NULL"} {
        set via [odb::dbVia_create $block [dict get $bar_via name]]
    }
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer M4]
    $params setCutLayer    [$tech findLayer V4]
    $params setTopLayer    [$tech findLayer M5]
    foreach {key method} {
        cut              {setXCutSize         setYCutSize}
        spacing          {setXCutSpacing      setYCutSpacing}
        bottom_enclosure {setXBottomEnclosure setYBottomEnclosure}
        top_enclosure    {setXTopEnclosure    setYTopEnclosure}
    } {
        foreach value [dict get $bar_via $key] call $method {
            $params $call [expr {round($value * $units)}]
        }
    }
    $params setNumCutRows [dict get $bar_via rows]
    $params setNumCutCols [dict get $bar_via columns]
    $via setViaParams $params

    set cuts [expr {[dict get $bar_via rows] * [dict get $bar_via columns]}]
    set areas {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] >= 0} {
            lappend areas [$inst getBBox]
        }
    }

    set replaced 0
    foreach net [list $supply_power $supply_ground] {
        foreach wire [[$block findNet $net] getSWires] {
            set old {}
            foreach box [$wire getWires] {
                if {![$box isVia] || [$box getBlockVia] eq "NULL"} { continue }
                set layers [list [[[$box getBlockVia] getBottomLayer] getName] [[[$box getBlockVia] getTopLayer] getName]]
                if {$layers ne {M4 M5} || [cut_count [$box getBlockVia]] >= $cuts} { continue }
                lassign [$box getViaXY] x y
                foreach area $areas {
                    if {$x > [$area xMin] && $x < [$area xMax] && $y > [$area yMin] && $y < [$area yMax]} {
                        lappend old $box
                        break
                    }
                }
            }
            foreach box $old {
                lassign [$box getViaXY] x y
                odb::dbSBox_create $wire $via $x $y [$box getWireShapeType]
                odb::dbSBox_destroy $box
                incr replaced
            }
        }
    }
    puts "grid: $replaced vias on the macros' M4 bars take [dict get $bar_via rows] x [dict get $bar_via columns] cuts"
    if {$replaced == 0} {
        fail "no via from an M5 strap to a macro's M4 bar has fewer than $cuts cuts"
    }
}

proc cut_count {via} {
    set count 0
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} { incr count }
    }
    return $count
}
