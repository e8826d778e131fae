Clean sign-off and release 1.0
==============================

``make signoff`` was run from a fresh clone with an empty build folder, on
8 pinned cores for the flow's steps. It builds both levels of A0 to GDS,
builds B0 of both levels from A0's databases, runs the project's own checks
and then the sign-off command on all four configurations.

Attempts
--------

1. The first clone at commit ``b605f87`` wrote into this checkout's scratch
   folder, because a link named ``build`` had been committed with the limits
   files. It was stopped at once; the link is now ignored (``7b0dfb6``), and
   a clone makes its own folder.
2. The second clone (``7b0dfb6``) stopped ``make b0-layouts`` at the guard
   that keeps B0 out of A0's folder, which the target itself tripped. Fixed
   in ``8936cd2``.
3. The third clone (``8936cd2``) ran every step in 12 minutes. Two kinds of
   step failed:

   * The four-state run printed ``XCHECK PASS`` and was failed, because the
     simulator's summary warning came after it (``tools/sim.mk``, fixed).
   * All four sign-off runs stopped at once with ``SIGNOFF ERROR: CI and
     releases compare figures with the record; write it in a run of your
     own``, because the run was given ``--release --record`` together. The
     record and the release are now two runs: ``make signoff
     SIGNOFF_FLAGS=--record``, then ``make release`` once the record is
     committed.

Every other step of the third clone passed:

======================  =======  ===============================================
Step                    Seconds  Result
======================  =======  ===============================================
engine layout           109      synthesis to GDS and views
top layout              72       synthesis to GDS
B0 layouts              213      both ECOs, GDS, base layers by DEF and GDS,
                                 equivalence with the patched RTL
power sources           0        the configurations' bump points match the DEF
engine checks           7        spares 2.81%, worst row 16.6 um, spare clock
                                 slew 71.8 ps; targets met; SLVT 10.2%
top checks              8        spares 6.66%, worst row 18.4 um, 42 flops on
                                 functional leaves, slew 51.3 ps; 40 lockup
                                 latches; SLVT 1.9%; 2.00:1, channels 11.77 um
                                 and 11.88 um; the lockup check fails on its
                                 damaged copy
engine scan shift       6        5 chains, 0 wrong bits
top scan shift          261      5 chains of 11,022 to 11,031 and 1,639 flops,
                                 0 wrong bits
flat timing             37       setup +22.8 ps past the latches at SS, hold
                                 +7.6 ps at FF
======================  =======  ===============================================

The layouts are the same as those of ``runs/a0_reshape.rst`` and
``runs/top_signoff_2.rst``: every figure of the checks above repeats.

Sign-off runs
-------------

The four sign-off runs then ran in the third clone's build folder with
``--record``, the two engines side by side and then the two tops, each with
``-j 7``, after the four-state run passed there with the fixed rule.

==================  =======  ===========  ==========  ========  ========  ==========
Configuration       Minutes  Checks       Setup, SS   Hold, FF  Drop      Power, TT
==================  =======  ===========  ==========  ========  ========  ==========
``erg_engine``      20.9     27 passed    +28.7 ps    +9.0 ps   0.23%     17.05 mW
``erg_engine_b0``   21.8     28 passed    +28.7 ps    +9.0 ps   0.23%     17.05 mW
``houlton_erg``     37.6     28 passed    0.0 ps *    +9.3 ps   1.15%     139.4 mW
``houlton_erg_b0``  38.2     29 passed    0.0 ps *    +9.3 ps   1.15%     139.4 mW
==================  =======  ===========  ==========  ========  ========  ==========

Each ended in SIGNOFF PASS. Not applicable in all four: lock (the clone
stands outside the project's tree, so there was no lock to compare),
antenna (the kit has none), rebuilt (no committed view), faults (none
listed) and record (written, not compared); frozen in A0's two, levels in
the engine's. The B0 runs' ``[frozen]`` check reads no cell added,
removed, resized or moved, with 13 nets rerouted in the engine and 2 at the
top. The workload figures are 1,000 echo samples per 1,000 cycles, 4
targets per symbol and 8,430 cycles of latency at all four.

\* A lockup latch that borrows time reads 0 slack; the worst path past the
latches is +87.9 ps in the flow's report of the same layout, and +22.8 ps
in flat timing (inside an engine).

Hand-off
--------

``make handoff-all`` in the same clone built all four folders in 35 s
(GDS, netlist, SPEF, LEF, three Liberty corners, two SDCs and the notes
each).

Release 1.0
-----------

With the record committed (``342d0fc``), a clone of that commit beside the
project's lock, its build folder linked to the clean build, ran
``signoff run signoff/NAME.toml --release -j 4`` for all four
configurations side by side (the commands of ``make release``):

==================  =======  ================================================
Configuration       Minutes  Verdict
==================  =======  ================================================
``erg_engine``      41.0     SIGNOFF PASS, 29 passed; not applicable: frozen,
                             antenna, rebuilt, levels, faults
``erg_engine_b0``   44.5     SIGNOFF PASS, 30 passed; not applicable:
                             antenna, rebuilt, levels, faults
``houlton_erg``     69.4     SIGNOFF PASS, 30 passed; not applicable: frozen,
                             antenna, rebuilt, faults
``houlton_erg_b0``  70.9     SIGNOFF PASS, 31 passed; not applicable:
                             antenna, rebuilt, faults
==================  =======  ================================================

The lock check compared both limits files with the specification's and the
record check found every figure within its bound of the committed record::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS erg_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run again: the project's own checks and the hand-off, which ran in the
third clone above on the same layouts, and CI, which passed separately on
a clean clone of ``342d0fc`` with an empty HOME in 15 minutes.
