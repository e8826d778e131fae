Revision B0 of the 1.15 GHz grade
=================================

The grade's B0 is made by the released ECO scripts on the grade's routed
databases, ``build/erg_engine_fast`` and ``build/houlton_erg_fast``, which
are those of release 1.2 (``make compare-1.2`` finds their DEF and GDS
files equal to a clean build of ``3edb447``). ``make b0-layouts
GRADE=fast`` runs the engine's ECO, writes the grade B0 engine's views, runs
the top's ECO on them, compares the base layers at both levels and proves
both netlists against the patched RTL. Run E1 below is that target on
commit ``82330f5``; S6 to S8 are the sign-off command's runs on it.

ECO at both levels (E1)
-----------------------

The scripts found every spare and net by query, so no edit was needed for
the grade. The engine took the same cells of its status group as A0's B0,
now nearer to the drain's nets because the grade's placement region holds
the status register beside the drain (``runs/grade_closure.rst``, C4):

=======  ========================================  ===============  =============
Level    Spare cells used                          Budget           Nets rerouted
=======  ========================================  ===============  =============
Engine   ``spare_status_cell01`` (SDFHx1, the      1 flop and       13
         flag), ``cell14`` OA21x2 at 3.2 um,       10 gates
         ``cell05`` NOR2x1 at 3.6 um, ``cell13``
         AO21x2 at 2.7 um, ``cell06`` INVx2 at
         4.0 um
Top      none (4 timer loads moved onto            20 gates         2
         ``accept_any``, where A0's B0 moves 5)
=======  ========================================  ===============  =============

``make check-spares`` on the B0 databases counts what is in use against the
same budgets: ``spares in use: 1 flops, 4 gates; 1017 free`` in the engine
and ``0 flops, 0 gates; 1086 free`` at the top. With a budget of one gate
it fails (``make test-spare-budget``)::

    FAIL: 1 spare flops in use, over the budget of 0
    FAIL: 4 spare gates in use, over the budget of 1

Changed paths
-------------

Slack of the worst path through each changed net at the ECO stage, on
extracted wires (``changed_path`` lines of ``reports/7_eco_b0.summary.txt``),
against A0's B0 at 0.943 ns, in ps:

=============================  ===============  ===============  ===============  ===============
Net                            Setup SS         Hold SS          Setup FF         Hold FF
                               A0's B0, grade   A0's B0, grade   A0's B0, grade   A0's B0, grade
=============================  ===============  ===============  ===============  ===============
``u_status.clip_set``          +164.0, +276.1   +137.9, +130.3   +530.9, +550.1   +58.6, +56.4
``u_status.clip_hold``         +465.3, +453.2   +110.8, +109.0   +694.7, +641.4   +48.7, +48.2
``u_status.clip_next``         +164.0, +276.1   +110.8, +109.0   +530.9, +550.1   +48.7, +48.2
``u_status.clip``              +812.3, +741.1   not timed        +876.4, +804.9   not timed
top ``accept_any``             +251.0, +164.9   +147.8, +153.2   +561.0, +467.9   +65.1, +67.5
=============================  ===============  ===============  ===============  ===============

The worst changed path of the grade engine holds by +48.2 ps at FF, far
above the engine's own +2.2 ps (a bank's clock enable), so no changed path
needed mending. ``u_status.clip`` goes to the ring domain's synchronizer:
like every crossing it is bounded by one core period and has no hold check
(``set_false_path -hold``). The grade engine's clip path has more setup
margin than A0's because the grade's drain logic is faster (13.9% SLVT
against 10.2%).

Checks
------

======================================  ===========================================
Check                                   Result at both levels
======================================  ===========================================
Router violations                       0
Cells added, removed, resized, moved    0, 0, 0, 0 (engine 88,821 cells, top
                                        132,875)
GDS below M1                            equal, every placement equal (engine 226
                                        cells and 88,813 placements, top 247 cells
                                        and 221,688 placements)
Equivalence with the patched RTL        EQUIVALENT (exit 0) at both levels
Spares, targets, pin order, Vt          met; die and pins equal to the released
                                        DEF; engine 13.9% SLVT, top 2.4%
Channels, lockup latches                11.77 um and 11.88 um; 40 latches, and the
                                        check fails on the damaged top
