Release 1.2
===========

Release 1.2 adds the 1.15 GHz grade (``erg_engine_fast`` and
``houlton_erg_fast``) beside A0 and B0. It comes from a clean build of
``e18b66b``, the final commit of design, benches, scripts and
configurations; later commits change records and documents only.

Commit ``e18b66b`` was cloned beside the project's lock with an empty build
folder and an empty HOME, the lock was copied in (no file changed), and
``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran pinned to cores 0 to 7
(layout steps at 8 threads). ``make release`` ran in the same clone in two
halves, each pinned to a set of cores of its own (``RELEASE_CONFIGS``,
``RELEASE_FLAGS=-j 7`` on cores 8 to 14): A0's and B0's four configurations
while ``make signoff`` was still signing off the later configurations, and
the grade's two once ``make signoff`` had recorded them.

Project steps
-------------

Every step of ``make signoff`` passed (``build/signoff-summary.txt`` of the
clean build of ``e18b66b``):

=============================  ==========  ====================================
Step                           Seconds     Result
=============================  ==========  ====================================
engine, top, B0 layouts        114, 86,    synthesis to GDS, B0 by ECO, base
                               210         layers equal by DEF and GDS, B0
                                           proved against its RTL
grade engine, grade top        122, 81     synthesis to GDS, both equal byte
layouts                                    for byte to run C8's
power sources, grade power     1, 0        bump points equal to the DEF's
sources
engine and top checks          7, 12       spares, targets, Vt, channels,
                                           lockup latches
grade engine and top checks    5, 9        the same, and the released die and
                                           pins (a moved pin must fail)
scan shift, A0 and grade       11, 279,    every chain at both levels
                               7, 240
bench A0, bench B0             94, 141     every top run, both simulators
engine bench A0 and B0         83          12 runs each, both simulators
bench at 0.943 and 0.870 ns    75          every top, B0 and engine run
B0 ring-node fault             2           ``engine_nodes`` fails on it
clock-gate faults              15          all nine caught
overrun proof, lint            69, 12      damaged timer not proved, then
                                           PASS; lint fails on the damaged
                                           crossbar, then no unlisted warning
four-state runs, A0 and grade  0, 1        XCHECK PASS at 0.943 and 0.870 ns
flat timing, A0 and grade      31, 26      pass at every corner and mode
=============================  ==========  ====================================

Grade flat timing (``build/flat_fast``)::

    flat func.ss setup_ws_ps -0.0 setup_tns_ps 0.0 hold_ws_ps 26.1 hold_tns_ps 0.0 setup_ws_past_latches_ps 15.0
    flat func.ff setup_ws_ps 128.6 setup_tns_ps 0.0 hold_ws_ps 6.5 hold_tns_ps 0.0 setup_ws_past_latches_ps 254.0
    flat scan.ss setup_ws_ps 3997.4 setup_tns_ps 0.0 hold_ws_ps 26.1 hold_tns_ps 0.0 setup_ws_past_latches_ps 3997.4
    flat scan.ff setup_ws_ps 4499.7 setup_tns_ps 0.0 hold_ws_ps 6.5 hold_tns_ps 0.0 setup_ws_past_latches_ps 4499.7

A0's flat timing read as in release 1.1 (+22.8 ps past the latches, hold
+7.6 ps at FF).

Recorded sign-off
-----------------

The six ``signoff run signoff/NAME.toml --record -j 8`` runs of ``make
signoff``, one at a time on cores 0 to 7 (the first five beside the first
half of ``make release`` on cores 8 to 14, which slowed both):

====================  =======  ===========  ==========  ========  =====  =========
Configuration         Seconds  Checks       Setup, SS   Hold, FF  Drop   Power, TT
====================  =======  ===========  ==========  ========  =====  =========
``erg_engine``        1003     28 passed    +28.7 ps    +9.0 ps   0.23%  17.05 mW
``houlton_erg``       1806     29 passed    0.0 ps *    +9.3 ps   1.15%  139.4 mW
``erg_engine_b0``     1329     29 passed    +28.7 ps    +9.0 ps   0.23%  17.05 mW
``houlton_erg_b0``    1757     30 passed    0.0 ps *    +9.3 ps   1.15%  139.4 mW
``erg_engine_fast``   1142     28 passed    +5.0 ps     +2.2 ps   0.23%  18.17 mW
``houlton_erg_fast``  1746     29 passed    0.0 ps *    +12.3 ps  1.23%  148.7 mW
====================  =======  ===========  ==========  ========  =====  =========

