Release 1.1 build
=================

Commit ``65a0c3e`` was cloned beside the project with an empty build
folder, and ``make signoff SIGNOFF_FLAGS=--record`` was started on 8 pinned
cores. Release 1.0 was built again from a clean clone of ``57c4801`` with
the same thread count, for the layout comparison.

Project steps
-------------

Every step passed (``build/signoff-summary.txt`` of the clean build):

=========================  =======  ==========================================
Step                       Seconds  Result
=========================  =======  ==========================================
engine, top, B0 layouts    103,     synthesis to GDS, B0 by ECO, base layers
                           91, 162  equal by DEF and GDS
engine and top checks      4, 7     spares, targets, Vt, channels, lockup
                                    latches
scan shift                 6, 221   every chain at both levels
bench A0, bench B0         82, 110  13 and 16 runs, both simulators, with the
                                    clock-enable checks
engine bench A0 and B0     64       12 runs each, both simulators
clock-gate faults          13       all nine caught by the clock-enable checks
overrun proof              60       damaged timer not proved, then PASS
lint                       10       fails on the damaged crossbar, then 0
                                    unlisted warnings at both levels
four-state run, flat       0, 24    pass
timing
=========================  =======  ==========================================

Sign-off
--------

``signoff run signoff/erg_engine.toml --record`` gave SIGNOFF PASS with 28
checks in 642 s. Its figures equal the record of release 1.0, so
``runs/signoff.csv`` is unchanged. Mutants: 26 of 30 and 19 of 20 with the
engine bench, 86.7% and 80.0% with the top's bench alone. The five
survivors are clock-gate faults that ``make gate-mutants`` catches.

The recorded runs of ``houlton_erg``, ``erg_engine_b0`` and
``houlton_erg_b0`` were still running when this record was written, and
``make release`` has not been run, so release 1.1 is not made.

Layouts against release 1.0
---------------------------

``flow/compare_layouts.py`` compared the clean build of ``65a0c3e`` with
the clean build of ``57c4801``::

    same: erg_engine/5_final.def (bytes) 63467b3829aef47a
    same: erg_engine/6_final.gds (6204873 records, dates cleared) d49fc43924edd1d8
    same: houlton_erg/5_final.def (bytes) ac611e60767ea1cd
    same: houlton_erg/6_final.gds (9498446 records, dates cleared) 2e17a3e17c3e084e
    same: erg_engine_b0/7_eco_b0.def (bytes) acb05f7075de0daa
    same: erg_engine_b0/7_eco_b0.gds (6205095 records, dates cleared) ea37c4e31548da57
    same: houlton_erg_b0/7_eco_b0.def (bytes) 6d74e13af08e942c
    same: houlton_erg_b0/7_eco_b0.gds (9498640 records, dates cleared) 6fa20c0bcf94073e
    layouts: 8 of 8 files equal

The script was seen to fail on B0's damaged engine DEF and GDS first. The
synthesized netlists of both levels are byte-identical to release 1.0's as
well, so B0 needs no new proof against A0. ``make compare-1.0`` repeats the
comparison with a reference build of its own; it was not run end to end.
