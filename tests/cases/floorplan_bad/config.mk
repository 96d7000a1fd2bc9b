export DESIGN_NAME = dupion_bre
export PLATFORM = asap7
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MAX_ROUTING_LAYER = M9
