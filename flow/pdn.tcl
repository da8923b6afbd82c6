# ----------------------------------------------------------------------
# pdn.tcl  power grid of the chroma sampler
# ----------------------------------------------------------------------

source flow/common.tcl
open_stage 1_floorplan slow

# Grid -----------------------------------------------------------------

source flow/pdn_grid.tcl
build_grid

# Grid checks ----------------------------------------------------------

foreach net [list $supply_power $supply_ground] {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "supply $net is not one connected grid: $message"
    }
}

save_stage 2_pdn
