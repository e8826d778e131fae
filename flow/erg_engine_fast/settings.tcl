# erg_engine_fast layout settings, over those of erg_engine

# floorplan
# The released core, so that either grade drops into the top.
set fixed_core_width 130.788
set fixed_core_height 128.79

# placement
# The status register stands beside the drain's saturation logic, as in A0,
# so that its spare group can take B0's clip flag in metal. Left free at
# 0.870 ns, the placer drew it 60 um west, towards the ring node, and the
# status group then lay 39.5 to 49.3 um from the drain's nets.
set placement_regions {
  status_by_drain {86.0 1.08 106.0 15.66} {u_status.*}
}
