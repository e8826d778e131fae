HOULTON-ERG release history
===========================

Releases 1.0 to 1.5 and the derivatives that they added: the 1.15 GHz
grade, its B0 and the compact engine with its B0, with the runs that
measured them; the records are in ``runs/`` (``runs/runs.rst``). C runs
are layouts of the grade, P1 is the compact engine's layout, E runs are B0
ECOs and S runs are sign-off runs. The design review is
``doc/design_review.rst``. The picture in ``README.rst`` is the routed top
with its M2 to M7 wiring, and ``doc/plan.rst`` shows the routed engine; both
come from ``make doc-pictures``. The pictures of the A0 and compact tops are
release 1.6's, drawn from the clean build of ``7f3bf4a``; the engines'
layouts have not changed since their releases.

Releases
--------

Release 1.5: on a clean build of commit ``e524c7c``, ``make signoff
SIGNOFF_FLAGS=--record`` passed all 62 steps with SIGNOFF PASS on all
twelve configurations, and ``make release`` in the same build gave SIGNOFF
PASS on all twelve (``runs/release_1_5.rst``). Release 1.5 replaces the
compact engine's A0 and B0 by the power recovery of
``runs/power_recovery.rst`` (layouts R2 and E3, runs S13 to S16); the other
eight configurations are release 1.4's. Release 1.6 keeps every engine and
lays out every top again, so release 1.5's table of targets differs from the
README's only in the tops' figures:

==========================  ==============  ==============  ==============
Top figure, release 1.5     A0 and B0       Grade, grade    Compact,
                                            B0              compact B0
==========================  ==============  ==============  ==============
Hold at FF                  +9.3 ps         +12.3 ps        +9.2 ps
Scan shift setup, 100 MHz   +3.93 ns        +4.00 ns flat   +4.02 ns
Spare cells                 6.7%            6.73%           6.83%
SLVT share                  1.9%            2.4%            0.9%
Cells (own)                 7,307           7,430           7,306
Power at the workload       139.4 mW        148.7 mW        143.3 mW
==========================  ==============  ==============  ==============

Release 1.5's B0 budgets and spares in use (engine 1 flop and 4 gates, top
none) came from the ECO's own summary, its drop equals release 1.6's, and
its flat timing read +22.8 ps past the latches at the A0 top.

