Revision B0 of the compact engine
=================================

The compact engine's B0 is made by the released ECO scripts on the compact
engine's routed databases, ``build/erg_engine_compact`` and
``build/houlton_erg_compact``, which are layout P1 of
``runs/compact_first_pass.rst`` (the clean ``make signoff-compact`` of
``6df4e39`` rebuilt them byte for byte). ``make compact-b0-layouts`` runs
the engine's ECO, writes the compact B0 engine's views, runs the top's ECO
on them, compares the base layers at both levels and proves both netlists
against the derivative's patched RTL. Run E2 below is that target on commit
``e392260``; S11 and S12 are the sign-off command's runs on it.

Patched RTL
-----------

The released B0 patch edits the released engine's top module, which the
compact engine replaces with ``rtl/compact/erg_engine.sv``. The derivative's
patched RTL (``build/b0-compact``) therefore takes A0's two patches, which
also change the shared drain and status files, and
``eco/erg_engine_compact_b0.patch``, which carries the drain's clip event to
the status block in the compact top module. ``make compact-b0-hunk-test``
makes a copy with A0's two patches alone, where that input stays open, and
requires B0's clip run to fail on it::

    b0_clip without the compact hunk: exit 0, 41 BENCH FAIL lines
    caught: BENCH FAIL cycle 18511 ring edge 873: engine 0 STATUS after sample 127 saturates in I of node 1 reads 0X, expected 08 under mask 08

The same target proves E2's engine netlist against that copy, and the proof
does not pass::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; ...
    equivalence: FAIL (exit 2)

It does not fail outright either, because the equivalence checker takes the
open input as free and so may choose the values that the netlist computes.
The bench is therefore what catches a missing hunk
(``doc/design_review.rst``, F8), and the proof of the compact B0 must end
EQUIVALENT against the full patched RTL, which it did.

ECO at both levels (E2)
-----------------------

The scripts found every spare and net by query, so no edit was needed for
the derivative. The compact engine has no placement region for its status
register, but its status group stands 1.3 to 14.3 um from the flag's nets,
and the engine took the same cells of that group as A0's B0:

=======  ========================================  ===============  =============
Level    Spare cells used                          Budget           Nets rerouted
=======  ========================================  ===============  =============
Engine   ``spare_status_cell01`` (SDFHx1, the      1 flop and       13
         flag), ``cell14`` OA21x2 at 3.2 um,       10 gates
         ``cell05`` NOR2x1 at 3.6 um, ``cell13``
         AO21x2 at 2.7 um, ``cell06`` INVx2 at
         4.0 um
Top      none (5 timer loads moved onto            20 gates         2
         ``accept_any``, as in A0's B0)
=======  ========================================  ===============  =============

``make check-spares`` on the compact B0 databases counts what is in use
against the same budgets: ``spares in use: 1 flops, 4 gates`` with 681 free
in the engine, and ``0 flops, 0 gates; 1088 free`` at the top. With a
budget of one gate it fails (``make test-spare-budget``)::

    FAIL: 1 spare flops in use, over the budget of 0
    FAIL: 4 spare gates in use, over the budget of 1

The engine ECO, its GDS and views, the top ECO, both base-layer checks and
both proofs took 3 minutes 22 seconds.

Changed paths
-------------

Slack of the worst path through each changed net at the ECO stage, on
extracted wires (``changed_path`` lines of ``reports/7_eco_b0.summary.txt``),
in ps, for the compact B0 against A0's B0 at 0.943 ns and the grade's B0 at
0.870 ns:

==================  ======================  ======================
Net                 Setup SS: compact,      Hold FF: compact,
                    A0's B0, grade's B0     A0's B0, grade's B0
==================  ======================  ======================
``clip_set``        +346.7, +164.0, +276.1  +56.0, +58.6, +56.4
``clip_hold``       +254.2, +465.3, +453.2  +47.1, +48.7, +48.2
``clip_next``       +254.2, +164.0, +276.1  +47.1, +48.7, +48.2
``clip``            +796.0, +812.3, +741.1  not timed
top ``accept_any``  +205.6, +251.0, +164.9  +40.4, +65.1, +67.5
==================  ======================  ======================

The engine nets are ``u_status.clip_*``; ``u_status.clip`` goes to the ring
domain's synchronizer, which like every crossing is bounded by one core
period and has no hold check. The worst changed path of the compact engine
holds by +47.1 ps at FF against the engine's own +7.7 ps (S9), and the
timer's path by +40.4 ps against the top's +8.8 ps, so no changed path
needed mending.

Checks
------

======================================  ===========================================
Check                                   Result at both levels
======================================  ===========================================
Router violations                       0
Cells added, removed, resized, moved    0, 0, 0, 0 (engine 82,236 cells, top
                                        129,154)
GDS below M1                            equal, every placement equal (engine 229
                                        cells and 82,228 placements, top 243 cells
                                        and 211,382 placements)
Equivalence with the patched RTL        EQUIVALENT (exit 0) at both levels
Spares, targets, pin order, Vt          met; engine 52.5% placed, 4 x 154 channel
                                        row segments tapped, 8.1% SLVT; top
                                        1.6% SLVT
Channels, lockup latches                11.93 um and 11.88 um; 40 latches, and the
                                        check fails on the damaged top
Scan shift                              every chain of both levels, 0 wrong bits
Flat timing, compact B0 hierarchy       func SS +21.0 ps past the latches, hold
                                        +15.7 ps at SS and +7.9 ps at FF; scan
                                        +3.97 ns at SS; equal to the compact A0
Bump feed points                        equal to the compact top's routed DEF
======================================  ===========================================

``make compact-b0-benches`` ran every B0 bench run that ``make signoff``
runs for B0, on the derivative's patched RTL with the compact clock-enable
checks: the top's 16 and the engine's 12, in both simulators, at 0.943 and
0.870 ns (112 runs, all passed), B0's ring-node fault (caught by
``engine_nodes``) and the four-state run (XCHECK PASS), in 5 minutes.
These include the four top runs that the sign-off bench's cap of 12 leaves
out (``gap``, ``both_resets``, ``engine_nodes`` and
``ring_reset_offsets``).

