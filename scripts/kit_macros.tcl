# ----------------------------------------------------------------------
# kit_macros.tcl  run-time macro set without the withdrawn macro
# ----------------------------------------------------------------------

package require json

set withdrawn fakeram_256x128

proc fail {message} {
    puts stderr "kit_macros: $message"
    exit 1
}

proc read_file {path} {
    if {![file isfile $path]} { fail "$path: no such file" }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Macro set ------------------------------------------------------------

proc make_kit {platform design out} {
    global withdrawn

    set kit {}
    foreach lef [lsort [glob -nocomplain -directory $platform/lef fakeram*.lef]] {
        lappend kit [file rootname [file tail $lef]]
    }
    if {$withdrawn ni $kit} { fail "$platform holds no $withdrawn, so this is not the expected kit" }
    set kit [lsearch -all -inline -not -exact $kit $withdrawn]
    puts "kit_macros: removed $withdrawn from [expr {[llength $kit] + 1}] kit macros"

    set wanted [dict get [json::json2dict [read_file $design]] macros]
    if {![llength $wanted]} { fail "$design lists no macros" }

    foreach macro $wanted {
        if {$macro eq $withdrawn} { fail "$design asks for the withdrawn macro $withdrawn" }
        if {$macro ni $kit} { fail "$macro is not in the kit's macro set" }
    }

    file delete -force $out
    file mkdir $out
    foreach macro $wanted {
        foreach {view source} [list \
                lef $platform/lef/$macro.lef \
                lib $platform/lib/NLDM/$macro.lib \
                v   $platform/verilog/$macro.v] {
            if {![file isfile $source]} { fail "$macro has no $view view at $source" }
            file copy $source $out/$macro.$view
        }
        puts "kit_macros: $out/$macro.{lef,lib,v}"
    }

    foreach path [glob -directory $out *] {
        if {[regexp "\\m$withdrawn\\M" [read_file $path]]} { fail "$path names $withdrawn" }
    }
}

# Netlist check --------------------------------------------------------

# A name in a Verilog netlist or a DEF counts outside comments only.
proc strip_comments {text} {
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all -line {//.*$} $text {} text
    regsub -all -line {^\s*#.*$} $text {} text
    return $text
}

proc check_netlist {path} {
    global withdrawn

    set text [strip_comments [read_file $path]]
    if {[regexp {\mmodule\M} $text]} {
        set kind verilog
    } elseif {[regexp {\mCOMPONENTS\s+\d+\s*;} $text]} {
        set kind def
    } else {
        fail "$path: neither a Verilog netlist nor a DEF with components"
    }

    set counts {}
    foreach macro [list fakeram_256x64 fakeram7_256x32 $withdrawn] {
        dict set counts $macro [regexp -all "\\m$macro\\M" $text]
    }
    set summary [lmap {macro count} $counts { format "%d %s" $count $macro }]
    puts "kit_macros: $path ($kind): [join $summary {, }]"

    if {[dict get $counts $withdrawn]} {
        foreach line [split $text \n] {
            if {[regexp "\\m$withdrawn\\M" $line]} { puts stderr "  [string trim $line]" }
        }
        return 0
    }
    return 1
}

# Main -----------------------------------------------------------------

set command [lindex $argv 0]
switch -- $command {
    kit {
        if {[llength $argv] != 4} { fail "usage: kit PLATFORM_DIR DESIGN_JSON OUT_DIR" }
        make_kit {*}[lrange $argv 1 end]
    }
    check {
        if {[llength $argv] < 2} { fail "usage: check NETLIST_OR_DEF .." }
        set paths [lrange $argv 1 end]
        set dirty {}
        foreach path $paths {
            if {![check_netlist $path]} { lappend dirty [file tail $path] }
        }
        if {[llength $dirty]} {
            puts "withdrawn_macro: FAIL, $withdrawn is instantiated in [join $dirty {, }]"
            exit 1
        }
        puts "withdrawn_macro: pass, no $withdrawn in [join [lmap path $paths { file tail $path }] {, }]"
    }
    default {
        fail "usage: kit_macros.tcl kit|check .."
    }
}
