HOULTON-ERG design plan
=======================

HOULTON-ERG regenerates radar echoes from an OFDM stream in ASAP7 at
1.06 GHz. A symbol arrives every 1,152 cycles (a 128-sample cyclic prefix and
1,024 samples of 16-bit I/Q). The top strips the prefix and deals each symbol
to one of eight identical engines in turn. An engine transforms the symbol,
applies four targets in the frequency domain, transforms back and drains the
echo symbol with its prefix. Eight engines at 1,152 cycles each give every
engine a slot of 9,216 cycles, and the eight drains laid end to end make one
echo stream with no gaps.

This plan is the specification. The ports, registers and protocol are in
``interface.rst``; the findings of the design review and how each is covered
are in ``design_review.rst``.

Levels
------

============  ================  ==========================  ======================
Level         Module            Instances                   Planned size
============  ================  ==========================  ======================
engine        ``erg_engine``    ``u_engine0``..``u_engine7`` 23,000 cells, 8 SRAMs
top           ``houlton_erg``                               11,000 own cells
============  ================  ==========================  ======================

The engine is hardened once and placed eight times. Its size is set by
``LEAK_TAPS``, the number of leakage taps (3 to 5), which is fixed in
``rtl/erg_pkg.sv``.

Clocks: ``core_clk`` at 0.943 ns and ``ring_clk`` at 20 ns, asynchronous to
each other. Modes: ``func`` and ``scan`` (shift, ``scan_en`` = 1, both clocks
at 10 ns).

Signal processing
-----------------

Subcarriers are numbered by signed frequency s = -512 to 511, held at bin
k = s mod 1024. A target applies a delay ramp and a complex leakage kernel:

    Z(s) = X(s) exp(j 2 pi theta(s)),  theta(s) = theta0 + (s + 512 + h) delta
    Y(s) = sum over i of c_i Z(s + h - i),  i = 0 .. LEAK_TAPS - 1,  h = LEAK_TAPS / 2

where delta is the delay step, theta0 the start phase sent with the symbol
(it already holds the Doppler phase) and c_i the taps. The kernel is cyclic
over the bins, and the ramp continues linearly through the h extra reads at
each band edge. The echo spectrum is the sum of the four targets' Y, and the
echo is its inverse transform. Because the ramp is defined over signed
subcarriers, a fractional delay bends the phase the same way on both sides of
DC.

Number formats and rounding
~~~~~~~~~~~~~~~~~~~~~~~~~~~

All arithmetic is two's complement. ``rnd_n(v)`` = floor((v + 2^(n-1)) /
2^n) (round half up) and ``sat_n(v)`` clamps v to n bits. Every operation
below is exact until its single rounding, so the bit-true model and the RTL
agree bit for bit.

============  ===========================================================
Quantity      Format
============  ===========================================================
Stored word   17-bit I and 17-bit Q, one SRAM word {I, Q}
Twiddle       14 bits, (round(8191 cos a), round(-8191 sin a)),
              a = 2 pi e / 1024, round half away from zero
Ramp phasor   14 bits, (round(8191 cos b), round(8191 sin b)),
              b = 2 pi p / 4096
Ramp phase    24-bit accumulator in turns; phasor address
              p = rnd_12(theta) mod 4096
Leakage tap   14 bits, 2^13 = 1.0
============  ===========================================================

