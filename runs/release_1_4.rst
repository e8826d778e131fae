Release 1.4
===========

Release 1.4 adds the compact engine's two revisions (``erg_engine_compact``,
``houlton_erg_compact``, ``erg_engine_compact_b0`` and
``houlton_erg_compact_b0``) beside the eight configurations of release 1.3.
Its figures come from a clean build of ``683ea61``, the commit of the
scripts and configurations that ``make signoff`` runs. The commits after it
add ``make power-compare`` (``flow/power.mk``, ``flow/power_by_module.py``
and the Makefile line that includes them), which no step of ``make
signoff`` runs, and records, notes and documents.

Commit ``683ea61`` was cloned beside the project's lock with an empty build
folder and an empty HOME, and ``make signoff SIGNOFF_FLAGS=--record`` ran
in it. This is the first ``make signoff`` with its runs side by side: after
the layouts, the project's steps ran in one lane and the sign-off command
in four runs at a time on three cores each, each top after its engine. An
earlier start of the same target (at ``a97f8b8``) was stopped after its
first two layouts, when a reading of its lanes found that a top could
start ahead of its engine (``doc/design_review.rst``, F9).

``make release`` ran in the same clone, in parts, as each configuration's
sign-off run ended, beside the remaining runs of ``make signoff``
(``RELEASE_CONFIGS`` names the part, ``SIGNOFF_RUNS`` its runs at a time).

Layouts
-------

Every layout came out equal to the working build's, byte for byte for the
DEF files and with dates cleared for the GDS files
(``flow/compare_layouts.py`` over 24 files, ``layouts: 24 of 24 files
equal``): A0, B0, the grade's A0 and B0, the compact A0 (layout P1 of
``runs/compact_first_pass.rst``) and the compact B0 (E2 of
``runs/compact_b0.rst``). In the same build, ``make compare-1.2`` and
``compare-1.3`` found the grade's A0 and B0 equal to clean builds of
releases 1.2 and 1.3, and in the working build ``make compare-1.0`` found
A0 and B0 equal to a clean build of release 1.0 (8 of 8 files).

Project steps
-------------

Every layout step passed, and every project step but one
(``build/signoff-summary.txt`` of the clean build, times beside the
sign-off runs):

=================================  ==========  ================================
Step                               Seconds     Result
=================================  ==========  ================================
engine, top, B0 layouts            134, 61,    A0 to GDS, B0 by ECO, base
                                   203         layers equal, B0 proved
grade engine, top, B0 layouts      112, 76,    the same for the grade
                                   167
compact, compact B0 layouts        135, 157    the same for the compact engine
grade against release 1.2, grade   299, 329    4 of 4 files equal each, after
B0 against release 1.3                         failing on a damaged copy
A0, grade and grade B0 checks and  6 to 243    spares, targets, pin order, Vt,
scan shift                                     channels, lockup latches, bump
                                               feed points, every chain
benches, faults, proofs, lint,     1 to 240    every run of A0, B0 and the
four-state runs, flat timing                   grade's B0, as in release 1.3
compact checks                     2,174       A0's checks on the compact
                                               levels, every chain shifts
compact benches and proofs         7,390       FAIL: 100 bench runs, the
                                               four-state run, 18 clock-gate
                                               faults, lint and the overrun
                                               proof passed; 14 of the 60
                                               partial-product proofs timed
                                               out (below)
compact flat timing                37          +21.0 ps past the latches,
                                               hold +7.9 ps at FF
compact B0 checks                  1,466       spares in use (1 flop and 4
                                               gates, none at the top), the
                                               budget check failing on one
                                               gate, targets, Vt, channels,
                                               lockup latches, bump feed
                                               points, every chain
compact B0 benches                 208         112 runs, ring-node fault
                                               caught, XCHECK PASS
compact B0 flat timing             44          +21.0 ps past the latches,
                                               hold +7.9 ps at FF
compact B0 proof without the       121         clip run fails, proof
compact hunk                                   INCONCLUSIVE
=================================  ==========  ================================

The partial-product proofs of ``make compact-proofs`` ran while eight
sign-off runs shared the machine, and sby's ten-minute limit ended the 14
proofs of the third term, which had not finished (``DONE (TIMEOUT, rc=8)``);
the solver run then hung until it was stopped by hand, 1 hour 45 minutes
later, and the step failed. The load was of this work's own making: the
release runs had been started beside ``make signoff`` to save time, and
left each sign-off run about 2.4 cores. ``make compact-proofs`` then ran
again in the same clean build, on five cores that the other runs were moved
off, and passed in 4 minutes (its four damaged copies failing first, then
transform, sums, all 60 partial-product proofs and the kernel proof). The
step's bench runs and the rest were not repeated.

The summary ended ``58 steps, 1 failed`` after 4 hours 8 minutes, and the
record that the twelve runs wrote equals the committed ``runs/signoff.csv``.

Sign-off
--------

