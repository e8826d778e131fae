Integrating HOULTON-ERG
=======================

HOULTON-ERG is delivered as one hard block, ``houlton_erg``, which holds
eight placed copies of the hard engine ``erg_engine``. The chip sees only the
top. This note covers what the chip team needs to place, connect, time,
power and test it, and how revision B0 is rebuilt from A0. What the ports and
registers do is specified in ``doc/interface.rst``; the design itself is
described in ``doc/plan.rst``.

Views
-----

``make handoff-all`` builds one folder a level and revision under
``build/handoff/REVISION/LEVEL``. Nothing built is committed.

==========================  ==================================================
File                        Content
==========================  ==================================================
``LEVEL.gds``               Layout, cells and engines merged. The SRAM has no
                            layout in the kit and stays an empty cell of its
                            LEF outline.
``LEVEL.lef``               Abstract: outline, pins, obstructions up to the
                            level's top routing layer
``LEVEL_SS.lib``            Timing model at 0.63 V, 100 C (slow)
``LEVEL_TT.lib``            Timing model at 0.70 V, 25 C (typical)
``LEVEL_FF.lib``            Timing model at 0.77 V, 0 C (fast)
``LEVEL.v``                 Routed netlist
``LEVEL.spef``              Parasitics of the routed layout
``LEVEL.func.sdc``          Constraints of the functional mode. Like the scan
                            file, it sources the sign-off tool's SDC helper
                            (``sdc.tcl``) before anything else, a grade's file
                            through the released one, and sets every port
                            budget with the helper's ``at_mean_arrival``. A
                            timing session can read both files only where
                            the helper stands at the path that they name.
``LEVEL.scan.sdc``          Constraints of scan shift
``eco/``                    B0's ECO scripts (the stage and the level's
                            edits) and the patches of B0's RTL
``pin_order/``              The level's pin order: ``pin_order.txt`` at the
                            top, the engine's settings with its pin groups
``NOTES.txt``               Revision, layout stage, commit, and the ECO
                            scripts, patches and pin-order file behind it
``SHA256SUMS``              Checksum of each file above as it was built;
                            the copies are checked against it
==========================  ==================================================

Each Liberty view is written in a session of its own corner, from
constraints without driving cells, so the fast view carries the fast
clock-to-output delays.

Outline and pins
----------------

=================  ===================  =====================================
Level              Die (um)             Pins
=================  ===================  =====================================
``houlton_erg``    596.16 x 298.44      South edge on M3: capture and echo
                                        ports. West edge on M4: ring, clocks,
                                        resets, scan.
``erg_engine``     132.95 x 130.95      South edge on M3, all signals
=================  ===================  =====================================

The south pins of the top sit mid-edge at a 0.72 um pitch, west to east in
the converter block's order, which ``flow/pin_order.txt`` lists and the
floorplan reads. The converter block abuts the south edge, and the port
budgets assume it: 330 ps outside the block for ``cap_*`` and ``echo_*``,
counted from the mean arrival of ``core_clk`` at the block's registers. The
west pins run from the south up in the order ring input, ring output,
``ring_clk``, ``ring_rst_n``, ``core_clk``, ``core_rst_n``, ``scan_en``,
``scan_in[4:0]``, ``scan_out[4:0]``. Signals route on M2 to M7 inside the
top; M8 and M9 carry the power mesh, and the supply pins are on M9.

Clocks and resets
-----------------

==============  ===========  ================================================
Clock           Period       Notes
==============  ===========  ================================================
``core_clk``    0.943 ns     Datapath, 1.06 GHz. Each engine's tree starts at
                             its ``core_clk`` pin; the top balances the
                             engines' pins with its own registers.
``ring_clk``    20 ns        Control ring, asynchronous to ``core_clk``
both, shift     10 ns        Scan shift with ``scan_en`` = 1
==============  ===========  ================================================

Both resets are asynchronous, active low, and synchronized inside every
level that uses them. ``core_rst_n`` must stay low for at least 8
``core_clk`` cycles and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles, with
the clock running. Each may be asserted alone (see the interface's section
on clocks and resets). The SDC bounds the reset wires to one core period and
checks no hold on them.

In A0 and B0 that bound is checked whole by flat timing alone. Each
engine's constraints bound its own reset paths from its mean clock arrival,
and the setup arc that its Liberty view gives ``core_rst_n`` and
``ring_rst_n`` holds the engine's clock insertion, which the top's
``-ignore_clock_latency`` bound cannot take out. So the top, timed on the
engine views, sees about 140 ps more for its reset wires than the flat path
has, and neither level alone checks the whole wire. On release 1.0's
layouts, in the flat timing of the clean build behind release 1.1, the core
reset into engine 4's synchronizer meets it by +52.2 ps at SS (flat setup
past the latches is +22.8 ps, on other paths). A chip team that
re-times the top on the engine views alone, or moves the reset ports,
should time the reset wires flat or hold them to the grade's split below;
A0 and B0 are not rebuilt for it.

