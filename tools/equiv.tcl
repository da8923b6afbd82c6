# ----------------------------------------------------------------------
# equiv.tcl  eqcheck proof of a netlist against the RTL
# ----------------------------------------------------------------------

lassign $argv synth equiv design_json platform kit netlist stages out wall threads

proc fail {message} {
    puts stderr "equiv: $message"
    exit 1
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

# Files of a design description are taken relative to its folder, so
# that a frozen copy extracted elsewhere is proved against its own RTL.
# A level's description under designs/ names them from the project's
# root, as the sign-off command reads it. The root is chosen once, by
# the first file, so that a copy that lacks a file fails instead of
# reading the file of the working folder.
set design [read_file $design_json]
if {![regexp {"top"\s*:\s*"([^"]+)"} $design -> top]} { fail "$design_json names no top" }
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> body]} { fail "$design_json has no list of files" }
set files [regexp -all -inline {[^\s",]+} $body]
set root [file dirname $design_json]
if {[llength $files] && ![file exists [file join $root [lindex $files 0]]]} {
    set root .
}
set sources {}
foreach file $files {
    if {![file exists [file join $root $file]]} { fail "$design_json: no $file under $root" }
    lappend sources [real [file join $root $file]]
}
if {![llength $sources]} { fail "$design_json lists no RTL files" }

set text [read_file $netlist]
if {![regexp {\mmodule\M} $text]} { fail "$netlist holds no module" }

if {$stages ne ""} {
    if {![file isdirectory $stages]} { fail "$stages: no synthesis stages there" }
    set stages [real $stages]
}

# Job folder -----------------------------------------------------------

file mkdir $out
set out [real $out]
file delete -force $out/in $out/report.json $out/eqcheck.log
file mkdir $out/in
cd $out

# Scan chains exist once SDFH flops are in. The reference then loses
# scan_out, and so does a copy of the netlist, where the chain ends
# stay as plain wires.
set scan [regexp {\mSDF[HL]x\d} $text]
set remove {}
if {$scan} {
    set remove {--remove-port scan_out}
    if {![regexp {^(.*?module\s+\S+\s*\()(.*?)(\);.*)$} $text -> head ports tail]} {
        fail "$netlist: no port list found"
    }
    regsub {,?\s*\mscan_out\M} $ports {} ports
    if {![regsub -line {^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;} $tail {\1wire\2 scan_out;} tail]} {
        fail "$netlist: no output declaration of scan_out"
    }
    set text $head$ports$tail
}
write_file in/net.v $text

if {$stages ne ""} {
    file copy $stages in/stages
    set hints [list {hints: ['in/stages']}]
} else {
    set hints {}
    puts "equiv: no synthesis stages, so the proof runs without hints"
}

# Reference ------------------------------------------------------------

set options [list ref --top $top -o in/ref.v --findings in/ref.findings --threads $threads {*}$remove]
foreach lib $libraries { lappend options --lib $lib }
if {[catch {exec $synth {*}$options {*}$sources 2>@stderr} message]} {
    fail "$synth ref failed: $message"
}

# An x, an undriven net or a case pragma of the RTL leaves the value
# free, so the netlist may take any value there.
set golden_x free
foreach line [split [read_file in/ref.findings] \n] {
    set kind [lindex $line 0]
    if {$kind in {x undriven full_case parallel_case}} {
        puts "equiv: reference finding: $line"
        set golden_x dont_care
    }
    if {$kind in {z stop}} { fail "reference finding: $line" }
}

# Job ------------------------------------------------------------------

# Two asynchronous clocks need control_rule off, so glitches on clocks,
# resets and crossings are left to the crossings check of sign-off.
set quoted [join [lmap lib $libraries { format '%s' $lib }] ", "]
set job [list \
    "input_paths:" \
    "  - \['in/ref.v', 'in/ref.v.boxes'\]" \
    "  - \['in/net.v', 'in/ref.v.boxes'\]" \
    "verilog_design1_top: '$top'" \
    "verilog_design2_top: '$top'" \
    "liberty_files: \[$quoted\]" \
    "mode: replace" \
    "golden_x: $golden_x" \
    "coarse_cells: true" \
    "clock: \['clk_core', 'clk_fill'\]" \
    "control_rule: off" \
    "constants: {scan_en: 0}" \
    {*}$hints \
    "budget_wall_s: $wall" \
    "threads: $threads" \
    "report_json: 'report.json'" \
    "log_file: 'eqcheck.log'"]
write_file job.yaml "[join $job \n]\n"

# Proof ----------------------------------------------------------------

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
    2 "no answer within the budget"
    3 "the netlist was refused"
    4 "the job, a library or the reference was refused"
    5 "the checker could not run"
} [expr {$code <= 5 ? $code : 5}]]
if {$code == 5} { puts stderr $message }
puts "equiv: $netlist against the RTL of $design_json: $meaning (exit $code)"
exit [expr {$code == 0 ? 0 : 1}]
