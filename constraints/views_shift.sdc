# ----------------------------------------------------------------------
# views_shift.sdc  scan shift constraints for the block's timing models
# ----------------------------------------------------------------------
# Times in ps.

# The shift-mode models are written from this file rather than
# shift.sdc, for the reason given in views.sdc. It repeats the clocks,
# mode, exceptions and derates of shift.sdc without drivers, loads and
# port budgets.

# Clocks ---------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fill -period 10000 [get_ports clk_fill]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_fill]
set_clock_uncertainty -hold   8 [get_clocks {clk_core clk_fill}]

# Paths between the rising and the falling edge of clk_core carry a
# duty-cycle allowance of 505 ps, as in shift.sdc, on top of the plain
# uncertainty.
set_clock_uncertainty -setup 535 -rise_from [get_clocks clk_core] -fall_to [get_clocks clk_core]
set_clock_uncertainty -setup 535 -fall_from [get_clocks clk_core] -rise_to [get_clocks clk_core]
set_clock_uncertainty -hold  513 -rise_from [get_clocks clk_core] -fall_to [get_clocks clk_core]
set_clock_uncertainty -hold  513 -fall_from [get_clocks clk_core] -rise_to [get_clocks clk_core]

set_propagated_clock [all_clocks]

# Mode -----------------------------------------------------------------

set_case_analysis 1 [get_ports scan_en]

# Resets ---------------------------------------------------------------

# functional bounds of the speed grade, as in shift.sdc
set crossing_bound   [expr {min($::env(CORE_PERIOD_PS), 1250)}]
set fill_reset_bound $::env(FILL_RESET_BOUND_PS)
set_max_delay $crossing_bound   -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay $fill_reset_bound -ignore_clock_latency -from [get_ports rst_fill_n]
set_false_path -hold -from [get_ports {rst_core_n rst_fill_n}]

# Crossings ------------------------------------------------------------

set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_fill] -to [get_clocks clk_core]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fill]
set_false_path -hold -from [get_clocks clk_fill] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fill]

# Derates --------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# SRAM macros, typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]
