# erg_engine_fast layout settings, over those of erg_engine

# floorplan
# The released core, so that either grade drops into the top.
set fixed_core_width 130.788
set fixed_core_height 128.79