Release 1.4: on a clean build of commit ``683ea61``, ``make signoff
SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS on all twelve configurations (the
eight of release 1.3 and the compact engine's four) and wrote a record equal
to the committed ``runs/signoff.csv`` (``runs/release_1_4.rst``). Of its 58
steps, 57 passed; the compact engine's benches and proofs failed because 14
of its 60 partial-product proofs timed out while the machine was shared with
eight sign-off runs, and ``make compact-proofs`` passed when it ran again in
the same build on cores of its own. ``make release`` on all twelve in the
same build then gave SIGNOFF PASS for each, lock and record included. The
commits after ``683ea61`` add ``make power-compare`` and records, notes and
documents. Release 1.4 adds the compact engine, ``erg_engine_compact`` and
``houlton_erg_compact``, and its B0, ``erg_engine_compact_b0`` and
``houlton_erg_compact_b0`` (below). A0, B0, the grade and the grade's B0 are
unchanged: in that build every layout equals the working build's, whose A0
and B0 equal release 1.0's (``make compare-1.0``), and the grade's A0 and B0
equal releases 1.2 and 1.3 (``make compare-1.2``, ``compare-1.3``, steps of
``make signoff``), so their figures below are those releases'.

Release 1.3: ``signoff run --release`` gave SIGNOFF PASS for all eight
configurations (``erg_engine`` 29 checks, ``houlton_erg`` 30,
``erg_engine_b0`` 30, ``houlton_erg_b0`` 31, ``erg_engine_fast`` 29,
``houlton_erg_fast`` 30, ``erg_engine_fast_b0`` 30, ``houlton_erg_fast_b0``
31, lock and record included), on a clean build of commit ``82330f5``
whose ``make signoff SIGNOFF_FLAGS="--record -j 8"`` passed all 44 steps
and wrote a record equal to the committed ``runs/signoff.csv``, whose grade
B0 rows came from sign-off runs S6 and S8 on the same layouts
(``runs/release_1_3.rst``). The commits after ``82330f5`` add only records,
notes and documents. Release 1.3 adds B0 of the 1.15 GHz grade,
``erg_engine_fast_b0`` and ``houlton_erg_fast_b0`` (below). A0, B0 and the
grade's A0 are unchanged: in that build their DEF and GDS files equal
release 1.0's (``make compare-1.0``) and release 1.2's (``make
compare-1.2``), so their figures below are those releases'.

Release 1.2: ``signoff run --release`` gave SIGNOFF PASS for all six
configurations (``erg_engine`` 29 checks, ``houlton_erg`` 30,
``erg_engine_b0`` 30, ``houlton_erg_b0`` 31, ``erg_engine_fast`` 29,
``houlton_erg_fast`` 30, lock and record included), on a clean build of
commit ``e18b66b`` whose ``make signoff SIGNOFF_FLAGS="--record -j 8"``
passed every step and wrote a record equal to the committed
``runs/signoff.csv``, whose grade rows came from sign-off runs S4 and S5 on
the same layouts (``runs/release_1_2.rst``). The
commit that states release 1.2 adds only records and documents to
``e18b66b``. Release 1.2 adds the 1.15 GHz grade, ``erg_engine_fast`` and
``houlton_erg_fast`` (below); A0 and B0 are unchanged, and their DEF and
GDS files in that build equal release 1.0's at both levels, so their
figures below are release 1.0's.

Release 1.1: ``signoff run --release`` gave SIGNOFF PASS for all four
configurations (``erg_engine`` 29 checks, ``houlton_erg`` 30,
``erg_engine_b0`` 30, ``houlton_erg_b0`` 31, lock and record included), on
a clean build of commit ``fb8d8b2`` whose ``make signoff
SIGNOFF_FLAGS=--record`` passed every step and wrote a record equal to the
committed one (``runs/release_1_1.rst``). The commit that states release
1.1 adds only records and documents to ``fb8d8b2``. Its DEF and GDS files
equal those of a clean build of release 1.0 (``57c4801``) at both levels
and revisions, so the figures below are release 1.0's.

Since release 1.0, release 1.1 adds (``doc/design_review.rst``, rows S7 to
S10):

* the schedule of every bank's clock and every phase gate in
  *HOULTON-ERG interface*, Engine clock enables, and clock-enable checks
  (``tb/erg_gate_checks.sv``) that catch all nine clock-gate faults that
  survive the sign-off's draw (``make gate-mutants``);
* the engine's own contract (restarts in each phase, the 21st parameter
  word, both resets) at its ports, and an engine bench of 12 runs
  (``tb/erg_engine_tb.sv``) in both engine configurations;
* a k-induction proof that the top never raises an engine's overrun
  (``formal/``, ``make proofs``);
* checker flags without a second writer, a Verilator ``-Wall`` lint of the
  RTL (``make lint``), with netlists byte-identical to 1.0's;
* every bench run of both revisions, the engine bench, the clock-gate
  faults, the proof and the lint in ``make signoff``, and ``make
  compare-1.0`` for the layouts against release 1.0.

