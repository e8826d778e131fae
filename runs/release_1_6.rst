Release 1.6: the mended timer and table transfer
================================================

Release 1.6 mends three faults of the top's symbol timer and table
transfer, and one more of the same kind that the new bench runs found
(``doc/design_review.rst``, F22 to F25). The engine's RTL does not change,
so every top configuration is laid out again on the released engines:
A0, the 1.15 GHz grade and the compact top, and their B0s by the released
ECO scripts. ``make signoff`` now also runs the grade B0's checks, scan
shift and flat timing on the released B0 (F26). Release 1.6 is not
released yet: the grade top misses its reset-wire budget (below, F27).

The RTL
-------

``dcded31`` mends the three reported faults, and a later commit the fourth:

* ``erg_trigger_accept`` takes the held term (``aligned`` or ``pending``),
  so revision A0 takes no trigger while an accepted one waits. B0's patch
  still moves the accept loads onto ``accept_any``; its hunk changed only
  in its context line.
* ``erg_symbol_timer`` stops its count, while unaligned, from engine 0's
  boundary to that symbol's deal cycle and in the partial symbol that a
  new alignment skips, and a pending alignment takes effect where the count
  stops. A stopped count rests at engine 0's boundary.
* ``erg_target_table`` asks for the committed table again on one
  synchronized bit, ``wanted``, which is 0 in core reset and from the
  capture on, in place of the cleared ``loaded`` bit.

The overrun proof needed two lemmas for the skipped part (a busy engine is
clear of its next deal, and no start is in flight); with them it passed in
about a minute and a half, and the damaged timer still ended without a
proof.

Layouts
-------

The tops were laid out twice in the working build, first on ``dcded31``
(L1) and then on the skip mend (L2), each with the engines and their views
built again. ``make compare-1.2`` found the A0 and grade engines equal to
release 1.2's, DEF byte for byte and GDS with dates cleared, and both tops'
die area, 102 pins and 8 engine places equal. The B0 ECO scripts ran
unchanged on the new databases: the top's ECO moved the timer's accept loads
(14 in A0, 4 in the grade, 16 in the compact top) onto ``accept_any`` with
no spare cell and 2 nets rerouted, base layers equal by DEF and GDS, and
both B0 netlists proved equal to the patched RTL.

The flow's figures at the final stage (SS setup at 0.943 ns, the grade at
0.870 ns; hold at FF):

=====================  =======================  ==========  ========  ===========
Top                    Setup past the latches   Hold (ps)   Cells     Tree
                       (ps)                                           buffers
=====================  =======================  ==========  ========  ===========
A0, release 1.2        +87.9                    +7.6        131,962   128
A0, L2                 +109.5                   +9.7        131,975   120
grade, release 1.2     +4.1                     +12.5       132,875   132
grade, L1              -65.2                    +12.6       133,607   206
grade, L2              -90.1                    +12.5       133,611   n/a
compact, L2            +14.6                    +10.1       129,297   n/a
=====================  =======================  ==========  ========  ===========

The compact top's worst path past the latches is a Doppler phase register
(+14.6 ps); L1 had read +79.5 ps there.

The grade's reset wire
~~~~~~~~~~~~~~~~~~~~~~

The grade splits each raw reset's one-period bound at the engines' reset
pins, and the top's share (820 ps, which the flow closes 35 ps inside)
counts from the mean clock arrival of the top's registers (``doc/plan.rst``,
Reset budgets of the grade). In L1 and L2 the core reset wire to engine 4
misses it:

==================================  ==============  ==============  ==============
Grade top, SS                       Release 1.2     L1              L2
==================================  ==============  ==============  ==============
reference register's arrival        504.6 ps        575.5 ps        595.5 ps
wire to ``u_engine4/core_rst_n``    276.3 ps        274.7 ps        279.6 ps
slack against 785 ps                +4.1 ps         -65.2 ps        -90.1 ps
top registers' mean arrival         496.0 ps        568.2 ps        577.6 ps
engine clock pins                   282 to 317 ps   316 to 346 ps   320 to 338 ps
==================================  ==============  ==============  ==============

The wire, on M6 with 11 buffers from the south-west ports to engine 4's
pin, is the same in all three; the start of the path has moved. The tree
balances the top's registers against the engines' inner clock (the engine
view's clock tree path is 177 to 209 ps short and 261 to 293 ps long). In
release 1.2 the registers sat 196 ps after the engine pins, in L1 228 ps,
and L1's tree was deeper (206 buffers and 18 levels against 132 and 15;
the tree builder reported that it joined far cells in twos to fours).

Settings tried on L1's placement, each from the clock tree on, before the
cause was clear (a sweep that the plan's method does not allow, so none is
kept):

