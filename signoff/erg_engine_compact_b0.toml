include = "signoff/erg_engine_compact.limits.toml"
design = "designs/erg_engine_compact_b0.json"

[vars]
build = "build/erg_engine_compact_b0"
start = "build/erg_engine_compact"

[files]
synth = "$build/synth/erg_engine.v"
def = "$build/7_eco_b0.def"
gds = "$build/7_eco_b0.gds"

# metal-only respin of the routed compact A0 engine
[frozen]
start = "$start/5_final.def"
keep = ["placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "B0 changes spare cells and their wiring on M1 and above only"

[[mode]]
name = "func"
sdc = ["constraints/erg_engine/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/erg_engine/scan.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan"

# engine port budgets: 40% of the period each side of the engine edge, 30% for the test ports
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.377]

[[timing.port]]
name = "prm_*"
modes = ["func"]
input_ns = [0.0, 0.377]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.377]

[[timing.port]]
name = "ring_rx_*"
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "ring_tx_*"
modes = ["func"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.282]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.282]

[[timing.port]]
name = "scan_in*"
modes = ["scan"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["scan"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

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
reason = "asynchronous core reset, sampled by a two-flop chain and used synchronously"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset.chain", "u_ring_reset_core.chain"]
reason = "asynchronous ring reset, sampled by a chain in the ring domain and by a copy in the core domain that clears the sticky bits"

[[crossing]]
scheme = "synchroniser"
from = ["u_seq.busy", "u_status.done", "u_status.overrun"]
reason = "status bits read by the ring through two-flop synchronizers, one per bit; each is a level that holds for many ring cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_status.clear_toggle"]
reason = "a STATUS write toggles this flop; the core domain synchronizes it and turns each change into a one-cycle clear pulse"

# multiplier pipelines
[[retimed]]
registers = ["u_bfly4.g_product*.u_cmul.*", "u_target_pass.u_ramp.*"]
reason = "synthesis recodes the partial-product registers of every pipelined complex multiplier, so their names and encodings differ from the RTL; the placed netlist is proved equal to the RTL by the flow's equivalence check (make equiv)"

[[crossing]]
scheme = "synchroniser"
from = ["spare_status_cell01"]
reason = "the clip flag of STATUS bit 3, held in a spare flop since B0, read by the ring through the same two-flop synchronizer"

# engine on its own ports: restarts, extra words and resets that the top never makes
[[extra_bench]]
top = "erg_engine_tb"
files = ["tb/erg_engine_tb.sv"]
inc = ["tb"]
plusargs = [
  "+test=slots",
  "+test=restart_load",
  "+test=restart_forward",
  "+test=restart_pass0",
  "+test=restart_pass1",
  "+test=restart_pass2",
  "+test=restart_pass3",
  "+test=restart_inverse",
  "+test=words",
  "+test=ring_reset",
  "+test=core_reset",
  "+test=both_resets",
]
