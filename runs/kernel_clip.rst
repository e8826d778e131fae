Bench run kernel_clip
=====================

The run ``kernel_clip`` drives the leakage kernel past its 17-bit range
(``tests/cases/README.rst``, Kernel clamp case; ``doc/design_review.rst``,
F30). These are its runs at commit ``cece17e``, which added it to the top's
bench list. No layout or sign-off run was made for it, and ``make signoff``
was not run in full: the RTL is unchanged, and these are the steps of
``make signoff`` whose runs changed.

Case
----

``python3 model/gen_cases.py`` writes the new folder and writes every other
case folder byte for byte as committed. In the case, each of the 20
symbols passes the kernel's range upward and downward in I and in Q, 1 to 9
times each; the echo peaks at 21,729 and no sample saturates in the drain.
Every other top case (workload, update under both tables, clip, gap) keeps
the kernel's sum within its range in every pass of every target.

Bench steps of make signoff
---------------------------

===========================  =================================================
Target                       Result
===========================  =================================================
``make bench-periods``       A0 and B0 of the top (18 and 20 runs) and of the
                             engine (12 each), at 0.943 and 0.870 ns in both
                             simulators: all pass, ``kernel_clip`` in 8.
``make compact-bench-runs``  The compact top and engine at both periods in
                             both simulators, 120 runs, all pass
                             (``kernel_clip`` in 4); four-state run, the 26
                             compact clock-gate faults caught, the two wrong
                             schedules rejected, lint clean.
``make compact-b0-benches``  Compact B0, top (20 runs) and engine (12) at both
                             periods in both simulators, 128 runs, all pass
                             (``kernel_clip`` in 4); ring-node fault caught;
                             four-state run passes.
===========================  =================================================

Fault runs
----------

``make compact-kernel-clamp-fault`` writes the fault of F30 into a copy of
the compact RTL and into one with B0's patches, each differing from its
source in line 290 alone, and runs ``kernel_clip`` on both::

    a0 kernel_clip with the clamp fault: exit 0, 17 BENCH FAIL lines
    caught: BENCH FAIL cycle 19076 ring edge 900: echo symbol 0 (dealt at cycle 9495, input symbol 0) matches none, expected first : 1152 samples differ, ...
    b0 kernel_clip with the clamp fault: exit 0, 17 BENCH FAIL lines
    caught: BENCH FAIL cycle 19076 ring edge 900: echo symbol 0 (dealt at cycle 9495, input symbol 0) matches none, expected first : 1152 samples differ, ...

All eight echo symbols fail on each copy. On the correct RTL the run
passes on A0, B0, the compact top and its B0.

The run's own checks were each seen to fail once, by hand:

* With line 4 of ``kernel_flags.hex`` changed from F to 7, the run stops
  with ``kernel_clip case: symbol 3 has kernel flags 7, expected F``.
* The generator stops on smaller taps (0.5 + 0.2j, 0.9 - 0.9j,
  0.2 - 0.5j) with ``kernel_clip: symbol 1 misses a clamp: (0, 4, 2, 0)``,
  and on 400 subcarriers at -8 dBFS with ``kernel_clip: the drain
  saturates in 1126 samples``.

What this does not cover
------------------------

The sign-off benches take at most 12 runs and leave ``kernel_clip`` out,
so sign-off's mutant draws still run without it. The case enables one
target, so the accumulator never adds two passes. No top or engine case
drives the accumulator's sum past its range (the model's sums of the
workload, update, clip and gap cases were counted: none), so a fault in
the accumulator's clamp would pass every run as the kernel's did. That is
listed and not mended here.
