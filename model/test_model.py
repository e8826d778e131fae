# Self-checks of the bit-true model and the slot walk

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import erg_model as model  # noqa: E402
import slot_walk  # noqa: E402

# Round half up biases each stage by a quarter LSB, and a transform gathers that bias
# into bin 0 (forward) or the first samples (inverse), up to 0.25 x 31 LSB.
BIAS_LIMIT = 8
FINE = model.DEFAULT.with_(twiddle=24, phasor=24, tap=24, phasor_address=20)
OFF = model.Target(0.0, 0.0, (0j, 0j, 0j), enable=False)
failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
    if not passed:
        failures.append(name)


def unit_table(delay, wl):
    return [model.target_registers(model.Target(delay, 0.0, (0j, 1.0, 0j)), wl)] + \
        [model.target_registers(OFF, wl)] * 3


def stimulus(seed=7, count=8, level=-15.0):
    return model.ofdm_symbols(np.random.default_rng(seed), count, level)


def check_forward():
    data = stimulus()
    re_part, im_part = model.transform(2 * data.real.astype(np.int64), 2 * data.imag.astype(np.int64),
                                       FINE.forward_shift, FINE.twiddle, inverse=False)
    spectrum = (re_part + 1j * im_part)[:, model.REVERSE]
    deviation = spectrum - 2 * np.fft.fft(data, axis=-1) / 32
    worst = np.abs(deviation).max()
    rms = np.sqrt(np.mean(np.abs(deviation) ** 2))
    check("forward transform by bin", worst <= BIAS_LIMIT and rms <= 1.5,
          f"deviation from the ideal spectrum {worst:.2f} LSB largest, {rms:.2f} LSB rms")


def check_round_trip():
    data = stimulus()
    for name, wl, limit in (("fine word lengths", FINE, BIAS_LIMIT), ("package word lengths", model.DEFAULT, None)):
        echo, _, _ = model.echo_stream(data, unit_table(0.0, wl), wl)
        error = echo.reshape(-1, model.SYMBOL_LEN)[:, model.PREFIX_LEN:] - data
        worst = max(np.abs(error.real).max(), np.abs(error.imag).max())
        prefix = echo.reshape(-1, model.SYMBOL_LEN)
        prefix_ok = np.array_equal(prefix[:, :model.PREFIX_LEN], prefix[:, -model.PREFIX_LEN:])
        if limit is None:
            # Each 14-bit twiddle, phasor and tap carries a gain of 8191/8192 or less, so
            # allow that loss over the 12 multiplications on top of the rounding.
            peak = np.abs(data).max()
            limit = int(np.ceil(12 * peak / 8192)) + BIAS_LIMIT
        rms = np.sqrt(np.mean(np.abs(error) ** 2))
        check(f"unit tap round trip, {name}", worst <= limit and prefix_ok,
              f"sample error {worst:.0f} LSB largest (limit {limit}), {rms:.2f} LSB rms, "
              f"prefix repeats the tail: {prefix_ok}")


def check_bank_map():
    spread = []
    for stage in range(model.STAGES):
        indices, _ = model.STAGE_MAPS[stage]
        banks = model.bank_of(indices.reshape(-1)).reshape(indices.shape)
        spread.append(min(len(set(banks[:, b])) for b in range(256)))
        covered = np.sort(indices.reshape(-1))
        spread[-1] = spread[-1] if np.array_equal(covered, np.arange(model.FFT_LEN)) else 0
    check("butterfly inputs in four banks", min(spread) == 4,
          f"fewest distinct banks per butterfly by stage {spread}")


def check_tables():
    scale = 8191
    angles = [2 * np.pi * np.arange(1024) / 1024, 2 * np.pi * np.arange(4096) / 4096]
    closest = min(np.abs(np.abs(scale * f(a)) % 1 - 0.5).min() for a in angles for f in (np.cos, np.sin))
    check("no table entry near a rounding tie", closest > 1e-6,
          f"closest fraction to one half is {closest:.2e} away")


