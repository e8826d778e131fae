Release 1.3
===========

Release 1.3 adds revision B0 of the 1.15 GHz grade (``erg_engine_fast_b0``
and ``houlton_erg_fast_b0``) beside A0, B0 and the grade's A0. It comes
from a clean build of ``82330f5``, the final commit of scripts and
configurations; later commits change records, notes and documents only.

Commit ``82330f5`` was cloned beside the project's lock with an empty build
folder and an empty HOME, the lock was copied in (no file changed), and
``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran with its layout steps
pinned to cores 0 to 7 at 8 threads. ``make release RELEASE_FLAGS="-j 7"``
ran in a second clone, of ``3a5c6c1`` (the commit of the grade B0's
record), whose build folder was a link to the clean build, pinned to cores
8 to 14 with an empty HOME. It started once ``make signoff`` had built every
layout, and ran beside ``make signoff``'s sign-off runs, which slowed both.

Project steps
-------------

Every step of ``make signoff`` passed (``build/signoff-summary.txt`` of the
clean build):

=============================  ==========  ====================================
Step                           Seconds     Result
=============================  ==========  ====================================
engine, top, B0 layouts        91, 59,     synthesis to GDS, B0 by ECO, base
                               146         layers equal by DEF and GDS, B0
                                           proved against its RTL
grade engine, grade top        94, 63      synthesis to GDS
layouts
grade B0 layouts               160         the same ECO on the grade's
                                           layouts, base layers equal, both
                                           levels proved
grade layouts against release  204         release 1.2 built again from
1.2                                        ``3edb447``; the comparison fails
                                           on a grade B0 DEF and GDS, then 4
                                           of 4 files equal
power sources, grade power     0, 1        bump points equal to the DEF's,
sources                                    for the grade B0 top too
engine and top checks          5, 6        spares (none in use), targets, Vt,
                                           channels, lockup latches
grade engine and top checks    5, 8        the same, and the released die and
                                           pins
grade B0 engine and top        7, 6        spares in use (1 flop and 4 gates,
checks                                     none at the top) against the
                                           budgets, the budget check failing
                                           on one gate, targets, pin order,
                                           Vt, channels, lockup latches
scan shift, A0, grade and      7, 228,     every chain at both levels
grade B0                       7, 210,
                               6, 223
bench A0, bench B0             88, 128     every top run, both simulators
engine bench A0 and B0         73          12 runs each, both simulators
bench at 0.943 and 0.870 ns    66          every top, B0 and engine run
B0 ring-node fault             1           ``engine_nodes`` fails on it
clock-gate faults              15          all nine caught
overrun proof, lint            73, 9       damaged timer not proved, then
                                           PASS; lint fails on the damaged
                                           crossbar, then no unlisted warning
four-state runs, A0 and grade  1, 0        XCHECK PASS at 0.943 and 0.870 ns
grade B0 bench at 0.870 ns     175         B0's 16 top runs and 12 engine
                                           runs in both simulators, and the
                                           ring-node fault caught
grade B0 four-state run        1           XCHECK PASS on the patched RTL
flat timing, A0, grade and     27, 29, 26  pass at every corner and mode
grade B0
=============================  ==========  ====================================

Grade B0 flat timing (``build/flat_fast_b0``), as the grade's A0::

    flat func.ss setup_ws_ps -0.0 setup_tns_ps 0.0 hold_ws_ps 26.1 hold_tns_ps 0.0 setup_ws_past_latches_ps 15.0
    flat func.ff setup_ws_ps 128.6 setup_tns_ps 0.0 hold_ws_ps 6.5 hold_tns_ps 0.0 setup_ws_past_latches_ps 254.0
    flat scan.ss setup_ws_ps 3997.4 setup_tns_ps 0.0 hold_ws_ps 26.1 hold_tns_ps 0.0 setup_ws_past_latches_ps 3997.4
    flat scan.ff setup_ws_ps 4499.7 setup_tns_ps 0.0 hold_ws_ps 6.5 hold_tns_ps 0.0 setup_ws_past_latches_ps 4499.7

Recorded sign-off
-----------------

The eight ``signoff run signoff/NAME.toml --record -j 8`` runs of ``make
signoff``, one at a time, all beside ``make release`` on cores 8 to 14:

=======================  =======  ==========  ==========  ========  =====  =========
Configuration            Seconds  Checks      Setup, SS   Hold, FF  Drop   Power, TT
=======================  =======  ==========  ==========  ========  =====  =========
``erg_engine``           1033     28 passed   +28.7 ps    +9.0 ps   0.23%  17.05 mW
``houlton_erg``          1888     29 passed   0.0 ps *    +9.3 ps   1.15%  139.4 mW
``erg_engine_b0``        1324     29 passed   +28.7 ps    +9.0 ps   0.23%  17.05 mW
``houlton_erg_b0``       2437     30 passed   0.0 ps *    +9.3 ps   1.15%  139.4 mW
``erg_engine_fast``      1078     28 passed   +5.0 ps     +2.2 ps   0.23%  18.17 mW
``houlton_erg_fast``     2044     29 passed   0.0 ps *    +12.3 ps  1.23%  148.7 mW
``erg_engine_fast_b0``   1257     29 passed   +5.0 ps     +2.2 ps   0.23%  18.17 mW
``houlton_erg_fast_b0``  1879     30 passed   0.0 ps *    +12.3 ps  1.23%  148.7 mW
=======================  =======  ==========  ==========  ========  =====  =========

