# ----------------------------------------------------------------------
# eco_hold_floor_over.tcl  trial: hold floor over the repair margin
# ----------------------------------------------------------------------

# Hold is repaired to 8 ps, so with this floor the ECO must end under
# it, keep the miss as a figure and complete.
set eco_hold_floor 12
