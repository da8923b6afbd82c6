# ----------------------------------------------------------------------
# route.tcl  global and detailed routing of the chroma sampler
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/figures.tcl
source flow/spares.tcl
set clock_tree_built 1
open_stage 4_cts {slow fast}
set_dont_use $dont_use
routing_adjustments
set reports $layout_dir/reports

# Global route ---------------------------------------------------------

tee -variable route_log [list global_route -verbose -congestion_report_file $reports/route_congestion_first.rpt]
estimate_parasitics -global_routing
write_figures route_first [concat [route_overflow $route_log] [timing_figures]]

# Repair on global routes ----------------------------------------------

# The paths that the wires took under the margin get SLVT first, and
# the repair then changes only the cells of paths still short, since
# its sizing of every cell cost the regions more area than they hold.
repair_limits
swap_to_margin route $setup_margin
repair_timing -setup -setup_margin $setup_margin -skip_vt_swap {*}$router_setup_args
repair_hold $hold_margin
detailed_placement
check_placement

# The repaired netlist is routed afresh. Detailed routing starts only
# where no gcell edge needs more tracks than it has; the few edges over
# the derated capacity are kept in the figures and the congestion report.
tee -variable route_log [list global_route -verbose -congestion_report_file $reports/route_congestion.rpt \
    -guide_file $layout_dir/route.guide]
set overflow [route_overflow $route_log]
estimate_parasitics -global_routing
write_figures route_global [concat $overflow [timing_figures] [clock_figures]]
if {[dict get $overflow edges_short] > 0} {
    fail "global route leaves [dict get $overflow edges_short] gcell edges short of tracks,\
        see $reports/route_congestion.rpt"
}

# Antennas -------------------------------------------------------------

# The ASAP7 technology LEF states no antenna rules, so there is nothing
# for repair_antennas to work from. Fail if that ever changes.
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
        fail "layer [$layer getName] has antenna rules, which this flow does not repair"
    }
}

# Detailed route -------------------------------------------------------

set_thread_count $route_threads
detailed_route \
    -output_drc           $reports/route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -verbose              1
set_thread_count $threads
set violations [detailed_route_num_drvs]

# The router's patches go with extraction, so the database is written
# first.
check_spares {spare_gates spare_flops}
save_stage 5_route

# Routed timing --------------------------------------------------------

extract_routed
set figures [concat [list router_violations $violations] [limit_figures] [timing_figures] [clock_figures]]
write_figures route $figures
write_timing_reports route

if {$violations > 0} {
    fail "detailed route leaves $violations violations, see $reports/route_drc.rpt"
}
