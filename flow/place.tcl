# ----------------------------------------------------------------------
# place.tcl  scan swap, placement and scan stitching
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/figures.tcl
source flow/spares.tcl
source flow/macros.tcl
open_stage 2_pdn slow
# Placement buffers with the LVT and SLVT cells alone: its slew repair
# took the weakest RVT buffers for the filter sums' wide operand nets,
# which cost them up to 90 ps. Hold repair later may use RVT delays.
set_dont_use [concat $dont_use $placement_dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers

# A level may time its macros at placement with the clock lead that the
# tree gives them later, so that the repairs see each half as it will
# be and not the read halves short by the lead.
if {[info exists place_macro_lead] && $place_macro_lead} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set_clock_latency [expr {-[lindex [macro_aim [$inst getName]] 0]}] [get_pins "[$inst getName]/clk"]
        }
    }
}

# Scan swap ------------------------------------------------------------

source flow/scan_swap.tcl

# Global placement -----------------------------------------------------

# The channels, and the regions that the settings name, are held to
# their budget while cells are spread. The limits go before
# legalisation, which would take them as hard walls and push the
# channel registers out.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set channel_limits {}
foreach box [texel_channels [ord::get_db_block]] {
    lassign $box x1 y1 x2 y2
    lappend channel_limits [create_blockage \
        -region [list [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
                      [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]] \
        -max_density $channel_max_density]
}

# A region's limit may leave the east end of its boxes free, um
# (region_limit_east_gap).
foreach {region limit} $region_limits {
    set gap [expr {[info exists region_limit_east_gap($region)] ? round($region_limit_east_gap($region) * $dbu) : 0}]
    foreach box [dict get [floorplan_regions [ord::get_db_block]] $region] {
        lassign $box x1 y1 x2 y2
        lappend channel_limits [create_blockage \
            -region [list [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
                          [expr {double($x2 - $gap) / $dbu}] [expr {double($y2) / $dbu}]] \
            -max_density $limit]
    }
}

# Registers of the units that the settings name are held to their
# bank's channel while cells are spread, in a region of their own, since
# their reads or writes pull them out of it. The regions go with the
# limits.
set channel_groups {}
if {[llength $channel_units] > 0} {
    set bank 0
    foreach box [texel_channels [ord::get_db_block]] {
        set region [odb::dbRegion_create [ord::get_db_block] channel_$bank]
        odb::dbBox_create $region {*}$box
        set group [odb::dbGroup_create $region channel_$bank]
        set pattern "\\.([join $channel_units |])\\.g_bank\\\[$bank\\\]\\."
        foreach inst [[ord::get_db_block] getInsts] {
            if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
                $group addInst $inst
            }
        }
        puts "channel $bank: [llength [$group getInsts]] registers held to the channel"
        lappend channel_groups $group $region
        incr bank
    }
}

# A level may bound what the timing-driven passes keep of their own
# buffering and sizing (place_keep_resize, an overflow share).
set placement_options {}
if {[info exists place_keep_resize]} {
    lappend placement_options -keep_resize_below_overflow $place_keep_resize
}
global_placement -timing_driven -density $place_density -random_seed $place_seed {*}$placement_options

# Scan stitching -------------------------------------------------------

source flow/scan_stitch.tcl

# Port buffers ---------------------------------------------------------

# Every port that switches gets a buffer of its own, the scan ports of
# the new chains too; scan_en, held by case analysis here, gets its
# buffer tree from the limit repair.
buffer_ports

# chains and port buffers placed
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed {*}$placement_options
foreach blockage $channel_limits {
    odb::dbBlockage_destroy $blockage
}
foreach {group region} $channel_groups {
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# Repair and legal placement -------------------------------------------

estimate_parasitics -placement
repair_limits

# A level may size the drivers of its macros' inputs for slew.
if {[info exists macro_driver_slew]} {
    lassign $macro_driver_slew masters limit
    puts "macro drivers: [size_macro_drivers $masters $limit] sized for ${limit} ps at the macro pins"
}
detailed_placement
improve_placement

# Read copies of the vertical tables -----------------------------------

# Each rotation select of a vertical table drives eight held copies,
# which the placer spreads along the filter that reads them. The read
# half has a half period less the duty-cycle allowance, where the
# copies' own loads have a whole period, so a copy farther than the
# reach from its select gate is placed beside the gate.
set block [ord::get_db_block]
set moved_copies 0
dict for {macro pins} [find_macro_paths] {
    if {[macro_role $macro] ne "vertical"} {
        continue
    }
    lassign $pins clock inputs outputs readers
    set copies [lmap pin $readers {db_inst [get_full_name [get_cells -of_objects $pin]]}]
    foreach copy $copies {
        set net [[$copy findITerm D] getNet]
        set driver [net_driver $net]
        if {$driver eq "" || $driver in $copies} {
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        lassign [$copy getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $select_reach * $dbu} {
            $copy setLocation $driver_x $driver_y
            incr moved_copies
        }
    }
}
# A level may repair the placed setup once the copies stand where they
# read: the failing paths take SLVT, and the repair then changes their
# cells alone.
if {[info exists place_setup_margin]} {
    estimate_parasitics -placement
    swap_to_margin place $place_setup_margin
    repair_timing -setup -setup_margin $place_setup_margin -skip_vt_swap {*}$router_setup_args
}
detailed_placement
improve_placement
puts "read copies: $moved_copies held copies of the vertical tables placed beside their select gates"
check_placement

# Spare gates ----------------------------------------------------------

set region_report region_density_before_spares.txt
puts "region density before the spare gates"
source scripts/region_density.tcl
unset region_report

puts "spare gates: [create_spares spare_gates] in [llength [spare_grid [ord::get_db_block]]] clusters"
check_placement
write_spare_record

# Stage checks ---------------------------------------------------------

set block [ord::get_db_block]
check_macros
check_supplies

puts [check_scan_enable]

# chains as built, for the shift simulation
set chains [trace_chains $scan_chains]
write_chain_files $chains [array get domain_of] $layout_dir/scan_chains.txt $layout_dir/scan_order.txt

with_output_to_variable setup_log {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops
}
puts $setup_log
if {[regexp -line {^Warning|^\[?WARNING} $setup_log]} {
    fail "the constraints leave paths untimed"
}
with_output_to_variable unconstrained_log {
    report_checks -unconstrained -path_delay max -format end -group_path_count 1000
}
if {[regexp -line {\(unconstrained\)|unconstrained$} $unconstrained_log]} {
    puts $unconstrained_log
    fail "some endpoints are unconstrained"
}

# Reports --------------------------------------------------------------

set reports $layout_dir/reports
report_design_area
with_output_to_variable timing_log {
    report_tns
    report_wns
    report_worst_slack -max
    report_checks -path_delay max -group_path_count 5 -format end
}
puts $timing_log
set file [open $reports/place_timing.txt w]
puts $file $timing_log
close $file

# Worst slack into each register group, by name without its indices;
# the full path is kept for the groups of the data path.
array set group_slack {}
array set group_pin {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    regsub -all {\\?\[[0-9]+\\?\]} [$inst getName] {[]} group
    regsub {\$.*$} $group {} group
    set pin   [get_pins [$inst getName]/D]
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
        continue
    }
    if {![info exists group_slack($group)] || $slack < $group_slack($group)} {
        set group_slack($group) $slack
        set group_pin($group)   $pin
    }
}
set table [open $reports/place_stages.txt w]
set paths [open $reports/place_paths.txt w]
foreach group [lsort [array names group_slack]] {
    puts $table [format "%-52s %9.1f ps" $group $group_slack($group)]
    if {[regexp $data_path_units $group]} {
        puts [format "%-52s worst slack %8.1f ps" $group $group_slack($group)]
        with_output_to_variable path {
            report_checks -path_delay max -to $group_pin($group) -fields {slew cap fanout} -digits 1
        }
        puts $paths "==== $group\n$path"
    }
}
close $table
close $paths
source scripts/region_density.tcl
check_spares spare_gates

save_stage 3_place
write_verilog $layout_dir/3_place.v

# Trial global route -----------------------------------------------------

# After the database is saved, so that the clock tree starts without
# these guides.
routing_adjustments
tee -variable route_log [list global_route -verbose -allow_congestion \
    -congestion_report_file $reports/place_congestion.rpt]
set overflow [route_overflow $route_log]
puts "trial global route: [dict get $overflow overflow] tracks over the derated capacity,\
    [dict get $overflow edges_short] edges short of tracks, see $reports/place_congestion.rpt"