Load: stored = 2 x (the 16-bit sample in the 17-bit word's upper bits).

Butterfly (radix-4, decimation in frequency), inputs x0..x3:

    u0 = x0 + x1 + x2 + x3
    u1 = x0 - g x1 - x2 + g x3
    u2 = x0 - x1 + x2 - x3
    u3 = x0 + g x1 - x2 - g x3

with g = j in the forward transform and g = -j in the inverse. Outputs:
y0 = sat_17(rnd_sh(u0)) and y_r = sat_17(rnd_(13 + sh)(u_r w_r)) for r = 1 to
3, where w_r is the twiddle of exponent e_r (conjugated in the inverse) and
sh is the stage's scaling shift. The twiddle is applied even where e_r = 0.

Target pass: Z = sat_17(rnd_13(X R)) with R the phasor, Y = sat_17(rnd_13(sum
c_i Z_i)). A disabled target gives Y = 0. Pass 0 writes Y into the
accumulator; passes 1 to 3 write sat_17(A + Y).

Drain: out = sat_16(rnd_1(v)) for each of I and Q. The I and Q saturation
flags are 1 where the clamp acted.

Stage shifts: forward 1, 1, 1, 1, 1 and inverse 1, 1, 1, 1, 1, so the
chain has unit gain and an OFDM symbol keeps its level through every stage.

Word lengths
~~~~~~~~~~~~

The word lengths above come from the bit-true model run against a
double-precision one (``model/wordlength.py``). The section below gives the
figures of that search.

Transform and bank map
~~~~~~~~~~~~~~~~~~~~~~

A 1,024-point transform is five radix-4 stages of 256 butterflies, one
butterfly (four samples) a cycle. Index i has base-4 digits d4..d0. Stage s
(0 to 4) works on digit q = 4 - s: butterfly b = 0 to 255 has inputs
i_j = b with digit j inserted at position q, for j = 0 to 3, and writes its
output r to i_r. Its twiddle exponents are e_r = r (b mod 4^q) 4^s mod 1024.
The forward transform reads natural order and leaves the spectrum in
digit-reversed order: bin k sits at index rev(k), the digit reversal of k.

Index i lives in bank (d0 + d1 + d2 + d3 + d4) mod 4 at address i >> 2.
The four inputs of a butterfly differ in one digit only, so they always sit in
four different banks, in every stage.

Memory and slot schedule
------------------------

Each engine holds eight ``fakeram7_256x34`` behind ``erg_sram_256x34``: set A
is banks a0 to a3 and set B is b0 to b3, each set one 1,024-sample symbol.

Slot count 0 is the cycle of ``in_start``. Phases start at fixed counts, each
after the previous phase's last write, so no read-after-write logic is needed
between phases:

=================  ==================  ===========================  =========
Phase              Issue counts        Sets                         Cycles
=================  ==================  ===========================  =========
Load               0 to 1023           write A, index n             1,024
Forward stage s    1056 + 288 s, 256   A to B, B to A, ... A to B   5 x 288
Pass p (target p)  2496 + 1088 p,      read B (bin at rev(k)),      4 x 1,088
                   1024 + 2 h reads    accumulate A (bin k)
Inverse stage s    6848 + 288 s, 256   A to B, ... A to B           5 x 288
Drain              8288 to 9439        read B at rev(n)             1,152
=================  ==================  ===========================  =========

A pass walks s = -512 - h to 511 + h, one spectrum read a cycle. The
accumulator of bin k is read and written back exactly 16 cycles later
(the write-back lag L = 16). Under the bank map, bin k and bin k - 16 never
share a bank, so the read-modify-write of a pass needs no stall.

The drain of one symbol overlaps the load of the engine's next symbol (which
writes A) and ends before that symbol's forward transform starts at count
1056 of the next slot.

Engine pipeline latencies:

=========================================  =======
Path                                       Cycles
=========================================  =======
issue to SRAM read access                  2
drain issue to ``out_valid``               8
pass: accumulator read to its write-back   16
=========================================  =======

The other phases' latencies are fixed in the RTL and listed in
``rtl/erg_pkg.sv``; each is shorter than its phase's gap of 32 cycles.

Latency
~~~~~~~

Counted in cycles from the trigger at the pins: 128 prefix samples, 3 cycles
to the engine, 8,288 to the drain's start, 8 in the drain and 3 to the echo
pins give 8,430 cycles against the specification's 9,240, which leaves 810
cycles of margin.
