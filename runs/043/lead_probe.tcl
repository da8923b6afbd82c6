# ----------------------------------------------------------------------
# lead_probe.tcl  vertical table lead on higher taps, one layout
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/figures.tcl
source flow/macros.tcl
open_stage 4_cts {slow fast}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::macro_paths [find_macro_paths]
set buffer [$block findInst macro_clock_lead_buffer_1]
set inverter [$block findInst macro_clock_inverter_2]
set macro [lindex [split [macro_clock_pin $inverter] /] 0]
set branch [[$buffer findITerm Y] getNet]
puts "NOW [macro_judge $macro] slew up [net_slew [[$buffer findITerm A] getNet]] branch [net_slew $branch]"
lassign [$inverter getLocation] ix iy
foreach tapname {clknet_2_2__f_clk_core clknet_1_0__f_clk_core} {
    set upper [$block findNet $tapname]
    lassign [[net_driver $upper] getLocation] tx ty
    foreach share {0.0 0.25 0.5 0.75} {
        foreach size {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $upper
            $buffer setLocation [expr {round($tx + $share*($ix-$tx))}] [expr {round($ty + $share*($iy-$ty))}]
            $buffer swapMaster [[ord::get_db] findMaster $size]
            estimate_parasitics -placement
            puts [format "TRY %s share %.2f %s judge {%s} slew up %.1f branch %.1f" $tapname $share $size [macro_judge $macro] [net_slew $upper] [net_slew $branch]]
        }
    }
}
