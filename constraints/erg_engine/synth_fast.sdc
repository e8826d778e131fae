# erg_engine_fast, synthesis only: the functional constraints of the grade,
# without the raw resets' paths (ps)
source constraints/erg_engine/func_fast.sdc

# Each raw reset runs from its pin through the port buffer into the first
# stage of a two-flop synchronizer: there is no logic for synthesis to
# build. With the engine's share of the resets' bound at 50 ps, the
# estimate counted these paths as the engine's latest, and synthesis
# restructured the rest of the engine against them (33,624 cells, against
# 32,893 with a share of 70 ps). Layout and sign-off keep the share.
set_false_path -from [get_ports {core_rst_n ring_rst_n}]
