# Word-length search of the echo chain against the double-precision reference

import argparse
import itertools
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import erg_model as model  # noqa: E402

FLOOR = -60.0
BAND = 400
LEVELS = (-24.0, -21.0, -18.0, -15.0, -12.0)
OUTSIDE_LEVELS = (-30.0, -27.0, -9.0)
SYMBOLS_PER_LEVEL = 16
SEED = 2024

OVERLOAD_LEVEL = -9.0

# Delays are irregular fractions so that no phase step is exact in a short accumulator.
OFF = model.Target(0.0, 0.0, (0j, 0j, 0j), enable=False)
FOUR = [
    model.Target(3.2871, 0.0123, (0.010 + 0.006j, 0.5 * np.exp(0.52j), -0.008 + 0.004j)),
    model.Target(17.6129, -0.0071, (-0.006 + 0.004j, 0.25 * np.exp(-1.31j), 0.005 - 0.003j)),
    model.Target(40.1187, 0.0310, (0.003 - 0.002j, 0.125 * np.exp(2.44j), 0.002 + 0.003j)),
    model.Target(101.0531, -0.0457, (-0.002 + 0.001j, 0.063 * np.exp(-2.79j), 0.0015 + 0.001j)),
]
UNIT = [model.Target(12.3767, 0.0137, (0.004 + 0.003j, 1.0, -0.003 + 0.002j)), OFF, OFF, OFF]
SCENARIOS = {"four targets": FOUR, "unit target": UNIT}

FINEST = model.DEFAULT.with_(twiddle=24, phasor=24, tap=24, phase=32, phasor_address=20)
LENGTHS = {
    "twiddle": range(24, 7, -1),
    "phasor": range(24, 7, -1),
    "tap": range(24, 7, -1),
    "phase": range(32, 11, -1),
    "phasor_address": range(20, 5, -1),
}
# Taps and the phase registers are fields of the target table, so their widths are the
# interface's; the second joint search keeps them there.
INTERFACE = {"tap": model.DEFAULT.tap, "phase": model.DEFAULT.phase}
LABELS = {"twiddle": "Twiddle", "phasor": "Ramp phasor", "tap": "Leakage tap",
          "phase": "Phase accumulator", "phasor_address": "Phasor address"}


# stimulus, built once

def stimulus(levels):
    rng = np.random.default_rng(SEED)
    data = {level: model.ofdm_symbols(rng, SYMBOLS_PER_LEVEL, level, BAND) for level in levels}
    references = {(name, level): model.reference_stream(data[level], [t for t in targets if t.enable])
                  for name, targets in SCENARIOS.items() for level in levels}
    return data, references


class Meter:
    def __init__(self, levels):
        self.levels = levels
        self.data, self.references = stimulus(levels)
        self.runs = 0
        self.cache = {}

    def errors(self, wl):
        """In-band error in dBc by (scenario, level)."""
        if wl in self.cache:
            return self.cache[wl]
        self.runs += 1
        result = {}
        for name, targets in SCENARIOS.items():
            table = [model.target_registers(target, wl) for target in targets]
            for level in self.levels:
                echo, _, _ = model.echo_stream(self.data[level], table, wl)
                result[(name, level)] = model.inband_error_dbc(echo, self.references[(name, level)],
                                                               BAND + wl.half)
        self.cache[wl] = result
        return result

    def worst(self, wl):
        return max(self.errors(wl).values())


def legal(wl):
    return wl.phasor_address <= wl.phase


def adjusted(wl, name, value):
    wl = wl.with_(**{name: value})
    if not legal(wl):
        wl = wl.with_(phasor_address=wl.phase)
    return wl


# stage shifts, a descent over moves of one shift between stages

def shift_moves(wl):
    shifts = list(wl.forward_shift) + list(wl.inverse_shift)
    for source, target in itertools.permutations(range(10), 2):
        if shifts[source] == 0 or shifts[target] == 3:
            continue
        moved = list(shifts)
        moved[source] -= 1
        moved[target] += 1
        yield wl.with_(forward_shift=tuple(moved[:5]), inverse_shift=tuple(moved[5:]))


def search_shifts(meter, overload, start):
    """Descend over single moves; a move may not cost more than 1 dB at the overload level."""
    best, best_error = start, meter.worst(start)
    guard = overload.worst(start) + 1.0
    path = [(best, best_error)]
    while True:
        candidates = [(meter.worst(candidate), candidate) for candidate in shift_moves(best)
                      if overload.worst(candidate) <= guard]
        if not candidates:
            return best, path
        error, candidate = min(candidates, key=lambda item: item[0])
        if error >= best_error - 0.1:
            return best, path
        best, best_error = candidate, error
        path.append((best, best_error))


# one length at a time, the others at their finest

def search_single(meter, base, name, limit):
    rows = []
    smallest = None
    for value in LENGTHS[name]:
        wl = adjusted(base, name, value)
        error = meter.worst(wl)
        rows.append((value, error))
        if error > limit:
            break
        smallest = (value, error)
    return smallest, rows


# joint lengths, raised in jumps from the single minima

