# ----------------------------------------------------------------------
# pdn.tcl  power grid of the chroma sampler
# ----------------------------------------------------------------------

source flow/common.tcl
open_stage 1_floorplan slow

# Supplies -------------------------------------------------------------

add_global_connection -net $supply_power  -pin_pattern {^VDD$} -power
add_global_connection -net $supply_ground -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $supply_power -ground $supply_ground

# Core grid ------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer width spacing pitch offset} $grid_straps {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch(M6_M7)
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch(M7_M8)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch(M8_M9)

# Macro grid -----------------------------------------------------------

# The core M5 straps cross the macros, whose supply pins are M4 bars.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Grid checks ----------------------------------------------------------

foreach net [list $supply_power $supply_ground] {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "supply $net is not one connected grid: $message"
    }
}

save_stage 2_pdn
