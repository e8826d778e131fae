include = "signoff/houlton_erg.limits.toml"
design = "designs/houlton_erg.json"

[vars]
build = "build/houlton_erg"
engine = "build/erg_engine"

[files]
synth = "$build/synth/houlton_erg.v"
def = "$build/5_final.def"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/houlton_erg/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/houlton_erg/scan.sdc"]

[[macro]]
name = "erg_engine"
lef = "$engine/views/erg_engine.lef"
gds = "$engine/6_final.gds"
lib = { slow = "$engine/views/erg_engine_SS.lib", typical = "$engine/views/erg_engine_TT.lib", fast = "$engine/views/erg_engine_FF.lib" }

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.282]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.282]

[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset.chain"]
reason = "asynchronous core reset, sampled by a two-flop chain at the top and used synchronously"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_engine*.core_rst_n"]
reason = "each engine samples the raw core reset in a two-flop chain of its own, which the engine's own sign-off judges"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset.chain", "u_ring_reset_core.chain"]
reason = "asynchronous ring reset, sampled by a chain in the ring domain and by one in the core domain, where the table request is ignored during the reset"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_engine*.ring_rst_n"]
reason = "each engine samples the raw ring reset in chains of its own, which the engine's own sign-off judges"

[[crossing]]
scheme = "synchroniser"
from = ["u_target_table.request", "u_target_table.ctrl_enable"]
reason = "table request and timer enable into the core domain, levels held for many core cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_target_table.acknowledge", "u_target_table.loaded", "u_symbol_timer.aligned"]
reason = "acknowledge and status levels into the ring domain, each held for many ring cycles"

[[crossing]]
scheme = "qualified"
from = ["u_target_table.committed"]
to = ["u_target_table.next_entry"]
reason = "the committed table is held unchanged from the commit until the acknowledge has fallen, and the core captures it only on the synchronized request"
