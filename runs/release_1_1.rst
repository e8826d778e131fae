Release 1.1
===========

Two clean builds led to release 1.1. The first, of ``65a0c3e``, is kept
below for its layout comparison; its recorded sign-off runs of the top and
of B0 were stopped unfinished. The release comes from the second, of
``fb8d8b2``, the final commit of design, benches, scripts and
configurations: later commits change records and documents only.

Commit ``fb8d8b2`` was cloned beside the project's lock with an empty build
folder, the lock was copied in (no file changed), and ``make signoff
SIGNOFF_FLAGS=--record`` ran (layout steps on 8 pinned cores at 8 threads), then ``make
release`` and ``make compare-1.0`` in the same clone.

Project steps
-------------

Every step passed (``build/signoff-summary.txt`` of the clean build of
``fb8d8b2``):

=========================  =======  ==========================================
Step                       Seconds  Result
=========================  =======  ==========================================
engine, top, B0 layouts    113,     synthesis to GDS, B0 by ECO, base layers
                           90, 203  equal by DEF and GDS, B0 proved against
                                    its RTL
power sources, checks      1, 6, 9  bump points; spares, targets, Vt,
                                    channels, lockup latches
scan shift                 7, 284   every chain at both levels
bench A0, bench B0         90, 123  13 and 16 runs, both simulators, with the
                                    clock-enable checks
engine bench A0 and B0     71       12 runs each, both simulators
clock-gate faults          15       all nine caught by the clock-enable checks
overrun proof              73       damaged timer not proved, then PASS
lint                       12       fails on the damaged crossbar, then 0
                                    unlisted warnings at both levels
four-state run, flat       1, 27    pass
timing
=========================  =======  ==========================================

Recorded sign-off
-----------------

The four ``signoff run signoff/NAME.toml --record`` runs of ``make
signoff``, one at a time:

==================  =======  ===========  ==========  ========  ========  ==========
Configuration       Seconds  Checks       Setup, SS   Hold, FF  Drop      Power, TT
==================  =======  ===========  ==========  ========  ========  ==========
``erg_engine``      722      28 passed    +28.7 ps    +9.0 ps   0.23%     17.05 mW
``houlton_erg``     1086     29 passed    0.0 ps *    +9.3 ps   1.15%     139.4 mW
``erg_engine_b0``   921      29 passed    +28.7 ps    +9.0 ps   0.23%     17.05 mW
``houlton_erg_b0``  1161     30 passed    0.0 ps *    +9.3 ps   1.15%     139.4 mW
==================  =======  ===========  ==========  ========  ========  ==========

Each ended in SIGNOFF PASS. Not applicable: antenna (the kit has none),
rebuilt (no committed view), faults (none listed) and record (written, not
compared) in all four, frozen in A0's two and levels in the engine's. The
record that the runs wrote equals the committed ``runs/signoff.csv`` of
release 1.0 to the byte, so the record commit is that of 1.0 and nothing
was committed for it.

\* A lockup latch that borrows time reads 0 slack; past the latches the
flow reads +87.9 ps and flat timing +22.8 ps, as in release 1.0.

Mutants in the recorded runs, where the engine bench counts as an extra
bench:

==================  =================  =================  ===================
Configuration       All                Control            Survivors
==================  =================  =================  ===================
``erg_engine``      26 of 30, 86.7%    19 of 20, 95%      5, all clock-gate
``houlton_erg``     29 of 30, 96.7%    16 of 20, 80%      4 clock-gate and
                                                          ``!sticky_clear``
``erg_engine_b0``   26 of 30, 86.7%    18 of 20, 90%      5 clock-gate and
                                                          the ring node's
                                                          ``in_frame``
``houlton_erg_b0``  29 of 30, 96.7%    16 of 20, 80%      as ``houlton_erg``
==================  =================  =================  ===================

``tests/cases/README.rst`` gives the run or the proof that catches each
survivor. B0's engine draw holds one fault that release 1.0's records do
not name, ``in_frame`` stuck at 1 in the ring node: the top's run
``engine_nodes`` fails on it, and B0's sign-off bench leaves that run out.

Release runs
------------

``make release``: ``signoff run signoff/NAME.toml --release`` for each
configuration, one at a time, each with its own ``--out``:

==================  =======  ================================================
Configuration       Minutes  Verdict
==================  =======  ================================================
``erg_engine``      10.7     SIGNOFF PASS, 29 passed; not applicable: frozen,
                             antenna, rebuilt, levels, faults
``houlton_erg``     19.4     SIGNOFF PASS, 30 passed; not applicable: frozen,
                             antenna, rebuilt, faults
``erg_engine_b0``   15.7     SIGNOFF PASS, 30 passed; not applicable:
                             antenna, rebuilt, levels, faults
``houlton_erg_b0``  20.0     SIGNOFF PASS, 31 passed; not applicable:
                             antenna, rebuilt, faults
==================  =======  ================================================

Each compared its limits with the specification's (lock) and every figure
with the committed record (record, 18 of 18 items), for example::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 558 s
    PASS  drc          3 of 3 items passed, 1157 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS houlton_erg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

B0's ``[frozen]`` check read 0 changes in placement, base layers, clock
tree, ports, pins, pin order and outline at both levels. At a release the
design's own bench binds alone, so the engine's mutants read 26 of 30
(86.7%) and control 16 of 20 (80%), and B0's engine 26 of 30 and 15 of 20
(75%). The three control survivors more than in the recorded runs are
those that only the engine bench kills: ``!start``, ``!full`` and the ring
node's reset. The tops read as in the recorded runs.

Layouts against release 1.0
---------------------------

``make compare-1.0`` ran end to end in the same clone, in about ten
minutes. It cloned the project at ``57c4801`` into the build folder, built
that release's layouts there from nothing at 8 threads, checked that the
comparison fails on B0's damaged engine DEF and GDS, and compared
(``build/compare-1.0.txt``)::

    same: erg_engine/5_final.def (bytes) 63467b3829aef47a
    same: erg_engine/6_final.gds (6204873 records, dates cleared) d49fc43924edd1d8
    same: houlton_erg/5_final.def (bytes) ac611e60767ea1cd
    same: houlton_erg/6_final.gds (9498446 records, dates cleared) 2e17a3e17c3e084e
    same: erg_engine_b0/7_eco_b0.def (bytes) acb05f7075de0daa
    same: erg_engine_b0/7_eco_b0.gds (6205095 records, dates cleared) ea37c4e31548da57
    same: houlton_erg_b0/7_eco_b0.def (bytes) 6d74e13af08e942c
    same: houlton_erg_b0/7_eco_b0.gds (9498640 records, dates cleared) 6fa20c0bcf94073e
    layouts: 8 of 8 files equal

All eight files equal release 1.0's, so B0 needs no new proof against A0;
the clean build ran B0's equivalence proof against its RTL and its
base-layer checks against A0 again all the same (``make b0-layouts``). The
synthesized netlists of both levels are byte-identical to 1.0's too.

First clean build, of 65a0c3e
-----------------------------

``flow/compare_layouts.py`` compared the clean build of ``65a0c3e`` with a
separate clean build of ``57c4801`` at the same thread count, and found all
eight files equal, with the eight hashes above. The script was seen to fail
on B0's damaged engine DEF and GDS first. In that build every project step
passed and ``erg_engine --record`` gave SIGNOFF PASS with 28 checks in
642 s; the other recorded runs were stopped unfinished, and the release was
built again from ``fb8d8b2`` as above.
