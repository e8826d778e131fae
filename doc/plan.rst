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

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned size
   * - engine
     - ``erg_engine``
     - ``u_engine0`` to ``u_engine7``
     - 32,000 cells, 8 SRAMs
   * - top
     - ``houlton_erg``
     -
     - 11,000 own cells

The engine is hardened once and placed eight times. Its size is set by
``LEAK_TAPS``, the number of leakage taps (3 to 5), which is fixed in
``rtl/erg_pkg.sv`` at 3, the bottom of its range. The first estimate was
23,000 cells. Synthesis gives 32,111, because the transform's four complex
multipliers and the passes' three (ramp, kernel and Doppler products) are
separate pipelines that are busy in different phases but are not shared.
The compact engine (below) shares the butterfly's products with the
kernel, in a build of its own beside the frozen release.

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
Twiddle       17 bits, (round(65535 cos a), round(-65535 sin a)),
              a = 2 pi e / 1024, round half away from zero
Ramp phasor   14 bits, (round(8191 cos b), round(8191 sin b)),
              b = 2 pi p / 8192
Ramp phase    24-bit accumulator in turns, phasor address
              p = rnd_11(theta) mod 8192
Leakage tap   14 bits, 2^13 = 1.0
============  ===========================================================

Load: stored = 2 x (the 16-bit sample in the 17-bit word's upper bits).

Butterfly (radix-4, decimation in frequency), inputs x0..x3:

    u0 = x0 + x1 + x2 + x3
    u1 = x0 - g x1 - x2 + g x3
    u2 = x0 - x1 + x2 - x3
    u3 = x0 + g x1 - x2 - g x3

with g = j in the forward transform and g = -j in the inverse. Outputs:
y0 = sat_17(rnd_sh(u0)) and y_r = sat_17(rnd_(16 + sh)(u_r w_r)) for r = 1 to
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

We size the word lengths by running the bit-true model against a
double-precision model of the same chain, with ideal transforms, the exact
ramp and exact taps. The search follows the method of the thesis
"Implementazione di un modulatore Sigma Delta digitale per la sintesi di
segnali PWM ad alta fedeltà" (University of Bologna), section 2.3,
"Dimensionamento delle parole dei segnali". Each length is first lowered alone
while the others stay fine (twiddle, phasor and tap 24 bits, phase 32 bits,
phasor address 20 bits). The single minima are then combined, and while the
combination misses the limit the lengths are raised together in jumps, taking
the jump that meets the limit with the fewest bits. The stage shifts are
searched first, at the fine lengths, by moving one shift at a time between
stages. A move may not cost more than 1 dB at -9 dBFS, so the headroom stays.

The figure is the in-band error of the echo, the error power over the echo
power on the subcarriers abs(s) <= 401, in dBc. The stimulus is OFDM with
random QPSK on 1 <= abs(s) <= 400, 16 symbols at each input level (complex
rms against full scale), through the two tables below. One has four targets
with main taps at -6, -12, -18 and -24 dB, Doppler and irregular fractional
delays, the other one target at unit gain. Each figure is the worse of the
two tables' errors. The figures hold for these tables only, and another table
of the same kind can give a different one. The limit is -61 dBc, 1 dB under
the floor of -60 dBc.

Delays are in samples, Doppler in turns a symbol, and taps are complex gains
with the main tap (tap 1) given as magnitude and phase in radians:

=====  ======  ========  =======  ===============  =================  ===============
Table  Target  Delay     Doppler  Tap 0            Tap 1              Tap 2
=====  ======  ========  =======  ===============  =================  ===============
Four   0       3.2871    0.0123   0.010 + 0.006j   0.5 exp(0.52j)     -0.008 + 0.004j
Four   1       17.6129   -0.0071  -0.006 + 0.004j  0.25 exp(-1.31j)   0.005 - 0.003j
Four   2       40.1187   0.0310   0.003 - 0.002j   0.125 exp(2.44j)   0.002 + 0.003j
Four   3       101.0531  -0.0457  -0.002 + 0.001j  0.063 exp(-2.79j)  0.0015 + 0.001j
Unit   0       12.3767   0.0137   0.004 + 0.003j   1.0                -0.003 + 0.002j
Unit   1 to 3  disabled
=====  ======  ========  =======  ===============  =================  ===============

The bit-true model takes these values through the table's fields (a delay of
d samples as a step of -d/1024 turn, both steps in 24 bits, taps in the
searched tap width), and the double-precision model takes them as they are.
Each table's Doppler phases start at 0 with the first symbol.

