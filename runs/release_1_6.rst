Release 1.6: the mended timer and table transfer
================================================

Release 1.6 mends three faults of the top's symbol timer and table
transfer, and one more of the same kind that the new bench runs found
(``doc/design_review.rst``, F22 to F25). The engine's RTL does not change,
so every top configuration is laid out again on the released engines:
A0, the 1.15 GHz grade and the compact top, and their B0s by the released
ECO scripts. ``make signoff`` now also runs the grade B0's checks, scan
shift and flat timing on the released B0 (F26). The grade top
first missed its reset-wire budget (F27); reset trunks closed it, and a
clean ``make signoff`` then passed. The release runs on the same build
gave SIGNOFF PASS on all twelve configurations, two of them made by hand
after ``make release`` had failed one engine run on a proof's time (F29).
Release 1.6 is released from that build: its layouts and figures are those
of ``7f3bf4a``.

The RTL
-------

``dcded31`` mends the three reported faults, and a later commit the fourth:

* ``erg_trigger_accept`` takes the held term (``aligned`` or ``pending``),
  so revision A0 takes no trigger while an accepted one waits. B0's patch
  still moves the accept loads onto ``accept_any``; its hunk changed only
  in its context line.
* ``erg_symbol_timer`` stops its count, while unaligned, from engine 0's
  boundary to that symbol's deal cycle and in the partial symbol that a
  new alignment skips, and a pending alignment takes effect where the count
  stops. A stopped count rests at engine 0's boundary.
* ``erg_target_table`` asks for the committed table again on one
  synchronized bit, ``wanted``, which is 0 in core reset and from the
  capture on, in place of the cleared ``loaded`` bit.

The overrun proof needed two lemmas for the skipped part (a busy engine is
clear of its next deal, and no start is in flight); with them it passed in
about a minute and a half, and the damaged timer still ended without a
proof.

Layouts
-------

The tops were laid out twice in the working build, first on ``dcded31``
(L1) and then on the skip mend (L2), each with the engines and their views
built again. ``make compare-1.2`` found the A0 and grade engines equal to
release 1.2's, DEF byte for byte and GDS with dates cleared, and both tops'
die area, 102 pins and 8 engine places equal. The B0 ECO scripts ran
unchanged on the new databases: the top's ECO moved the timer's accept loads
(14 in A0, 4 in the grade, 16 in the compact top) onto ``accept_any`` with
no spare cell and 2 nets rerouted, base layers equal by DEF and GDS, and
both B0 netlists proved equal to the patched RTL.

The flow's figures at the final stage (SS setup at 0.943 ns, the grade at
0.870 ns; hold at FF):

=====================  =======================  ==========  ========  ===========
Top                    Setup past the latches   Hold (ps)   Cells     Tree
                       (ps)                                           buffers
=====================  =======================  ==========  ========  ===========
A0, release 1.2        +87.9                    +7.6        131,962   128
A0, L2                 +109.5                   +9.7        131,975   120
grade, release 1.2     +4.1                     +12.5       132,875   132
grade, L1              -65.2                    +12.6       133,607   206
grade, L2              -90.1                    +12.5       133,611   n/a
compact, L2            +14.6                    +10.1       129,297   n/a
=====================  =======================  ==========  ========  ===========

The compact top's worst path past the latches is a Doppler phase register
(+14.6 ps); L1 had read +79.5 ps there.

The grade's reset wire
~~~~~~~~~~~~~~~~~~~~~~

The grade splits each raw reset's one-period bound at the engines' reset
pins, and the top's share (820 ps, which the flow closes 35 ps inside)
counts from the mean clock arrival of the top's registers (``doc/plan.rst``,
Reset budgets of the grade). In L1 and L2 the core reset wire to engine 4
misses it:

==================================  ==============  ==============  ==============
Grade top, SS                       Release 1.2     L1              L2
==================================  ==============  ==============  ==============
reference register's arrival        504.6 ps        575.5 ps        595.5 ps
wire to ``u_engine4/core_rst_n``    276.3 ps        274.7 ps        279.6 ps
slack against 785 ps                +4.1 ps         -65.2 ps        -90.1 ps
top registers' mean arrival         496.0 ps        568.2 ps        577.6 ps
engine clock pins                   282 to 317 ps   316 to 346 ps   320 to 338 ps
==================================  ==============  ==============  ==============