All twelve runs gave SIGNOFF PASS and wrote their figures to the record.
Minutes are wall time beside the other runs; one at a time, an engine's
run took 13 to 22 minutes and a top's 27 to 41 in earlier records.

==========================  ======  =========  ===========  =========  =======  =======
Configuration               Checks  Setup SS   Hold FF      Drop       Power    Minutes
                            passed  (ps)       (ps)                    (mW)
==========================  ======  =========  ===========  =========  =======  =======
``erg_engine``              28      +28.7      +9.0         0.23%      17.05    33.6
``erg_engine_b0``           29      +28.7      +9.0         0.23%      17.05    37.7
``erg_engine_fast``         28      +5.0       +2.2         0.23%      18.17    34.3
``erg_engine_fast_b0``      29      +5.0       +2.2         0.23%      18.17    37.6
``erg_engine_compact``      28      +26.9      +7.7         0.38%      17.92    35.7
``erg_engine_compact_b0``   29      +26.9      +7.7         0.38%      17.92    39.3
``houlton_erg``             29      0.0        +9.3         1.15%      139.43   96.2
``houlton_erg_b0``          30      0.0        +9.3         1.15%      139.44   71.3
``houlton_erg_fast``        29      0.0        +12.3        1.23%      148.70   96.3
``houlton_erg_fast_b0``     30      0.0        +12.3        1.23%      148.71   91.7
``houlton_erg_compact``     29      0.0        +8.8         1.25%      146.29   85.8
``houlton_erg_compact_b0``  30      0.0        +8.8         1.25%      146.29   62.8
==========================  ======  =========  ===========  =========  =======  =======

A top's setup figure is 0.0 ps, set by lockup latches that borrow; the
flow's figures past them are in ``README.rst``. The run of
``houlton_erg_compact_b0`` is S12 of ``runs/compact_b0.rst``, and that of
``erg_engine_compact_b0`` gave the figures of S11, which had run in the
working build. Four runs at a time on three cores each, with the project's
lane beside them, took 4 hours in all, where the same twelve runs one at a
time would have taken about 5 hours; the release runs started beside them
slowed both.

Release runs
------------

``make release`` ran in the clean clone as each configuration's sign-off run
ended: the four released engines first, two at a time, then the compact
engines, then the tops, beside the last runs of ``make signoff``. Each
release run repeats every check with the release bars, and compares its
figures with the record. All twelve gave SIGNOFF PASS, lock and record
included.

==========================  =======================
Configuration               Release run
==========================  =======================
``erg_engine``              SIGNOFF PASS, 29 passed
``erg_engine_b0``           SIGNOFF PASS, 30 passed
``erg_engine_fast``         SIGNOFF PASS, 29 passed
``erg_engine_fast_b0``      SIGNOFF PASS, 30 passed
``erg_engine_compact``      SIGNOFF PASS, 29 passed
``erg_engine_compact_b0``   SIGNOFF PASS, 30 passed
``houlton_erg``             SIGNOFF PASS, 30 passed
``houlton_erg_b0``          SIGNOFF PASS, 31 passed
``houlton_erg_fast``        SIGNOFF PASS, 30 passed
``houlton_erg_fast_b0``     SIGNOFF PASS, 31 passed
``houlton_erg_compact``     SIGNOFF PASS, 30 passed
``houlton_erg_compact_b0``  SIGNOFF PASS, 31 passed
==========================  =======================


Failed on the way
-----------------

* The first scheme of the parallel ``make signoff`` put the runs in four
  fixed lanes, where ``houlton_erg_b0`` came ahead of ``erg_engine_b0``.
  The first clean start, at ``a97f8b8``, was stopped after two layouts
  once that was seen, and each top's run now depends on its engine's
  (F9).
* To gain time, the release runs of the first configurations started while
  ``make signoff`` still had runs going. With up to nine sign-off runs and
  the project's lane on 15 cores and 47 GB, each run got about 2.4 cores,
  tops took 86 to 96 minutes, the compact proofs timed out (above), and the
  out-of-memory killer stopped a routing tile of the first release run of
  ``erg_engine_fast_b0``::

      ERROR routing      5 of 6 items passed, 1252 s
              error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 43 STEP 3042 ;; ...
      SIGNOFF FAIL erg_engine_fast_b0 (not signed off): 29 passed; failed: routing; ...

  That run was repeated with fewer runs beside it and passed. From then
  on, release runs started only as others ended, the sign-off run of
  ``houlton_erg_compact_b0`` was given a higher priority, and the release
  runs of the grade engine a lower one.
* The stream of release runs that held ``houlton_erg``, ``houlton_erg_fast``
  and ``houlton_erg_fast_b0`` one after the other was split: its make was
  stopped while the run of ``houlton_erg`` went on, and the other two ran
  side by side in a make of their own.

CI
--

``.ci/run`` on a fresh clone of ``dc51422`` with an empty HOME passed in
16.3 minutes, while four release runs shared the machine. It adds the lock
and design checks of both compact B0 levels to the earlier CI.