Sign-off
--------

S11, ``erg_engine_compact_b0``, in the working build on E2's layout, 29
minutes at 4 cores: SIGNOFF PASS, 29 passed, recorded. Setup +26.9 ps at
SS (a twiddle lookup into a product array, as in S9), hold +7.7 ps at FF
(a scan hop between two accumulator delay registers), drop 0.38%,
17.92 mW, die 15,065 um2 against the goal of at most 15,200 um2.
``frozen`` found no change in placement, base layers, clock tree, ports,
pins, pin order or outline, and counted 14 nets rerouted::

    PASS  frozen       7 of 7 items passed, 109 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS erg_engine_compact_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures equal S9's except the synthesized cells of the patched RTL
(25,400 against 25,594), the timed and excepted endpoints (19,064 and 40
against 19,060 and 36, the flag's flop and its synchronizer) and the wire
length (228,491 against 228,432 um).

S12, ``houlton_erg_compact_b0``, in the clean build of release 1.4
(``runs/release_1_4.rst``) on layouts equal to E2's, after that build's own
run of the compact B0 engine had passed: SIGNOFF PASS, 30 passed, recorded,
in 62 minutes beside seven other runs. Setup 0.0 ps at the lockup latches,
which borrow (the flow's +109.9 ps past them stands, as at the compact A0),
hold +8.8 ps at FF (between two target table registers of one chain), drop
1.25% at ``u_engine0``, 146.3 mW over all levels, die 156,638 um2 against
the goal of at most 158,500 um2. ``levels`` read the compact B0 engine's
PASS on the same GDS, and ``frozen`` found no change and 2 nets rerouted::

    PASS  levels       1 of 1 items passed
    SIGNOFF PASS houlton_erg_compact_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures equal S10's except the synthesized cells of the patched RTL
(7,290 against 7,277) and the power over all levels (146.293 against
146.289 mW). Its six surviving mutants are S10's (12, 19, 90, 92, 99 and
104), which the compact clock-enable checks and the overrun proof on the
compact files cover.

The clean build's run of the compact B0 engine gave S11's figures, equal to
the last digit of the record.

Five mutants survive S11's draw: the four of S9 (3, 6, 22 and 104, which
the compact clock-enable checks and the overrun proof on the compact files
cover, ``runs/compact_first_pass.rst``) and 95, the ring node's
``in_frame`` stuck at 1, which every B0 draw keeps because B0's sign-off
bench leaves ``engine_nodes`` out. The node-fault run of ``make
compact-b0-benches`` writes that fault into a copy of the compact B0 RTL
and sees ``engine_nodes`` fail on it::

    caught: BENCH FAIL cycle 2965 ring edge 140: SCRATCH after frames of one to three bytes of node 1 reads 00, expected 1b under mask ff