The input range is -24 to -12 dBFS. The 17-bit stored words are not part of
the search, and at the fine lengths they alone give -62.5 dBc at -24 dBFS and
-56.5 dBc at -30 dBFS, so no choice of the searched lengths meets the floor
below about -26 dBFS. Above -12 dBFS the peaks of the symbol saturate the
transform stages (-47 dBc at -9 dBFS).

Each length alone, the others fine and the shifts all 1:

==================  =======  ========  ===============  ===============
Length              Package  Smallest  Error there      Error one below
==================  =======  ========  ===============  ===============
Twiddle             14       15        -61.2 dBc        -58.8 dBc
Ramp phasor         14       13        -61.4 dBc        -59.9 dBc
Leakage tap         14       14        -62.1 dBc        -60.0 dBc
Phase accumulator   24       22        -62.2 dBc        -60.3 dBc
Phasor address      12       12        -61.2 dBc        -58.7 dBc
==================  =======  ========  ===============  ===============

The shift search moves one shift from the last forward stage to the first
inverse stage (forward 1, 1, 1, 1, 0 and inverse 2, 1, 1, 1, 1), which gains
1 dB at the fine lengths (-63.5 against -62.5 dBc at -24 dBFS) and keeps the
spectrum 6 dB hotter through the passes.

Combined sets, error in dBc by input level in dBFS:

=======================  ======  =======  ===  =====  =======  ===========  =====  =====  =====  =====  =====
Set                      Twid.   Phasor   Tap  Phase  Address  Shifts       -24    -21    -18    -15    -12
=======================  ======  =======  ===  =====  =======  ===========  =====  =====  =====  =====  =====
Package                  14      14       14   24     12       all 1        -57.7  -57.7  -58.0  -58.0  -58.1
Fine                     24      24       24   32     20       all 1        -62.5  -65.5  -68.4  -71.4  -74.4
Joint, all free          17      14       15   23     14       all 1        -61.0  -63.3  -65.1  -66.5  -67.6
Joint, table widths      17      14       14   24     13       all 1        -61.2  -63.2  -64.8  -66.1  -66.7
Joint, shifts moved      16      14       14   24     13       moved        -61.6  -63.6  -65.0  -65.0  -65.3
=======================  ======  =======  ===  =====  =======  ===========  =====  =====  =====  =====  =====

The "table widths" rows keep the tap and phase widths of the target table.
``python3 model/wordlength.py`` prints these figures (394 model runs, about
two minutes).

The package set in the formats table above misses the floor at every level,
by about 2 dB. The 14-bit twiddles hold 8191 for 1.0, so three of the four
outputs of every butterfly lose 1 part in 8192, and over ten stages that gain
error alone gives -58.8 dBc. The smallest set that meets the limit and keeps
the target table as it is has 17-bit twiddles and a 13-bit phasor address,
with every other length and all shifts as in the package (-61.2 dBc at
-24 dBFS). With the moved shifts, 16-bit twiddles are enough.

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

Floorplan
---------

Engine
~~~~~~

The engine's width is set by the top's aspect and its height by the 52%
utilization target. Eight engines in two rows of four give the top a die of
W = 4w + 5g + 2M by H = b + 2h + g + 2M, with the engine's die w by h, the
12 um channel g, the top's 2.16 um margin M and its 20 um logic band b. For
W = 2H the engine must be wider than it is tall by (2(b + g + 2M) - 5g - 2M)/4,
about 2 um. With the engine's core c wide, its 1.08 um margin m and the core
area A = 16,822 um2 (the synthesized cells, grown by 1.22 for scan, spares,
the tree and repair, plus the banks, over 52%), w = c + 2m and
h = A/c + 2m, so

    4c^2 + (K1 - K2) c - 2 * 2 * A = 0,
    K1 = 8m + 5g + 2M = 72.96 um,  K2 = 2 (b + 4m + g + 2M) = 81.28 um

which gives a core of 130.79 x 128.79 um and a die of 132.95 x 130.95 um
(17,410 um2). The floorplan script solves the same equation from the top's
settings.