The wire, on M6 with 11 buffers from the south-west ports to engine 4's
pin, is the same in all three; the start of the path has moved. The tree
balances the top's registers against the engines' inner clock (the engine
view's clock tree path is 177 to 209 ps short and 261 to 293 ps long). In
release 1.2 the registers sat 196 ps after the engine pins, in L1 228 ps,
and L1's tree was deeper (206 buffers and 18 levels against 132 and 15;
the tree builder reported that it joined far cells in twos to fours).

Settings tried on L1's placement, each from the clock tree on, before the
cause was clear (a sweep that the plan's method does not allow, so none is
kept):

====  ==================================================  =================
Try   Change                                              Flow slack
====  ==================================================  =================
T1    leaf clusters of up to 64 sinks                     latency 356 to
                                                          628 ps at the tree
T2    tree buffers BUFx12f only                           -67.6 ps
T3    tree and root buffers BUFx24                        latency 393 to
                                                          663 ps at the tree
T4    -max_skew 60 ps                                     -104.2 ps
T5    no BUFx4 in the tree                                -47.0 ps
T6    register clock pins at -50 ps latency as skew       -81.6 ps
T7    the same at +60 ps                                  -471 ps at the tree
T8    wide wires for long late nets (on L2's tree)        -88.0 ps
====  ==================================================  =================

None moved the registers' mean back near 500 ps. With a tree as good as
release 1.2's the share leaves the wire 0 to 30 ps, so a fix has to change
the budget or the tree's structure rather than draw a better tree (the
reset trunks below do the latter for the reset wire).

Flat timing of the grade, which judges the whole one-period bound, passes on
L2 (+5.1 ps past the latches; A0 +4.4 ps, compact +14.6 ps). It counts from
the mean arrival of all the chip's registers, which lies at 549.3 ps, 46 ps
before the top's own reference (595.5 ps); the plan took it to lie 21 ps
after. The reset reaches engine 4's first synchronizer stage at 849.9 ps,
300.6 ps after that mean. The split at the engines' pins is therefore the
stricter check on this layout, and the grade top's sign-off, which sees only
its own share, would fail it.

``make signoff`` in the working build
-------------------------------------

``make signoff`` ran in the working build from ``18f2571`` (the layouts of L2,
engines and reference builds already built), without ``--record``, from
18:46 to 22:09, and its summary reads 67 steps, 8 failed. The machine was
shared: CI ran beside its first sign-off runs and again beside its last two,
and a few single checks ran again beside them (below). Its results:

* Layouts: the grade B0 layout step failed. Its damaged-copy test resized a
  spare by name, which the grade top's new layout made a spare flop
  (``4eef90c`` mends the test; the grade B0 layouts then passed alone, with
  base layers equal and both netlists proved). The other seven passed.
