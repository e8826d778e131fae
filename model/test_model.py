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


def main():
    check_forward()
    check_round_trip()
    check_bank_map()
    check_tables()
    check_fractional_delay()
    check_slot_walk()
    if failures:
        print(f"MODEL CHECKS FAIL: {', '.join(failures)}")
        return 1
    print("MODEL CHECKS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
