# Test vectors for the top-level bench, written into tests/cases/

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import erg_model as model  # noqa: E402

SYMBOLS = 20
BAND = 400
CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
TARGET_BASE = 0x20
TARGET_STRIDE = 32
CTRL = 0x00
TOP_HOP = 0x00


def polar(gain_db, degrees):
    return 10 ** (gain_db / 20) * np.exp(1j * np.deg2rad(degrees))


def kernel(main_db, main_degrees, early, late):
    return (complex(early), complex(polar(main_db, main_degrees)), complex(late))


# tables

T1 = [
    model.Target(3.25, 0.0123, kernel(-6, 30, 0.010 + 0.006j, -0.008 + 0.004j)),
    model.Target(17.5, -0.0071, kernel(-12, -75, -0.006 + 0.004j, 0.005 - 0.003j)),
    model.Target(40.75, 0.0310, kernel(-18, 140, 0.003 - 0.002j, 0.002 + 0.003j)),
    model.Target(101.125, -0.0457, kernel(-24, -160, -0.002 + 0.001j, 0.0015 + 0.001j)),
]

T1S = [
    model.Target(5.5, 0.0, kernel(-6, 10, 0.012 - 0.004j, -0.006 + 0.005j)),
    model.Target(22.25, 0.0, kernel(-10, 100, -0.005 + 0.006j, 0.004 + 0.002j)),
    model.Target(63.0, 0.0, kernel(-16, -120, 0.003 + 0.002j, -0.002 + 0.002j)),
    model.Target(130.75, 0.0, kernel(-22, 45, 0.0015 - 0.001j, 0.001 + 0.0015j)),
]

T2S = [
    model.Target(8.75, 0.0, kernel(-8, -40, -0.010 + 0.003j, 0.007 - 0.004j)),
    model.Target(30.5, 0.0, kernel(-14, 170, 0.004 - 0.005j, -0.003 + 0.002j)),
    model.Target(77.125, 0.0, kernel(-9, 60, 0.006 + 0.003j, 0.004 - 0.006j)),
    model.Target(211.375, 0.0, kernel(-26, -95, 0.001 + 0.001j, -0.001 + 0.0005j)),
]

OFF = model.Target(0.0, 0.0, (0j, 0j, 0j), enable=False)

CLIP = [
    model.Target(12.25, 0.0, kernel(-0.15, 20, 0.030 + 0.015j, -0.020 + 0.025j)),
    OFF, OFF, OFF,
]


# file writers

def field_bytes(value, count):
    return [(value >> (8 * position)) & 0xFF for position in range(count)]


def ring_lines(registers):
    lines = []
    for number, target in enumerate(registers):
        base = TARGET_BASE + TARGET_STRIDE * number
        content = {}
        for offset, byte in enumerate(field_bytes(target.delay_step, 3)):
            content[offset] = byte
        for offset, byte in enumerate(field_bytes(target.doppler_step, 3)):
            content[3 + offset] = byte
        content[6] = int(target.enable)
        for i, (tap_re, tap_im) in enumerate(target.taps):
            for offset, value in ((8, tap_re), (10, tap_im)):
                word = value & 0x3FFF
                content[4 * i + offset] = word & 0xFF
                content[4 * i + offset + 1] = word >> 8
        for offset in sorted(content):
            lines.append(f"{TOP_HOP:02X} {base + offset:02X} {content[offset]:02X}")
    lines.append(f"{TOP_HOP:02X} {CTRL:02X} 03")
    return lines


def word16(values):
    return np.asarray(values).astype(np.int64) & 0xFFFF


def cap_lines(stream, valid, trigger):
    words = (trigger.astype(np.int64) << 33) | (valid.astype(np.int64) << 32) \
        | (word16(stream.real) << 16) | word16(stream.imag)
    return [f"{word:09X}" for word in words]


def echo_lines(echo):
    words = (word16(echo.real) << 16) | word16(echo.imag)
    return [f"{word:08X}" for word in words]


def write(path, lines):
    path.write_text("\n".join(lines) + "\n")


# stream building

def capture(rng, rms_dbfs):
    data = model.ofdm_symbols(rng, SYMBOLS, rms_dbfs, BAND)
    stream = model.with_prefix(data).reshape(-1)
    valid = np.ones(stream.size, bool)
    trigger = np.zeros(stream.size, bool)
    trigger[::model.SYMBOL_LEN] = True
    return data, stream, valid, trigger


