# base revision: the full outline
export SLICE_UTILIZATION = 0.52

# outline rows set at the RTL freeze
export SLICE_ROWS = 680
