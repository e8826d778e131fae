#!/usr/bin/env python3
"""Write the clock-gate faults that survive the sign-off's own bench.

Each fault is the mutation check's change, applied to a copy of rtl/ in
OUT/NUMBER/rtl, with a file list for the top's bench beside it. Faults that
the mutation check placed in one engine of the top are put into that engine
alone, through a parameter that only these copies have.
"""
import pathlib
import shutil
import sys

# place and change, as the mutation check reports them
FAULTS = {
    1: "rtl/erg_target_pass.sv:222 '~pass_first' stuck at 1 (accumulator gate enable)",
    2: "rtl/erg_target_pass.sv:222 busy stuck at 1 in 'busy & ~pass_first', u_engine2",
    3: "rtl/erg_target_pass.sv:113 u_target_pass.busy stuck at 1",
    4: "rtl/erg_twiddle.sv:36 core reset condition of phasor_lookup_valid inverted, u_engine2",
    5: "rtl/erg_engine_seq.sv:119 inverse_begin stuck at 1 in the transform gate enable, u_engine4",
    6: "rtl/erg_engine_seq.sv:105 bit 2 of the stage end constant inverted (283 for 287)",
    7: "rtl/erg_xbar.sv drain_bank compare stuck at 1 in hit_drain of bank 0",
    8: "rtl/erg_sram_256x34.sv:27 access_q stuck at 1 in read_q, u_bank_b3",
    9: "rtl/erg_xbar.sv 'hit_load || xfm_rd_a || xfm_wr_a' stuck at 1 in bank_access, u_engine5",
}


def edit(path, old, new):
    text = path.read_text()
    if text.count(old) != 1:
        sys.exit(f"FAIL: {path}: the text to change is found {text.count(old)} times: {old!r}")
    path.write_text(text.replace(old, new))


def add_fault_parameter(rtl, module):
    header = f"module {module}\n  import erg_pkg::*;\n("
    if header not in (rtl / f"{module}.sv").read_text():
        header = f"module {module} ("
        edit(rtl / f"{module}.sv", header, f"module {module} #(parameter bit FAULT = 1'b0) (")
    else:
        edit(rtl / f"{module}.sv", header, f"module {module}\n  import erg_pkg::*;\n#(parameter bit FAULT = 1'b0)\n(")


def one_engine(rtl, engine, module, instance):
    add_fault_parameter(rtl, "erg_engine")
    add_fault_parameter(rtl, module)
    edit(rtl / "erg_engine.sv", f"  {module} {instance} (", f"  {module} #(.FAULT(FAULT)) {instance} (")
    edit(rtl / "houlton_erg.sv", f"  erg_engine u_engine{engine} (", f"  erg_engine #(.FAULT(1'b1)) u_engine{engine} (")


def apply(number, rtl):
    if number == 1:
        edit(rtl / "erg_target_pass.sv", ".enable(busy & ~pass_first),", ".enable(busy & 1'b1),")
    elif number == 2:
        one_engine(rtl, 2, "erg_target_pass", "u_target_pass")
        edit(rtl / "erg_target_pass.sv", ".enable(busy & ~pass_first),", ".enable((FAULT ? 1'b1 : busy) & ~pass_first),")
    elif number == 3:
        edit(rtl / "erg_target_pass.sv",
             "      busy <= pass_start | (busy & ~write_done);\n",
             "      busy <= 1'b1;\n")
        edit(rtl / "erg_target_pass.sv", "      busy <= 1'b0;\n", "      busy <= 1'b1;\n")
    elif number == 4:
        one_engine(rtl, 2, "erg_twiddle", "u_twiddle")
        edit(rtl / "erg_twiddle.sv", "      phasor_lookup_valid <= '0;\n", "")
        edit(rtl / "erg_twiddle.sv", "      phasor_lookup_valid <= {phasor_lookup_valid[0], ph_req_valid};\n", "")
        edit(rtl / "erg_twiddle.sv", "  logic twiddle_busy;\n",
             "  always_ff @(posedge core_clk) begin\n    if (FAULT ? !rst : rst) begin\n"
             "      phasor_lookup_valid <= '0;\n    end else begin\n"
             "      phasor_lookup_valid <= {phasor_lookup_valid[0], ph_req_valid};\n    end\n  end\n\n"
             "  logic twiddle_busy;\n")
    elif number == 5:
        one_engine(rtl, 4, "erg_engine_seq", "u_seq")
        edit(rtl / "erg_engine_seq.sv", ".enable(xfm_run || forward_begin || inverse_begin),",
             ".enable(xfm_run || forward_begin || (FAULT ? 1'b1 : inverse_begin)),")
    elif number == 6:
        edit(rtl / "erg_engine_seq.sv", "assign stage_end = xfm_cycle == 9'(STAGE_PERIOD - 1);",
             "assign stage_end = xfm_cycle == (9'(STAGE_PERIOD - 1) ^ 9'b000000100);")
    elif number == 7:
        edit(rtl / "erg_xbar.sv", "assign hit_drain = drain_rd_valid && drain_bank == 2'(k);",
             "assign hit_drain = drain_rd_valid && (k == 0 ? 1'b1 : drain_bank == 2'(k));")
    elif number == 8:
        edit(rtl / "erg_sram_256x34.sv", "module erg_sram_256x34 (", "module erg_sram_256x34 #(parameter bit FAULT = 1'b0) (")
        edit(rtl / "erg_sram_256x34.sv", "read_q <= access_q && !write_q;", "read_q <= (FAULT ? 1'b1 : access_q) && !write_q;")
        edit(rtl / "erg_engine.sv", "  erg_sram_256x34 u_bank_b3 (", "  erg_sram_256x34 #(.FAULT(1'b1)) u_bank_b3 (")
    elif number == 9:
        one_engine(rtl, 5, "erg_xbar", "u_xbar")
        edit(rtl / "erg_xbar.sv",
             "assign bank_access[k] = hit_load || xfm_rd_a || xfm_wr_a || hit_acc_rd || hit_acc_wr;",
             "assign bank_access[k] = (FAULT ? 1'b1 : hit_load || xfm_rd_a || xfm_wr_a) || hit_acc_rd || hit_acc_wr;")


def main():
    out = pathlib.Path(sys.argv[1])
    for number, what in FAULTS.items():
        folder = out / str(number)
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree("rtl", folder / "rtl")
        apply(number, folder / "rtl")
        files = pathlib.Path("tb/houlton_erg.f").read_text().replace("rtl/", f"{folder}/rtl/")
        (folder / "files.f").write_text(files)
        (folder / "fault.txt").write_text(what + "\n")
        print(f"fault {number}: {what}")


if __name__ == "__main__":
    main()