def jump_candidates(wl, order):
    for name in order:
        yield f"{name} +1", adjusted(wl, name, getattr(wl, name) + 1)
    first = order[0]
    yield "first +1", adjusted(wl, first, getattr(wl, first) + 1)
    yield "first +2", adjusted(wl, first, getattr(wl, first) + 2)
    two = wl
    for name in order[:2]:
        two = adjusted(two, name, getattr(two, name) + 1)
    yield "two worst +1", two
    every = wl
    for name in order:
        every = adjusted(every, name, getattr(every, name) + 1)
    yield "all +1", every


def added_bits(wl, start):
    return sum(getattr(wl, name) - getattr(start, name) for name in LENGTHS)


def search_joint(meter, start, singles, limit, held=()):
    order = [name for name in sorted(singles, key=lambda name: singles[name][1], reverse=True)
             if name not in held]
    current = start
    steps = [("single minima", current, meter.worst(current))]
    while meter.worst(current) > limit:
        trials = [(label, wl, meter.worst(wl)) for label, wl in jump_candidates(current, order)]
        meeting = [trial for trial in trials if trial[2] <= limit]
        if meeting:
            label, current, error = min(meeting, key=lambda trial: (added_bits(trial[1], current), trial[2]))
        else:
            before = meter.worst(current)
            label, current, error = max(
                trials, key=lambda trial: (before - trial[2]) / max(added_bits(trial[1], current), 1))
        steps.append((label, current, error))
        if len(steps) > 30:
            raise RuntimeError("joint search does not converge")
    return current, steps


# printing

def describe(wl):
    return (f"twiddle {wl.twiddle}, phasor {wl.phasor}, tap {wl.tap}, phase {wl.phase}, "
            f"address {wl.phasor_address}, shifts {''.join(map(str, wl.forward_shift))}/"
            f"{''.join(map(str, wl.inverse_shift))}")


def level_table(meter, outside, sets):
    levels = meter.levels
    header = f"{'set':34s}" + "".join(f"{level:>8.0f}" for level in levels + outside.levels)
    print(header + "   (dBFS; worst of both scenarios, dBc)")
    for label, wl in sets:
        inside = [max(meter.errors(wl)[(name, level)] for name in SCENARIOS) for level in levels]
        beyond = [max(outside.errors(wl)[(name, level)] for name in SCENARIOS) for level in outside.levels]
        print(f"{label:34s}" + "".join(f"{value:8.1f}" for value in inside + beyond))


def main():
    parser = argparse.ArgumentParser(description="Word-length search against the double-precision echo.")
    parser.add_argument("--margin", type=float, default=1.0, help="dB below the -60 dBc floor to search to")
    arguments = parser.parse_args()
    limit = FLOOR - arguments.margin
    started = time.time()
    meter = Meter(LEVELS)
    outside = Meter(OUTSIDE_LEVELS)
    overload = Meter((OVERLOAD_LEVEL,))
    print(f"floor {FLOOR} dBc, search limit {limit} dBc, levels {', '.join(f'{level:g}' for level in LEVELS)} "
          f"dBFS, {SYMBOLS_PER_LEVEL} symbols a level, scenarios {', '.join(SCENARIOS)}")
    print(f"finest set: {describe(FINEST)}, worst {meter.worst(FINEST):.1f} dBc")

    # shifts at the finest lengths
    shifted, path = search_shifts(meter, overload, FINEST)
    print("stage shift descent from the package shifts:")
    for wl, error in path:
        print(f"  {''.join(map(str, wl.forward_shift))}/{''.join(map(str, wl.inverse_shift))}  {error:.1f} dBc, "
              f"{overload.worst(wl):.1f} dBc at {OVERLOAD_LEVEL:g} dBFS")

    results = {}
    for base_label, base in (("package shifts", FINEST), ("searched shifts", shifted)):
        print(f"single lengths, others finest, {base_label}:")
        singles = {}
        for name in LENGTHS:
            smallest, rows = search_single(meter, base, name, limit)
            if smallest is None:
                raise RuntimeError(f"{name}: even the finest value misses {limit} dBc")
            singles[name] = smallest
            trail = ", ".join(f"{value}:{error:.1f}" for value, error in rows)
            print(f"  {LABELS[name]:18s} smallest {smallest[0]:2d} ({smallest[1]:.1f} dBc)   {trail}")
        for held in ({}, INTERFACE):
            start = base
            for name in LENGTHS:
                start = adjusted(start, name, held.get(name, singles[name][0]))
            if any(singles[name][0] > value for name, value in held.items()):
                raise RuntimeError("an interface width is below its single minimum")
            chosen, steps = search_joint(meter, start, singles, limit, held)
            kind = "interface widths held" if held else "all free"
            for label, wl, error in steps:
                print(f"  joint, {kind}, {label:14s} {describe(wl)}  {error:.1f} dBc")
            results[(base_label, kind)] = chosen

    print("figures by input level:")
    sets = [("package", model.DEFAULT), ("finest", FINEST), ("finest, searched shifts", shifted),
            ("free, package shifts", results[("package shifts", "all free")]),
            ("free, searched shifts", results[("searched shifts", "all free")]),
            ("held, package shifts", results[("package shifts", "interface widths held")]),
            ("held, searched shifts", results[("searched shifts", "interface widths held")])]
    level_table(meter, outside, sets)
    for label, wl in sets:
        print(f"  {label:26s} {describe(wl)}")
    print(f"{meter.runs + outside.runs + overload.runs} model runs, {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
