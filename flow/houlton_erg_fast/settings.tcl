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

# reset trunks (flow/reset_trunks.tcl)
# Each raw reset runs from its port at the die's south-west corner to all
# eight engines' reset pins, 651 um to engine 4's. Placement estimates time
# that wire on the average layer, so the repairs buffered it every 45 to
# 65 um, where the router takes M6 and M7; each stage then cost a buffer's
# own delay, and sign-off read 270 ps to engine 4's pin. One trunk runs up the
# west edge and along the middle channel to the upper row's pins, the other
# along the band to the lower row's and the top's synchronizers. Sign-off
# read the wire to engine 4 at 235, 241 and 208 ps with segments of 106, 127
# and 159 um (runs R1 to R3 in the release record), so the segments are as
# long as the last.
set reset_trunks {
  core_rst_n {{{7 16} {7 159} {501 159}} {{7 16} {501 16}}}
  ring_rst_n {{{7 16} {7 159} {501 159}} {{7 16} {501 16}}}
}
set reset_trunk_cell BUFx12f_ASAP7_75t_SL
set reset_trunk_step 200
set reset_trunk_layers M6-M7
set reset_trunk_reach 20
