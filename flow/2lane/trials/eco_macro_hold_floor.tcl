# ----------------------------------------------------------------------
# eco_macro_hold_floor.tcl  trial: macro hold floor over every macro
# ----------------------------------------------------------------------

# Every macro's pins keep over 300 ps of hold at FF, so with this floor
# each clock cell resize that takes a macro behind it any closer must be
# undone, or kept for slew, in the record of clock cell changes.
set macro_hold_floor 1000