The banks stand along the north edge as four facing pairs, a set-A bank
mirrored and a set-B bank upright, so that the pins of each pair face each
other across a channel. The pairs abut back to back and share the width
evenly, so the extra width over four abutted pairs goes to the channels,
which grow from 10.9 to 14.8 um, where the four reads, four writes and 352
bank pins of the pair meet, and to the longer pin edge. The read and write
registers of each bank sit in its channel, under a density cap of 50% so that
the bank pins keep room for their wires. The butterfly, the multipliers and
the pass logic fill the middle, and the load, drain, parameter and ring
logic sit near the south edge.

.. image:: engine_layout.png
   :width: 400
   :alt: Routed engine: eight SRAMs in four facing pairs along the north edge

Every signal pin is on the south edge on M3, west to east in the order that
the top's wiring takes: ring input, ring clock and reset, scan inputs, the
sample inputs, core clock and reset, parameters, echo outputs, scan outputs,
ring output. Signals route on M2 to M6 and may cross the banks on M5 and M6.
Taps stand every 25 um, in the channel rows too.

Top
~~~

The engines stand in two rows of four, all in R0 with their pins south and
12 um apart in both directions. Engines 0 to 3 form the lower row and 4 to 7
the upper row, which matches the capture fan-out and echo merge, each of
which has one register stage per row. A band 20 um high along the south edge
holds the top's logic between the lower row and the converter pins. The
capture and echo pins sit on the south edge in the converter block's order,
which ``flow/pin_order.txt`` records and the floorplan script reads; the
ring, clock, reset and scan pins sit on the west edge. With the engine of the
engines of 132.95 x 130.95 um, the top's die is 596.2 x 298.4 um, 2.00:1.
The column step is rounded down to the 0.432 um grid that keeps the engines'
tracks on the top's, so the channels are 11.77 um.

The upper row's buses drop to the band on M7 over the lower row, which is
free above M6.

Clocking and test
-----------------

``core_clk`` and ``ring_clk`` each get a tree from the west edge. Clock
wires are estimated on M5, buffers are BUFx4 to BUFx12f, and leaves aim at
80 ps of slew. Every phase's datapath registers sit behind an
``erg_clock_gate`` that opens only while the phase has work, and every bank's
clock is gated by its own access, which brings a bank from about 3.0 mW to
about 1.45 mW at a slot's access rate.

Every flip-flop becomes a scan flip-flop after the floorplan, and the chains
are stitched by placement. An engine has four ``core_clk`` chains and one
``ring_clk`` chain on ``scan_in[4:0]`` and ``scan_out[4:0]``; at the top,
chain k runs through chain k of engines 0 to 7 in order and then through the
top's own flip-flops of that clock to ``scan_out[k]``. No chain mixes the two
clocks. Where a chain leaves one engine's tree for the next engine or for the
top's own flip-flops, it passes a lockup latch (DLLx1, open while the clock is
low) clocked from the leaf of the launching engine's clock pin, so the
receiving tree may be late by up to half a shift period. The 35 latches
between engines are in the RTL (``erg_lockup``), and the scan stage adds the
five after engine 7.

Spare cells are at least 2% of each level's cell area, with every row within
25 um of a group. A group near functional flip-flops holds gates and scan
flip-flops, and its flip-flops hang on the nearest functional leaf of their
clock once the tree is built. At the top, groups more than 15 um from every
top flip-flop stand in the channels between engines and hold gates only.

Power
-----

The engine has M1 and M2 rails, M5 straps at a 5.4 um pitch that also cross
the banks onto their M4 supply bars, and M6 straps that are its supply pins.
The top adds M7 straps onto the engines' M6 pins and an M8/M9 mesh, fed at
the strap segments under each bump's pad. The 3% static drop is shared as
1.0% inside an engine and 2.0% at the top. Power and drop are estimates,
because the SRAM has a typical view only.

Budgets
-------

=====================================  =========================================
Item                                   Budget
=====================================  =========================================
One ``core_clk`` stage at SS           943 ps less 28 ps uncertainty, 5% OCV,
                                       clock-to-output and setup: about 780 ps
                                       of logic and wire
SRAM read                              registered at the bank pins
Capture and echo ports                 330 ps outside, from the mean clock
                                       arrival, registered at the pins
