# ----------------------------------------------------------------------
# synth.tcl  gatesyn synthesis of the chroma sampler
# ----------------------------------------------------------------------

lassign $argv design_json platform kit sdc out threads
file mkdir $out

# Libraries ------------------------------------------------------------

# LVT first: it sets the units and is the default flavour. SLVT is
# there for the late paths only. RVT is read for the port driver of
# the constraints and the clock gate cell that the RTL instantiates.
set nldm $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# macros last, from the run-time kit without the withdrawn macro
foreach lib [lsort [glob $kit/*.lib]] {
    read_liberty $lib
}

# Cells ----------------------------------------------------------------

# Every flop must be DFFHQN, whose scan twin SDFH the layout swaps in.
# DFFHQx4 has no twin, and the others are latches, falling-edge,
# set-reset or scan flops. The only clock gate is the one that the RTL
# instantiates, and synthesis infers none.
set_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    *_ASAP7_75t_R
    DFFHQx4_*
    DFFLQ*
    DFFASRHQN*
    DHL*
    DLL*
    SDF*
    ICG*
}
unset_dont_use ICGx1_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Design ---------------------------------------------------------------

# design.json holds flat lists of strings under "files" and "inc".
proc json_list {text key} {
    if {![regexp [format {"%s"\s*:\s*\[([^\]]*)\]} $key] $text -> body]} {
        error "no list \"$key\" in the design description"
    }
    return [regexp -all -inline {[^\s",]+} $body]
}

set channel [open $design_json r]
set design [read $channel]
close $channel

if {![regexp {"top"\s*:\s*"([^"]+)"} $design -> top]} {
    error "no \"top\" in the design description"
}
set sources [json_list $design files]
if {![llength $sources]} { error "$design_json lists no RTL files" }
set includes {}
foreach dir [json_list $design inc] { lappend includes -include $dir }
read_rtl -top $top {*}$includes {*}$sources

# With SYNTH_UNITS set, the units stay modules of their own, for a
# report of area by unit; that netlist is not laid out.
set by_unit [expr {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS) ne ""}]
if {$by_unit} {
    set_keep_hierarchy -all
}

# Registers pair by name with the RTL, and none is joined, dropped or
# inverted, so that the netlist can be proved register by register.
# Choices whose arms agree are built to agree in a four-state run too,
# so that the fill FIFO's entries without reset show no x at fill_ready.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros -needed_arms
set_flatten_separator .
set_thread_count $threads

# Constraints ----------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc

# Every clock gate is the cell inside clock_gate. Keep each one, also a
# gate whose enable synthesis can prove constant.
set icg_cells [get_cells -hierarchical [expr {$by_unit ? "u_icg" : "*.u_icg"}]]
if {![llength $icg_cells]} { error "no clock gate instances found" }
set_dont_touch $icg_cells

# Synthesis ------------------------------------------------------------

# Synthesis aims 5 % beyond the derate of the constraints, which leaves
# room for the scan muxes and the wires that the layout adds.
set_layout_estimate -figures {derate 0.05}

synthesize -effort high -stages $out/stages

if {$by_unit} {
    report_cell_usage > $out/units.txt
}

write_netlist $out/$top.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt

# Slack by clock -------------------------------------------------------

# These slacks take ideal clocks and wires by fan-out, before any
# repair. The estimate with layout wires is the FLOW-040 note of the log.
proc worst {pins} {
    set slack 1e30
    foreach pin $pins {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    return $slack
}

set channel [open $out/slack.txt w]
foreach clock {clk_core clk_fill} {
    set ends [all_registers -clock $clock -data_pins]
    set wns [worst $ends]
    puts $channel [format "%-12s %10.1f ps %8d register inputs" $clock $wns [llength $ends]]
    puts [format "synth: %s WNS %.1f ps at register inputs" $clock $wns]
}
set wns [worst [all_outputs]]
puts $channel [format "%-12s %10.1f ps %8d ports" outputs $wns [llength [all_outputs]]]
puts [format "synth: outputs WNS %.1f ps" $wns]
close $channel

# Area -----------------------------------------------------------------

# Macro area is taken from the kit LEF, which the floorplan uses.
proc lef_area {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
        error "$path has no SIZE"
    }
    return [expr {$width * $height}]
}

set cells      0
set flops      0
set gates      0
set macros     0
set logic_area 0.0
set macro_area 0.0
set flavours   {L 0 R 0 SL 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + [lef_area $kit/$master.lef]}]
        continue
    }
    incr cells
    set logic_area [expr {$logic_area + [get_property $cell area]}]
    if {[string match DFF* $master]} { incr flops }
    if {[string match ICG* $master]} { incr gates }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} { dict incr flavours $flavour }
}
set slvt_pct [expr {100.0 * [dict get $flavours SL] / max($cells, 1)}]

set channel [open $out/area.txt w]
puts $channel [format "%-20s %12.2f" std_cell_area_um2 $logic_area]
puts $channel [format "%-20s %12.2f" macro_area_um2    $macro_area]
puts $channel [format "%-20s %12d"   std_cells         $cells]
puts $channel [format "%-20s %12d"   macros            $macros]
puts $channel [format "%-20s %12d"   flops             $flops]
puts $channel [format "%-20s %12d"   clock_gates       $gates]
puts $channel [format "%-20s %12d"   lvt_cells         [dict get $flavours L]]
puts $channel [format "%-20s %12d"   rvt_cells         [dict get $flavours R]]
puts $channel [format "%-20s %12d"   slvt_cells        [dict get $flavours SL]]
puts $channel [format "%-20s %12.1f" slvt_pct          $slvt_pct]
close $channel
puts [format "synth: %d cells, %.1f um2, %d flops, %d clock gates, %.1f %% SLVT" $cells $logic_area $flops $gates $slvt_pct]
