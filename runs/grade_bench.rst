1.15 GHz grade, every bench run at both periods
===============================================

The grade builds the same RTL for ``core_clk`` at 0.870 ns, so the bench
that judges it must run there as well as at the released 0.943 ns. Every
run here used the bench's own plusarg ``+period_ns``; ``ring_clk`` stays at
20 ns.

Before: the bench of ``6ec9797`` at 0.870 ns
--------------------------------------------

``make -k BENCH_PERIOD_NS=0.870 bench-verilator bench-sim bench-b0-verilator
bench-b0-sim bench-engine bench-engine-b0`` on the bench of ``6ec9797``
(equal to release 1.1's): 100 runs passed and six failed, the same two runs
in both simulators. Every engine run passed. At 0.943 ns all 77 runs of
the same targets in Verilator, and the engine's in both simulators, passed.

``transfer_sweep +reset=ring`` (A0 and B0, both simulators)::

    BENCH FAIL cycle 97881 ring edge 4258: STATUS before the commit of the sweep of node 0 reads 04, expected 05 under mask 0f
    BENCH FAIL cycle 105373 ring edge 4584: echo_valid low in echo symbol 72 at sample 0
    BENCH FAIL cycle 106524 ring edge 4634: echo symbol 72 (dealt at cycle 96943, input symbol -1) matches none, expected zero : 1152 samples differ, ...
    BENCH FAIL cycle 400001 ring edge 17400: watchdog at 400000 cycles

``b0_clip`` (B0, both simulators)::

    BENCH FAIL cycle 10248 ring edge 446: bench found no start for the clears at the last clip event

The sign-off's bench of ``houlton_erg_fast`` gave the first failure as
well (15 of 16 runs, the issue's figure on ``24fd9f6``).

Causes
------

Both lie in the bench's schedule; the design did what the plan says.

``transfer_sweep +reset=ring``: each rotation stages the other table over
the ring after the rotation has started: ``program_lines`` makes about 79
writes at five ring cycles each, about 394 ring cycles or 7.9 us. The commit
is then placed at the first free ring edge, and the ring reset
``offset`` cycles from it must fall 130 core cycles before the rotation's
ninth symbol, where the timer stops. A rotation lasts ``SLOT_LEN`` core
cycles, which is 7.7% shorter in time at 0.870 ns, while the staging takes
the same time. The staging then ended too late for the commit, and the
loop that picks the commit edge (``start++`` while the reset still fits)
never ran, so the commit and reset went out after the point where they
had to act. The timer dealt the ninth symbol, STATUS read 04 (no transfer
pending) for 05, and the echoes that followed were judged against the
wrong table until the watchdog. At 0.943 ns the staging ended, by chance,
just before the commit point.

``b0_clip``: the run needs clears that land 0, 1 and 2 core cycles after
the last clip event of three engines of one rotation. The engines' events
are ``SYMBOL_LEN`` core cycles apart, and a clear can only land where a
ring edge falls, so the three offsets need three engines whose events
take three different phases against the ring. At 0.943 ns the phases step
by about 0.31 of a ring cycle from engine to engine (1152 x 0.943 mod 20
ns), and at 0.870 ns by about 0.11, so eight engines of one rotation
cover no more than two of the three offsets for any start in the 60-cycle
search window.

Fixes (commit ``d13580a``)
--------------------------

* Every wait that follows the ring is counted in ring time, through
  ``ring_cycles(n)``, the core cycles that ``n`` ring periods span at the
  run's period: the staging bursts of ``update``, the windows for a table
  after a reset (14 and 28 ring cycles, 300 and 600 core cycles at 0.943
  ns as before), the SCRATCH write ahead of a core reset, the ring reset
  before a symbol start, the random ring frames of ``first_access`` and
  every watchdog's ring share. At 0.943 ns each comes within a few cycles
  of its former figure.
* ``transfer_sweep`` stages the next table right after it arms the
  rotation, and starts the rotation late enough that the staging, the
  STATUS read and its return (16 ring cycles) and the commit's first free
  edge (9 more) all come before the commit point. The offsets (``low +
  step * i``), the 130-cycle lead of the reset and every check stay.
* ``b0_clip`` takes as many of the three clears as the first rotation's
  start allows, the rest in the two-symbol stream that follows, and a
  third one-symbol stream where neither reaches an offset. The same STATUS
  check judges each clear; at 0.943 ns the first rotation takes all three
  as before.
* A run that cannot place an event ends at once through ``misplaced()``:
  a late stream start, a late ring frame, a late step, a symbol that was
  never dealt, a commit that the sweep cannot fit before its reset, a
  commit sent after the reset had ended, a B0 enable that cannot be
  written in time, and, in the engine bench, a late slot or resets that
  miss the drain.

After: ``make bench-periods``
-----------------------------

All 212 runs passed: at each period the top's 13 runs (A0), the 16 of B0
and the engine's 12 on A0 and on B0, each in Verilator and in the
simulator. Totals of run time by target (the eight targets ran side by
side on seven cores, so they read slower than runs alone)::

    target                       0.943 ns   0.870 ns
    bench-verilator              33.66 s    29.16 s
    bench-sim                    33.28 s    29.61 s
    bench-b0-verilator           43.85 s    39.99 s
    bench-b0-sim                 42.69 s    33.82 s
    bench-engine-verilator        1.37 s     1.45 s
    bench-engine-sim              5.26 s     4.86 s
    bench-engine-b0-verilator     1.32 s     1.41 s
    bench-engine-b0-sim           4.56 s     3.39 s

The longest single run was ``transfer_sweep +reset=core`` of B0 in
Verilator, 9.6 s at 0.943 ns and 9.1 s at 0.870 ns. The whole target took
about two minutes here after its builds.

The sign-off's own bench (``make ci-fast-function``, which runs
``signoff run --only lock,design,bench`` on each grade configuration) gave
SIGNOFF PARTIAL with lock, design and bench passed for both:
``houlton_erg_fast`` 16 of 16 bench items in 44 s, ``erg_engine_fast`` 16
of 16 in 50 s, with ``core_clk`` applied at 0.87 ns.

Probe of other periods
----------------------

The B0 top bench (all 16 runs) ran in Verilator at 0.30, 0.45, 0.60, 0.75,
0.82, 0.90, 1.00, 1.20, 1.60 and 2.50 ns, and the B0 engine bench (12 runs)
at 0.30, 0.45, 0.60, 0.75, 1.00, 1.20, 1.60 and 2.50 ns. This is a probe,
not a requirement; it shows where the schedules stop.

* Every run passed from 0.60 to 1.20 ns.
* Outside that range most failures are placement messages at the point of
  failure, such as ``bench is late for second staging burst at cycle 22815
  by 420 cycles`` (``update``, 0.45 ns) and ``bench sent the commit of the
  sweep at edge 1189, after the ring reset from edge 1177 had ended``
  (``transfer_sweep +reset=ring``, 1.60 ns), which is the sweep's new
  check seen failing.
* Weaknesses, listed and not fixed: at 0.45 ns and below ``b0_clip`` fails
  its STATUS checks of engines 4 to 7 (``reads 01, expected 0a``) rather
  than with a placement message; ``words`` at 1.60 ns, and ``words`` and
  six ``restart_*`` runs at 2.50 ns, end on their watchdog, whose core
  share is sized for the released period.

The ring-node fault of B0
-------------------------

``make b0-node-fault`` wrote ``assign at_data = 1'b1 && position == 3'd3``
into a copy of B0's ring node and ran the top's ``engine_nodes`` there in
the simulator: 9 errors, the first ``SCRATCH after frames of one to three
bytes of node 1 reads 00, expected 1b under mask ff``, so the target
passed. Its own checks were seen to fail once each: on an edit that
changes nothing (``FAIL: the copy does not differ from the B0 RTL in
exactly one line``) and on one that changes a comment (``FAIL:
engine_nodes does not stop on the ring-node fault``).

Whole sign-off on a clean clone
-------------------------------

``make signoff`` on a clean clone of commit ``405d455`` with an empty
``HOME`` passed all 22 steps in 90 minutes, the two new ones included
(excerpt of ``build/signoff-summary.txt``)::

    bench A0: pass, 107 s
    bench B0: pass, 152 s
    engine bench A0 and B0: pass, 88 s
    bench at 0.943 and 0.870 ns: pass, 71 s
    B0 ring-node fault: pass, 2 s
    flat timing: pass, 37 s
    sign-off erg_engine: pass, 775 s
    sign-off houlton_erg: pass, 1240 s
    sign-off erg_engine B0: pass, 971 s
    sign-off houlton_erg B0: pass, 1086 s

    SIGNOFF PASS erg_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS houlton_erg: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS erg_engine_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS houlton_erg_b0: 30 passed; not applicable: lock, antenna, rebuilt, faults

Its figures equal release 1.1's: engine setup +28.7 ps, hold +9.0 ps,
17.05 mW; top setup 0.0 ps at the lockup latches, hold +9.3 ps, 139.4 mW.
The lock check reads "not applicable" in a clone that stands outside the
project's folder, as it does for CI. This run did not use ``--record``,
so it writes no record row. In the working checkout, ``make compare-1.0``
found all eight DEF and GDS files equal to those of a clean build of
release 1.0 (``layouts: 8 of 8 files equal``). That checkout held commit
``6ec9797`` with the changes of ``d13580a`` to ``53e23df`` (bench,
simulator rules, ``make signoff`` steps) not yet committed; none of them
is an input of a layout.

``.ci/run`` on a clean clone of ``405d455`` with an empty ``HOME`` passed
in 790 s (13.2 minutes), on seven cores beside that sign-off.
