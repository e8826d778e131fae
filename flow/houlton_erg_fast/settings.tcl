# houlton_erg_fast layout settings, over those of houlton_erg

# routing
# Global routing's estimates put the clock at the echo merge 113 ps later at
# the fast corner than extraction does, so hold repair there padded engine
# outputs that met hold once routed; the repair on extracted wires takes
# such padding back where setup needs it.
set routed_repair 1
