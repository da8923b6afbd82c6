# ----------------------------------------------------------------------
# view_sessions.tcl  kinds of hand-off view session
# ----------------------------------------------------------------------

# An abstract session, one for each mode's constraints, and one for
# each mode and corner's timing model. Sets kind, mode and corner.
set mode_sdc(func)    $func_sdc
set mode_sdc(shift)   [setting SHIFT_SDC constraints/shift.sdc]
set corner_name(ss)   SS
set corner_name(tt)   TT
set corner_name(ff)   FF

if {[regexp {^(func|shift)_(ss|tt|ff)$} $session -> mode corner]} {
    set kind timing
} elseif {$session in {func shift}} {
    set kind constraints
    set mode $session
} elseif {$session eq "abstract"} {
    set kind abstract
} else {
    fail "view session $session is none of abstract, func, shift and {func,shift}_{ss,tt,ff}"
}
