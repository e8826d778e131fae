1.15 GHz grade, closure
=======================

These runs closed ``erg_engine_fast`` and ``houlton_erg_fast`` at
``core_clk`` = 0.870 ns in release 1.0's outlines and pins. Each class of
miss from the trial (``runs/grade_trial.rst``) was read in its paths first,
and each fix went into the next run. Every layout run used eight threads on
cores 0 to 7. Slacks are the flow's at SS with 5% OCV and 28 ps of setup
uncertainty, hold at FF, unless a row names a sign-off run. Nothing in
``rtl/``, ``tb/`` or the locked test vectors changed. A0 and B0 still build
as released: after the flow changes below, ``make compare-1.0`` found all
eight DEF and GDS files equal to those of release 1.0.

Runs
----

==  ======================================  ==========  ==========  ==========
ID  Run                                     Setup WNS   Hold WNS    Decided
                                            (ps)        FF (ps)
==  ======================================  ==========  ==========  ==========
C1  engine and top as at ``604672b``        engine      engine      the causes
                                            +15.7, top  +8.9, top   below
                                            -2.7        +8.8
C2  top, synthesis bound on the Doppler     -14.6       +5.4        the Doppler
    accumulators                                                    path; a new
                                                                    miss
C3  top, repair on extracted wires          0.0, +6.1   +12.5       kept
                                            past the
                                            latches
C4  engine, status region and reset         +19.2       +5.7        kept
    budget
C5  top on C4's views                       0.0, +5.7   +12.4       kept
                                            past the
                                            latches
==  ======================================  ==========  ==========  ==========

C1: the trial's state, rebuilt
------------------------------

The engine came out as in the trial (+15.7 ps, hold +8.9 ps, 52.6%
utilization). The top missed by 2.7 ps on one endpoint, the Doppler phase
accumulator of target 2, ``u_target_table.doppler_step[48]`` to
``u_doppler.phase[71]``. Its routed path::

    launch clock (through u_target_table.u_active_gate)   561.5
    doppler_step[48] clock to QN                            76.6
    NOR2, 3 x FAx1 carry, AO332, OA331                     ~330
    7 x FAx1 carry, INV, MAJ, XOR, AND (clear)             ~290
    two hold buffers on the D pin                            70.7
    capture clock (through u_doppler.u_phase_gate)          495.3
    slack                                                   -2.6

Why synthesis built a ripple there: its estimate of the layout
(``synth/estimate.txt``) timed the accumulator's 24-bit sum from 96 ps to
462 ps, and the whole path at about 500 ps, so it saw over 300 ps to spare
and built the sum with a small carry network for area. Routed, the path took
801 ps from its launch clock, for three reasons that the estimate does not
hold: the full adders' carry outputs drive slews of 50 to 85 ps, the gated
launch branch arrives 66 ps after the gated capture branch at SS (and 58 ps
before it at FF, which is why hold repair put two buffers on the D pin), and
those buffers. Four such accumulators exist, one a target.

C2: a synthesis bound on the accumulators
-----------------------------------------

Fix at the cause, in synthesis: a file that only synthesis reads,
``constraints/houlton_erg/synth_fast.sdc``, reads the grade's constraints
and bounds every path into ``u_doppler.phase`` to 543 ps, the period scaled
by the estimate over the routed figure (870 x 500 / 801). The layout and
sign-off keep the plain one-period constraints. Synthesis then estimated the
four sums at 96 to 302 ps (206 ps, against 366), for 3.5 um2 more each, and
7,430 cells (7,352 before).

The routed top no longer failed on the Doppler paths, but missed by 14.6 ps
(TNS -31.2 ps) on three echo-merge registers fed by engine 5. The worst,
``u_engine5/out_valid`` to ``u_echo_merge.engine_i[81]``, carried eleven
hold buffers (about 400 ps at SS) on its D pin. Read at each stage for the
hold path from ``u_engine5/out_i[1]``:

==========================  =============  =============  ========
Stage and parasitics        Launch clock   Capture clock  Hold, FF
                            at the engine  at the merge
==========================  =============  =============  ========
tree (placement estimate)   200.8 ps       375.3 ps       +30.4
global route estimate       214.8 ps       474.6 ps       -44.3
final, extracted            174.5 ps       361.5 ps       +169.5
                                                          with the
                                                          buffers
==========================  =============  =============  ========

Global routing's estimate put the merge's clock 113 ps later at FF than
extraction does, so the repair at global routing (378 endpoints, 1,985 hold
buffers) padded engine outputs that meet hold once routed. The miss was
placement noise from the new netlist meeting that padding; the cause is the
estimate.

C3: repair on extracted wires
-----------------------------

Fix: the grade top's settings set ``routed_repair``, and the routing stage
then runs the router's repair loop on extracted parasitics after detailed
routing, before fill (``tools/pnr_hooks.tcl``, hook ``routed``). Its first
round took out padding where setup needed it and was kept (setup 0.000,
hold +12.5 ps); its second gained too little and was undone. The top closed
in the flow: 0.0 ps at the lockup latches (which borrow), +6.1 ps past them,
hold +12.5 ps, no router violation.

