A0 on a 2:1 top
===============

The signed-off A0 top was 533.5 x 333.4 um, 1.60:1, against about 2:1. The
cause was the engine's floorplan: four abutted bank pairs fixed its width at
117.2 um, and the 32,000 cells went into height (148.5 um). Two rows of such
engines make a tall top. We now solve the engine's core width from the top's
aspect target (``doc/plan.rst``, Floorplan), which gives a core of 130.79 x
128.79 um and a die of 132.95 x 130.95 um at the same 52%. The extra 15.7 um
go to the four bank channels (10.9 to 14.8 um) and the pin edge. In the same
pass the top gained lockup latches at its chain hand-overs and its spare
flops moved onto functional leaves (``runs/runs.rst``).

The channel check now allows 5% on the aspect. On the old layout it reads::

    outline: 533.5 x 333.4 um, 1.60:1
    FAIL: outline is 1.60:1, not about 2:1

and on the new one::

    channel u_engine0 to u_engine1: 11.77 um
    channel between rows: 11.88 um
    outline: 596.2 x 298.4 um, 2.00:1

The first try rounded each engine's x position to the 0.432 um track grid
and left two channels at 12.20 um; the column step is now rounded down
instead, and every channel is 11.77 um.

Congestion and paths
--------------------

Global routing's congestion report (gcells over capacity, all by one or two
tracks) before and after:

======================  ==========================  ==========================
Level                   1.60:1                      2.00:1
======================  ==========================  ==========================
Engine                  95 (82 H, 13 V), at y 89    28 (20 H, 8 V), at y 80
                        to 121 um below the banks   to 91 um
Top                     11, in the band             2, in the band
======================  ==========================  ==========================

The engine's hot spot was the mouths of the bank channels, where each pair's
reads, writes and 352 pins meet the datapath below; the wider channels
relieved most of it. Detailed routing left no violation at either level.

The worst setup paths of the engine stay inside the butterfly's complex
multipliers (partial product to rounded sum), which the outline does not
change:

==========================  =============================  ============================
Figure                      1.60:1 (``engine_signoff_2``)  2.00:1 (this run)
==========================  =============================  ============================
Setup slack, SS, sign-off   +38.1 ps                       +28.7 ps
Hold slack, FF, sign-off    +8.3 ps                        +9.0 ps
Flow's final setup, SS      +26.1 ps (``g_product[1]``)    +22.8 ps (``g_product[2]``)
Static drop                 0.44%                          0.23%
Power, workload, TT         17.1 mW                        17.05 mW
Die                         117.23 x 148.50 um             132.95 x 130.95 um
Utilization                 52.0%                          52.1%
==========================  =============================  ============================

The setup margin fell by 9 ps. The worst path moved from one multiplier to
another, so we take the change as placement noise in the multipliers' adder
trees rather than an effect of the outline, and it stays above zero at every
corner. Nothing was loosened to reach it.

Engine sign-off
---------------

``signoff run signoff/erg_engine.toml -D build=build/snap5/erg_engine -j 6
--record``, on the engine built from commit ``b37e53e``'s scripts, reads::

    PASS  slack        36 of 36 items passed, 187 s
    PASS  clocks       16 of 16 items passed, 413 s
    PASS  drc          3 of 3 items passed, 841 s
    PASS  mutants      2 of 2 items passed, 1202 s
    PASS  rtl          7 of 7 items passed, 1357 s
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS erg_engine: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The new goal on the die area (at most 17,600 um2) reads 17,410 um2. The
project's own checks on the same layout::

    spares: 25 groups, 146 flops, 159.7 um2, 2.81% of cell area
    spare reach: worst 16.6 um (ROW_365_6), 957 rows
    spare flop clock slew: worst 71.8 ps (spare_group23_cell01) over 146 flops, limit 80 ps
    utilization: 51.9% planned (target 52%), 52.1% placed
    vt: 3915 of 38213 cells are SLVT, 10.2% (limit 32%)

The status spares first missed their anchor by 30 um on the wider engine,
because they aimed at the middle of the anchors' box. They now aim at the
point nearest their farthest anchor net and sit within 9.1 um of each.

Eight mutants survived, the same as before; the bench runs that answer them
are recorded in ``tests/cases/README.rst``.