def engine_data(stream, valid):
    taken = np.where(valid, stream, 0)
    return taken.reshape(SYMBOLS, model.SYMBOL_LEN)[:, model.PREFIX_LEN:]


def run_table(data, targets):
    registers = [model.target_registers(target) for target in targets]
    echo, clip_i, clip_q = model.echo_stream(data, registers)
    reference = model.reference_stream(data, targets)
    error = model.inband_error_dbc(echo, reference, BAND + model.DEFAULT.half)
    return registers, echo, clip_i | clip_q, error


def report(case, name, echo, clipped, error):
    peak = int(max(np.abs(echo.real).max(), np.abs(echo.imag).max()))
    print(f"{case:9s} {name:8s} in-band error {error:7.2f} dBc  peak {peak:6d}  "
          f"clipped samples {int(clipped.sum())}")


def case_workload(folder):
    rng = np.random.default_rng(1001)
    data, stream, valid, trigger = capture(rng, -15.0)
    registers, echo, clipped, error = run_table(engine_data(stream, valid), T1)
    write(folder / "cap.hex", cap_lines(stream, valid, trigger))
    write(folder / "ring.txt", ring_lines(registers))
    write(folder / "echo.hex", echo_lines(echo))
    report("workload", "T1", echo, clipped, error)


def case_update(folder):
    rng = np.random.default_rng(1002)
    data, stream, valid, trigger = capture(rng, -15.0)
    write(folder / "cap.hex", cap_lines(stream, valid, trigger))
    for name, targets in (("t1", T1S), ("t2", T2S)):
        registers, echo, clipped, error = run_table(engine_data(stream, valid), targets)
        write(folder / f"ring_{name}.txt", ring_lines(registers))
        write(folder / f"echo_{name}.hex", echo_lines(echo))
        report("update", name.upper() + "s", echo, clipped, error)


def case_clip(folder):
    rng = np.random.default_rng(1003)
    data, stream, valid, trigger = capture(rng, -6.0)
    registers, echo, clipped, error = run_table(engine_data(stream, valid), CLIP)
    write(folder / "cap.hex", cap_lines(stream, valid, trigger))
    write(folder / "ring.txt", ring_lines(registers))
    write(folder / "echo.hex", echo_lines(echo))
    counts = clipped.reshape(SYMBOLS, model.SYMBOL_LEN).sum(axis=1)
    write(folder / "clip.txt", [str(int(count)) for count in counts])
    report("clip", "strong", echo, clipped, error)
    print(f"{'':9s} clipped per symbol {' '.join(str(int(count)) for count in counts)}")


def case_gap(folder):
    rng = np.random.default_rng(1004)
    data, stream, valid, trigger = capture(rng, -15.0)

    # invalid cycles, data samples only
    first_gap = 3 * model.SYMBOL_LEN + model.PREFIX_LEN
    data_cycles = np.flatnonzero(np.arange(stream.size) % model.SYMBOL_LEN >= model.PREFIX_LEN)
    others = rng.choice(data_cycles[data_cycles != first_gap], 20, replace=False)
    valid[first_gap] = False
    valid[others] = False

    registers, echo, clipped, error = run_table(engine_data(stream, valid), T1S)
    write(folder / "cap.hex", cap_lines(stream, valid, trigger))
    write(folder / "ring.txt", ring_lines(registers))
    write(folder / "echo.hex", echo_lines(echo))
    report("gap", "T1s", echo, clipped, error)
    print(f"{'':9s} invalid cycles {' '.join(str(int(cycle)) for cycle in np.flatnonzero(~valid))}")


CASES = {"workload": case_workload, "update": case_update, "clip": case_clip, "gap": case_gap}


def main():
    parser = argparse.ArgumentParser(description="Write the bench's test vectors.")
    parser.add_argument("cases", nargs="*", help="cases to write, all when none is named")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    arguments = parser.parse_args()
    unknown = [case for case in arguments.cases if case not in CASES]
    if unknown:
        parser.error(f"unknown case: {', '.join(unknown)}")
    for case in arguments.cases or list(CASES):
        folder = arguments.out / case
        folder.mkdir(parents=True, exist_ok=True)
        CASES[case](folder)


if __name__ == "__main__":
    main()
