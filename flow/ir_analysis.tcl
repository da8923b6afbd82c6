# ----------------------------------------------------------------------
# ir_analysis.tcl  static drop of each supply, fed at the bumps
# ----------------------------------------------------------------------

# the level's layout settings; the four-lane block's by default
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
    source $::env(LAYOUT_SETTINGS)
} else {
    source flow/settings.tcl
}

proc fail {message} {
    puts "FAIL: ir_analysis: $message"
    exit 1
}

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

# Layout and grid ------------------------------------------------------

set out_dir [need IR_OUT]
file mkdir $out_dir

read_lef $tech_lef
foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $kit_dir/$master.lef
}
read_db [need IR_DB]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# IR_GRID=1 draws the grid of the settings again, so that a grid can be
# judged on a placed or routed database before a layout is run with it.
if {[setting IR_GRID 0]} {
    source flow/pdn_grid.tcl
    foreach net [list $supply_power $supply_ground] {
        foreach wire [[$block findNet $net] getSWires] { odb::dbSWire_destroy $wire }
        foreach port [[$block findNet $net] getBTerms] {
            foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
        }
    }
    build_grid
}

# IR_WRITE_DEF stops here, for the feed points of a new grid.
if {[setting IR_WRITE_DEF {}] ne ""} {
    write_def $::env(IR_WRITE_DEF)
    exit 0
}

# Resistances ----------------------------------------------------------

# ohm per square: the platform's resistance per um of a minimum-width
# wire times that width. M8 and M9 have none in the platform and take
# M7's. Cuts take ohm per cut from the settings. IR_SCALE raises chosen
# levels by a factor, for the breakdown of the drop by level.
set per_um {}
set rc_file [open $platform_dir/setRC.tcl r]
foreach line [split [read $rc_file] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer value]} {
        dict set per_um $layer $value
    }
}
close $rc_file

set units [$tech getDbUnitsPerMicron]
set sheet {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set source [expr {[dict exists $per_um $layer] ? $layer : "M7"}]
    if {![dict exists $per_um $source]} { fail "setRC.tcl gives no resistance for $source" }
    set width [expr {[[$tech findLayer $source] getWidth] / double($units)}]
    dict set sheet $layer [expr {[dict get $per_um $source] * 1000.0 * $width}]
}
foreach {layer ohms} $via_resistance {
    dict set sheet $layer $ohms
}
set scale [setting IR_SCALE {}]
foreach {layer factor} $scale {
    if {![dict exists $sheet $layer]} { fail "no layer $layer to scale" }
    dict set sheet $layer [expr {[dict get $sheet $layer] * $factor}]
}
dict for {layer ohms} $sheet {
    [$tech findLayer $layer] setResistance $ohms
}

# Power ----------------------------------------------------------------

# The table is sign-off's power table: instance names without the
# database's escapes, watts in total_w. IR_MACRO_MW adds the macro power
# that the table leaves out, in mW for each instance of a master.
set macro_mw [setting IR_MACRO_MW {}]
set by_name {}
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

set power_file [need IR_POWER]
set channel [open $power_file r]
set header [split [gets $channel] "\t"]
set name_column  [lsearch -exact $header instance]
set power_column [lsearch -exact $header total_w]
if {$name_column < 0 || $power_column < 0} { fail "$power_file has no instance or total_w column" }
set total 0.0
set missing 0
while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    set name [lindex $fields $name_column]
    if {![dict exists $by_name $name]} {
        incr missing
        continue
    }
    set inst [dict get $by_name $name]
    set watts [lindex $fields $power_column]
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_mw $master]} {
        set watts [expr {$watts + [dict get $macro_mw $master] * 1e-3}]
    }
    if {$watts > 0} {
        set_pdnsim_inst_power -inst [$inst getName] -power $watts
        set total [expr {$total + $watts}]
    }
}
close $channel
puts [format "ir_analysis: %.2f mW; %d instances of the table are not in the layout" [expr {$total * 1e3}] $missing]

# Feed points ----------------------------------------------------------

# Each point of IR_SOURCES (net layer x y) feeds a square of its strap's
# width, centred on it, as sign-off's analysis takes it.
proc strap_width {net x y} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $::supply_pin_layer} { continue }
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            if {$x * $units >= $x0 && $x * $units <= $x1 && $y * $units >= $y0 && $y * $units <= $y1} {
                return [format %.3f [expr {min($x1 - $x0, $y1 - $y0) / double($units)}]]
            }
        }
    }
    fail "feed point ($x, $y) of $net is on no $::supply_pin_layer strap"
}

# Analysis -------------------------------------------------------------

set_pdnsim_net_voltage -net $supply_power -voltage $supply_volts
set_pdnsim_net_voltage -net $supply_ground -voltage 0

set source_file [need IR_SOURCES]
set summary [open $out_dir/summary.txt w]
puts $summary "scale {$scale}"
puts $summary [format "power_mw %.3f" [expr {$total * 1e3}]]
foreach net [list $supply_power $supply_ground] {
    set volts [expr {$net eq $supply_power ? $supply_volts : 0.0}]
    set vsrc [open $out_dir/$net.vsrc w]
    set count 0
    set sources [open $source_file r]
    while {[gets $sources line] >= 0} {
        lassign $line source_net layer x y
        if {$source_net ne $net} { continue }
        puts $vsrc "$x, $y, [strap_width $net $x $y], $volts"
        incr count
    }
    close $sources
    close $vsrc
    if {$count == 0} { fail "$source_file has no feed point of $net" }

    tee -variable report [list analyze_power_grid -net $net -vsrc $out_dir/$net.vsrc \
        -voltage_file $out_dir/$net.voltage.csv -enable_em -em_outfile $out_dir/$net.current.csv]
    if {![regexp {Worstcase IR drop:\s*(\S+)} $report -> worst] ||
        ![regexp {Average IR drop\s*:\s*(\S+)} $report -> average]} {
        fail "no drop figures in the report of $net"
    }
    puts $summary [format "%s feed_points %d worst_mv %.3f average_mv %.3f" \
        $net $count [expr {$worst * 1e3}] [expr {$average * 1e3}]]
}
close $summary
puts "ir_analysis: wrote $out_dir/summary.txt"
