# Cycle walk of every SRAM bank access of an engine over consecutive slots

import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import erg_model as model  # noqa: E402

REQUEST_TO_ACCESS = 2
SETS = ("A", "B")


@dataclass
class Phase:
    name: str
    order: int
    cycle: np.ndarray         # SRAM access cycle
    bank: np.ndarray          # 0..7, set A banks 0..3, set B banks 4..7
    write: np.ndarray         # bool


def set_banks(set_name, index):
    return model.bank_of(index) + 4 * SETS.index(set_name)


def accesses(request, set_name, index, write):
    request = np.asarray(request).reshape(-1)
    index = np.asarray(index).reshape(-1)
    return (request + REQUEST_TO_ACCESS, set_banks(set_name, index),
            np.full(request.size, write, bool))


def join(*parts):
    return tuple(np.concatenate(column) for column in zip(*parts))


def slot_phases(slot, base, settings, package, lag):
    phases = []

    def add(name, parts):
        cycle, bank, write = join(*parts)
        phases.append(Phase(f"slot {slot} {name}", len(phases) + 100 * slot, cycle, bank, write))

    # load
    n = np.arange(model.FFT_LEN)
    add("load", [accesses(base + package["LOAD_START"] + n + settings.load_request, "A", n, True)])

    # transforms
    butterfly = np.arange(256)

    def transform(name, start):
        for stage in range(model.STAGES):
            source, target = ("A", "B") if stage % 2 == 0 else ("B", "A")
            indices, _ = model.STAGE_MAPS[stage]
            read_request = base + start + package["STAGE_PERIOD"] * stage + butterfly
            parts = []
            for j in range(4):
                parts.append(accesses(read_request, source, indices[j], False))
                parts.append(accesses(read_request + settings.bfly_to_write, target, indices[j], True))
            add(f"{name} {stage}", parts)

    transform("forward", package["FWD_START"])

    # target passes
    half = package["LEAK_TAPS"] // 2
    bins = model.walk_bins(half, settings.walk)
    outputs = bins[half:half + model.FFT_LEN]
    for number in range(4):
        start = base + package["PASS_START"] + package["PASS_PERIOD"] * number
        spectrum_request = start + np.arange(bins.size)
        acc_read = start + np.arange(model.FFT_LEN) + settings.acc_read_offset
        parts = [accesses(spectrum_request, "B", model.REVERSE[bins], False),
                 accesses(acc_read, "A", outputs, False),
                 accesses(acc_read + lag, "A", outputs, True)]
        add(f"pass {number}", parts)

    transform("inverse", package["INV_START"])

    # drain
    m = np.arange(model.SYMBOL_LEN)
    add("drain", [accesses(base + package["DRAIN_START"] + m, "B", model.REVERSE[model.drain_order()], False)])
    return phases


def bank_collisions(phases):
    cycle = np.concatenate([phase.cycle for phase in phases])
    bank = np.concatenate([phase.bank for phase in phases])
    owner = np.concatenate([np.full(phase.cycle.size, number) for number, phase in enumerate(phases)])
    key = cycle * 8 + bank
    order = np.argsort(key, kind="stable")
    key, owner = key[order], owner[order]
    repeated = np.flatnonzero(key[1:] == key[:-1]) + 1
    result = {}
    for position in repeated:
        pair = (phases[owner[position - 1]].name, phases[owner[position]].name)
        result.setdefault(pair, []).append(int(key[position] // 8))
    return result


def order_violations(phases):
    """A phase may touch a set only after every earlier phase that shares it with a write is done."""
    found = []
    for later in phases:
        for earlier in phases:
            if earlier.order >= later.order:
                continue
            for set_number, set_name in enumerate(SETS):
                in_earlier = (earlier.bank // 4) == set_number
                in_later = (later.bank // 4) == set_number
                if not in_earlier.any() or not in_later.any():
                    continue
                if not (earlier.write[in_earlier].any() or later.write[in_later].any()):
                    continue
                last = earlier.cycle[in_earlier].max()
                first = later.cycle[in_later].min()
                if first <= last:
                    found.append((earlier.name, later.name, set_name, int(last), int(first)))
    return found


def run(settings, lag, slots=2):
    package = model.read_package()
    phases = []
    for slot in range(slots):
        phases += slot_phases(slot, slot * package["SLOT_LEN"], settings, package, lag)
    return phases, bank_collisions(phases), order_violations(phases)


def package_value(name, fallback):
    return model.read_package().get(name, fallback)


def main(argv=None):
    package = model.read_package()
    parser = argparse.ArgumentParser(description="Walk every SRAM access of consecutive engine slots.")
    parser.add_argument("--lag", type=int, default=package["ACC_LAG"],
                        help="accumulator write-back lag in cycles")
    parser.add_argument("--bfly-to-write", type=int, default=package.get("BFLY_REQ_TO_WRITE", 20),
                        help="butterfly read request to write request, cycles")
    parser.add_argument("--load-request", type=int, default=2,
                        help="slot count of sample 0's write request")
    parser.add_argument("--acc-read-offset", type=int, default=0,
                        help="cycles from a pass's first spectrum read request to its first accumulator read request")
    parser.add_argument("--walk", choices=("signed", "natural"), default="signed")
    parser.add_argument("--slots", type=int, default=2)
    parser.add_argument("--verbose", action="store_true")
    settings = parser.parse_args(argv)

    phases, collisions, violations = run(settings, settings.lag, settings.slots)

    print(f"walk {settings.walk}, lag {settings.lag}, butterfly write {settings.bfly_to_write}, "
          f"load request {settings.load_request}, accumulator read offset {settings.acc_read_offset}, "
          f"{settings.slots} slots")
    if settings.verbose:
        print(f"{'phase':20s} {'accesses':>8s} {'first':>6s} {'last':>6s} {'last write':>10s}")
        for phase in phases:
            writes = phase.cycle[phase.write]
            print(f"{phase.name:20s} {phase.cycle.size:8d} {phase.cycle.min():6d} {phase.cycle.max():6d} "
                  f"{writes.max() if writes.size else '-':>10}")
    total = sum(len(cycles) for cycles in collisions.values())
    print(f"accesses {sum(phase.cycle.size for phase in phases)}, bank collisions {total}")
    for (first, second), cycles in sorted(collisions.items(), key=lambda item: min(item[1])):
        print(f"  collision {first} / {second}: {len(cycles)} cycles, first at {min(cycles)}")
    for earlier, later, set_name, last, first in violations:
        print(f"  order {earlier} -> {later} on set {set_name}: last access {last}, next first access {first}")
    if total or violations:
        print("SLOT WALK FAIL")
        return 1
    print("SLOT WALK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
