# Bit-true and double-precision models of the HOULTON-ERG echo chain

import re
from dataclasses import dataclass, field, replace
from pathlib import Path

import numpy as np

FFT_LEN = 1024
PREFIX_LEN = 128
SYMBOL_LEN = FFT_LEN + PREFIX_LEN
DATA_W = 17
SAMPLE_W = 16
PHASE_REGISTER_W = 24
STAGES = 5

PACKAGE_PATH = Path(__file__).resolve().parent.parent / "rtl" / "erg_pkg.sv"


# package constants

def read_package(path=PACKAGE_PATH):
    text = Path(path).read_text()
    values = {}
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text):
        values[name] = int(value)
    for name, body in re.findall(r"localparam\s+logic\s*\[4:0\]\[1:0\]\s*(\w+)\s*=\s*'\{([^}]*)\}", text):
        values[name] = tuple(int(item.split("'d")[-1]) for item in body.split(","))
    needed = ["LEAK_TAPS", "TWIDDLE_W", "PHASOR_W", "TAP_W", "PHASE_W", "PHASOR_ADDR_W",
              "FWD_SHIFT", "INV_SHIFT", "DATA_W", "SAMPLE_W"]
    missing = [name for name in needed if name not in values]
    if missing:
        raise RuntimeError(f"{path}: constants not found: {', '.join(missing)}")
    if values["DATA_W"] != DATA_W or values["SAMPLE_W"] != SAMPLE_W:
        raise RuntimeError(f"{path}: the model is written for 17-bit words and 16-bit samples")
    return values


@dataclass(frozen=True)
class WordLengths:
    twiddle: int
    phasor: int
    tap: int
    phase: int
    phasor_address: int
    forward_shift: tuple
    inverse_shift: tuple
    leak_taps: int

    @classmethod
    def from_package(cls, path=PACKAGE_PATH):
        values = read_package(path)
        # The package lists stage 0 first.
        return cls(twiddle=values["TWIDDLE_W"], phasor=values["PHASOR_W"], tap=values["TAP_W"],
                   phase=values["PHASE_W"], phasor_address=values["PHASOR_ADDR_W"],
                   forward_shift=tuple(values["FWD_SHIFT"]), inverse_shift=tuple(values["INV_SHIFT"]),
                   leak_taps=values["LEAK_TAPS"])

    @property
    def half(self):
        return self.leak_taps // 2

    def with_(self, **changes):
        return replace(self, **changes)


DEFAULT = WordLengths.from_package()


# rounding and saturation

def rnd(value, bits):
    if bits == 0:
        return value
    return (value + (1 << (bits - 1))) >> bits