Control ring
------------

The ring enters at ``ring_rx_data[7:0]`` and ``ring_rx_frame`` and leaves at
``ring_tx_data[7:0]`` and ``ring_tx_frame``, all on ``ring_clk``. Inside, it
passes the top's node and then engines 0 to 7. The chip's ring budget is 10
ns on each side of the block (half the ring period); the outputs are
registered.

Scan
----

There are five chains, full scan, each flip-flop an SDFH whose output is
inverted, so a chain's data arrives inverted at every second stage; the
test patterns account for it.

=====  ============  ==========  ==============================================
Chain  Clock         Flip-flops  Path
=====  ============  ==========  ==============================================
0      ``core_clk``  11,022      ``scan_in[0]``, chain 0 of engines 0 to 7,
                                 the top's own flip-flops, ``scan_out[0]``
1      ``core_clk``  11,031      likewise for chain 1
2      ``core_clk``  11,023      likewise for chain 2
3      ``core_clk``  11,031      likewise for chain 3
4      ``ring_clk``  1,639       likewise on the ring clock
=====  ============  ==========  ==============================================

Every hand-over from one engine's tree to the next engine, and from engine 7
to the top's own flip-flops, passes a lockup latch (``DLLx1``, open while
its clock is low), clocked from the leaf that drives the launching engine's
clock pin. The latches add no shift cycle: the counts above are the clocks
needed to shift a bit from ``scan_in[k]`` to ``scan_out[k]``. No chain mixes
the two clocks, and no chain ends on a synchronizer's first stage. Shift at
up to 100 MHz with ``scan_en`` = 1; ``scan_en`` has a buffer tree and is
timed to both clocks. ``make LEVEL=houlton_erg SCAN_STAGE=5_final scan-shift``
shifts a pattern through every chain of the routed netlist.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.70 V nominal. The
top's grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, M7 straps
at 10.8 um onto the engines' M6 pins, and an M8 and M9 mesh at 21.6 um. The
supply pins are the M9 straps. The drop analysis assumes bumps every 40 um
along each M9 strap of a rail, each pad 16 um across; ``flow/bump_sources.py``
writes those points from the routed DEF. The 3% static drop is shared as 1.0%
inside an engine and 2.0% at the top; the measured figures are in the README.
Power is an estimate, because the SRAM has a typical view only.

Spare cells
-----------

