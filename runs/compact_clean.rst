Compact engine, clean rebuild
=============================

The compact engine's first pass (``runs/compact_first_pass.rst``) was laid
out in the working build. To show that it rebuilds from the committed files
alone, ``make signoff-compact SIGNOFF_FLAGS="--record -j 8"`` ran on a fresh
clone of commit ``6df4e39``, with an empty build folder and an empty home
folder. It took 71 minutes and exited 0:

==============================  =======  =======
Step                            Result   Seconds
==============================  =======  =======
compact layouts                 pass     182
compact checks                  pass     1,216
compact benches and proofs      pass     511
compact flat timing             pass     21
sign-off erg_engine_compact     pass     763
sign-off houlton_erg_compact    pass     1,590
==============================  =======  =======

Both levels' DEF and GDS files came out equal to layout P1's, byte for byte
(GDS with its dates cleared), by ``flow/compare_layouts.py``::

    same: erg_engine_compact/5_final.def (bytes) 9a9044036e44b42c
    same: erg_engine_compact/6_final.gds (5045318 records, dates cleared) c59832d8f76fa1d3
    same: houlton_erg_compact/5_final.def (bytes) defb8adcc188af9a
    same: houlton_erg_compact/6_final.gds (8274667 records, dates cleared) c4b7be120d7710b1
    layouts: 4 of 4 files equal

Both sign-off runs gave SIGNOFF PASS and wrote figures equal to the
committed record of S9 and S10 (``git diff runs/signoff.csv`` was empty in
the clone), so the figures of the first pass stand for the clean build.

The checks step ran the project's checks of both routed levels, scan shift
through every chain of both netlists included (the top's alone takes about
18 minutes). The benches step ran all 100 bench runs, the four-state run,
the 18 clock-gate faults and the arithmetic proofs. The lint and the
overrun proof on the compact files joined that step in commit ``b935033``,
after this run; they passed in the working build (``make compact-lint``,
no warning left, and the damaged crossbar caught; ``make
compact-overrun-proof``, ``DONE (PASS, rc=0)`` in 81 s).

Released layouts
----------------

In the working build, on the same commits, ``make compare-1.0`` found all
eight A0 and B0 files equal to release 1.0's, ``make compare-1.2`` the four
grade A0 files equal to release 1.2's, and the new ``make compare-1.3`` the
four grade B0 files equal to a clean build of release 1.3 (``82330f5``),
each after failing first on its damaged copy. The compact work changed no
file that the released layouts read.

CI
--

``.ci/run`` on fresh clones, with an empty home folder, passed on commit
``3ca6ff4`` in 14.0 minutes and on ``6df4e39`` in 12.9 minutes, the second
beside the clean rebuild above, and on ``e49acb5``, which adds the compact
lint and overrun proof, the simulator include's default goal and documents
to ``6df4e39``, in 12.9 minutes on an otherwise quiet machine.