Engine ``in_``, ``prm_``, ``out_``     40% of the period each side of the
                                       engine's edge
Ring ports                             10 ns at the top, 8 ns at an engine
Scan-shift port delays                 30% of the 10 ns shift period
Latency                                8,430 cycles against 9,240
=====================================  =========================================

RTL freeze
----------

The RTL is frozen. Revision A0's outlines, from the routed layouts that A0
was signed off on (the engine's width set by the top's aspect):

===============  ==================  ============  ===========
Level            Die (um)            Area (um2)    Utilization
===============  ==================  ============  ===========
``erg_engine``   132.95 x 130.95     17,410        52.1%
``houlton_erg``  596.16 x 298.44     177,920       81.4%
===============  ==================  ============  ===========

From here on, an RTL change needs a reason from a report, a review or a
failing test. Three were made after the freeze. The lockup latches between
the engines' chains and the timer's trigger acceptance as a kept module of
its own, so that B0's re-arm is a change of metal alone, change nothing that
the ports show in functional mode. The third, in release 1.6, makes the
symbol timer and the table transfer meet *HOULTON-ERG interface* (Symbol
timing, Table transfer), as the top bench's fault runs show. Revision B0 is
a patch in ``eco/`` applied to a copy of the frozen RTL, never an edit of
``rtl/``.

Speed grade at 1.15 GHz
-----------------------

