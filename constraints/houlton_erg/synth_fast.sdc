# houlton_erg_fast, synthesis only: the functional constraints of the grade
# and a tighter bound on the Doppler phase accumulators (ps)
source constraints/houlton_erg/func_fast.sdc

# Synthesis estimated the accumulators' paths (doppler_step and phase into
# phase) at about 500 ps, so it saw over 300 ps to spare and built each
# 24-bit sum with a small carry network, mostly a ripple of full adders.
# Routed, the same path took 801 ps from its launch clock: the full adders'
# carry outputs are slower than estimated, the gated launch branch came
# 66 ps after the gated capture branch at the slow corner, and hold repair
# left two buffers on the D pin. So synthesis gets the period scaled by its
# estimate over the routed figure, 870 x 500 / 801 = 543 ps, on these paths.
set_max_delay 543 -to [get_cells {u_doppler.phase*}]
