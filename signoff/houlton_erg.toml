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