The same RTL (A0's function) is built again for ``core_clk`` at 0.870 ns as
``erg_engine_fast`` and ``houlton_erg_fast``, beside A0 and B0, which do not
change. Every other limit is A0's: ``ring_clk``, scan shift, the corners,
OCV, uncertainty, the 330 ps outside the converter ports, the SLVT share,
spares, layers and drop shares. The grade keeps release 1.0's outlines and
pin positions, so that a chip can take either grade, and the target check
compares both with the released DEF.

The budgets follow from the period as before:

=====================================  ==================  ==================
Item                                   1.06 GHz            1.15 GHz
=====================================  ==================  ==================
Logic and wire in one stage at SS      about 780 ps        about 710 ps
Engine ``in_``, ``prm_``, ``out_``     377 ps              348 ps
(40% of the period)
Engine test ports in ``func`` (30%)    282 ps              261 ps
Capture pin to its first register      585 ps              512 ps
(period less 330 ps and 28 ps)
Power at the workload, TT              engine 17.05 mW,    about 18.5 mW and
                                       top 139.4 mW        151 mW
One gated bank at a slot's access      about 1.45 mW       about 1.57 mW
rate (estimate)
Static drop                            0.23% and 1.15%     about 0.25% and
                                                           1.25%
=====================================  ==================  ==================

Power scales with the clock at the same activity. The bank figure is an
estimate from the SRAM's typical-only view, and at 1.15 GHz it lies above
the 1.5 mW for each active SRAM that the drop requirement assumes. The drop
margins stay wide, and sign-off counts the Liberty power at the workload's
activity.

Before the grade's testbench and outline are locked, a trial synthesis and
placement at 0.870 ns decides whether the engine still fits the released
outline within the target check's 53% planned utilization.
The trial (``runs/grade_trial.rst``) found that synthesis at 0.870 ns adds
0.9% of area, 1.9% in the multipliers, and that the engine fits the released
outline at 52.4% planned utilization. Its routed engine passed the sign-off
checks at +24.2 ps of setup slack, so the grade keeps the released outline.

Reset budgets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both raw resets are asynchronous and enter two-flop synchronizers in the
top and in every engine. The top bounds each from its port to one core
period (``set_max_delay -ignore_clock_latency``), counted from the top's
mean clock arrival, where its input delay of 0 stands (517 ps at SS). In
release 1.0's constraints the engine counts its reset inputs from its own
mean clock arrival, so the engine and the top each let their part of the
path take most of the period, and only flat timing sees the whole: at
0.870 ns the grade's trial read -20.0 ps there. The grade therefore splits
the bound at the engines' reset pins (``constraints/fast_grade.tcl``):

* The engine's share covers what lies behind its pin: the port buffer
  (15 ps at SS alone, 26 ps on the slower edge of the top's long wire), a
  short wire, and the first synchronizer stage's setup (17 to 25 ps). The
  routed engine took 41 to 44 ps, alone and flat. That gives 50 ps. The
  grade's engine constraints put the reset pins' input delay at the top's
  share, so that the engine's path must end within the rest of the period.
* The top's share is the rest, 820 ps: about 300 ps of wire after the top's
  mean clock arrival (about 520 ps at SS), from the ports at the die's
  south-west corner to the farthest engine (engine 4, north-east), 8 to 11
  buffers of 25 ps at SS. The grade's top constraints bound each reset wire
  to each engine's pin by it, since the engine's abstract carries no check
  on those pins. The layout flow closes these wires 35 ps inside the share:
  sign-off read the wire to engine 4 21.5 ps slower than the flow did,
  because the register that stands for the mean arrival, which sign-off
  picks over three corners on its own extraction, lay 13.6 ps later, and
  because it counts the port's driving cell (5.0 ps).
* The top's mean clock arrival is the clock tree's to choose: the tree
  balances the top's registers against the engines' inner clock and spends
  skew on timing, and the grade top's layouts of release 1.6 put that mean
  anywhere from 505 to 596 ps at SS. The share thus leaves the wire 225 to
  315 ps. Buffered by the repairs every 45 to 65 um, the wire to engine 4
  took 270 ps in sign-off and met the share only on an early tree. The grade
  top therefore builds both raw resets as trunks (``flow/reset_trunks.tcl``
  and the grade's layout settings): chains of BUFx12f in segments of about
  160 um on M6 and M7, one up the west edge and along the middle channel,
  one along the band. Sign-off read 208 ps to engine 4's pin on a trial
  (``runs/release_1_6.rst``).
* A first split gave the engine 70 ps and the top 800 (runs C4 and C5 in
  ``runs/grade_closure.rst``). The engine left 26 to 29 ps of its share
  unused, and sign-off read the top's wire 15.8 ps over its share (run
  S3), so the split moved 20 ps to the top.
* Flat timing of both levels keeps the one-period bound alone. It counts
  from the mean clock arrival of all the chip's registers, engines'
  included, 538 ps at SS, about 21 ps later than the top's alone, so the two
  shares together must leave at least that much.

The one-period bound itself is kept: the specification gives no other
figure for the resets, and one core period is what the synchronizers'
first stages can take without a multicycle exception.


Budgets and measured figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's derived budgets beside what the routed layouts of release 1.2
gave (``runs/grade_closure.rst``: layout C8, sign-off runs S4 and S5, and
the grade's flat timing in the clean build):

=====================================  ==============  =======================
Budget                                 Derived         Measured
=====================================  ==============  =======================
Logic and wire in one stage at SS      about 710 ps    met: engine +15.0 ps on
                                                       logic (flow), top 0.0 ps
                                                       at the lockup latches
                                                       (S5), flat +15.0 ps past
                                                       them
Engine ``in_``, ``prm_``, ``out_``     348 ps          met in S4; flat +169.5
                                                       ps into and +154.2 ps
                                                       out of the engines
Engine test ports in ``func``          261 ps          met in S4
Capture pin to its first register      512 ps          +201.8 ps (C8, flow)
Raw resets, engine share               50 ps           39.9 to 45.1 ps used,
                                                       +4.9 to +10.1 ps (flow);
                                                       +5.0 ps in S4
Raw resets, top share                  820 ps          801.3 ps to engine 4,
                                                       +18.7 ps (S5)
Raw resets, whole bound (flat)         870 ps          +23.0 ps to engine 4
Power at the workload, TT              about 18.5 and  18.17 and 148.7 mW
                                       151 mW          (S4, S5; estimates)
Static drop                            about 0.25%     0.23% and 1.23% (S4,
                                       and 1.25%       S5; estimates)
Engine utilization                     at most 53%     52.4% planned, 52.6%
                                       planned         placed
SLVT share                             at most 32%     engine 13.9%, top 2.4%
=====================================  ==============  =======================

Revision B0 of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The grade's B0 is A0's metal change made on the grade's routed databases
by the same scripts, so that a chip built on the grade's base masks takes
the two test-procedure changes as a metal respin. Its budgets are B0's: one
spare flop and ten spare gates in the engine, twenty spare gates at the top,
nothing below M1 changed and no cell added, moved or resized. A changed
path that missed could be mended with spare cells or wiring alone, so the
clip flag's path had to meet 0.870 ns on the spares that the grade's status
group offers. The placement region that holds the grade's status register
beside the drain keeps those spares 0.6 to 6.0 um from the flag's nets.

=====================================  ==============  =======================
Item                                   Budget          Grade B0
=====================================  ==============  =======================
Engine spares in use                   1 flop and      1 flop and 4 gates
                                       10 gates
Top spares in use                      20 gates        none
Clip flag's paths, setup at SS         0 ps            +276.1 ps
Clip flag's paths, hold at FF          0 ps            +48.2 ps
Timer's accept path, setup at SS       0 ps            +164.9 ps
Timer's accept path, hold at FF        0 ps            +67.5 ps
=====================================  ==============  =======================

The figures are the ECO stage's, on extracted wires (``runs/grade_b0.rst``).

Compact engine
--------------

The released engine is 32,116 cells, well over the 23,000 first estimated,
and most of the difference is arithmetic that idles for half of each slot.
The butterfly's three complex products (10,608 cells) work only in the
transform phases (counts 1056 to 2496 and 6848 to 8288), and the leakage
kernel's three-term product (7,718 cells) only in the passes (2496 to 6848).
The compact engine is a second build of revision A0's function at 1.06 GHz
in which the kernel runs on the butterfly's product arrays. Its levels are
``erg_engine_compact`` and ``houlton_erg_compact``, built with
``VARIANT=compact`` into build folders of their own. The module is still
``erg_engine``, with the released ports, clocks, modes and pin order, so the
top's RTL and the testbench are A0's. Its RTL is ``rtl/compact/`` over the
released files that it shares. The released A0, B0 and the grade do not
change.

Shared datapath
~~~~~~~~~~~~~~~

In a pass, the operand registers of the three arrays (``u_re`` and ``u_im``
of butterfly outputs 1 to 3) take the kernel's window terms Z_0 to Z_2,
sign-extended to 19 bits, and the twiddle registers (the value registers of
the three twiddle lookups) take the taps c_0 to c_2. Each selection sits at
the register's D input, so nothing is added between a register and its
array. A tap is scaled by 8 on the way in, which is exact in 17 bits, so

    Y = sat_17(rnd_13(sum c_i Z_i)) = sat_17(rnd_16(sum 8 c_i Z_i))

and the products round at the same point as a twiddle product at a stage
shift of 0. The butterfly rounds each product alone, while the kernel
rounds once after the sum, so in a pass the arrays take no round constant
and hand their exact products to a three-term adder in a stage of its own,
which adds 2^15, and a last stage shifts by 16 and clamps. The pass select
is the pass's busy flag, which also forces the stage shift to 0.

=====  =====================================  ==============================
Stage  Transform (butterfly output r)         Pass (kernel)
=====  =====================================  ==============================
0      ``u`` r and w_r                        Z_(r-1) and 8 c_(r-1)
1      partial products                       partial products
2      exact product plus its round constant  exact product
3      shift and clamp, to the write request  sum of three, plus 2^15
4                                             shift by 16 and clamp
=====  =====================================  ==============================

From the window to the kernel's output the pass takes five stages against
the released kernel's four, and the kernel's output waits one stage less
before the accumulation, so the pass's read-to-write-back lag stays 16
cycles (``ACC_LAG``), the lag at which the bank map is free of conflicts. No
phase count moves, and the latency stays 8,430 cycles. The ramp keeps its
own array, because it works in the same cycles as the kernel.

The operand registers and the arrays used to run on the butterfly's gated
clock, which stops after each stage's last butterfly and stays off from
count 2471 to 6848. They now have gates of their own that open in the
transform and in the passes (``u_operand_gate``, the arrays' gates, the
twiddle lookups' gates), and the three-term adder has one that opens in the
passes (``u_sum_gate``). ``interface.rst`` gives the schedule.

Size
~~~~

Synthesis by module at 0.943 ns (``make cells-by-module``), released engine
against compact:

=================================  ================  ================
Module                             Released          Compact
=================================  ================  ================
Butterfly, without its arrays      1,587             2,325
Product arrays (3)                 10,608            10,976
Twiddle lookups and exponents      3,556             3,720
Target pass, without its arrays    1,527             1,388
Leakage kernel                     7,718             none
Ramp product                       2,480             2,476
Whole engine                       32,116 cells,     25,599 cells,
                                   7,710 um2         6,728 um2
=================================  ================  ================

The estimate was about 25,400 cells and 6,750 um2; synthesis is 0.8% over
the cells and 0.3% under the area. The 738 cells of the butterfly's own
growth are the operand selection on 3 x (2 x 19) bits, the three-term adder
and its clamp. The arrays grow by 368 cells because their second stage now
keeps the whole product (38 bits a part in place of 22), and the twiddle
lookups by 164 for the tap selection on 3 x (2 x 17) bits.

The engine's outline follows from the released rule: the synthesized cells
grown by 1.22, plus the banks (3,000 um2), at 52% utilization give a core of
14,539 um2. The width rule for the top's aspect then gives a core of
121.55 x 119.61 um and a die of 123.71 x 121.77 um (15,065 um2, 13.5% under
the released 17,410 um2). The bank channels narrow from 14.8 to 12.5 um, and
the south edge's 129 pins stand 0.90 um apart (0.97 um in the released
engine). The top keeps two rows of four engines, 12 um channels and the
20 um logic band, so its die is 559.44 x 279.99 um (156,637 um2 against
177,864, 2.00:1), with 11.93 um between the columns and 11.88 um between the
rows.

The compact engine as routed in its first pass, with the four facing bank
pairs along the north edge and their narrower channels:

.. image:: engine_compact_layout.png
   :width: 400
   :alt: Routed compact engine: eight SRAMs in four facing pairs along the north edge

Checks at the floorplan
~~~~~~~~~~~~~~~~~~~~~~~

The smaller engine keeps its eight banks and its 129 pins on a shorter
south edge, so the target check (``make check-targets``) now also reads
that each row segment in the four bank channels holds a tap, and that no
south edge places its pins closer than 0.72 um, the pitch of the top's own
south pins. It runs on the placed layout, in CI, and on the routed one, for
the released levels too. The taps and pins stand as the floorplan places
them: every one of the compact engine's 4 x 154 channel row segments has
its tap, and the pins stand 0.90 um apart.

Power
~~~~~

At the workload (sign-off, TT) the compact engine draws 17.92 mW against
the released 17.05 mW. The banks' 9.13 mW do not change, and the logic
draws 0.86 mW more, because the three arrays, which are wider than the
released kernel's, now work through the passes, together with their
operand registers. Leakage is about 2% lower. Power and drop remain estimates,
because the SRAM has a typical view only.

``make power-compare`` splits both engines' sign-off power by module and
gated clock branch:

===========================================  ========  ========  ==========
Part (mW)                                    Released  Compact   Difference
===========================================  ========  ========  ==========
Product arrays (3)                           1.374     3.023     +1.648
Leakage kernel                               1.210     none      -1.210
Butterfly's registers, selection and adder   0.449     0.830     +0.381
Twiddle lookups                              0.219     0.325     +0.106
Clock tree buffers                           1.402     1.569     +0.167
Target pass without kernel and ramp          0.578     0.425     -0.153
Spare cells                                  0.196     0.138     -0.058
Banks and the rest                           11.624    11.607    -0.017
Engine                                       17.052    17.916    +0.865
===========================================  ========  ========  ==========

The arrays' gates pass 55.3% of the ``core_clk`` edges, against 22.0% in
the released engine, and each array keeps the whole 38-bit product in its
second stage. Their pass work costs about 1.65 mW where the kernel drew
1.21 mW. Two parts of it do no work in a pass: the twiddle lookups clock
their fold and table stages, although a pass only reads the value
registers that hold the taps (up to 0.15 mW with their tree), and the
arrays' output registers ``y`` clock although nothing reads them in a pass
(about 0.11 mW with their tree). Gating both to the transform alone would
recover about 0.26 mW. The rest, about 0.6 mW, is the cost of the wider
arrays, the operand selection and the three-term adder, and stays with the
sharing. ``runs/compact_power.rst`` has the tables by class, component and
gate.

RTL freeze of the compact engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact engine's RTL is frozen at the first full pass of both levels,
whose routed outlines are:

========================  ==================  ============  ===========
Level                     Die (um)            Area (um2)    Utilization
========================  ==================  ============  ===========
``erg_engine_compact``    123.71 x 121.77     15,065        52.5%
``houlton_erg_compact``   559.44 x 279.99     156,637       80.3%
========================  ==================  ============  ===========

The specification's limits for the derivative now hold these outlines as
die-area goals: the engine at most 15,200 um2 and the top at most
158,500 um2. From here on, an RTL change of the compact engine needs a
reason from a report, a review or a failing test.

Revision B0 of the compact engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A chip built on the compact engine's base masks must take the two
test-procedure changes as a metal respin too, so the derivative gets A0's
B0 by the released ECO scripts on its own routed databases, under B0's
budgets and the derivative's limits. The B0 patch edits the released
engine's top module, and the derivative has its own copy of that module,
so its patched RTL carries the same hunk in ``rtl/compact/erg_engine.sv``
(``eco/erg_engine_compact_b0.patch``), and both B0 netlists are proved
against that RTL. The compact engine has no placement region for its
status register, but its status group's spares stand 1.3 to 14.3 um from
the flag's nets, within reach.

=====================================  ==============  =======================
Item                                   Budget          Compact B0
=====================================  ==============  =======================
Engine spares in use                   1 flop and      1 flop and 4 gates
                                       10 gates
Top spares in use                      20 gates        none
Clip flag's paths, setup at SS         0 ps            +254.2 ps
Clip flag's paths, hold at FF          0 ps            +47.1 ps
Timer's accept path, setup at SS       0 ps            +205.6 ps
Timer's accept path, hold at FF        0 ps            +40.4 ps
Die area, engine and top               15,200 and      15,065 and 156,638 um2
                                       158,500 um2     (A0's, frozen)
=====================================  ==============  =======================

The path figures are the ECO stage's, on extracted wires
(``runs/compact_b0.rst``).

Power recovery of the compact engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power split above shows clocking in the passes that does no work, so
the compact RTL freeze is lifted for one change of clock-gate enables, with
no change of the datapath:

* Each twiddle lookup's fold and table stages go back to A0's enable
  (``twiddle_busy``). Its value register gets a gate of its own, open for
  ``twiddle_busy`` and for the tap load at P + 1, and holds the tap through
  the rest of the pass with its clock stopped.
* Each product array's output register ``y`` gets a gate of its own on
  ``multiply_busy``, the transform's enable. Its operand and product stages
  keep the pass-extended enable that the three-term adder needs.

That is six gates more, 84 in all, each behind ``erg_clock_gate`` with its
scan bypass. The engine stays bit-exact with the released engine, and the
outline, pins, macro places and die-area goals stay as frozen. The new
compact A0 and B0 replace release 1.4's under the same level names, since
the compact engine has gone to no chip; 1.4's compact views stay buildable
from that release's commit (``doc/integration.rst``).

=====================================  ==============  =======================
Item                                   Budget          Source
=====================================  ==============  =======================
Engine power at the workload           17.75 mW        specification's limit
                                                       (estimate)
Top power at the workload              145.0 mW        eight engines at
                                                       17.75 mW and 3.0 mW
Estimated saving                       about 0.26 mW   ``runs/compact_power.rst``
Worst setup at SS, engine              0 ps            was +26.9 ps (S9), from
                                                       the lookup value register
Hold at FF, engine                     0 ps            was +7.7 ps (S9)
=====================================  ==============  =======================

Both power figures are estimates from sign-off's power check, which reads
the SRAM's typical view.

Sign-off's power check on the first layout of the new RTL read 17.832 mW:
the gates saved what was estimated, but the rebuilt clock tree cut its
leaves into many small clusters and took 49 buffers more than release
1.4's. With the compact engine's leaf clusters filled up to 64 sinks, the
engine draws 17.508 mW (``runs/power_recovery.rst``, release 1.5's clean
build):

=====================================  ==============  =======================
Item                                   Budget          Release 1.5
=====================================  ==============  =======================
Engine power at the workload           17.75 mW        17.508 mW (estimate)
Top power at the workload              145.0 mW        143.3 mW (estimate)
Worst setup at SS, engine              0 ps            +21.9 ps, from a lookup
                                                       value register
Hold at FF, engine                     0 ps            +7.0 ps
Static drop, engine                    1.0%            0.41%
Die area, engine and top               15,200 and      15,065 and 156,638 um2,
                                       158,500 um2     the frozen outlines
=====================================  ==============  =======================
