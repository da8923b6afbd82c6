# ----------------------------------------------------------------------
# finish.tcl  fill, final checks and views of the chroma sampler
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/figures.tcl
source flow/spares.tcl
set clock_tree_built 1
open_stage 5_route {slow fast}
set reports $layout_dir/reports

# Fill -----------------------------------------------------------------

# Plain fillers only: decaps placed after routing can break the spacing
# to the wires beside them.
filler_placement $fill_cells
global_connect
check_placement

# Final checks ---------------------------------------------------------

check_macros
check_supplies

set markers [drc_markers $reports/finish_drc.rpt]

# Final views ----------------------------------------------------------

check_spares {spare_gates spare_flops}
save_stage 6_finish
write_final_views

# Routed timing --------------------------------------------------------

extract_routed
set figures [concat [list drc_markers $markers] [limit_figures] [timing_figures] [clock_figures]]
write_figures finish $figures
write_timing_reports finish
report_spare_ties

if {$markers > 0} {
    fail "$markers design rule markers on the finished layout, see $reports/finish_drc.rpt"
}
check_clock_figures $figures