* Proofs: all three passed.
* Project lane: every step passed, the five new released-B0 steps among
  them (B0 engine spares in use: 1 flop and 4 gates, within the budget, and
  the budget check failing on one gate; B0 top: none in use; every chain of
  both B0 netlists shifts; B0 flat timing as A0's). ``compare-1.2`` found
  the engines equal and the tops' floorplans frozen, ``compare-1.3`` the
  grade B0 engine equal, and ``compact-frozen`` the compact outlines.
* Sign-off runs, with the record of release 1.5 (so ``record`` fails on the
  new tops' cell area and excepted endpoints, as it must until a clean run
  records them):

==========================  ============  ==========================================
Configuration               Verdict       Failed checks and cause
==========================  ============  ==========================================
erg_engine                  FAIL          routing: the router was killed for lack
                                          of memory while CI shared the machine;
                                          the check alone passed again
erg_engine_b0               PASS
erg_engine_fast             PASS
erg_engine_fast_b0          PASS
erg_engine_compact          PASS
erg_engine_compact_b0       PASS
houlton_erg                 FAIL          crossings (the new ``wanted`` bit had no
                                          entry), levels (the engine run above),
                                          record
houlton_erg_b0              FAIL          crossings, record
houlton_erg_fast            FAIL          crossings, record, and slack: -45.6 ps
                                          on the core reset wire to engine 4
houlton_erg_fast_b0         FAIL          slack (-45.6 ps, as the grade A0), record
houlton_erg_compact         FAIL          record only (crossings read the mended
                                          configuration)
houlton_erg_compact_b0      FAIL          record only
==========================  ============  ==========================================

``e2b79e3`` lists ``wanted`` with the other synchronized levels into the ring;
the runs that started after it (the compact top, the compact B0 top and the
grade B0 top) read it, and the crossing check alone then passed on
``houlton_erg``, ``houlton_erg_b0`` and ``houlton_erg_fast``. The tops'
figures: A0 setup 0.0 ps at the latches, hold +9.6 ps, 139.6 mW; compact
setup 0.0 ps, hold +9.0 ps, 143.3 mW against its goal of 145.0 mW (goals
passed); grade setup -45.6 ps, hold +12.3 ps, 148.8 mW (estimates).

The last step, the compact power comparison, passed. The eight failed steps
are the grade B0 layout step, ``erg_engine``'s run and the six top runs;
on the layouts as they stand, only the grade tops' slack remains once the
record is written again and the engine run repeated, which a clean
``make signoff SIGNOFF_FLAGS=--record`` does. CI on ``60ed2f8`` passed on a
fresh clone with an empty HOME in 13 minutes 54 seconds, beside the last two
sign-off runs.

The reset trunks (R1 to R3, L3)
-------------------------------

The wire was the other half of the miss. The repairs buffer it on the
placement estimate, which times a net on the average layer (0.032 ohm/um),
so they put a BUFx12f every 45 to 65 um; the router then takes M6 and M7
(about 0.012 ohm/um), where each stage costs mostly the buffer's own
delay. A probe on L2's clock tree stage timed a hand-built chain of BUFx12f
to engine 4's pin along the same path with 60 to 170 um between buffers:
the estimate was flattest from 100 to 140 um and 37 ps faster than at
60 um. Four more facts from probes on that stage and from trial layouts:

* A wide rule (three times the width on M6 and M7) gained 33 ps in the
  estimate, but the router kept the least width on those layers (its
  DRT-9973: the cuts under a wide wire would have to be as wide), so the
  rule is not used.
* The port's buffer, sized as the trunk's cells, drives the first segment
  itself, which takes one buffer out of each chain. At 127 um segments the
  flow read the wire 11.5 ps faster for it (222.6 against 211.1 ps), but
  sign-off 4.8 ps slower (236.0 against 240.8 ps), on layouts whose routing
  differs too, so the gain is not shown.
* A tree built without timing (-no_timing) or with -max_skew 40 ps on
  R2's placement put the top's registers later still (latency up to 637
  and 643 ps), and setup missed by 49.0 and 68.1 ps; the timing-driven
  tree stays.
* The top's mean clock arrival moves with each layout: 522.7 to 580.0 ps
  in the flow over the trials, against 595.5 ps in L2.

``flow/reset_trunks.tcl`` (``7f6f78c``) builds one chain for each trunk that
a level's settings list, and the grade top lists two for each reset: up the
west edge and along the middle channel to the upper row (637 um), and along
the band to the lower row and the top's synchronizers (494 um). Trial
layouts from L2's floorplan at three segment lengths, each followed by
sign-off's ``--only slack`` on the grade top:

====  ========  ============================  ============================  ============
Run   Segment   Flow: reference, wire,        Sign-off: reference, wire,    Sign-off
                slack against 785 ps          slack against 820 ps          verdict
====  ========  ============================  ============================  ============
R1    106 um    579.4, 211.9, -6.8 ps         572.0, 234.7, +13.3 ps        PASS
R2    127 um    547.0, 211.1, +26.9 ps        556.9, 240.8, +22.3 ps        PASS
R3    159 um    577.3, 194.4, +13.3 ps        576.3, 208.2, +35.5 ps        PASS
====  ========  ============================  ============================  ============

(Figures in ps at SS, to ``u_engine4/core_rst_n``; sign-off's wire counts
the port's driving cell.) Sign-off read the longest segments fastest, as
the buffers' own delay (about 20 ps a stage) outweighs the wire's at these
lengths, so the grade's settings take 159 um segments (``reset_trunk_step``
200, which divides each trunk into segments of at most 200 um). R3's
reset path in flat timing of the grade reads +63.1 ps (L2: +5.1 ps), and
flat timing +15.0 ps past the latches overall. Sign-off read R3's wire
13.8 ps slower than the flow and the reference 1.0 ps earlier, inside the
flow's 35 ps margin.

L3 is the working build laid out again from ``7f6f78c``: every stage of
every level from placement on ran again, since the stage script changed.
The three engines, the A0 top and the compact top came out equal to L2 by
DEF, the grade top equal to R3, and each B0 passed its layout step. A
partial sign-off run of the grade top on L3 passed electrical (13 items),
clocks (16), sdc (21), constrained (19) and routing (6); the kit has no
antenna rules.

Clean ``make signoff`` (S17 to S28)
------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of ``7f3bf4a``
from 23:06 to 02:58, alone on the machine apart from CI's run on ``93fdb4c``
beside the last sign-off run (02:32 to 02:47, passed in 15 minutes).
Every layout came out equal by DEF to L3's, so the figures are L3's. Its
summary reads 67 steps and 0 failed, and every configuration reads
SIGNOFF PASS:

==========================  =======  ==========  ==========  =======  =========  =======
Configuration               Verdict  Setup (ps)  Hold (ps)   Drop     Power      Minutes
==========================  =======  ==========  ==========  =======  =========  =======
erg_engine                  PASS     +28.7       +9.0        0.23%    17.05 mW   42
erg_engine_b0               PASS     +28.7       +9.0        0.23%    17.05 mW   46
erg_engine_fast             PASS     +5.0        +2.2        0.23%    18.17 mW   43
erg_engine_fast_b0          PASS     +5.0        +2.2        0.23%    18.17 mW   46
erg_engine_compact          PASS     +21.9       +7.0        0.41%    17.51 mW   35
erg_engine_compact_b0       PASS     +21.9       +7.0        0.41%    17.51 mW   38
houlton_erg                 PASS     0.0         +9.6        1.15%    139.6 mW   90
houlton_erg_b0              PASS     0.0         +9.6        1.15%    139.6 mW   90
houlton_erg_fast            PASS     0.0         +12.3       1.23%    148.9 mW   92
houlton_erg_fast_b0         PASS     0.0         +12.3       1.23%    148.9 mW   93
houlton_erg_compact         PASS     0.0         +9.0        1.23%    143.3 mW   85
houlton_erg_compact_b0      PASS     0.0         +9.0        1.23%    143.3 mW   72
==========================  =======  ==========  ==========  =======  =========  =======

Setup is at SS in the functional mode (the tops' 0.0 ps is at borrowing
lockup latches), hold the worst over the corners; drop and power are
estimates. The grade top's core reset wire to engine 4 reads +35.5 ps
against its share, and flat timing of the grade +63.1 ps on the reset path
and +15.0 ps past the latches (B0 the same); A0's flat timing reads
+4.4 ps past the latches and the compact top's +14.6 ps. The B0 ECOs
rerouted 13, 17 and 18 nets in the engines and 3, 2 and 2 at the tops,
with no cell added, moved or resized. ``runs/signoff.csv`` holds the run's
record.

The clone had no copy of the specification's lock beside it, so each of
these runs read its lock check as not applicable (N/A), and nothing was
compared there; the release runs below compared it.

``make release`` (release 1.6)
-------------------------------

A first ``make release`` in the same build, from 04:15, was stopped at
05:05 once its first four engine runs had read the lock check as N/A,
for the reason above. With the lock made reachable from the clone (a link
outside the repository, not committed), ``signoff lock`` there read LOCK
PASS (0 of 54 locked files missing or changed, 0 pending rows), and ``make
release`` ran again from the start at 05:05, on the summary of 67 passed
steps, four runs at a time on three cores each (``build/release-*.log``).
The release runs that passed:

==========================  ==============  ======  =======  ===========
Configuration               Verdict         Checks  Minutes  Started by
==========================  ==============  ======  =======  ===========
erg_engine                  SIGNOFF PASS    29       51.5    by hand
erg_engine_b0               SIGNOFF PASS    30       51.7    make
erg_engine_fast             SIGNOFF PASS    29       45.7    make
erg_engine_fast_b0          SIGNOFF PASS    30       50.5    make
erg_engine_compact          SIGNOFF PASS    29       44.3    make
erg_engine_compact_b0       SIGNOFF PASS    30       48.6    make
houlton_erg                 SIGNOFF PASS    30       82.8    by hand
houlton_erg_b0              SIGNOFF PASS    31       88.0    make
houlton_erg_fast            SIGNOFF PASS    30       95.2    make
houlton_erg_fast_b0         SIGNOFF PASS    31       95.8    make
houlton_erg_compact         SIGNOFF PASS    30       77.3    make
houlton_erg_compact_b0      SIGNOFF PASS    31       75.0    make
==========================  ==============  ======  =======  ===========

The last line of each passing release run::

    SIGNOFF PASS erg_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS erg_engine_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS erg_engine_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS erg_engine_fast_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS erg_engine_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS erg_engine_compact_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS houlton_erg: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS houlton_erg_b0: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS houlton_erg_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS houlton_erg_fast_b0: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS houlton_erg_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS houlton_erg_compact_b0: 31 passed; not applicable: antenna, rebuilt, faults

In that run, ``erg_engine`` (started at 05:05) failed one check::

    FAIL  mutants      1 of 2 items passed, 2719 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    SIGNOFF FAIL erg_engine (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Of the draw of 30 over all modules, four survivors are the clock-gate
faults that ``make gate-mutants`` catches (``tests/cases/README.rst``), as
in every release. The fifth, mutant 17 (``rtl/erg_sync.sv:13:
u_status.u_clear_sync.stable inverted``), is one that the sign-off command
proves equivalent and replaces: in S17 its proof ended, and the draw took
mutant 32 in its place (caught by ``both_resets``); the stopped first
release run had passed its mutant check too. Here the proof did not end in the time that the command
gives it, with 12 jobs of sign-off on the machine's 15 cores, and the
mutant counted as a survivor. Nothing in the design changed for it
(``doc/design_review.rst``, F29). As ``make release`` runs each top after
its engine, it did not start ``houlton_erg``, and it ended with an error
after the other ten. The two runs were made by hand with the command of
the target ``release-run-CONFIG``: ``erg_engine`` again from 05:53 to
06:45, beside the ``make release`` runs, where the proof ended (mutant 17
equivalent, 26 of 30 caught), and then ``houlton_erg`` from 07:15 to 08:38,
after that run had judged the engine's GDS. Every configuration thus has a
passing release run in the clean build of ``7f3bf4a``, the lock compared in
each.

Each release run's figures equal its ``make signoff`` run's in the same
build (S17 to S28), but for the simulation time and the engines' share of
control mutants caught (80% against 95% for A0, the grade and the compact
engine, 75% against 90% for their B0s): a release counts the design's own
bench alone, as in release 1.5. Release 1.6 is released from these runs:
its layouts and figures are those of ``7f3bf4a``. The commits after it
change no RTL, constraint, flow setting or layout; they add records,
documents and pictures. CI (``.ci/run``) passed on a fresh clone of
``63e94ec`` with an empty HOME in 16 minutes 19 seconds, beside the last
two release runs.

Compact engines against release 1.5
-----------------------------------

The compact engine's RTL, constraints and settings did not change, but no
step of ``make signoff`` compares it with release 1.5. A clone of
``e524c7c`` built the compact engine's A0 (``gds``) and B0 (``b0-eco
b0-gds``) at eight threads on cores 12 to 14, and ``flow/compare_layouts.py``
found both equal to the clean build's: ``5_final.def`` and ``5_final.v``
byte for byte and ``6_final.gds`` with dates cleared, and B0's
``7_eco_b0.def``, ``.v`` and ``.gds`` likewise (3 of 3 files each). So
``doc/integration.rst`` gives release 1.5's compact engine views as equal to
1.6's.