Spare groups hold gates (NAND2, NOR2, INV, NAND3, NOR3, AOI22, OAI22, AO21,
OA21, XOR2, MAJ, BUF) and, where they stand near functional flip-flops, two
scan flip-flops a unit on the nearest functional clock leaf. Every input is
tied low through a tie cell, and every row of each level is within 25 um of
a group. Groups are named ``spare_groupN_cellMM`` (``spare_status_cellMM``
for the engine's group by its status logic), and their gates are
``dont_touch``.

Revision B0
-----------

B0 changes only spare cells and metal from M1 up; every cell of A0 keeps its
master and place. It is rebuilt from A0's routed databases:

1. ``make b0-rtl`` applies ``eco/erg_engine_b0.patch`` and
   ``eco/houlton_erg_b0.patch`` to a copy of the RTL in ``build/b0``.
2. ``make b0-layouts`` runs ``flow/stages/7_eco_b0.tcl`` on each level's A0
   database with the level's edits (``flow/erg_engine/eco_b0.tcl``: the clip
   flag from one spare flop and four spare gates; ``flow/houlton_erg/eco_b0.tcl``:
   the timer's accept loads moved onto ``accept_any``, no cell), reroutes the
   touched nets, writes the B0 DEF, GDS, netlist and SPEF, compares the base
   layers with A0 by DEF and by GDS, and proves each level's B0 netlist equal
   to the patched RTL.
3. ``make handoff-all`` writes B0's views beside A0's.

The engine's views are identical in outline and pins between the revisions,
so a chip floorplan built on A0 takes B0 unchanged.

Release 1.0
-----------

Release 1.0 holds revisions A0 and B0 of both levels, each signed off by
the sign-off command's release run (``runs/clean_signoff.rst``). The
figures that matter for integration:

==============================  ==========================  ==========================
Figure                          ``houlton_erg`` A0 and B0   ``erg_engine`` A0 and B0
==============================  ==========================  ==========================
Die                             596.16 x 298.35 um          132.95 x 130.95 um
Setup slack, SS, 0.943 ns       0.0 ps at the lockup        +28.7 ps
                                latches (borrowing), +87.9
                                ps past them
Hold slack, FF                  +9.3 ps                     +9.0 ps
Scan shift setup, SS, 10 ns     +3.93 ns                    +5.40 ns
Static drop                     1.15% (2.0% allowed)        0.23% (1.0% allowed)
Power at the workload, TT       139.4 mW                    17.05 mW
Cells                           7,307 own, 264,141 in all   32,111
==============================  ==========================  ==========================

The engine's figures are its own sign-off's; inside the top, flat timing
over every engine's parasitics gives +22.8 ps of setup past the latches and
+7.6 ps of hold.

The 1.15 GHz grade
------------------

The grade is the same RTL, A0's function, built for ``core_clk`` at
0.870 ns as ``erg_engine_fast`` and ``houlton_erg_fast``. Its engine and its
top keep release 1.0's outlines and pin positions, so either grade drops
into the same floorplan: the target check of both grade levels compares the
die and every pin shape with the released DEF. ``make handoff-all`` writes
its views under ``build/handoff/a0-fast/LEVEL``, with the same files as
A0's; the Liberty views are the grade's own, at 0.870 ns, and must not be
mixed with A0's. Its functional SDC sources the released level's and the
grade's shared figures (``constraints/fast_grade.tcl``), which the hand-off
folder holds under ``constraints/``; run it from that folder.

What differs at the ports:

==============================  ==================  ==================
Item                            A0 and B0           1.15 GHz grade
==============================  ==================  ==================
``core_clk`` period             0.943 ns            0.870 ns
Engine ``in_``, ``prm_``,       377 ps              348 ps
``out_`` (40% each side)
Engine test ports in ``func``   282 ps              261 ps
(30%)
``cap_*``, ``echo_*`` outside   330 ps              330 ps
the top
Raw resets                      one period, from    one period, from
                                the top's mean      the top's mean
                                clock arrival,      clock arrival,
                                timed whole only    split at the
                                flat                engine pins: 820 ps
                                                    for the top's wire,
                                                    50 ps inside the
                                                    engine
==============================  ==================  ==================

The grade's engine Liberty has no timing arc on ``core_rst_n`` and
``ring_rst_n``; the top's grade constraints bound each reset wire to the
engines' pins by 820 ps instead (``constraints/houlton_erg/func_fast.sdc``),
and the engine's constraints take 820 ps as the arrival at its pins. The
ring clock, scan shift, corners, OCV and uncertainty are A0's.

Revision B0 of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The grade's B0 is the same metal change on the grade's own routed
databases, so the grade's A0 and B0 share every base mask, as A0 and B0
do. ``make b0-layouts GRADE=fast`` runs the released ECO scripts on
``build/erg_engine_fast`` and ``build/houlton_erg_fast``. The scripts find
their spares and nets by query, so the same edits serve both grades: the
engine takes the same spare flop and four spare gates of its status group,
and the top moves the timer's loads as in A0's B0. The grade B0 top is
built on the grade B0 engine's views.

``make handoff-all`` writes the grade B0's views under
``build/handoff/b0-fast/LEVEL``, with the same files as the others. Every
hand-off folder lists the checksum of each file as it was built in
``SHA256SUMS``, and the copies are checked against it.

==========================  ==================================================
Folder                      Views
==========================  ==================================================
``a0-fast/erg_engine``      Grade A0 engine, Liberty at 0.870 ns
``a0-fast/houlton_erg``     Grade A0 top, with grade A0 engines
``b0-fast/erg_engine``      Grade B0 engine, Liberty at 0.870 ns
``b0-fast/houlton_erg``     Grade B0 top; its GDS merges the grade B0 engine
==========================  ==================================================

The grade B0 top must take the grade B0 engine's GDS and Liberty, never
those of another revision or grade, because the engine's status logic and
the timing behind it are B0's. A chip built on the grade's A0 base masks
takes the grade's B0 as a metal respin, with the outlines, pins and port
budgets unchanged.

The compact engine
------------------

The compact engine (``erg_engine_compact``) has A0's function, ports, pin
order, clocks and port budgets, in a smaller outline: 123.71 x 121.77 um
for the engine and 559.44 x 279.99 um for its top (``houlton_erg_compact``),
both still 2:1 at the top with the converter pins on the south edge in
``flow/pin_order.txt``'s order and the ring, clock, reset and scan pins on
the west edge. It is not a drop-in for A0: its engine LEF has a different
outline and pin positions, and its top a smaller die in which the engines
stand at other places, still in two rows of four (channels of 11.93 um
between the engines of a row and 11.88 um between the rows). The top's pins, pin order and port timing are
A0's, so the chip's floorplan keeps its converter, ring and clock
connections, but it must make room for the compact top's outline rather
than A0's. The top's RTL is A0's; the compact engine's is ``rtl/compact/``
over the released files that it shares.

Revision B0 of the compact engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact B0 is A0's metal change on the compact engine's routed
databases, so the compact A0 and B0 share every base mask, as A0 and B0
do. ``make compact-b0-layouts`` runs the released ECO scripts, unchanged,
on ``build/erg_engine_compact`` and ``build/houlton_erg_compact``: the
engine takes a spare flop and four spare gates of its status group for the
clip flag, and the top moves the timer's loads onto ``accept_any`` with no
cell. The derivative's patched RTL (``build/b0-compact``) is A0's B0
patches plus ``eco/erg_engine_compact_b0.patch``, which carries the clip
flag into the compact engine's own top module; both B0 netlists are proved
equal to it. The compact B0 top is built on the compact B0 engine's views.

==============================  ==================================================
Folder                          Views
==============================  ==================================================
``a0-compact/erg_engine``       Compact A0 engine
``a0-compact/houlton_erg``      Compact A0 top; its GDS merges the compact A0
                                engine
``b0-compact/erg_engine``       Compact B0 engine
``b0-compact/houlton_erg``      Compact B0 top; its GDS merges the compact B0
                                engine
==============================  ==================================================

``make handoff-all`` (or ``make handoff-compact`` alone) writes the four
folders, with the same files as the others; their ``eco/`` holds the
derivative's three patches. The compact top must take the compact engine's
GDS and Liberty of its own revision, never A0's or another revision's. A
chip built on the compact A0 base masks takes the compact B0 as a metal
respin, with outlines, pins and port budgets unchanged.

Power recovery and release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 changes the compact engine's clock-gate enables (its twiddle
lookups' value registers and its arrays' output registers get gates of
their own, ``doc/plan.rst``) and rebuilds the compact A0 and B0 under the
same level names. The outlines, pins, pin order, port timing and macro
places are release 1.4's (``make compact-frozen`` compares them with 1.4's
layouts, built again from its commit), so a chip floorplan made for 1.4's
compact views takes 1.5's unchanged; the GDS, netlists, Liberty views and
SPEF all change, and the two releases' compact views must not be mixed.
The compact engine has gone to no chip, so release 1.5's compact views
replace 1.4's.

