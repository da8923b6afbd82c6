# ----------------------------------------------------------------------
# scan_link_slack.tcl  hold slack of every scan link at one corner
# ----------------------------------------------------------------------

set platform  $::env(PLATFORM_DIR)
set kit       $::env(KIT_DIR)
set def_file  $::env(REPORT_DEF)
set spef_file $::env(REPORT_SPEF)
set corner    $::env(REPORT_CORNER)
set sdc_file  $::env(REPORT_SDC)
set out       $::env(REPORT_OUT)

proc fail {message} {
    puts "scan_link_slack $::corner: FAIL, $message"
    exit 1
}

# Libraries, layout and parasitics -------------------------------------

source [file join [file dirname [info script]] corner_layout.tcl]
read_corner_layout $platform $kit $corner $def_file
set ::clock_tree_built 1
read_sdc $sdc_file
if {![file isfile $spef_file]} {
    fail "no parasitics $spef_file"
}
tee -variable spef_log [list read_spef $spef_file]
if {[regexp -all -line {^\[?WARNING} $spef_log] > 0} {
    fail "warnings when the parasitics were read, so they do not belong to $def_file"
}

# Clock arrivals -------------------------------------------------------

proc ck_arrival {pin} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {[regexp {\((clk_\w+) \^\) r (\S+):(\S+)} $text -> clock early late]
            && [string is double -strict $early]} {
        return [list $clock $early]
    }
    return {}
}

proc ck_net {inst} {
    set net [[$inst findITerm CLK] getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# One line a link --------------------------------------------------------

# A link ends at a scan flip-flop's SI. The line gives its hold slack,
# its start, both clock arrivals, whether both flip-flops hang on one
# clock leaf net, and the hold cells (hold*) on the way.
set block [ord::get_db_block]
set channel [open $out w]
puts $channel [format "%-10s %-8s %-9s %-9s %-5s %-5s %s" slack_ps clock launch_ps capture_ps leaf cells "endpoint <- start"]
set links 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set name [$inst getName]
    set si [get_pins -quiet $name/SI]
    if {![llength $si]} {
        continue
    }
    set path [find_timing_paths -path_delay min -to $si -group_path_count 1 -endpoint_path_count 1]
    if {![llength $path]} {
        fail "no hold path into $name/SI"
    }
    set slack [get_property $path slack]
    set start_pin [get_property $path startpoint]
    set start [get_full_name $start_pin]
    set cells 0
    foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell ne "" && [string match hold* [get_full_name $cell]]} {
            incr cells
        }
    }
    set capture [ck_arrival [get_pins $name/CLK]]
    set start_inst [$block findInst [regsub {/[^/]+$} $start {}]]
    # a chain's first link starts at its scan input port
    set launch {port 0.0}
    set leaf port
    if {$start_inst ne "NULL"} {
        set launch [ck_arrival [get_pins [$start_inst getName]/CLK]]
        set leaf [expr {[ck_net $start_inst] eq [ck_net $inst] ? "same" : "other"}]
    } elseif {![llength [get_ports -quiet $start]]} {
        fail "the link into $name starts at $start, neither a flip-flop nor a port"
    }
    if {![llength $capture] || ![llength $launch]} {
        fail "no clock arrival at $name or its start $start"
    }
    puts $channel [format "%-10.2f %-8s %-9.2f %-9.2f %-5s %-5d %s <- %s" $slack [lindex $capture 0] \
        [lindex $launch 1] [lindex $capture 1] $leaf $cells $name $start]
    incr links
}
close $channel
puts "scan_link_slack $corner: $links links in $out"
