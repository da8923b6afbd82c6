# ----------------------------------------------------------------------
# trial_grid_v2.tcl  M5, M6 and M7 straps for the grade's drop
# ----------------------------------------------------------------------

# The coefficient band serves VSS, whose north-east pins are now the
# worse rail there, and the south texel row's M6 band serves VDD, whose
# south-west corner lies farthest from its pads. Both keep their places.
set band_straps [string map {"VDD  170.00  198.00" "VSS  170.00  198.00"} $band_straps]
set band_straps [string map {"VSS    2.16   44.16" "VDD    2.16   44.16"} $band_straps]

# Clock cells at the ends of the channel rows lie 1 to 2 um from their
# rail's nearest M5 strap, so their current runs along the M1 and M2
# rails. One M5 strap a rail is added at those row ends, and VDD takes
# M7 straps over the west strip and the western texel macros.
#                       layer width  pitch  offset net  from     to
append band_straps {
                        M5    0.120  2.700  2.646  VDD   34.00   35.00
                        M5    0.120  2.700  2.646  VDD   72.00   72.60
                        M5    0.120  2.700  2.190  VSS   71.70   72.00
                        M5    0.120  2.700  2.646  VSS  196.00  197.00
                        M7    0.288  2.700  3.052  VDD    2.16   70.00
}
