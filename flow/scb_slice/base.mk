# base revision: the full outline
export SLICE_UTILIZATION = 0.52
