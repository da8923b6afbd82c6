# ----------------------------------------------------------------------
# scan_swap.tcl  plain flops swapped for their scan twins
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
array set scan_twin {}
foreach {plain scan} $scan_swap {
    set plain_master [$db findMaster $plain]
    set scan_master  [$db findMaster $scan]
    if {$plain_master eq "NULL" || $scan_master eq "NULL"} {
        fail "scan swap $plain to $scan names a cell that is not in the libraries"
    }
    set scan_twin($plain) $scan_master
}

set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
    fail "no net $scan_enable_port for the scan enables"
}

# SDFH has the pins D, CLK and QN of DFFHQN plus SE and SI, so each flop
# is made anew under its own name on the same nets; SE joins scan_en and
# SI waits for the stitching.
set swapped 0
set left_plain {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    if {![info exists scan_twin($master_name)]} {
        if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name] && ![string match SDFH* $master_name]} {
            lappend left_plain "[$inst getName] ($master_name)"
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_twin($master_name) $name]
    foreach {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
if {[llength $left_plain] > 0} {
    fail "[llength $left_plain] registers have no scan twin, such as [lindex $left_plain 0]"
}
puts "scan swap: $swapped flops now scan flops"