==================================  =========================================
Views                               Built from
==================================  =========================================
Engines of A0, B0, the grade and    any release from the one that made them
the grade's B0                      (1.0, 1.0, 1.2, 1.3) to 1.6, layout for
                                    layout (``compare-1.0``, ``compare-1.2``,
                                    ``compare-1.3``)
Tops of A0, B0, the grade and the   any release from the one that made them
grade's B0, before release 1.6      to 1.5; commit ``70c4f13`` builds 1.5's
Compact A0 and B0, release 1.4      commit ``683ea61``: ``make
                                    compact-layouts compact-b0-layouts``
                                    there (``make build/reference-1.4/built``
                                    builds its A0 in a clone)
Compact A0 and B0, release 1.5      commit ``e524c7c`` or ``70c4f13``
Every top of release 1.6, and its   the release 1.6 commit named in the
engines                             README
==================================  =========================================

The compact engine draws more than A0's at the workload (the figure is in
the README's table of targets), and its own static drop stays within the
engine's 1.0% share.

Release 1.6
-----------

Release 1.6 mends the top's symbol timer and table transfer
(``doc/interface.rst``, Symbol timing and Table transfer, state the
behaviour) and lays out all six tops again: A0, B0, the grade, the grade's
B0, the compact top and its B0, under the same level names. The engines are
not changed: the A0 and grade engines' DEF and GDS equal release 1.2's
(``make compare-1.2``), and the compact engine's A0 and B0 in release 1.6's
clean build equal release 1.5's, built again from ``e524c7c`` (DEF, netlist
and GDS). Each top keeps its release's outline, pins, pin order, port
timing and engine places, so a chip floorplan made for an earlier top takes
1.6's unchanged; the tops' GDS, netlists, Liberty views and SPEF all
change, and 1.6's top views must not be mixed with an earlier release's.
Each B0 top is made by the released ECO script on 1.6's A0 top (the timer's
accept loads move onto ``accept_any``, with no cell), so it is a metal
change of 1.6's A0 top, not of an earlier one. The grade top drives each
raw reset through buffer trunks on M6 and M7 (``doc/plan.rst``, Reset
budgets of the grade); the reset ports and their budgets are unchanged.