C4: the engine's spares and resets
----------------------------------

Spares. In C1 the status register (``u_status``, 22 cells) stood 60 um
west of A0's place, towards the ring node, while the drain's saturation
logic stayed by the echo pins; the status group was aimed 42.5 um from its
farthest net. The grade engine's settings now put ``u_status`` into an
inclusive placement region, 86.0 to 106.0 um by 1.08 to 15.66 um, where A0
places it by the drain. The group was then aimed 8.1 um from its farthest
net, and on the routed engine the project's spare check passed: both status
spares lie 4.3 to 10.8 um from all five nets (reach 25 um), reach over the
rows at worst 16.6 um, spare flop clock slew at worst 70.6 ps.

Resets. The grade's engine constraints now take the top's share of the
raw resets' bound as their input delay (800 ps) and keep 70 ps for the
engine (the plan's section on the grade derives both). Inside the engine
the three reset paths (port buffer to the first synchronizer stage) met by
+26.0 to +29.4 ps; the port buffers stand beside their pins. The engine's
abstract carries no check on the reset pins.

Routed: +19.2 ps, hold +5.7 ps, 52.7% placed utilization (52.4% planned),
SLVT 12.6% of cells, die and all 131 pins equal to the released DEF.

C5: the top on C4's views
-------------------------

Routed: 0.0 ps at the lockup latches, +5.7 ps past them, hold +36.2 ps at
SS and +12.4 ps at FF, 81.7% placed utilization, SLVT 1.3%, channels
11.77 um between engines and 11.88 um between rows, die and all 102 pins
equal to the released DEF, spares met (reach 18.3 um at worst). The worst
path past the latches is now the core reset wire to engine 4, 794.3 ps
against its 800 ps share: eleven BUFx12f buffers from the port across the
die.

Flat timing of C4 and C5 (``make GRADE=fast flat-timing``)::

    flat func.ss setup_ws_ps -0.0 setup_tns_ps 0.0 hold_ws_ps 24.4 hold_tns_ps 0.0 setup_ws_past_latches_ps 17.3
    flat func.ss into_engines_ws_ps 172.9 from u_capture_fanout.row_i[7]$_DFF_P_/QN to u_engine0/sample_i[7]$_DFF_P_/D
    flat func.ss out_of_engines_ws_ps 135.8 from u_engine7/u_drain.out_valid$_DFF_P_/QN to u_echo_merge.engine_q[118]$_SDFF_PP0_/D
    flat func.ff setup_ws_ps 125.4 setup_tns_ps 0.0 hold_ws_ps 9.2 hold_tns_ps 0.0 setup_ws_past_latches_ps 257.2
    flat scan.ss setup_ws_ps 3928.7 setup_tns_ps 0.0 hold_ws_ps 24.4 hold_tns_ps 0.0 setup_ws_past_latches_ps 3928.7
    flat scan.ff setup_ws_ps 4453.3 setup_tns_ps 0.0 hold_ws_ps 9.2 hold_tns_ps 0.0 setup_ws_past_latches_ps 4453.3

The worst flat path past the latches is the core reset to engine 4's
synchronizer at +17.3 ps, which missed by 20.0 ps in the trial.

Capture path correlation
------------------------

The trial read the capture pin to its first register at +402.5 ps placed
and +176.2 ps routed. The same path class in C5, stage by stage (worst
capture path, SS):

==========  ===================  ===================
Stage       Grade (C5)           A0 (release build)
==========  ===================  ===================
placed      +362.5               +475.3
tree        +218.6               +322.1
routed      +174.1               +224.6
==========  ===================  ===================

The routed grade path (``cap_trigger`` to ``u_capture_fanout.pin_trigger``)
spends 176 ps at SS in four hold buffers behind the port buffer, and its
capture register is clocked 59 ps before the register that the port delays
count from (``at_mean_arrival``), where placement timed ideal clocks. The
buffers are there for hold: the converter block's minimum input delay is 0,
and at FF the capture registers' clock arrives about 80 ps after the mean,
so each input needs about 95 ps at FF; buffers of 11 ps at FF take 29 to
41 ps at SS. A0 shows the same: its worst routed capture path carries five
hold buffers (195 ps at SS) and loses 251 ps from placement to routing.
Neither is a fault of the estimate; both are the price of the 0 ps hold
budget at the converter ports, and both meet their budgets.

Sign-off runs
-------------

S1. ``signoff run signoff/erg_engine_fast.toml`` on C4: 28 checks passed and
``record`` failed, as the grade had no row in ``runs/signoff.csv``::

    figures: ... cell_area_um2=5796.4 ... power_mw=18.256 period_ns=0.87 setup_slack_ns=0.024263 hold_slack_ns=0.005665 ...
    SIGNOFF FAIL erg_engine_fast (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
