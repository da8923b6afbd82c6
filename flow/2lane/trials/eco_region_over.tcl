# ----------------------------------------------------------------------
# eco_region_over.tcl  trial: channel budget far under the layout's
# ----------------------------------------------------------------------

# The channels hold about 66 % of their rows, mostly bank registers that
# the recovery leaves alone, so the ECO must end with the channels over
# this budget and complete, and the utilisation check read with this
# file must fail.
set planned_density(channels) 50