Each ended in SIGNOFF PASS. Not applicable: antenna (the kit has none),
rebuilt (no committed view), faults (none listed) and record (written, not
compared) in all eight, frozen in the A0 configurations of both grades, and levels in
the four engines'. Drop and power are estimates, as the SRAM has a typical
view only. The record that the runs wrote equals the committed
``runs/signoff.csv`` to the byte: A0's and B0's rows as in release 1.0, the
grade's as recorded from runs S4 and S5 (``runs/grade_closure.rst``), and
the grade B0's as recorded from runs S6 and S8 (``runs/grade_b0.rst``).
The clean build's grade B0 DEF files equal run E1's byte for byte.

\* A lockup latch that borrows time reads 0 slack; past the latches the
flow reads +87.9 ps at A0 and +4.1 ps at both revisions of the grade, and
flat timing +22.8 and +15.0 ps.

Release runs
------------

``make release`` ran ``signoff run signoff/NAME.toml --release -j 7`` for
each configuration in turn, each with its own ``--out``, in 243 minutes:

=======================  =======  ===================================================
Configuration            Seconds  Verdict
=======================  =======  ===================================================
``erg_engine``           about    SIGNOFF PASS, 29 passed; not applicable: frozen,
                         1130     antenna, rebuilt, levels, faults
``houlton_erg``          2174     SIGNOFF PASS, 30 passed; not applicable: frozen,
                                  antenna, rebuilt, faults
``erg_engine_b0``        1381     SIGNOFF PASS, 30 passed; not applicable: antenna,
                                  rebuilt, levels, faults
``houlton_erg_b0``       2900     SIGNOFF PASS, 31 passed; not applicable: antenna,
                                  rebuilt, faults
``erg_engine_fast``      1245     SIGNOFF PASS, 29 passed; not applicable: frozen,
                                  antenna, rebuilt, levels, faults
``houlton_erg_fast``     2451     SIGNOFF PASS, 30 passed; not applicable: frozen,
                                  antenna, rebuilt, faults
``erg_engine_fast_b0``   1360     SIGNOFF PASS, 30 passed; not applicable: antenna,
                                  rebuilt, levels, faults
``houlton_erg_fast_b0``  1944     SIGNOFF PASS, 31 passed; not applicable: antenna,
                                  rebuilt, faults
=======================  =======  ===================================================

The seconds are the intervals between the runs' logs. The B0 top's release
run beside ``.ci/run`` took longest. The last run was moved onto all 15
cores once ``make signoff`` had ended. Each run compared its limits with
the specification's (lock) and every figure with the record (record, 18
of 18 items); the grade B0 top's also read its engine's PASS (levels) and
found no change against the grade's A0 (frozen)::

    PASS  frozen       7 of 7 items passed, 77 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS houlton_erg_fast_b0: 31 passed; not applicable: antenna, rebuilt, faults

Layouts against releases 1.0 and 1.2
------------------------------------

``make compare-1.2``, a step of ``make signoff``, built release 1.2's grade
layouts from ``3edb447`` in a clone at 8 threads, saw the comparison fail
on the grade B0 engine's DEF and GDS in place of the grade A0's, and
compared::

    same: erg_engine_fast/5_final.def (bytes) bf1e8a436ab17082
    same: erg_engine_fast/6_final.gds (6118146 records, dates cleared) e91ac72001ef2fa2
    same: houlton_erg_fast/5_final.def (bytes) 525505eb6edf68ac
    same: houlton_erg_fast/6_final.gds (9365977 records, dates cleared) fdce3183436abea3
    layouts: 4 of 4 files equal

``make compare-1.0`` ran in the clean clone after ``make signoff`` (7.8
minutes, beside the last release run), built release 1.0's layouts from
``57c4801``, saw the comparison fail on B0's damaged engine, and found all
eight A0 and B0 files equal, with the same digests as in release 1.2::

    same: erg_engine/5_final.def (bytes) 63467b3829aef47a
    same: houlton_erg/5_final.def (bytes) ac611e60767ea1cd
    same: erg_engine_b0/7_eco_b0.def (bytes) acb05f7075de0daa
    same: houlton_erg_b0/7_eco_b0.def (bytes) 6d74e13af08e942c
    layouts: 8 of 8 files equal

CI
--

``.ci/run`` on a clean clone of ``82f9a6e`` with an empty HOME passed in
20.9 minutes, beside ``make signoff`` and ``make release`` on the same
cores, which slowed it; the landing run of release 1.2 took 12.3 minutes.
Later commits change documents and records only.