Both revisions of both levels are signed off. In release 1.1's recorded
runs the installed ``signoff`` command gave SIGNOFF PASS for
``erg_engine`` (28 checks), ``houlton_erg`` (29, levels and goals included),
``erg_engine_b0`` (29, the ``[frozen]`` comparison with A0 included) and
``houlton_erg_b0`` (30). Release 1.0 (``57c4801``) was signed off the same
way on a clean build of ``8936cd2`` (``runs/clean_signoff.rst``). B0 changes
only spare cells and metal from M1 up; its bench runs on the patched RTL
(``designs/*_b0.json``). The RTL is frozen (``doc/plan.rst``).

Figures at release 1.4
----------------------

The targets as release 1.4 measured them, with every figure's run.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - A0 measured
     - B0 measured
     - Grade A0 measured
     - Grade B0 measured
     - Compact A0 measured
     - Compact B0 measured
   * - Echo samples per 1,000 cycles
     - at least 1,000
     - 1,000
     - 1,000
     - 1,000 (S4, S5)
     - 1,000 (S6, S8)
     - 1,000 (S9, S10)
     - 1,000 (S11, S12)
   * - Targets per symbol
     - at least 4
     - 4
     - 4
     - 4 (S4, S5)
     - 4 (S6, S8)
     - 4 (S9, S10)
     - 4 (S11, S12)
   * - Latency, first prefix sample in to out
     - at most 9,240 cycles
     - 8,430 for every symbol
     - 8,430; old-alignment echoes after a move too
     - 8,430 for every symbol (S4, S5)
     - 8,430; old-alignment echoes after a move too (S6, S8)
     - 8,430 for every symbol (S9, S10)
     - 8,430; old-alignment echoes after a move too (S11, S12)
   * - In-band error of the echo
     - at most -60 dBc
     - -61.2 dBc on the plan's two tables, -24 to -12 dBFS input (``model/wordlength.py``)
     - same datapath
     - same datapath
     - same datapath
     - same datapath, bit-exact (``make compact-proofs``)
     - same datapath
   * - Setup at SS, 0.943 ns (grade 0.870 ns), 5% OCV
     - slack not negative
     - engine +28.7 ps; top 0.0 ps at the lockup latches, which borrow,
       and +87.9 ps past them (flow); flat +22.8 ps past the latches
     - engine +28.7 ps; top 0.0 ps at the lockup latches; changed paths
       +164 ps (engine) and +251 ps (top)
     - engine +5.0 ps (S4; a reset path inside its 50 ps share, +15.0 ps on
       logic in the flow); top 0.0 ps at the lockup latches (S5), +4.1 ps
       past them (flow), reset wire to engine 4 +18.7 ps (S5); flat +15.0 ps
       past the latches, +23.0 ps on the core reset to engine 4
     - engine +5.0 ps (S6, the grade's reset path); top 0.0 ps at the lockup
       latches (S8), +4.1 ps past them (flow); changed paths +276.1 ps
       (engine) and +164.9 ps (top) (E1); flat +15.0 ps past the latches
     - engine +26.9 ps (S9); top 0.0 ps at the lockup latches (S10), +109.9
       ps past them (flow); flat +21.0 ps past the latches
     - engine +26.9 ps (S11); top 0.0 ps at the lockup latches (S12), +109.9
       ps past them (flow); changed paths +254.2 ps (engine) and +205.6 ps
       (top) (E2); flat +21.0 ps past the latches
   * - Hold at FF
     - slack not negative
     - engine +9.0 ps, top +9.3 ps; flat +7.6 ps
     - engine +9.0 ps, top +9.3 ps
     - engine +2.2 ps (S4), top +12.3 ps (S5); flat +6.5 ps
     - engine +2.2 ps (S6), top +12.3 ps (S8); changed paths +48.2 ps (engine)
       and +67.5 ps (top) (E1); flat +6.5 ps
     - engine +7.7 ps (S9), top +8.8 ps (S10); flat +7.9 ps
     - engine +7.7 ps (S11), top +8.8 ps (S12); changed paths +47.1 ps
       (engine) and +40.4 ps (top) (E2); flat +7.9 ps
   * - Scan shift, 100 MHz
     - slack not negative
     - engine +5.40 ns, top +3.93 ns; flat +3.89 ns; every chain shifts
       through the routed netlists (``make scan-shift``)
     - not changed
     - every chain shifts through the routed netlists; flat +4.00 ns
     - every chain shifts through the grade B0 netlists; flat +4.00 ns
     - every chain shifts through the routed netlists; flat +3.97 ns
     - every chain shifts through the compact B0 netlists; flat +3.97 ns
   * - Outline
     - about 2:1, long side south; engine at most 17,600 um2, top at most
       181,000 um2
     - top 596.2 x 298.4 um, 2.00:1, 177,864 um2; engine 132.95 x 130.95 um,
       17,410 um2
     - unchanged (``[frozen]`` outline)
     - released outlines; die and every pin equal to the released DEF (``make
       check-targets``, ``test-released-pins``)
     - unchanged (``[frozen]`` outline, S6, S8)
     - engine 123.71 x 121.77 um, 15,065 um2 (at most 15,200); top 559.44 x
       279.99 um, 2.00:1, 156,638 um2 (at most 158,500) (S9, S10)
     - unchanged (``[frozen]`` outline, S11, S12)
   * - Engine utilization
     - 52%
     - 52.1%
     - unchanged
     - 52.4% planned (at most 53%), 52.6% placed (C8)
     - unchanged
     - 51.9% planned, 52.5% routed (P1)
     - unchanged
   * - Channels between engines
     - at most 12 um
     - 11.77 um, 11.88 um between rows
     - unchanged
     - 11.77 um, 11.88 um between rows
     - unchanged
     - 11.93 um, 11.88 um between rows
     - unchanged
   * - SLVT share
     - at most 32% at each level
     - engine 10.2%, top 1.9%
     - unchanged
     - engine 13.9%, top 2.4%
     - unchanged
     - engine 8.1%, top 1.6%
     - unchanged
   * - Spare cells
     - at least 2% of cell area, every row within 25 um, flops on
       functional leaves and chains
     - engine 2.81%, worst row 16.6 um; top 6.7%, worst row 18.4 um, 42
       flops on functional leaves (worst clock slew 51.3 ps at SS)
     - in use: engine 4 gates and 1 flop, top none
     - engine 2.77%, worst row 16.6 um, status spares 0.6 to 6.0 um from the
       status and drain nets; top 6.73%, worst row 18.4 um, 42 flops on
       functional leaves (worst clock slew 34.2 ps at SS)
     - in use: engine 4 gates and 1 flop, top none (``make check-spares``)
     - engine 2.36%, worst row 15.0 um, status spares 1.3 to 14.3 um from the
       status and drain nets; top 6.79%, worst row 17.5 um, 44 flops on
       functional leaves (worst clock slew 40.3 ps at SS)
     - in use: engine 4 gates and 1 flop, top none (``make check-spares``)
   * - B0 change budgets
     - engine 1 flop and at most 10 gates, top at most 20 gates
     - 
     - engine 4 gates and 1 flop (13 nets rerouted), top 0 gates (2 nets)
     - 
     - engine 4 gates and 1 flop (13 nets rerouted), top 0 gates (2 nets) (E1)
     -
     - engine 4 gates and 1 flop (13 nets rerouted), top 0 gates (2 nets)
       (E2)
   * - Base layers of B0
     - nothing below M1 differs, no cell added, moved or resized
     - 
     - equal by DEF and by GDS below M1 at both levels
     -
     - equal by DEF and by GDS below M1 at both levels (E1, and
       ``[frozen]`` in S6 and S8)
     -
     - equal by DEF and by GDS below M1 at both levels (E2, and ``[frozen]``
       in S11 and S12)
   * - Static drop
     - engine 1.0%, top 2.0%
     - engine 0.23%; top 1.15% fed at the strap segments under 40 um bumps
     - engine 0.23%, top 1.15%
     - engine 0.23%, top 1.23% (S4, S5; estimates)
     - engine 0.23%, top 1.23% (S6, S8; estimates)
     - engine 0.38%, top 1.25% (S9, S10; estimates)
     - engine 0.38% (S11), top 1.25% (S12; estimates)
   * - Cells
     - engine at most 46,000, top at most 22,000
     - engine 32,111, top 7,307 (264,141 in all)
     - same cells; none added, removed, resized or moved
     - engine 32,935, top 7,430, 270,856 in all (S4, S5)
     - the grade A0's cells; none added, removed, resized or moved
     - engine 25,594 at synthesis (25,599 in the trial), top 7,277 (S9, S10)
     - the compact A0's cells; none added, removed, resized or moved
   * - Pin order and sides
     - converter order on the south edge
     - met (``make check-targets``)
     - unchanged (``[frozen]`` pins and pin order)
     - met; pins equal to the released DEF
     - unchanged (``[frozen]`` pins and pin order)
     - A0's order and sides (``make check-targets``)
     - unchanged (``[frozen]`` pins and pin order)
   * - Power at the workload
     - estimate
     - engine 17.05 mW, top 139.4 mW
     - engine 17.05 mW, top 139.4 mW
     - engine 18.17 mW, top 148.7 mW (S4, S5; estimates)
     - engine 18.17 mW, top 148.7 mW (S6, S8; estimates)
     - engine 17.92 mW, top 146.3 mW (S9, S10; estimates)
     - engine 17.92 mW (S11), top 146.3 mW (S12; estimates)

A0's and B0's sign-off figures come from the recorded runs of release
1.2's clean build (``runs/release_1_2.rst``), which equal those of releases
1.1 and 1.0 (``runs/release_1_1.rst``, ``runs/clean_signoff.rst``, recorded
in ``runs/signoff.csv``); the rows that name a project check come from
release 1.0's clean build, on layouts equal to release 1.2's. A lockup latch that borrows time reads 0 slack,
so the top's margin past the latches is the flow's figure of the same
layout.

The grade's column comes from ``runs/grade_closure.rst``: C8 is its
layout, S4 and S5 its recorded sign-off runs (``runs/signoff.csv``), and
its flat figures come from ``make GRADE=fast flat-timing`` on C8. The clean
build of release 1.2 rebuilt both grade layouts equal to C8's, byte for
byte (``runs/release_1_2.rst``).

The grade B0 column comes from ``runs/grade_b0.rst``: E1 is the ECO at both
levels on the grade's layouts, S6 and S8 its recorded sign-off runs, and
its flat and scan figures come from the grade B0 steps of ``make signoff``
on E1's layouts.

Power and drop are estimates, because the SRAM has a typical view only.
DRC ran on a sample of windows, and DRC and LVS take the SRAM as a black
box, because the kit has no layout for it.

The 1.15 GHz grade
------------------

Release 1.2 adds a faster speed grade: the same RTL (A0's function) built
for ``core_clk`` at 0.870 ns (1.15 GHz) as the levels ``erg_engine_fast``
and ``houlton_erg_fast``, beside A0 and B0, with their own configurations
(``signoff/*_fast.toml``), design files (``designs/*_fast.json``),
constraints (``constraints/*/func_fast.sdc``, ``constraints/fast_grade.tcl``)
and build folders (``make ... GRADE=fast``). Both levels keep release 1.0's
outlines and pin positions, so either grade drops into the same floorplan;
``doc/integration.rst`` says which hand-off views belong to the grade
(``build/handoff/a0-fast``) and what differs at the ports. The budgets and
their measured figures are in ``doc/plan.rst``, Speed grade at 1.15 GHz;
``doc/design_review.rst`` rows G1 to G5 point at the runs that settled
them. Release 1.2 shipped the grade with A0's function alone; its B0
follows below.

