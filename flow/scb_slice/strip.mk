# strip revision
# The neighbor takes a strip along the north edge, so the slice loses rows
# until its utilization reaches 56%. Pins keep their place on the south edge.
export SLICE_UTILIZATION = 0.56

# outline rows set at the RTL freeze
export SLICE_ROWS = 631