def sat(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def round_away(value):
    return np.sign(value) * np.floor(np.abs(value) + 0.5)


# index maps

def digits(index):
    index = np.asarray(index)
    return np.stack([(index >> (2 * position)) & 3 for position in range(STAGES)])


def bank_of(index):
    return digits(index).sum(axis=0) % 4


def address_of(index):
    return np.asarray(index) >> 2


def digit_reverse(index):
    index = np.asarray(index)
    result = np.zeros_like(index)
    for position in range(STAGES):
        result |= ((index >> (2 * position)) & 3) << (2 * (STAGES - 1 - position))
    return result


REVERSE = digit_reverse(np.arange(FFT_LEN))


def butterfly_indices(stage):
    """Input indices i_j (4 x 256) and twiddle exponents e_r (4 x 256) of one stage."""
    digit = STAGES - 1 - stage
    butterfly = np.arange(256)
    low = butterfly & ((1 << (2 * digit)) - 1)
    high = butterfly >> (2 * digit)
    indices = np.stack([(high << (2 * digit + 2)) | (j << (2 * digit)) | low for j in range(4)])
    exponents = np.stack([(r * low * 4 ** stage) % FFT_LEN for r in range(4)])
    return indices, exponents


STAGE_MAPS = [butterfly_indices(stage) for stage in range(STAGES)]


# tables

def twiddle_table(width):
    scale = (1 << (width - 1)) - 1
    angle = 2 * np.pi * np.arange(FFT_LEN) / FFT_LEN
    return (round_away(scale * np.cos(angle)).astype(np.int64),
            round_away(-scale * np.sin(angle)).astype(np.int64))


def phasor_values(address, width, address_width):
    scale = (1 << (width - 1)) - 1
    angle = 2 * np.pi * address / (1 << address_width)
    return (round_away(scale * np.cos(angle)).astype(np.int64),
            round_away(scale * np.sin(angle)).astype(np.int64))


def quantize_tap(tap, width):
    scale = 1 << (width - 1)
    return (int(sat(round_away(tap.real * scale), width)), int(sat(round_away(tap.imag * scale), width)))


# transform

def transform(re_part, im_part, shifts, twiddle_width, inverse):
    """Five radix-4 DIF stages on (..., 1024) int64 arrays, by SRAM index."""
    table_re, table_im = twiddle_table(twiddle_width)
    if inverse:
        table_im = -table_im
    fraction = twiddle_width - 1
    for stage in range(STAGES):
        indices, exponents = STAGE_MAPS[stage]
        shift = shifts[stage]
        x_re = [re_part[..., indices[j]] for j in range(4)]
        x_im = [im_part[..., indices[j]] for j in range(4)]

        # butterfly sums
        a_re, a_im = x_re[0] + x_re[2], x_im[0] + x_im[2]
        b_re, b_im = x_re[0] - x_re[2], x_im[0] - x_im[2]
        c_re, c_im = x_re[1] + x_re[3], x_im[1] + x_im[3]
        d_re, d_im = x_re[1] - x_re[3], x_im[1] - x_im[3]
        # g d with g = j forward, -j inverse
        if inverse:
            gd_re, gd_im = d_im, -d_re
        else:
            gd_re, gd_im = -d_im, d_re
        u_re = [a_re + c_re, b_re - gd_re, a_re - c_re, b_re + gd_re]
        u_im = [a_im + c_im, b_im - gd_im, a_im - c_im, b_im + gd_im]

        out_re = np.empty_like(re_part)
        out_im = np.empty_like(im_part)
        out_re[..., indices[0]] = sat(rnd(u_re[0], shift), DATA_W)
        out_im[..., indices[0]] = sat(rnd(u_im[0], shift), DATA_W)
        for r in range(1, 4):
            w_re = table_re[exponents[r]]
            w_im = table_im[exponents[r]]
            p_re = u_re[r] * w_re - u_im[r] * w_im
            p_im = u_re[r] * w_im + u_im[r] * w_re
            out_re[..., indices[r]] = sat(rnd(p_re, fraction + shift), DATA_W)
            out_im[..., indices[r]] = sat(rnd(p_im, fraction + shift), DATA_W)
        re_part, im_part = out_re, out_im
    return re_part, im_part


# target pass

@dataclass(frozen=True)
class PassParameters:
    enable: bool
    start_phase: int          # 24-bit, ramp phase of the pass's first read
    delay_step: int           # 24-bit two's complement
    taps: tuple               # LEAK_TAPS pairs (re, im) at the tap width


def phase_register(value, width):
    value = int(value) % (1 << PHASE_REGISTER_W)
    if width >= PHASE_REGISTER_W:
        return value << (width - PHASE_REGISTER_W)
    return int(rnd(value, PHASE_REGISTER_W - width)) % (1 << width)


def walk_bins(half, walk):
    reads = np.arange(FFT_LEN + 2 * half)
    if walk == "signed":
        return (reads - FFT_LEN // 2 - half) % FFT_LEN
    if walk == "natural":
        return (reads - half) % FFT_LEN
    raise ValueError(walk)


def target_pass(spectrum_re, spectrum_im, parameters, wl, walk="signed", clamp=True):
    """Y by bin (..., 1024) of one target; spectrum given by bin. With clamp
    False, the kernel's rounded sums before the clamp to DATA_W bits."""
    shape = spectrum_re.shape
    if not parameters.enable:
        return np.zeros(shape, np.int64), np.zeros(shape, np.int64)
    half = wl.half
    bins = walk_bins(half, walk)
    reads = np.arange(bins.size, dtype=np.int64)

    # ramp phasor
    modulus = 1 << wl.phase
    start = phase_register(parameters.start_phase, wl.phase)
    step = phase_register(parameters.delay_step, wl.phase)
    theta = (start + reads * step) % modulus
    address = rnd(theta, wl.phase - wl.phasor_address) % (1 << wl.phasor_address)
    r_re, r_im = phasor_values(address, wl.phasor, wl.phasor_address)
    x_re = spectrum_re[..., bins]
    x_im = spectrum_im[..., bins]
    fraction = wl.phasor - 1
    z_re = sat(rnd(x_re * r_re - x_im * r_im, fraction), DATA_W)
    z_im = sat(rnd(x_re * r_im + x_im * r_re, fraction), DATA_W)

    # leakage kernel, Y(s) = sum c_i Z(s + h - i)
    sum_re = np.zeros(shape, np.int64)
    sum_im = np.zeros(shape, np.int64)
    for i, (c_re, c_im) in enumerate(parameters.taps):
        first = 2 * half - i
        zz_re = z_re[..., first:first + FFT_LEN]
        zz_im = z_im[..., first:first + FFT_LEN]
        sum_re += zz_re * c_re - zz_im * c_im
        sum_im += zz_re * c_im + zz_im * c_re
    y_re = rnd(sum_re, wl.tap - 1)
    y_im = rnd(sum_im, wl.tap - 1)
    if clamp:
        y_re = sat(y_re, DATA_W)
        y_im = sat(y_im, DATA_W)

    # back to bin order
    out_bins = bins[half:half + FFT_LEN]
    result_re = np.empty(shape, np.int64)
    result_im = np.empty(shape, np.int64)
    result_re[..., out_bins] = y_re
    result_im[..., out_bins] = y_im
    return result_re, result_im


# echo of one symbol

def echo_symbol(samples, targets, wl=DEFAULT, walk="signed"):
    """Echo of (..., 1024) complex integer samples; returns (..., 1152) complex ints and I/Q clip flags."""
    samples = np.asarray(samples)
    re_part = 2 * np.real(samples).astype(np.int64)
    im_part = 2 * np.imag(samples).astype(np.int64)

    # forward, spectrum by bin
    re_part, im_part = transform(re_part, im_part, wl.forward_shift, wl.twiddle, inverse=False)
    spectrum_re = re_part[..., REVERSE]
    spectrum_im = im_part[..., REVERSE]

    # passes into the accumulator
    acc_re = np.zeros_like(spectrum_re)
    acc_im = np.zeros_like(spectrum_im)
    for number, parameters in enumerate(targets):
        y_re, y_im = target_pass(spectrum_re, spectrum_im, parameters, wl, walk)
        if number == 0:
            acc_re, acc_im = y_re, y_im
        else:
            acc_re = sat(acc_re + y_re, DATA_W)
            acc_im = sat(acc_im + y_im, DATA_W)

    # inverse, time by index
    re_part, im_part = transform(acc_re, acc_im, wl.inverse_shift, wl.twiddle, inverse=True)
    time_re = re_part[..., REVERSE]
    time_im = im_part[..., REVERSE]

    # drain with prefix
    order = drain_order()
    rounded_re = rnd(time_re[..., order], 1)
    rounded_im = rnd(time_im[..., order], 1)
    out_re = sat(rounded_re, SAMPLE_W)
    out_im = sat(rounded_im, SAMPLE_W)
    echo = out_re + 1j * out_im
    return echo, out_re != rounded_re, out_im != rounded_im


def drain_order():
    m = np.arange(SYMBOL_LEN)
    return np.where(m < PREFIX_LEN, FFT_LEN - PREFIX_LEN + m, m - PREFIX_LEN)


# target table and top level

@dataclass(frozen=True)
class Target:
    """A target as software sees it: delay in samples, Doppler in turns per symbol."""
    delay: float
    doppler: float
    taps: tuple
    enable: bool = True


@dataclass(frozen=True)
class TargetRegisters:
    delay_step: int           # 24 bits as stored
    doppler_step: int
    enable: bool
    taps: tuple               # pairs (re, im), two's complement values


def target_registers(target, wl=DEFAULT):
    scale = 1 << PHASE_REGISTER_W
    delay_step = int(round_away(-target.delay / FFT_LEN * scale)) % scale
    doppler_step = int(round_away(target.doppler * scale)) % scale
    taps = tuple(quantize_tap(complex(tap), wl.tap) for tap in target.taps)
    return TargetRegisters(delay_step, doppler_step, bool(target.enable), taps)


def symbol_parameters(table, symbol, wl=DEFAULT, walk="signed"):
    """Pass parameters of the symbol dealt `symbol` symbols after the table became active."""
    modulus = 1 << PHASE_REGISTER_W
    lead = (FFT_LEN // 2 + wl.half) if walk == "signed" else wl.half
    result = []
    for registers in table:
        doppler_phase = (symbol * registers.doppler_step) % modulus
        start = (doppler_phase - lead * registers.delay_step) % modulus
        result.append(PassParameters(registers.enable, start, registers.delay_step, registers.taps))
    return result


def echo_stream(data, table, wl=DEFAULT, first_symbol=0):
    """Echo of (n, 1024) data symbols under one table; returns (n * 1152) samples and clip flags."""
    outputs, clip_i, clip_q = [], [], []
    for number, samples in enumerate(np.asarray(data)):
        parameters = symbol_parameters(table, first_symbol + number, wl)
        echo, flag_i, flag_q = echo_symbol(samples, parameters, wl)
        outputs.append(echo)
        clip_i.append(flag_i)
        clip_q.append(flag_q)
    return np.concatenate(outputs), np.concatenate(clip_i), np.concatenate(clip_q)


# double-precision reference

def signed_frequencies():
    return np.fft.fftfreq(FFT_LEN, 1.0 / FFT_LEN).astype(np.int64)


def reference_symbol(samples, targets, symbol=0, half=None):
    """Ideal echo of (..., 1024) samples for float targets; returns (..., 1152) complex."""
    if half is None:
        half = DEFAULT.half
    spectrum = np.fft.fft(np.asarray(samples, dtype=complex), axis=-1)
    total = np.zeros_like(spectrum)
    offsets = np.arange(-half - FFT_LEN // 2, FFT_LEN // 2 + half)
    for target in targets:
        if not target.enable:
            continue
        theta = symbol * target.doppler - offsets * target.delay / FFT_LEN
        z = spectrum[..., offsets % FFT_LEN] * np.exp(2j * np.pi * theta)
        for i, tap in enumerate(target.taps):
            first = 2 * half - i
            total[..., offsets[half:half + FFT_LEN] % FFT_LEN] += tap * z[..., first:first + FFT_LEN]
    echo = np.fft.ifft(total, axis=-1)
    return echo[..., drain_order()]


def reference_stream(data, targets, first_symbol=0):
    return np.concatenate([reference_symbol(samples, targets, first_symbol + number)
                           for number, samples in enumerate(np.asarray(data))])


# stimulus and measurement

def ofdm_symbols(rng, count, rms_dbfs, band=400, with_dc=False):
    """Random QPSK on |s| <= band, scaled to rms_dbfs (complex rms against 32768), 16-bit integers."""
    frequencies = signed_frequencies()
    used = np.abs(frequencies) <= band
    if not with_dc:
        used &= frequencies != 0
    spectrum = np.zeros((count, FFT_LEN), complex)
    qpsk = (rng.integers(0, 2, (count, used.sum())) * 2 - 1) + 1j * (rng.integers(0, 2, (count, used.sum())) * 2 - 1)
    spectrum[:, used] = qpsk
    time = np.fft.ifft(spectrum, axis=-1)
    level = 32768 * 10 ** (rms_dbfs / 20)
    time *= level / np.sqrt(np.mean(np.abs(time) ** 2))
    limit = (1 << (SAMPLE_W - 1)) - 1
    re_part = np.clip(np.round(time.real), -limit - 1, limit)
    im_part = np.clip(np.round(time.imag), -limit - 1, limit)
    return (re_part + 1j * im_part).astype(complex)


def with_prefix(data):
    return np.concatenate([data[..., FFT_LEN - PREFIX_LEN:], data], axis=-1)


def inband_error_dbc(measured, reference, band):
    """In-band error power over echo power, on the 1024 data samples of each symbol."""
    measured = np.asarray(measured).reshape(-1, SYMBOL_LEN)[:, PREFIX_LEN:]
    reference = np.asarray(reference).reshape(-1, SYMBOL_LEN)[:, PREFIX_LEN:]
    used = np.abs(signed_frequencies()) <= band
    error = np.fft.fft(measured - reference, axis=-1)[:, used]
    signal = np.fft.fft(reference, axis=-1)[:, used]
    return 10 * np.log10(np.sum(np.abs(error) ** 2) / np.sum(np.abs(signal) ** 2))


# symbol timing at the pins

NUM_ENGINES = 8
SLOT_LEN = NUM_ENGINES * SYMBOL_LEN
ECHO_LATENCY = 8430
LATENCY_BOUND = 9240
# Echo pins may still carry the old stream in the first cycles of a core reset.
RESET_QUIET = 3
# A drained sample sets the clip flag at the edge that ends this many cycles
# before the sample's cycle on the echo pins.
CLIP_LEAD = 4


@dataclass(frozen=True)
class Deal:
    start: int                # cycle of prefix sample 0 on the capture pins
    engine: int

    @property
    def first_echo(self):
        return self.start + ECHO_LATENCY


def changes_by_cycle(changes, initial):
    """Value per cycle from sorted (cycle, value) pairs."""
    def value(cycle):
        current = initial
        for at, new in changes:
            if at > cycle:
                break
            current = new
        return current
    return value


def symbol_timer(cycles, triggers, revision="B0", enable=(), core_resets=()):
    """Deals of the symbol timer over pin cycles 0 to cycles - 1.

    triggers: cycles with cap_trigger = 1. enable: sorted (cycle, value)
    changes of CTRL.enable as the core sees it, 1 from cycle 0 before the
    first. core_resets: (first, release) pairs, core_rst_n low from cycle
    first and sampled high at the edge that ends cycle release.
    """
    trigger_set = set(triggers)
    enabled = changes_by_cycle(enable, 1)
    resets = sorted(core_resets)
    deals = []
    aligned = False
    pending = None
    boundary = None           # engine 0's next start, aligned or not; None when no slot runs
    next_start = None
    engine = 0
    for cycle in range(cycles):
        held = any(first <= cycle <= release for first, release in resets)
        if held:
            aligned, pending, boundary, next_start = False, None, None, None
            continue
        on = bool(enabled(cycle))
        accept = on and cycle in trigger_set and (revision == "B0" or not aligned)

        if boundary is None:
            if accept:
                aligned, boundary, next_start, engine = True, cycle, cycle, 0
        elif accept:
            pending = cycle

        if boundary is not None and cycle == boundary:
            if pending is not None and on:
                resume = cycle + (pending - cycle) % SYMBOL_LEN
                aligned, pending, boundary, next_start, engine = True, None, resume, resume, 0
            elif not aligned:
                boundary, next_start = None, None

        if aligned and next_start == cycle:
            deals.append(Deal(cycle, engine))
            if engine == 0:
                boundary = cycle + SLOT_LEN
            engine = (engine + 1) % NUM_ENGINES
            next_start = cycle + SYMBOL_LEN

        if not on:
            aligned, pending = False, None
    return deals


def window_data(samples, valid, start):
    """The 1,024 data samples that an engine takes from a symbol starting at start."""
    data = np.zeros(FFT_LEN, complex)
    span = slice(start + PREFIX_LEN, min(start + SYMBOL_LEN, len(samples)))
    taken = np.where(valid[span], samples[span], 0)
    data[:taken.size] = taken
    return data


def echo_pins(samples, valid, deals, table, cycles, core_resets=(), wl=DEFAULT):
    """Echo pins by pin cycle for captured samples and deals.

    samples and valid cover at least every dealt symbol. Returns the arrays
    checked, echo_valid, echo_i, echo_q and the I and Q clip flags of each
    cycle's sample; cycles that a core reset leaves open are not checked.
    The table is taken as static (every doppler_step 0).
    """
    checked = np.ones(cycles, bool)
    out_valid = np.zeros(cycles, bool)
    out_i = np.zeros(cycles, np.int64)
    out_q = np.zeros(cycles, np.int64)
    clip_i = np.zeros(cycles, bool)
    clip_q = np.zeros(cycles, bool)
    parameters = symbol_parameters(table, 0, wl)
    cache = {}
    for deal in deals:
        data = window_data(samples, valid, deal.start)
        key = data.tobytes()
        if key not in cache:
            cache[key] = echo_symbol(data, parameters, wl)
        echo, flag_i, flag_q = cache[key]
        first = deal.first_echo
        last = first + SYMBOL_LEN
        for reset_first, _ in core_resets:
            if deal.start < reset_first:
                last = min(last, reset_first)
        count = max(0, min(last, cycles) - first)
        span = slice(first, first + count)
        out_valid[span] = True
        out_i[span] = echo.real[:count].astype(np.int64)
        out_q[span] = echo.imag[:count].astype(np.int64)
        clip_i[span] = flag_i[:count]
        clip_q[span] = flag_q[:count]
    for reset_first, _ in core_resets:
        checked[reset_first:reset_first + RESET_QUIET] = False
    return checked, out_valid, out_i, out_q, clip_i, clip_q


def echo_gaps(out_valid):
    """(first cycle, length) of every run of echo_valid = 0 between two echo samples."""
    edges = np.flatnonzero(np.diff(out_valid.astype(np.int8)))
    gaps = []
    for fall, rise in zip(edges[edges >= 0], edges[1:]):
        if not out_valid[fall + 1] and out_valid[rise + 1]:
            gaps.append((int(fall + 1), int(rise - fall)))
    return gaps


# clip flag of STATUS bit 3 (revision B0)

def clip_events(deal, clip_i, clip_q):
    """Core cycles whose closing edge sets the clip flag, for one drained symbol's flags."""
    samples = np.flatnonzero(np.asarray(clip_i) | np.asarray(clip_q))
    return [deal.first_echo + int(m) - CLIP_LEAD for m in samples]


def clip_flag(cycles, events, clears=(), resets=()):
    """Flag after the edge that ends each cycle; an event wins over a clear or reset in its cycle."""
    events, clears, resets = set(events), set(clears), set(resets)
    flag = np.zeros(cycles, bool)
    state = False
    for cycle in range(cycles):
        state = cycle in events or (state and cycle not in clears and cycle not in resets)
        flag[cycle] = state
    return flag
