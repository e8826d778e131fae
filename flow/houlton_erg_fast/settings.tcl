# houlton_erg_fast layout settings, over those of houlton_erg

# routing
# Global routing's estimates put the clock at the echo merge 113 ps later at
# the fast corner than extraction does, so hold repair there padded engine
# outputs that met hold once routed; the repair on extracted wires takes
# such padding back where setup needs it.
set routed_repair 1

# reset wires
# Sign-off read the core reset wire to engine 4 21.5 ps slower than the flow
# did (run C5 against sign-off run S3): its reference register for the mean
# clock arrival, picked over three corners on its own extraction, lay 13.6 ps
# later, and it counts the port's driving cell (5.0 ps). The flow therefore
# closes the reset wires 35 ps inside the top's share
# (constraints/houlton_erg/func_fast.sdc).
set ::reset_wire_flow_margin 35