Runs, in ``runs/grade_closure.rst`` (C runs are layouts, S runs sign-off):

* The Doppler phase accumulators missed by 2.7 ps because synthesis,
  estimating 300 ps to spare, built them as a ripple of full adders; a
  bound that only synthesis reads fixed it (C2). Global routing's estimate
  put the echo merge's clock 113 ps late at FF, and the hold buffers it
  caused are taken back by a repair on extracted wires (C3).
* The grade engine's status spares were 39.5 to 49.3 um from the status
  and drain nets; a placement region puts the status register beside the
  drain, as A0 places it (C4).
* The raw resets' one-period bound is split at the engine pins, 50 ps for
  the engine and 820 ps for the top's wire (C7, C8), after a first split of
  70 and 800 ps failed in sign-off (S3) by 15.8 ps on the wire to engine 4:
  sign-off counts that wire from a later reference register than the flow
  does, so the flow closes the wires 35 ps inside the share.
* The capture pin's path loses 226 ps from placement to routing to four
  hold buffers that the converter's 0 ps hold budget needs; A0 shows the
  same (five buffers).

Revision B0 of the grade
------------------------

Release 1.3 adds the grade's B0, ``erg_engine_fast_b0`` and
``houlton_erg_fast_b0``: A0's metal change, made by the released ECO
scripts on the grade's routed databases (``make b0-layouts GRADE=fast``),
so that a chip built on the grade's base masks takes the customer's two
test-procedure changes as a metal respin. The scripts find their spares and
nets by query and needed no edit; the engine takes the same spare flop and
four spare gates, and the top moves the timer's loads onto ``accept_any``
with no cell. The configurations (``signoff/*_fast_b0.toml``,
``designs/*_fast_b0.json``) include the grade's limits, judge the ECO's
layouts with a ``[frozen]`` table against the grade's A0, and run B0's bench
on the patched RTL at 0.870 ns. ``doc/integration.rst`` says which hand-off
views belong to the grade's B0 (``build/handoff/b0-fast``), and
``doc/plan.rst`` gives its budgets beside the measured figures.

Runs, in ``runs/grade_b0.rst``:

* Every changed path met at both corners with margin, so none was mended:
  the clip flag's paths hold by +48.2 ps at FF against the grade engine's
  +2.2 ps elsewhere, and the timer's path by +67.5 ps (E1).
* The top's first sign-off run (S7) failed ``levels`` alone, since it had
  started before the engine's run (S6) judged the engine's GDS; S8, run
  after S6, passed.
* This work found seven faults in the project's own checks and targets
  (``doc/design_review.rst``, F1 to F7). The most serious: ``make
  compare-1.0`` hid a failing comparison behind ``tee``; no check counted
  the spares in use; scan shift and flat timing could not run on a B0
  layout.

The compact engine
------------------

Release 1.4 adds the compact engine, a derivative of A0 whose butterfly's
three product arrays also compute the passes' leakage kernel, since the two
never work in the same cycle (``doc/plan.rst``, Compact engine), and its
B0. It has A0's function, ports, clocks, modes, pin order and latency at
1.06 GHz, and the locked testbench judges it unchanged. Its levels are
``erg_engine_compact`` and ``houlton_erg_compact`` (``make ...
VARIANT=compact`` into ``build/*_compact``), and its B0's
``erg_engine_compact_b0`` and ``houlton_erg_compact_b0`` (``make
compact-b0-layouts``), each with its configuration in ``signoff/`` and
design file in ``designs/``. Its RTL is ``rtl/compact/`` over the released
files that it shares; the top's RTL is A0's. The released A0, B0, grade and
grade B0 are unchanged: their layouts equal releases 1.0, 1.2 and 1.3
(``make compare-1.0``, ``compare-1.2`` and ``compare-1.3``).

.. image:: top_compact_layout.png
   :width: 400px
   :alt: Routed compact top: eight smaller engines in two rows of four

The RTL is frozen at the first full pass (``runs/compact_first_pass.rst``,
layout P1 and sign-off runs S9 and S10, commit ``1ae69cc``'s RTL), and the
specification's limits now hold its outlines as die-area goals (engine at
most 15,200 um2, top at most 158,500 um2). Against A0 it saves 20% of the
engine's cells at synthesis, 13.5% of the engine's die and 11.9% of the
top's (the table of targets above gives every figure with its run).

B0 is A0's metal change, made by the released ECO scripts unchanged on the
compact A0 databases (``runs/compact_b0.rst``, E2). The engine takes the
same spare flop and four spare gates of its status group for the clip flag,
and the top moves the timer's five loads onto ``accept_any`` with no cell.
The derivative's patched RTL is A0's B0 patches plus
``eco/erg_engine_compact_b0.patch``, which carries the flag into the compact
engine's own top module; both B0 netlists are proved equal to it, and on a
copy without that hunk B0's clip run fails (``make compact-b0-hunk-test``).
Every changed path met with margin, so none was mended. ``make
handoff-compact`` (and ``handoff-all``) writes the views of both revisions
under ``build/handoff/a0-compact`` and ``b0-compact``
(``doc/integration.rst``).

The compact engine draws 0.865 mW more than A0's at the workload (17.92
against 17.05 mW, estimates), because the shared arrays' gates now pass
55.3% of the ``core_clk`` edges against 22.0%, and their pass work costs
about 1.65 mW where the kernel that they replace drew 1.21 mW
(``runs/compact_power.rst``, ``make power-compare``). About 0.26 mW of it
does no work: the twiddle lookups' fold and table stages and the arrays'
output registers clock through the passes, where nothing reads them. Gating
both to the transform alone in the compact RTL would recover it; release
1.4 takes no RTL change (``doc/design_review.rst``, F11).

Open at release 1.4
-------------------

Nothing stands in ``signoff/pending``. These remain, each with its cause:

* Nine clock-gate mutants still survive the sign-off's draw (five in the
  engine's, four in the top's). The clock-enable checks that catch them are
  bound inside the engine, which the sign-off bench may not do, so they run
  in ``make bench`` and ``make gate-mutants`` only. The engine bench that
  kills three more counts as an extra bench, which the sign-off does not
  count at a release. The top's overrun mutant is covered by a proof, not a
  run (``tests/cases/README.rst``).
* An engine start 8,288 to 8,385 counts after the one before is no overrun
  but corrupts the draining echo with no status bit set. The top never does
  it; ``doc/interface.rst`` states the 8,386-count minimum.
* The B0 clip flag sees only the drain's clamp, which acts on the positive
  rail: a sample at -32,768 never sets it, even where the inverse transform
  saturated it (``doc/interface.rst`` states it). Catching that would need a
  16-bit comparison on each rail, beyond the engine's 10-gate budget.
* The released engine is 32,111 cells against the 23,000 estimate, because
  the transform's and the passes' complex multipliers are not shared
  (``doc/plan.rst``). The compact engine of release 1.4 shares them (25,594
  cells), beside the released engine rather than in its place.
* The engine's setup margin fell from +38.1 to +28.7 ps with the 2:1
  outline (``runs/a0_reshape.rst``).
* At the top the sign-off's setup figure is 0.0 ps, set by lockup latches
  that borrow time; the +87.9 ps past them is the flow's figure, not the
  sign-off command's.
* Power and drop are estimates, because the SRAM has a typical view only;
  DRC and LVS take the SRAM as a black box.
* The third clean ``make signoff`` failed its four-state step and its four
  sign-off steps for the causes in ``runs/clean_signoff.rst``. After the
  fixes those steps were run again in the same clean build, not in a fourth
  clone from scratch.
* The sign-off bench takes at most 12 runs a design, so B0's sign-off
  leaves out four of the top's runs. ``make signoff`` runs all of them on
  both revisions (``make bench-b0``).
* B0's sign-off draw also keeps the ring node's ``in_frame`` fault (a
  frame of three bytes writes the idle byte), since B0's sign-off bench
  leaves the top's ``engine_nodes`` run out and the engine bench has no
  short-frame run. ``make b0-node-fault``, a step of ``make signoff``,
  writes the fault into a copy of the B0 RTL and sees ``engine_nodes``
  fail on it (``tests/cases/README.rst``).
* The grade's margins are thin where the budgets bind: the grade engine's
  setup is +5.0 ps on a reset path inside its 50 ps share and its hold
  +2.2 ps at FF in sign-off (flat +6.5 ps); the grade top's reset wire to
  engine 4 meets its 820 ps share by +18.7 ps. Sign-off read that wire
  about 21 ps slower than the flow in both runs that decided it, since it
  counts the reset from a reference register that it picks for the mean
  clock arrival on its own corners and extraction; the flow keeps a 35 ps
  margin for it (``runs/grade_closure.rst``, S3 and C6). The grade's B0
  reads the same margins in S6 and S8.
* ``make -n signoff`` is no dry run: each step's line calls make, so make
  runs the whole line, sign-off commands included (``doc/design_review.rst``,
  F7).
* As at A0, the grade top's sign-off setup figure is 0.0 ps, set by lockup
  latches that borrow time; +4.1 ps past them is the flow's figure.
* A probe of other periods (``runs/grade_bench.rst``) found two bench
  weaknesses outside the grades: at 0.45 ns and below ``b0_clip`` fails
  its STATUS checks rather than with a placement message, and at 1.60 ns
  and above some engine runs end on their watchdog. Every run passed from
  0.60 to 1.20 ns.
* The engine bench repeats about 70 lines of the top bench's clocks,
  failure reporting and watchdog rather than sharing them.
* The compact engine draws 0.865 mW more an engine than A0's at the
  workload, and its own drop is 0.38% against A0's 0.23%; both are
  estimates like A0's. About 0.26 mW of that is clocking that does no work
  in the passes (``doc/design_review.rst``, F11), which an RTL change of the
  compact engine's gate enables would recover; release 1.4 takes none.
* Ten mutants survive the sign-off's draws of the compact A0, as for A0,
  and the compact B0's draw adds the ring node's ``in_frame`` fault, which
  every B0 draw keeps: nine are caught only by the compact clock-enable
  checks, the status fault by the overrun proof on the compact files (``make
  compact-overrun-proof``), and the node fault by the compact B0's run of
  ``make b0-node-fault`` (``make compact-b0-benches``).
* The clean ``make signoff`` of release 1.4 failed one of its 58 steps:
  14 of the compact engine's 60 partial-product proofs timed out under the
  load of eight sign-off runs, which the release runs started beside it
  had added, and ``make compact-proofs`` passed only when it ran again in
  the same build (``doc/design_review.rst``, F13). The proofs still share
  the machine with the sign-off runs in ``make signoff``.
* The out-of-memory killer stopped the first release run of
  ``erg_engine_fast_b0`` in its routing check, with nine runs on the
  machine; the run was repeated and passed (``runs/release_1_4.rst``).
  ``SIGNOFF_RUNS`` bounds ``make signoff``'s own runs, not others started
  beside it.
* A B0 patch that missed one of the compact engine's own modules would
  leave an input open, which the equivalence checker takes as free, so the
  proof against such a copy ends without a verdict instead of failing
  (``doc/design_review.rst``, F8). B0's clip run catches it (``make
  compact-b0-hunk-test``).
* The proofs of the compact arithmetic hold the pass select steady: the
  entry to and the exit from a pass are covered by the benches and the
  compact clock-enable checks, not proved, and the transform proof does not
  model the arrays' gate opening in the passes (``formal/compact/README.rst``).
* The compact RTL repeats the released modules that it replaces (the
  engine, butterfly, twiddle unit and target pass), and its clock-enable
  checks repeat the locked ones with the compact gate list, because the
  released RTL stays frozen and the locked checks bind the released
  hierarchy. ``make compare-1.3`` repeats the shape of ``compare-1.2``, and
  the clip run without the compact B0 hunk repeats that of the ring-node
  fault run.

Building and testing at release 1.4
-----------------------------------

The project needs the installed ``signoff`` command, which is its sign-off,
and the tools that ``tools/README.rst`` lists with their versions
(synthesis, layout, simulation and equivalence). The layout flow uses the
ASAP7 platform of OpenROAD-flow-scripts in ``$FLOW_HOME``, and the model
needs Python 3 with NumPy.

The test command, which CI runs through ``.ci/run``::

    make ci

On a fresh clone of ``dc51422`` with an empty home folder it passed in 16.3
minutes, on a machine that four sign-off runs shared
(``runs/release_1_4.rst``). It runs the model's checks, the RTL lint, sign-off's lock, design, bench,
coverage and mutants checks at both levels, the top's runs that the
sign-off benches leave out (the timer and transfer fault runs and
``kernel_clip``, A0 and B0), the clock-gate fault runs, the
overrun proof (``formal/README.rst``), the engine through placement with the flow's constraint,
floorplan and scan checks and an equivalence proof of the placed netlist
against the RTL, the top through placement with its chain and lockup-latch
checks (the latter on a damaged copy too), and sign-off's early constraint
runs on both levels. For the 1.15 GHz grade it adds sign-off's lock,
design and bench on both grade levels, and the grade engine through
placement with the target check, the released die and pins (and a moved
pin, which must fail), and sign-off's early run. For the compact engine it
adds sign-off's lock, design and bench on both compact levels, lock and
design on both compact B0 levels on their patched RTL, ``kernel_clip`` on
both compact revisions and on copies with a fault of the kernel's clamp
(``make compact-kernel-clamp-fault``), the compact clock-gate faults, and the compact engine through placement with the flow's
constraint, floorplan and scan checks (on a damaged copy too), an
equivalence proof of the placed netlist and sign-off's early run.
Sign-off's lock check compares the locked files only where the
specification's lock is installed beside the clone; elsewhere, as in the
clones of CI on this machine and of release 1.6's clean ``make signoff``,
it reads N/A and compares nothing. Release 1.6's release runs compared it.

CI leaves to ``make signoff`` what takes longer than its 20 minutes allow:
every layout past placement, the sign-off command's full runs, scan shift
and flat timing, the bench runs at both periods, and the proofs of the
compact engine's shared arithmetic (``make compact-proofs``), whose solver
runs take several minutes each and do not change unless the compact RTL
does.

Other targets: ``make synth|place|cts|route|final|gds LEVEL=erg_engine`` (or
``houlton_erg``, ``GRADE=fast`` for the 1.15 GHz grade and
``VARIANT=compact`` for the compact engine) for one stage, ``make
b0-layouts`` for revision B0 of both levels from A0's databases
(``GRADE=fast`` for the grade's B0 from the grade's), ``make
compact-layouts`` and ``compact-b0-layouts`` for both revisions of the
compact engine, ``make handoff-all`` for the hand-off views of every level
and revision, ``make bench`` for every bench run in both simulators, and
``make power-compare`` for the compact engine's power against A0's.

``make signoff`` is the whole sign-off. It first builds every layout one
level at a time: A0, B0 by ECO on it, the grade's A0 and B0, and the
compact engine's A0 and B0. Then it runs the project's own steps in one
lane, side by side with the sign-off command on all twelve configurations,
four runs at a time on three cores each (``SIGNOFF_RUNS``,
``SIGNOFF_JOBS``), each top's run after its engine's. The project's steps
are the grade's layouts against a clean build of release 1.2 and the grade
B0's against release 1.3 (``make compare-1.2``, ``compare-1.3``), the
checks on each level (spares in use and free against each revision's
budget, targets and pin order, the released die and pins for the grade,
Vt, channels, lockup latches, scan shift, the bump feed points), every
bench run at 0.943 and 0.870 ns of both revisions, of the grade's B0 and of
both compact revisions, the B0 ring-node fault runs, the clock-gate faults,
the four-state runs, the overrun proofs, the lint, the compact arithmetic
proofs, the test without the compact B0 hunk, and flat timing of A0, the
grade, the grade's B0 and both compact revisions. Every step runs, and the
summary (``build/signoff-summary.txt``) names those that failed; each
lane's and run's log is in ``build/signoff-lanes/``. Never use ``make -n
signoff``: it runs the steps. ``make release`` then runs ``signoff run
--release`` on all twelve in the same order (``RELEASE_CONFIGS`` takes a
subset). ``make signoff-compact`` runs the compact engine's steps alone,
one at a time, and ``make compare-1.0`` compares A0's and B0's layouts with
a clean build of release 1.0. ``build/`` may be a link to a scratch folder.
Tools and their versions: ``tools/README.rst``.