Each ended in SIGNOFF PASS. Not applicable: antenna (the kit has none),
rebuilt (no committed view), faults (none listed) and record (written, not
compared) in all six, frozen in all but B0's two, and levels in the
engines'. Drop and power are estimates, as the SRAM has a typical view
only. The record that the runs wrote equals the committed
``runs/signoff.csv`` to the byte (A0's and B0's rows as in release 1.0,
the grade's as recorded from runs S4 and S5 in ``runs/grade_closure.rst``),
so nothing was committed for it.

\* A lockup latch that borrows time reads 0 slack; past the latches the
flow reads +87.9 ps at A0 and +4.1 ps at the grade, and flat timing +22.8
and +15.0 ps.

Mutants in the recorded runs: 86.7% of all and 95% of control at both
engines of 0.943 and 0.870 ns (90% at B0's), 96.7% and 80% at all three
tops, with the survivors that ``tests/cases/README.rst`` lists.

Release runs
------------

``make release`` in two halves, ``signoff run signoff/NAME.toml --release``
for each configuration, one at a time in each half, each with its own
``--out``:

====================  =======  ===================================================
Configuration         Seconds  Verdict
====================  =======  ===================================================
``erg_engine``        1118     SIGNOFF PASS, 29 passed; not applicable: frozen,
                               antenna, rebuilt, levels, faults
``houlton_erg``       2085     SIGNOFF PASS, 30 passed; not applicable: frozen,
                               antenna, rebuilt, faults
``erg_engine_b0``     1223     SIGNOFF PASS, 30 passed; not applicable: antenna,
                               rebuilt, levels, faults
``houlton_erg_b0``    2120     SIGNOFF PASS, 31 passed; not applicable: antenna,
                               rebuilt, faults
``erg_engine_fast``   996      SIGNOFF PASS, 29 passed; not applicable: frozen,
                               antenna, rebuilt, levels, faults
``houlton_erg_fast``  1602     SIGNOFF PASS, 30 passed; not applicable: frozen,
                               antenna, rebuilt, faults
====================  =======  ===================================================

The first four ran on cores 8 to 14 beside ``make signoff``'s last sign-off
runs, the grade engine's there after them, and the grade top's on cores 0
to 7 once ``make signoff`` had ended. Each compared its limits with the
specification's (lock) and every figure with the record (record, 18 of 18
items), for example::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS houlton_erg_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At a release the design's own bench binds alone, so the engines' mutants
read 86.7% of all and 80% of control (75% at B0's engine), as in release
1.1; the three tops read 96.7% and 80%.

Layouts against release 1.0
---------------------------

``make compare-1.0`` ran in the same clone (cores 8 to 14, 7 minutes): it
built release 1.0's layouts from ``57c4801`` at 8 threads, saw the
comparison fail on B0's damaged engine DEF and GDS, and compared::

    same: erg_engine/5_final.def (bytes) 63467b3829aef47a
    same: erg_engine/6_final.gds (6204873 records, dates cleared) d49fc43924edd1d8
    same: houlton_erg/5_final.def (bytes) ac611e60767ea1cd
    same: houlton_erg/6_final.gds (9498446 records, dates cleared) 2e17a3e17c3e084e
    same: erg_engine_b0/7_eco_b0.def (bytes) acb05f7075de0daa
    same: erg_engine_b0/7_eco_b0.gds (6205095 records, dates cleared) ea37c4e31548da57
    same: houlton_erg_b0/7_eco_b0.def (bytes) 6d74e13af08e942c
    same: houlton_erg_b0/7_eco_b0.gds (9498640 records, dates cleared) 6fa20c0bcf94073e
    layouts: 8 of 8 files equal

The grade's layouts in the clean build equal run C8's byte for byte (DEF
files of both grade levels), so the grade's records and figures in
``runs/grade_closure.rst`` hold for the release.

CI
--

``.ci/run`` on a clean clone of ``2d8928e`` with an empty HOME (cores 8 to
14, beside the grade top's release run) passed in 16.9 minutes. Later
commits change documents and records only.
