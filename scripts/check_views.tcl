# ----------------------------------------------------------------------
# check_views.tcl  read back the hand-off views of the block
# ----------------------------------------------------------------------

source flow/settings.tcl
set views_dir [setting VIEWS_DIR    build/views]
set session   [setting VIEW_SESSION abstract]

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc check_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
    }
}

# Run a reading command and fail on any warning it prints. The timer's
# capture of the output returns an error as a plain result, so the
# command is caught inside it.
proc read_quietly {command path} {
    check_file $path
    set code [with_output_to_variable text [list catch [list {*}$command $path] ::read_message]]
    if {$code != 0} {
        puts $text
        fail "$path could not be read: $::read_message"
    }
    set warnings [regexp -all -line {^\[?(WARNING|Warning|ERROR|Error)} $text]
    if {$warnings > 0} {
        puts $text
        fail "$path gave $warnings warnings when read"
    }
}

# pins as the database has them
set pin_layer {}
check_file $views_dir/pins.txt
set file [open $views_dir/pins.txt]
foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+(west|east|north|south)\s+(\S+)\s+\S+\s+\S+$} $line -> name side layer]} {
        dict set pin_layer $name $layer
    } elseif {$line ne "" && ![string match "#*" $line]} {
        fail "pins.txt has a line that is no pin: $line"
    }
}
close $file
if {[dict size $pin_layer] == 0} {
    fail "pins.txt lists no pins"
}

# Abstract and macro placement ----------------------------------------

if {$session eq "abstract"} {
    read_lef $tech_lef
    read_quietly {read_lef -library} $views_dir/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL" || ![$master isBlock]} {
        fail "$design.lef holds no block named $design"
    }
    if {[$master getWidth] <= 0 || [$master getHeight] <= 0} {
        fail "$design.lef gives the block no size"
    }

    set supplies {}
    set signals 0
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supplies $name
            continue
        }
        incr signals
        if {![dict exists $pin_layer $name]} {
            fail "$design.lef has pin $name, which the database lacks"
        }
        set layers [lsort -unique [lmap box [[lindex [$mterm getMPins] 0] getGeometry] {
            [$box getTechLayer] getName
        }]]
        if {$layers ne [dict get $pin_layer $name]} {
            fail "pin $name is on $layers in $design.lef and on [dict get $pin_layer $name] in the database"
        }
    }
    if {$signals != [dict size $pin_layer]} {
        fail "$design.lef has $signals signal pins, the database [dict size $pin_layer]"
    }
    if {[lsort $supplies] ne [lsort [list $supply_power $supply_ground]]} {
        fail "$design.lef has the supply pins {$supplies}"
    }

    check_file $views_dir/macros.txt
    set file [open $views_dir/macros.txt]
    set macros 0
    foreach line [split [read $file] \n] {
        if {$line eq "" || [string match "#*" $line]} {
            continue
        }
        if {![regexp {^\S+\s+(\S+)\s+[0-9.]+\s+[0-9.]+\s+(R0|R90|R180|R270|MX|MY|MXR90|MYR90)$} $line -> macro]
            || $macro ni $macro_masters} {
            fail "macros.txt has a line that is no macro of the design: $line"
        }
        incr macros
    }
    close $file
    if {$macros != $macro_count} {
        fail "macros.txt lists $macros macros, planned $macro_count"
    }

    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    puts [format "views: %s.lef reads back as a %.2f x %.2f um block with %d signal and %d supply pins,\
        %d macros listed" $design [expr {double([$master getWidth]) / $dbu}] \
        [expr {double([$master getHeight]) / $dbu}] $signals [llength $supplies] $macros]
    exit
}

# Timing model ---------------------------------------------------------

set library ${design}_$session
read_quietly read_liberty $views_dir/$library.lib

# The timer reads a file that was cut off without a word, so the groups
# are counted too.
set file [open $views_dir/$library.lib]
set liberty [read $file]
close $file
if {[regexp -all {\{} $liberty] != [regexp -all {\}} $liberty]} {
    fail "$library.lib does not close every group it opens"
}
if {[llength [get_lib_cells -quiet $library/$design]] != 1} {
    fail "$library.lib holds no cell $design"
}
set model_pins [lmap pin [get_lib_pins $library/$design/*] {get_name $pin}]
foreach name [dict keys $pin_layer] {
    if {$name ni $model_pins} {
        fail "$library.lib lacks pin $name"
    }
}

# Netlist, parasitics and constraints ----------------------------------

foreach vt $vt_flavours {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set found [lsort [glob -nocomplain \
            $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_[string toupper $session]_nldm_2*.lib*]]
        if {[llength $found] == 0} {
            fail "no $group ${vt}VT [string toupper $session] library in $platform_dir"
        }
        read_liberty [lindex $found 0]
    }
}
foreach master $macro_masters {
    read_liberty $kit_dir/$master.lib
}
check_file $views_dir/$design.v
read_verilog $views_dir/$design.v
link_design $design

read_quietly read_spef $views_dir/$library.spef

# Only drivers of nets without loads, which have no wires, may go
# without parasitics.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp -line {^Found 0 partially unannotated drivers} $text]} {
    fail "$library.spef leaves drivers in part without parasitics"
}
set dangling 0
foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
        + [llength [get_ports -quiet -of_objects $net]] > 0} {
        fail "$library.spef has no parasitics for $name, which drives loads"
    }
    incr dangling
}

read_quietly read_sdc $views_dir/$design.sdc

puts "views: $library.lib, $library.spef, $design.v and $design.sdc read back, [llength [get_cells *]] cells,\
    $dangling drivers without loads left out of the parasitics"