====  ==================================================  =================
Try   Change                                              Flow slack
====  ==================================================  =================
T1    leaf clusters of up to 64 sinks                     latency 356 to
                                                          628 ps at the tree
T2    tree buffers BUFx12f only                           -67.6 ps
T3    tree and root buffers BUFx24                        latency 393 to
                                                          663 ps at the tree
T4    -max_skew 60 ps                                     -104.2 ps
T5    no BUFx4 in the tree                                -47.0 ps
T6    register clock pins at -50 ps latency as skew       -81.6 ps
T7    the same at +60 ps                                  -471 ps at the tree
T8    wide wires for long late nets (on L2's tree)        -88.0 ps
====  ==================================================  =================

None moved the registers' mean back near 500 ps. With a tree as good as
release 1.2's the share leaves the wire 0 to 30 ps, so a fix has to change
the budget or the tree's structure rather than draw a better tree; this is
open.

Flat timing of the grade, which judges the whole one-period bound, passes on
L2 (+5.1 ps past the latches; A0 +4.4 ps, compact +14.6 ps). It counts from
the mean arrival of all the chip's registers, which lies at 549.3 ps, 46 ps
before the top's own reference (595.5 ps); the plan took it to lie 21 ps
after. The reset reaches engine 4's first synchronizer stage at 849.9 ps,
300.6 ps after that mean. The split at the engines' pins is therefore the
stricter check on this layout, and the grade top's sign-off, which sees only
its own share, would fail it.

``make signoff`` in the working build
-------------------------------------

``make signoff`` ran in the working build from ``18f2571`` (the layouts of L2,
engines and reference builds already built), without ``--record``, from
18:46 to 22:09, and its summary reads 67 steps, 8 failed. The machine was
shared: CI ran beside its first sign-off runs and again beside its last two,
and a few single checks ran again beside them (below). Its results:

* Layouts: the grade B0 layout step failed. Its damaged-copy test resized a
  spare by name, which the grade top's new layout made a spare flop
  (``4eef90c`` mends the test; the grade B0 layouts then passed alone, with
  base layers equal and both netlists proved). The other seven passed.
* Proofs: all three passed.
* Project lane: every step passed, the five new released-B0 steps among
  them (B0 engine spares in use: 1 flop and 4 gates, within the budget, and
  the budget check failing on one gate; B0 top: none in use; every chain of
  both B0 netlists shifts; B0 flat timing as A0's). ``compare-1.2`` found
  the engines equal and the tops' floorplans frozen, ``compare-1.3`` the
  grade B0 engine equal, and ``compact-frozen`` the compact outlines.
* Sign-off runs, with the record of release 1.5 (so ``record`` fails on the
  new tops' cell area and excepted endpoints, as it must until a clean run
  records them):

==========================  ============  ==========================================
Configuration               Verdict       Failed checks and cause
==========================  ============  ==========================================
erg_engine                  FAIL          routing: the router was killed for lack
                                          of memory while CI shared the machine;
                                          the check alone passed again
erg_engine_b0               PASS
erg_engine_fast             PASS
erg_engine_fast_b0          PASS
erg_engine_compact          PASS
erg_engine_compact_b0       PASS
houlton_erg                 FAIL          crossings (the new ``wanted`` bit had no
                                          entry), levels (the engine run above),
                                          record
houlton_erg_b0              FAIL          crossings, record
houlton_erg_fast            FAIL          crossings, record, and slack: -45.6 ps
                                          on the core reset wire to engine 4
houlton_erg_fast_b0         FAIL          slack (-45.6 ps, as the grade A0), record
houlton_erg_compact         FAIL          record only (crossings read the mended
                                          configuration)
houlton_erg_compact_b0      FAIL          record only
==========================  ============  ==========================================

``e2b79e3`` lists ``wanted`` with the other synchronized levels into the ring;
the runs that started after it (the compact top, the compact B0 top and the
grade B0 top) read it, and the crossing check alone then passed on
``houlton_erg``, ``houlton_erg_b0`` and ``houlton_erg_fast``. The tops'
figures: A0 setup 0.0 ps at the latches, hold +9.6 ps, 139.6 mW; compact
setup 0.0 ps, hold +9.0 ps, 143.3 mW against its goal of 145.0 mW (goals
passed); grade setup -45.6 ps, hold +12.3 ps, 148.8 mW (estimates).

The last step, the compact power comparison, passed. The eight failed steps
are the grade B0 layout step, ``erg_engine``'s run and the six top runs;
on the layouts as they stand, only the grade tops' slack remains once the
record is written again and the engine run repeated, which a clean
``make signoff SIGNOFF_FLAGS=--record`` does. CI on ``60ed2f8`` passed on a
fresh clone with an empty HOME in 13 minutes 54 seconds, beside the last two
sign-off runs.