def delayed_independent(data, delay):
    """Delay by the signed-subcarrier definition, with explicit sums rather than the FFT."""
    n = np.arange(model.FFT_LEN)
    s = np.arange(-model.FFT_LEN // 2, model.FFT_LEN // 2)
    analysis = np.exp(-2j * np.pi * np.outer(s, n) / model.FFT_LEN)
    synthesis = np.exp(2j * np.pi * np.outer(n, s) / model.FFT_LEN) * \
        np.exp(-2j * np.pi * s * delay / model.FFT_LEN)[None, :]
    spectrum = data @ analysis.T
    return spectrum @ synthesis.T / model.FFT_LEN


def check_fractional_delay():
    data = stimulus(seed=11)
    delay = 10.5
    target = model.Target(delay, 0.0, (0j, 1.0, 0j))
    independent = model.with_prefix(delayed_independent(data, delay)).reshape(-1)
    reference = model.reference_stream(data, [target])
    band = 400 + model.DEFAULT.half
    floor = model.inband_error_dbc(reference, independent, band)

    results = {}
    for walk in ("signed", "natural"):
        echoes = []
        for number, samples in enumerate(data):
            parameters = model.symbol_parameters(unit_table(delay, model.DEFAULT), number, model.DEFAULT, walk)
            echoes.append(model.echo_symbol(samples, parameters, model.DEFAULT, walk)[0])
        results[walk] = model.inband_error_dbc(np.concatenate(echoes), independent, band)
    print(f"      delay {delay} samples: reference {floor:.1f} dBc, signed walk {results['signed']:.1f} dBc, "
          f"natural walk {results['natural']:.1f} dBc")
    check("fractional delay, double reference", floor < -200, f"{floor:.1f} dBc against the independent delay")
    check("fractional delay, signed walk", results["signed"] < -55, f"{results['signed']:.1f} dBc")
    check("fractional delay, natural walk disagrees", results["natural"] > -20, f"{results['natural']:.1f} dBc")


def check_slot_walk():
    passing = slot_walk.main([])
    failing = slot_walk.main(["--lag", "3"])
    check("slot walk at the package lag", passing == 0, f"exit {passing}")
    check("slot walk at lag 3 fails", failing != 0, f"exit {failing}")


# symbol timer and clip flag of revision B0

def steady_then(moved, symbols=8):
    return [model.SYMBOL_LEN * k for k in range(symbols)] + list(range(moved, 60000, model.SYMBOL_LEN))


def pin_gaps(deals, cycles):
    valid = np.zeros(cycles, bool)
    for deal in deals:
        valid[deal.first_echo:deal.first_echo + model.SYMBOL_LEN] = True
    return model.echo_gaps(valid)


def check_timer_move():
    slot, symbol = model.SLOT_LEN, model.SYMBOL_LEN
    moved = 7 * symbol + 500
    cycles = 60000
    b0 = model.symbol_timer(cycles, steady_then(moved))
    a0 = model.symbol_timer(cycles, steady_then(moved), "A0")
    old = [deal for deal in b0 if deal.start < slot]
    new = [deal for deal in b0 if deal.start >= slot]
    check("B0 move: old symbols on the old alignment",
          [deal.start for deal in old] == [symbol * k for k in range(8)]
          and all(deal.first_echo - deal.start <= model.LATENCY_BOUND for deal in old),
          f"{len(old)} symbols dealt before the boundary at {slot}")
    check("B0 move: new alignment from the boundary",
          new[0].start == slot + 500 and new[0].engine == 0
          and all((deal.start - moved) % symbol == 0 for deal in new),
          f"first new symbol at {new[0].start} to engine {new[0].engine}")
    gaps = pin_gaps(b0, cycles - model.ECHO_LATENCY - symbol)
    check("B0 move: one gap of the move's delay", gaps == [(slot + model.ECHO_LATENCY, 500)], f"gaps {gaps}")
    check("A0 ignores a trigger while aligned", all(deal.start % symbol == 0 for deal in a0),
          f"{len(a0)} symbols, all on the first alignment")


def check_timer_triggers():
    slot, symbol = model.SLOT_LEN, model.SYMBOL_LEN
    steady = [symbol * k for k in range(40)]

    # two moves inside one slot: the later one wins
    deals = model.symbol_timer(30000, steady[:8] + [7 * symbol + 300, 7 * symbol + 900])
    first = [deal for deal in deals if deal.start >= slot][0]
    check("B0 two moves in one slot", first.start == slot + 900 and first.engine == 0,
          f"first symbol after the boundary at {first.start}")

    # a pending trigger, then one on the boundary cycle
    deals = model.symbol_timer(30000, steady[:8] + [7 * symbol + 300, slot])
    check("B0 trigger on the boundary replaces a pending one",
          all(deal.start % symbol == 0 for deal in deals), f"{len(deals)} symbols on the first alignment")

    # one cycle before a boundary, and one cycle after
    deals = model.symbol_timer(40000, [0, slot - 1])
    resumed = [deal.start for deal in deals if deal.start >= slot][0]
    check("B0 trigger a cycle before the boundary", resumed == slot + symbol - 1, f"resumes at {resumed}")
    deals = model.symbol_timer(40000, [0, slot + 1])
    resumed = [deal.start for deal in deals if deal.start > slot][8 - 1]
    check("B0 trigger a cycle after the boundary", resumed == 2 * slot + 1, f"resumes at {resumed}")

    # triggers on the current alignment change nothing
    deals = model.symbol_timer(30000, steady)
    check("B0 triggers on the alignment", [deal.start for deal in deals] == steady[:len(deals)],
          f"{len(deals)} symbols")


def check_timer_resets():
    slot, symbol = model.SLOT_LEN, model.SYMBOL_LEN

    # a core reset drops a pending trigger and ignores triggers up to edge 1
    reset = 3 * symbol + 700
    triggers = [0, symbol, 2 * symbol, 3 * symbol, reset - 400, reset + 2, reset + 8, reset + 1500]
    deals = model.symbol_timer(30000, triggers, core_resets=[(reset, reset + 8)])
    after = [deal for deal in deals if deal.start > reset]
    check("B0 core reset drops a pending trigger", after[0].start == reset + 1500 and after[0].engine == 0,
          f"first symbol after the reset at {after[0].start}")
    deals = model.symbol_timer(30000, [reset + 9], core_resets=[(reset, reset + 8)])
    check("trigger at edge 2 after a core reset aligns", deals[0].start == reset + 9, f"at {deals[0].start}")

    # enable falling drops a pending trigger; enable back inside the slot and
    # no trigger stops the timer at the boundary
    off = 3 * symbol + 400
    triggers = [0, symbol, 2 * symbol, 3 * symbol, off - 200, off + 10]
    deals = model.symbol_timer(40000, triggers, enable=[(off + 100, 0), (off + 600, 1)])
    check("B0 enable falling drops a pending trigger", [deal.start for deal in deals] == triggers[:4],
          f"{len(deals)} symbols")
    late = off + 1000
    deals = model.symbol_timer(40000, triggers + [late], enable=[(off + 100, 0), (off + 600, 1)])
    expected = late + -(-(slot - late) // symbol) * symbol
    check("B0 trigger after enable waits for the slot end", deals[4].start == expected and deals[4].engine == 0,
          f"next symbol at {deals[4].start}, slot end {slot}")


def check_clip_flag():
    deal = model.Deal(0, 0)
    flags = np.zeros(model.SYMBOL_LEN, bool)
    flags[[127, 1151]] = True
    events = model.clip_events(deal, flags, np.zeros_like(flags))
    last = events[-1]
    outcomes = [bool(model.clip_flag(last + 10, events, [last + delta])[-1]) for delta in (-1, 0, 1, 2)]
    check("clip flag: set wins over a clear in its cycle", outcomes == [True, True, False, False],
          f"flag after a clear at the last event -1, 0, +1, +2: {outcomes}")
    flag = model.clip_flag(last + 10, events, resets=[last + 3])
    check("clip flag: a reset clears it", not flag[-1] and flag[last], f"last event at {last}")

    # an impulse at the end of the data saturates the drain at 127 and 1151
    table = [model.target_registers(model.Target(0.0, 0.0, (0j, 0.75 + 0j, 0j)))] * 2 \
        + [model.target_registers(OFF)] * 2
    data = np.zeros(model.FFT_LEN, complex)
    found = []
    for value in (30000, 1j * 30000, 21000, -30000):
        data[-1] = value
        _, flag_i, flag_q = model.echo_symbol(data, model.symbol_parameters(table, 0))
        found.append([int(m) for m in np.flatnonzero(flag_i | flag_q)])
    check("drain saturation of an impulse", found == [[127, 1151], [127, 1151], [], []],
          f"saturated samples for I, Q, a near miss and the negative rail: {found}")


def main():
    check_forward()
    check_round_trip()
    check_bank_map()
    check_tables()
    check_fractional_delay()
    check_slot_walk()
    check_timer_move()
    check_timer_triggers()
    check_timer_resets()
    check_clip_flag()
    if failures:
        print(f"MODEL CHECKS FAIL: {', '.join(failures)}")
        return 1
    print("MODEL CHECKS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
