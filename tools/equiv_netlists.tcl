# ----------------------------------------------------------------------
# equiv_netlists.tcl  eqcheck proof of a netlist against another
# ----------------------------------------------------------------------

lassign $argv equiv platform kit reference netlist omitted out wall threads
set top chroma_sampler

proc fail {message} {
    puts stderr "equiv_netlists: $message"
    exit 1
}

if {[llength $argv] != 9} {
    fail "usage: equiv_netlists.tcl CHECKER PLATFORM KIT REFERENCE NETLIST OMITTED OUT WALL THREADS"
}

proc read_file {path} {
    if {![file isfile $path]} { fail "$path: no such file" }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# eqcheck refuses paths through a symbolic link, and build/ may be one.
proc real {path} {
    return [exec readlink -f $path]
}

# Both netlists get the same edits.
proc prepare {path omitted} {
    set text [read_file $path]
    if {![regexp {^(.*?module\s+\S+\s*\()(.*?)(\);.*)$} $text -> head ports tail]} {
        fail "$path: no module with a port list"
    }
    if {[regexp -all {\mmodule\M} $text] != 1} { fail "$path: not one flat module" }

    regsub {,?\s*\mscan_out\M} $ports {} ports
    if {![regsub -line {^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;} $tail {\1wire\2 scan_out;} tail]} {
        fail "$path: no output declaration of scan_out"
    }

    # Every SI pin takes one new free input. The checker keeps SI pins as
    # points even at scan_en = 0, and a flop that only one netlist has
    # then leaves its chain without a pairing. A flop whose SE is not
    # held low still shows, because it loads the free value.
    set count [regsub -all {\.SI\(\s*[^)]*\)} $tail {.SI(free_scan_data)} tail]
    if {!$count} { fail "$path: no scan flops" }
    append ports ",\n    free_scan_data"

    # Each omitted bit is tied to 0, and its driver stays with its
    # output on a wire of its own.
    set wires " input free_scan_data;\n"
    set ties {}
    foreach bit $omitted {
        if {![regexp {^(\w+)\[(\d+)\]$} $bit -> port index]} { fail "$bit: not a bit of a port" }
        if {![regexp -line "^\\s*output\\s+\\\[(\\d+):(\\d+)\\\]\\s+$port\\s*;" $tail -> msb lsb]
            || $index > max($msb, $lsb) || $index < min($msb, $lsb)} {
            fail "$path: $bit is not a bit of an output bus"
        }
        if {[regexp "\[(\{,\]\\s*$port\\s*\[),\}\]" $tail]} { fail "$path: $port is connected as a whole bus" }
        set cut omitted_${port}_$index
        set pattern "\\.(\\w+)\\(\\s*$port\\\[$index\\\]\\s*\\)"
        if {[regexp -all $pattern $tail] != 1 || [regexp -all "\[^\\w\\\\.\$\]$port\\\[$index\\\]" $tail] != 1} {
            fail "$path: $bit is not on exactly one cell pin"
        }
        regsub $pattern $tail ".\\1($cut)" tail
        append wires " wire $cut;\n"
        append ties " assign $bit = 1'b0;\n"
    }

    regsub {(\n\s*endmodule\s*)$} $tail "\n$ties\\1" tail
    regsub {;} $tail ";\n$wires" tail
    return $head$ports$tail
}

# Inputs ---------------------------------------------------------------

set nldm [real $platform/lib/NLDM]
set libraries {}
foreach vt {LVT RVT SLVT} {
    lappend libraries \
        $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib [lsort [glob [real $kit]/*.lib]] {
    lappend libraries $lib
}

set omitted [split [string map {, " "} $omitted]]
set omitted [lsearch -all -inline -not -exact $omitted {}]
if {[llength [lsort -unique $omitted]] != [llength $omitted]} { fail "an omitted bit is listed twice" }

# Job folder -----------------------------------------------------------

file mkdir $out
set out [real $out]
file delete -force $out/in $out/report.json $out/eqcheck.log
file mkdir $out/in
write_file $out/in/ref.v [prepare $reference $omitted]
write_file $out/in/net.v [prepare $netlist $omitted]
cd $out

# Job ------------------------------------------------------------------

# Registers are free, because the new netlist has more of them, and
# mode strict compares every cycle from the first.
set quoted [join [lmap lib $libraries { format '%s' $lib }] ", "]
set job [list \
    "input_paths: \['in/ref.v', 'in/net.v'\]" \
    "verilog_design1_top: '$top'" \
    "verilog_design2_top: '$top'" \
    "liberty_files: \[$quoted\]" \
    "mode: strict" \
    "registers: free" \
    "clock: \['clk_core', 'clk_fill'\]" \
    "control_rule: off" \
    "constants: {scan_en: 0}" \
    "budget_wall_s: $wall" \
    "threads: $threads" \
    "report_json: 'report.json'" \
    "log_file: 'eqcheck.log'"]
write_file job.yaml "[join $job \n]\n"

# Proof ----------------------------------------------------------------

puts "equiv_netlists: outputs left out: [join $omitted {, }]"
set status [catch {exec $equiv --config job.yaml >@stdout 2>@stderr} message options]
set code 0
if {$status} {
    set code 5
    if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} {
        set code [lindex [dict get $options -errorcode] 2]
    }
}
set meaning [dict get {
    0 "equivalent"
    1 "not equivalent"
    2 "no answer"
    3 "the new netlist was refused"
    4 "the job, a library or the reference netlist was refused"
    5 "the checker could not run"
} [expr {$code <= 5 ? $code : 5}]]
if {$code == 5} { puts stderr $message }
puts "equiv_netlists: $netlist against $reference: $meaning (exit $code)"
exit [expr {$code == 0 ? 0 : 1}]
