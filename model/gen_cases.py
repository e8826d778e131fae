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

# Two targets at no delay add to a gain of 1.5, so a large sample at the end
# of a symbol's data saturates the drain at samples 127 and 1151 alone.
TWIN = [
    model.Target(0.0, 0.0, (0j, 0.75 + 0j, 0j)),
    model.Target(0.0, 0.0, (0j, 0.75 + 0j, 0j)),
    OFF, OFF,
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


# revision B0: re-alignment and the clip flag

B0_CHECK_SYMBOLS = 2
MOVE = 500


def transmit(rng, length, starts, rms_dbfs):
    """Pin stream of symbols sent from each start, each cut short by the next."""
    samples = np.zeros(length, complex)
    bounds = list(starts) + [length]
    data = model.ofdm_symbols(rng, len(starts), rms_dbfs, BAND)
    for number, start in enumerate(starts):
        end = min(bounds[number + 1], start + model.SYMBOL_LEN, length)
        samples[start:end] = model.with_prefix(data[number])[:end - start]
    return samples


def pin_timeline(pattern, valid, triggers, segments, lone, length):
    """Pin samples, valid bits and triggers of a run that plays pattern segments."""
    samples = np.zeros(length, complex)
    taken = np.zeros(length, bool)
    trigger_cycles = list(lone)
    for start, first, symbols in segments:
        lines = slice(first * model.SYMBOL_LEN, (first + symbols) * model.SYMBOL_LEN)
        span = slice(start, start + symbols * model.SYMBOL_LEN)
        samples[span] = pattern[lines]
        taken[span] = valid[lines]
        marks = np.flatnonzero(triggers[lines]) + start
        trigger_cycles += [start] + [int(cycle) for cycle in marks]
    return samples, taken, sorted(set(trigger_cycles))


def echo_pin_lines(checked, out_valid, out_i, out_q):
    words = ((~checked).astype(np.int64) << 33) | (out_valid.astype(np.int64) << 32) \
        | (word16(out_i) << 16) | word16(out_q)
    return [f"{word:09X}" for word in words]


def timeline_lines(entries):
    return [" ".join([name] + [str(int(value)) for value in values] + ["0"] * (3 - len(values)))
            for name, *values in entries]


def write_timer_case(folder, name, pattern, valid, triggers, entries, length, table):
    """Write a B0 timer case and return its deals and echo gaps from the model."""
    segments = [tuple(values) for kind, *values in entries if kind == "stream"]
    lone = [values[0] for kind, *values in entries if kind == "trigger"]
    core_resets = [(values[0], values[0] + 8) for kind, *values in entries if kind == "core_reset"]
    enable = []
    for kind, *values in entries:
        if kind == "ring_reset":
            # The core sees enable fall within 4 ring cycles and rise once
            # CTRL is written again. No deal or boundary falls near either.
            enable += [(values[0] + 100, 0), (values[0] + 600, 1)]
    samples, taken, trigger_cycles = pin_timeline(pattern, valid, triggers, segments, lone, length)
    deals = model.symbol_timer(length, trigger_cycles, "B0", enable, core_resets)
    registers = [model.target_registers(target) for target in table]
    checked, out_valid, out_i, out_q, clip_i, clip_q = model.echo_pins(
        samples, taken, deals, registers, length, core_resets)
    gaps = model.echo_gaps(np.where(checked, out_valid, True))
    write(folder / "cap.hex", cap_lines(pattern, valid, triggers))
    write(folder / "ring.txt", ring_lines(registers))
    write(folder / "echo_pins.hex", echo_pin_lines(checked, out_valid, out_i, out_q))
    write(folder / "timeline.txt", timeline_lines(entries + [("gap", at, size) for at, size in gaps]
                                                  + [("end", length)]))
    print(f"{name:9s} {len(deals)} deals, {int(out_valid.sum())} echo samples, "
          f"gaps {' '.join(f'{size}@{at}' for at, size in gaps)}, clipped {int((clip_i | clip_q).sum())}")
    return deals, gaps


def case_b0_move(folder):
    rng = np.random.default_rng(1005)
    lines = SYMBOLS * model.SYMBOL_LEN
    slot = model.SLOT_LEN

    # steady traffic on t0, then the trigger 500 cycles later in the last
    # symbol before the first slot boundary
    moved = 7 * model.SYMBOL_LEN + MOVE
    first_resume = slot + MOVE

    # two moves inside the next slot, 300 and then 900 off that alignment
    second = first_resume + 6 * model.SYMBOL_LEN + 300
    third = first_resume + 6 * model.SYMBOL_LEN + 900
    starts = list(range(0, moved, model.SYMBOL_LEN)) + list(range(moved, second, model.SYMBOL_LEN)) \
        + [second] + list(range(third, lines, model.SYMBOL_LEN))
    pattern = transmit(rng, lines, starts, -15.0)
    valid = np.ones(lines, bool)
    triggers = np.zeros(lines, bool)
    triggers[starts] = True

    # After the pattern the pins are idle. A pending trigger and then one on
    # the boundary cycle, one a cycle before a boundary and one a cycle after.
    second_resume = third + 2 * model.SYMBOL_LEN
    boundary = second_resume + slot
    before = boundary + slot - 1
    after = before + model.SYMBOL_LEN + slot + 1
    length = after + slot + model.ECHO_LATENCY + B0_CHECK_SYMBOLS * model.SYMBOL_LEN
    entries = [("stream", 0, 0, SYMBOLS), ("trigger", boundary - 2048), ("trigger", boundary),
               ("trigger", before), ("trigger", after),
               ("moved", moved, slot), ("moved", third, first_resume + slot),
               ("moved", before, boundary + slot), ("moved", after, before + model.SYMBOL_LEN + 2 * slot)]
    write_timer_case(folder, "b0_move", pattern, valid, triggers, entries, length, T1S)


def case_b0_resets(folder):
    rng = np.random.default_rng(1006)
    lines = SYMBOLS * model.SYMBOL_LEN
    starts = list(range(0, lines, model.SYMBOL_LEN))
    pattern = transmit(rng, lines, starts, -15.0)
    valid = np.ones(lines, bool)
    triggers = np.zeros(lines, bool)
    triggers[starts] = True

    # Core reset: a pending trigger before it, triggers in it and at edge 1.
    core_reset = 9 * model.SYMBOL_LEN + 700
    for line in (core_reset - 400, core_reset + 2, core_reset + 5, core_reset + 8):
        triggers[line] = True
    restart = core_reset + 1500

    # Ring reset in the fourth symbol of the next alignment: a pending trigger
    # before it and two while ring_rst_n is low. Nothing is sent until engine
    # 0's slot has ended, then a third alignment starts.
    ring_reset = restart + 3 * model.SYMBOL_LEN + 400
    second_first = 10
    for offset in (-200, 10, 60):
        triggers[second_first * model.SYMBOL_LEN + ring_reset - restart + offset] = True
    third = restart + model.SLOT_LEN + 300
    length = third + model.ECHO_LATENCY + 3 * model.SYMBOL_LEN + B0_CHECK_SYMBOLS * model.SYMBOL_LEN
    entries = [("stream", 0, 0, 10), ("core_reset", core_reset), ("stream", restart, second_first, 4),
               ("ring_reset", ring_reset), ("stream", third, 14, 3)]
    write_timer_case(folder, "b0_resets", pattern, valid, triggers, entries, length, T1S)


def clip_symbol(background, amplitude, part):
    """A symbol whose last data sample is set to a large value in I or Q."""
    symbol = background.copy()
    if part == "i":
        symbol[-1] = complex(amplitude, symbol[-1].imag)
    else:
        symbol[-1] = complex(symbol[-1].real, amplitude)
    return symbol


def case_b0_clip(folder):
    rng = np.random.default_rng(1007)
    background = model.ofdm_symbols(rng, SYMBOLS, -30.0, BAND)

    # symbols 0 to 7 and 16 to 19 saturate at the last sample (and so at
    # sample 127), 8 to 15 come close or sit at the negative rail
    plan = [(25000 + 1000 * n, "iq"[n % 2]) for n in range(8)] \
        + [(21000, "i"), (21000, "q"), (-30000, "i"), (-30000, "q"), (21500, "i"), (21500, "q"),
           (-32768, "i"), (-32768, "q")] \
        + [(30000, "iq"[n % 2]) for n in range(4)]
    data = np.stack([clip_symbol(background[n], amplitude, part) for n, (amplitude, part) in enumerate(plan)])
    stream = model.with_prefix(data).reshape(-1)
    valid = np.ones(stream.size, bool)
    trigger = np.zeros(stream.size, bool)
    trigger[::model.SYMBOL_LEN] = True
    registers, echo, clipped, error = run_table(data, TWIN)
    _, clip_i, clip_q = model.echo_stream(data, registers)
    write(folder / "cap.hex", cap_lines(stream, valid, trigger))
    write(folder / "ring.txt", ring_lines(registers))
    write(folder / "echo.hex", echo_lines(echo))

    # per symbol: bit 0 the last sample saturates in I, bit 1 in Q, bit 2 a
    # data sample before it saturates, bit 3 a prefix sample does
    flags = []
    for n in range(SYMBOLS):
        span = slice(n * model.SYMBOL_LEN, (n + 1) * model.SYMBOL_LEN)
        i_part, q_part = clip_i[span], clip_q[span]
        either = i_part | q_part
        flags.append(int(i_part[-1]) | int(q_part[-1]) << 1 | int(either[model.PREFIX_LEN:-1].any()) << 2
                     | int(either[:model.PREFIX_LEN].any()) << 3)
    write(folder / "clip_flags.hex", [f"{flag:X}" for flag in flags])
    report("b0_clip", "twin", echo, clipped, error)
    print(f"{'':9s} flags per symbol {' '.join(f'{flag:X}' for flag in flags)}")


# the leakage kernel at its clamps

KERNEL_CHECK_SYMBOLS = 8
KERNEL_BAND = 20

# One target at no delay whose taps have magnitudes of 1.03, 1.40 and 1.03,
# on symbols of 40 subcarriers: the kernel's sum passes the 17-bit range at
# both ends in I and in Q, while the echo stays inside 16 bits.
KERNEL_CLIP = [
    model.Target(0.0, 0.0, (0.9 + 0.5j, 0.99 - 0.99j, 0.5 - 0.9j)),
    OFF, OFF, OFF,
]


def kernel_clamps(data, registers):
    """Per symbol, the kernel sums of target 0 above the 17-bit range in I
    and in Q and below it in I and in Q, as four counts."""
    wl = model.DEFAULT
    re_part = 2 * np.real(data).astype(np.int64)
    im_part = 2 * np.imag(data).astype(np.int64)
    re_part, im_part = model.transform(re_part, im_part, wl.forward_shift, wl.twiddle, inverse=False)
    spectrum_re = re_part[..., model.REVERSE]
    spectrum_im = im_part[..., model.REVERSE]
    top = (1 << (model.DATA_W - 1)) - 1
    counts = []
    for number in range(len(data)):
        parameters = model.symbol_parameters(registers, number, wl)[0]
        sum_re, sum_im = model.target_pass(spectrum_re[number], spectrum_im[number], parameters, wl, clamp=False)
        counts.append((int((sum_re > top).sum()), int((sum_im > top).sum()),
                       int((sum_re < -top - 1).sum()), int((sum_im < -top - 1).sum())))
    return counts


def case_kernel_clip(folder):
    rng = np.random.default_rng(1008)
    data = model.ofdm_symbols(rng, SYMBOLS, -19.0, KERNEL_BAND)
    stream = model.with_prefix(data).reshape(-1)
    valid = np.ones(stream.size, bool)
    trigger = np.zeros(stream.size, bool)
    trigger[::model.SYMBOL_LEN] = True
    registers, echo, clipped, error = run_table(data, KERNEL_CLIP)
    counts = kernel_clamps(data, registers)
    for n, count in enumerate(counts[:KERNEL_CHECK_SYMBOLS]):
        if min(count) == 0:
            raise SystemExit(f"kernel_clip: symbol {n} misses a clamp: {count}")
    if clipped.any():
        raise SystemExit(f"kernel_clip: the drain saturates in {int(clipped.sum())} samples")
    write(folder / "cap.hex", cap_lines(stream, valid, trigger))
    write(folder / "ring.txt", ring_lines(registers))
    write(folder / "echo.hex", echo_lines(echo))

    # per symbol: bit 3 a sum above the range in I, bit 2 in Q, bit 1 one
    # below it in I, bit 0 in Q
    flags = [sum(int(value > 0) << (3 - k) for k, value in enumerate(count)) for count in counts]
    write(folder / "kernel_flags.hex", [f"{flag:X}" for flag in flags])
    report("kernel_clip", "clamps", echo, clipped, error)
    for n, count in enumerate(counts):
        print(f"{'':9s} symbol {n:2d} kernel sums above in I, Q {count[0]:2d} {count[1]:2d}, "
              f"below in I, Q {count[2]:2d} {count[3]:2d}")


CASES = {"workload": case_workload, "update": case_update, "clip": case_clip, "gap": case_gap,
         "b0_move": case_b0_move, "b0_resets": case_b0_resets, "b0_clip": case_b0_clip,
         "kernel_clip": case_kernel_clip}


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
