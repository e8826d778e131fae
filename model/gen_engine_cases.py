# Test vectors for the engine-level bench, written into tests/cases/engine_*/

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import erg_model as model  # noqa: E402
import gen_cases  # noqa: E402

BAND = 400
LEVEL_DBFS = -15.0
FIELDS = model.DEFAULT.leak_taps + 2
WORDS = 4 * FIELDS
TAP_MASK = (1 << 14) - 1
PHASE_MASK = (1 << model.PHASE_REGISTER_W) - 1
ENABLE_BIT = 1 << 24

# tables
# Symbol b has target 2 disabled, so its five words go out as zeros.
TABLE_A = gen_cases.T1
TABLE_B = [gen_cases.T2S[0], gen_cases.T2S[1], gen_cases.OFF, gen_cases.T2S[3]]


# parameter words as the top sends them

def slot_words(parameters):
    words = []
    for target in parameters:
        if not target.enable:
            words += [0] * FIELDS
            continue
        words.append(ENABLE_BIT | (target.start_phase & PHASE_MASK))
        words.append(target.delay_step & PHASE_MASK)
        for tap_re, tap_im in target.taps:
            words.append(((tap_re & TAP_MASK) << 14) | (tap_im & TAP_MASK))
    return words


def parameters_of(words):
    """Pass parameters from 20 words, as the engine takes them."""
    result = []
    for m in range(4):
        field = words[FIELDS * m:FIELDS * (m + 1)]
        taps = []
        for word in field[2:]:
            tap_re = (word >> 14) & TAP_MASK
            tap_im = word & TAP_MASK
            taps.append((tap_re - (tap_re >> 13 << 14), tap_im - (tap_im >> 13 << 14)))
        result.append(model.PassParameters(bool(field[0] & ENABLE_BIT), field[0] & PHASE_MASK,
                                           field[1] & PHASE_MASK, tuple(taps)))
    return result


def echo_of(data, words):
    echo, clip_i, clip_q = model.echo_symbol(data, parameters_of(words))
    if (clip_i | clip_q).any():
        raise RuntimeError("an engine case must not saturate the drain")
    return echo


# file writers

def sample_lines(samples):
    words = (gen_cases.word16(np.real(samples)) << 16) | gen_cases.word16(np.imag(samples))
    return [f"{word:08X}" for word in words]


def word_lines(words):
    return [f"{word:07X}" for word in words]


def write_symbol(folder, name, data, words):
    echo = echo_of(data, words)
    gen_cases.write(folder / f"in_{name}.hex", sample_lines(data))
    gen_cases.write(folder / f"prm_{name}.hex", word_lines(words))
    gen_cases.write(folder / f"echo_{name}.hex", sample_lines(echo))
    return echo


def report(case, name, echo):
    peak = int(max(np.abs(echo.real).max(), np.abs(echo.imag).max()))
    print(f"{case:18s} {name:3s} peak {peak:6d}")


# cases

def case_pair(folder):
    rng = np.random.default_rng(2001)
    data = model.ofdm_symbols(rng, 2, LEVEL_DBFS, BAND)
    for name, samples, table, symbol in (("a", data[0], TABLE_A, 0), ("b", data[1], TABLE_B, 0)):
        registers = [model.target_registers(target) for target in table]
        words = slot_words(model.symbol_parameters(registers, symbol))
        echo = write_symbol(folder, name, samples, words)
        report("engine_pair", name, echo)


def case_extra_word(folder):
    rng = np.random.default_rng(2002)
    data = model.ofdm_symbols(rng, 1, LEVEL_DBFS, BAND)[0]
    registers = [model.target_registers(target) for target in TABLE_A]
    words = slot_words(model.symbol_parameters(registers, 3))

    # The extra word turns target 0's ramp a quarter turn, so an engine that
    # took it as the first word of a fifth round would change the echo.
    extra = ENABLE_BIT | ((words[0] + (1 << 22)) & PHASE_MASK)
    echo = echo_of(data, words)
    wrapped = echo_of(data, [extra] + words[1:])
    if np.array_equal(echo, wrapped):
        raise RuntimeError("the extra word does not change the echo when taken")
    gen_cases.write(folder / "in.hex", sample_lines(data))
    gen_cases.write(folder / "prm.hex", word_lines(words + [extra]))
    gen_cases.write(folder / "echo.hex", sample_lines(echo))
    report("engine_extra_word", "", echo)
    print(f"{'':18s} echo if the extra word were taken differs in "
          f"{int(np.count_nonzero(echo != wrapped))} samples")


CASES = {"engine_pair": case_pair, "engine_extra_word": case_extra_word}


def main():
    parser = argparse.ArgumentParser(description="Write the engine bench's test vectors.")
    parser.add_argument("cases", nargs="*", help="cases to write, all when none is named")
    parser.add_argument("--out", type=Path, default=gen_cases.CASES_DIR)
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
