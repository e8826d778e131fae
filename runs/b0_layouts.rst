Revision B0 at both levels
==========================

``make b0-layouts`` builds B0 from A0's routed databases: the engine first,
then the engine's B0 views, then the top on them. Each level's edits are in
``flow/LEVEL/eco_b0.tcl``, sourced by ``flow/stages/7_eco_b0.tcl``, which
finds the spares and nets by query, destroys the wires of every touched net
and routes them again. The figures below are from the runs on the A0
layouts that were signed off in ``runs/a0_reshape.rst`` (engine
``build/snap5``, top ``build/snap6``); the clean sign-off repeats them
(``runs/clean_signoff.rst``).

Gates against the budgets
-------------------------

=======  ===================================  ==============  =============
Level    Spare cells used                     Budget          Nets rerouted
=======  ===================================  ==============  =============
Engine   OA21x2, NOR2x1, AO21x2, INVx2 and    10 gates        13
         one SDFHx1 (the clip flag)
Top      none                                 20 gates        2
=======  ===================================  ==============  =============

The engine's flag is a spare scan flop on the ungated status leaf, 7.7 to
9.1 um from every anchor net, fed by the drain's kept saturation and valid
nets and cleared by the status block's kept clear pulse. The top's change
moves the five loads of the timer's ``accept`` net onto ``accept_any``, both
of which A0 keeps in the module ``erg_trigger_accept``; the gate that adds
the unaligned term keeps its place and drives nothing.

Timing of the changed paths at the ECO stage (``reports/7_eco_b0.paths.rpt``,
extracted, SS for setup and FF for hold):

=======  ========================  ==========  =========
Level    Path through              Setup       Hold
=======  ========================  ==========  =========
Engine   ``u_status.clip_next``    +164.0 ps   +48.7 ps
Top      ``accept_any``            +251.0 ps   +65.1 ps
=======  ========================  ==========  =========

Checks
------

======================================  ===========================================
Check                                   Result at both levels
======================================  ===========================================
Router violations                       0
Cells added, removed, resized, moved    0, 0, 0, 0 (``flow/check_base_layers.py``)
GDS below M1                            equal, every placement equal
                                        (``flow/check_gds_base.py``; engine 224
                                        cells and 100,715 placements, top 246
                                        cells and 232,677 placements)
Equivalence with the patched RTL        equivalent (exit 0)
Sign-off, part                          design, frozen, equiv, rtl, structure and
                                        crossings pass on both levels
======================================  ===========================================

Both base-layer checks were first seen to fail on a damaged B0: in the DEF a
spare gate resized and one moved, in the GDS one cell moved a site east and
a gate shape drawn in the top cell::

    FAIL: cell erg_engine differs on layer 7/0 in 1 shapes, within 0 0 2000 2000
    FAIL: cell erg_engine: OA222x2_ASAP7_75t_R at m0 263736,324000 is not in the changed layout
    FAIL: cell erg_engine: OA222x2_ASAP7_75t_R at m0 263952,324000 is new in the changed layout

Failed on the way
-----------------

* The first top ECO found no ``accept`` net: synthesis had merged the
  acceptance into the timer's next-state logic, so it became a kept module
  (design review S6) and the top was laid out again.
* The first top equivalence run stopped before it started
  (``library-unusable``): the job reads its libraries from its own folder,
  and the engine's views were given relative. They are now given by real
  path.
* The first proof of the A0 top with the lockup latches of the scan stage
  failed on 35 engine ``scan_in`` pins, which differ from the RTL through
  the latches; sign-off compares a macro's inputs. The latches between
  engines are now in the RTL (``erg_lockup``).
* B0's top sign-off first stopped on a missing typical view of the B0
  engine, since the views did not wait for the memory's corner copies.