Scan shift                              every chain of both levels, 0 wrong bits
Flat timing, grade B0 hierarchy         func SS +15.0 ps past the latches, hold
                                        +26.1 ps at SS and +6.5 ps at FF; scan
                                        +4.00 ns; equal to the grade's A0
Four-state run at 0.870 ns              XCHECK PASS on the patched RTL
B0 bench runs at 0.870 ns               16 top runs in each simulator, 12 engine
                                        runs in each, ring-node fault caught
Bump feed points                        equal to the grade top's routed DEF
======================================  ===========================================

Sign-off
--------

S6, ``erg_engine_fast_b0``: SIGNOFF PASS, 29 passed, recorded. Setup
+5.0 ps at SS (the ring reset into its chain, inside the engine's 50 ps
share, as the grade's A0), hold +2.2 ps at FF, drop 0.23%, 18.17 mW;
``frozen`` found no change in placement, base layers, clock tree, ports,
pins, pin order or outline, and counted 17 nets rerouted (the router also
moved wires of 4 neighbours).

S7, ``houlton_erg_fast_b0``: SIGNOFF FAIL on ``levels`` alone, 29 passed::

    FAIL  levels       0 of 1 items passed, 0 s
            fail erg_engine: no run of its own has judged this GDS; see 'signoff help levels'

S7 had been started a minute before S6, side by side with it, and the
command takes a block's run into account only if it has judged the GDS
when the top's run starts. ``signoff run --only levels`` passed once S6
had ended, and ``make signoff`` runs the engine ahead of the top. S8
repeated the top's run after S6.

S8, ``houlton_erg_fast_b0``: SIGNOFF PASS, 30 passed, recorded, in 30.8
minutes. Setup 0.0 ps at the lockup latches, which borrow (the flow's
+4.1 ps past them stands, as at the grade's A0), hold +12.3 ps at FF
(between two spare flops of one chain), the core reset wire to engine 4
+18.7 ps inside its 820 ps share as in S5, drop 1.23% at ``u_engine1``,
148.7 mW over all levels (272,927 cells); ``levels`` read S6's PASS on the
same GDS, and ``frozen`` found no change::

    PASS  levels       1 of 1 items passed
    SIGNOFF PASS houlton_erg_fast_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

Both runs wrote their figures to ``runs/signoff.csv``. Each equals the
grade's A0 figure except these:

==========================  ===============  ===============
Figure                      Grade A0         Grade B0
==========================  ===============  ===============
Engine synthesized cells    32,935           33,197 (patched RTL)
Engine timed endpoints      21,960           21,964
Engine excepted endpoints   36               40
Engine wire length          264,197 um       264,229 um
Engine power                18.1681 mW       18.1682 mW
Top synthesized cells       7,430            7,406 (patched RTL)
Top power, all levels       148.703 mW       148.710 mW
==========================  ===============  ===============

Failed on the way
-----------------

* S7 above.
* ``make -n signoff`` is no dry run: every step's line calls make, so make
  runs the whole line, sign-off commands included. One such call ran the
  sign-off of ``erg_engine`` and ``houlton_erg`` in the working build
  before it was stopped; they wrote no record.
* ``make compare-1.0`` passed its output through ``tee``, so its exit status
  was ``tee``'s and a layout that differed would have printed ``FAIL`` and
  passed. The status is now the comparison's; with a grade B0 DEF in place
  of the reference, ``make compare-1.2`` stops::

      FAIL: erg_engine_fast/5_final.def differs (bytes) 2730e170b90cca2b against bf1e8a436ab17082
      layouts: 0 of 1 files equal
      make: *** [Makefile:555: compare-1.2] Error 1

* ``make check-spares`` on a B0 database timed the spare flops' clock slew
  on placement estimates, since it extracted only at the routed A0 stages:
  the engine read 66.7 ps at ``spare_group7_cell01``. It now extracts at the
  ECO stage too, and reads 58.5 ps at ``spare_group23_cell01``, as A0 does.

Hand-off
--------

``make handoff-all`` wrote ``build/handoff/b0-fast/erg_engine`` and
``houlton_erg`` (GDS, LEF, three Liberty corners, netlist, SPEF, both
SDCs and the grade's shared figures) beside the other six folders in 24 s,
and checked every copy against the checksums of the built files. A copy
with one line added to its LEF fails that check::

    erg_engine.lef: FAILED
    sha256sum: WARNING: 1 computed checksum did NOT match
