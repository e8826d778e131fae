1.15 GHz grade, closure
=======================

These runs closed ``erg_engine_fast`` and ``houlton_erg_fast`` at
``core_clk`` = 0.870 ns in release 1.0's outlines and pins. Each class of
miss from the trial (``runs/grade_trial.rst``) was read in its paths first,
and each fix went into the next run. Every layout run used eight threads,
pinned to cores 0 to 7 up to C5 and to cores 8 to 14 from C6 on. Slacks are the flow's at SS with 5% OCV and 28 ps of setup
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
C5  top on C4's views                       0.0, +5.7   +12.4       sign-off
                                            past the                S3 failed
                                            latches                 on it
C6  top, reset wires closed 30 ps inside    -14.1       +12.4       the reset
    the share                               against                 split
                                            770                     moves
C7  engine share 50 ps, top 820 ps, flow    engine      engine      synthesis
    margin 35 ps                            +8.6, top   +8.8, top   leaves the
                                            +27.2 past  +12.7       reset
                                            latches                 paths out
C8  engine synthesis without the reset      engine      engine      kept
    paths; top on its views                 +4.9, top   +6.5, top
                                            0.0, +4.1   +12.5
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

S2. ``signoff run signoff/erg_engine_fast.toml --record`` on C4, rebuilt
from nothing in a new build folder at 8 threads (the same figures as C4 to
the tenth of a picosecond), sign-off on cores 8 to 14 at ``-j 7`` in 21
minutes. It wrote the grade engine's 16 rows of ``runs/signoff.csv``::

    PASS  ir           2 of 2 items passed, 1004 s
    PASS  mutants      2 of 2 items passed, 1236 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=32885 die_area_um2=17410 core_area_um2=16844 cell_area_um2=5796.4 wire_length_um=2.7376e+05 power_mw=18.256 period_ns=0.87 setup_slack_ns=0.024263 hold_slack_ns=0.005665 timed_endpoints=21960 ...
    SIGNOFF PASS erg_engine_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

From its ``report.json``: setup +24.3 ps at SS, +38.2 ps at TT and
+45.3 ps at FF; hold +5.7 ps at FF; 0.33% static drop (2.3 mV), 18.26 mW
at TT, of which 9.65 mW in the SRAMs (both estimates, the SRAM having a
typical view only); 52.7% utilization; mutants 86.7%, control 95%; clock
skew 39.2 ps. The engine's reset paths read, from the routed database at
SS, 40.6 to 44.0 ps of their 70 ps share (port buffer 15.3 ps, first
stage's setup 22.3 to 24.7 ps), slack +26.0 to +29.4 ps.

S3. ``signoff run signoff/houlton_erg_fast.toml --record`` on C5 (cores 8
to 14, ``-j 7``, 35 minutes)::

    FAIL  slack        35 of 36 items passed, 49 s
            fail setup/func/SS: -0.015778 ns (at least 0), core_rst_n to u_engine4/core_rst_n; 2 of 6938 endpoints miss, by 0.02977 ns in all
    FAIL  crossings    7 of 9 items passed, 71 s
            fail other/core_rst_n: core_rst_n, u_engine*.core_rst_n: matches no crossing that an earlier entry has not taken; ...
            fail other/ring_rst_n: ring_rst_n, u_engine*.ring_rst_n: matches no crossing that an earlier entry has not taken; ...
    SIGNOFF FAIL houlton_erg_fast (not signed off): 27 passed; failed: crossings, slack; not applicable: frozen, antenna, rebuilt, faults, record

Everything else passed: hold +12.3 ps at FF, 149.5 mW and a 1.23% drop
(estimates), mutants with the same five survivors as A0's top, DRC, LVS
and the drop. Its rows in ``runs/signoff.csv`` were not kept.

Slack. Sign-off read the core reset wire to engine 4 at 815.8 ps against
the top's 800 ps share, where the flow had read 794.3 ps on the same
layout. The wire itself was within 3 ps in both (280 and 277 ps); the rest
is where the path starts. Both count the reset from the register that
``at_mean_arrival`` picks, the one nearest the mean clock arrival at every
corner loaded, and the choice is made on each tool's own corners and
parasitics:

=======================================  ========  ========
C5, core_clk at SS                       Flow      Sign-off
=======================================  ========  ========
clock arrival of the top's registers     477.5 ps  493.9 ps
(flow: ``mean_clock_arrival``;
sign-off: ``clock_arrival`` figure)
reference register's arrival             517.0 ps  530.6 ps
port's driving cell                      0.0 ps    5.0 ps
=======================================  ========  ========

The reference lies 37 to 40 ps after the slow corner's mean in both tools,
because the register nearest the mean at every corner at once is late at
SS on this tree; sign-off's is 13.6 ps later than the flow's, and it
counts the driving cell (5.0 ps) where the flow counts none.

Crossings. The grade engine's abstract has no check on its reset pins, so
at the top the raw resets reach no clocked pin in an engine, and the two
``[[crossing]]`` entries for them matched nothing. They were taken out of
``signoff/houlton_erg_fast.toml``; the engine's own sign-off judges the
resets' two-flop chains as crossings.

C6: the top's reset wires closed inside the share
-------------------------------------------------

Fix tried: the grade top's layout settings close the reset wires 30 ps
inside the share (``::reset_wire_flow_margin``, which only the flow sets).
The flow then read -14.1 ps against its 770 ps bound. The wire had become
faster (232.8 ps, eight buffers, against 277.3), but the new tree put the
mean arrival 30 ps later (508.0 ps at SS against 477.5) and the reference
at 551.3 ps. The start of the top's part moves by tens of picoseconds from
one tree to the next, so a top share of 800 ps leaves the wire too little.

C7: the split moves 20 ps to the top
------------------------------------

The engine's reset paths had taken 40.6 to 44.0 ps of its 70 ps share
(C4), flat 43 ps. The engine's share became 50 ps and the top's 820 ps
(``constraints/fast_grade.tcl``; the plan derives them), and the top's
flow margin 35 ps. The top closed its wires (+36.5 ps against the flow's
785 ps), but the engine's synthesis now estimated the reset paths as its
latest and restructured the engine against them: 33,624 cells against
32,893, 53.0% placed utilization, at the target check's limit of 53%
planned.

C8: engine synthesis without the reset paths
--------------------------------------------

The reset paths hold no logic, only the port buffer and the first
synchronizer stage, so a file that only synthesis reads
(``constraints/erg_engine/synth_fast.sdc``) leaves them out; layout and
sign-off keep the 50 ps share. Synthesis: 32,943 cells, area 7,704.3 um2
(3 ps to spare by its estimate).

Engine, routed: +4.9 ps on the ring reset's path (port buffer to
``u_ring_reset.chain[0]``), +6.7 and +10.1 ps on the other two reset
paths, +15.0 ps on the worst logic path, hold +26.1 ps at SS and +6.5 ps
at FF, 52.6% placed utilization.

Top on those views, routed: 0.0 ps at the lockup latches, +4.1 ps past
them on the core reset wire to engine 4 (780.9 ps against the flow's
785 ps, so +39.1 ps against the 820 ps share), +21.7 ps on the ring reset
wire, +56.0 ps on the first logic path; hold +35.7 ps at SS and +12.5 ps at
FF, 81.4% placed utilization.

Sign-off of C8
--------------

S4. ``signoff run signoff/erg_engine_fast.toml --record`` on C8 (cores 8 to
14, ``-j 7``, about 20 minutes)::

    PASS  ir           2 of 2 items passed, 973 s
    PASS  mutants      2 of 2 items passed, 1105 s
    figures: ... synth_cells=32935 die_area_um2=17410 core_area_um2=16844 cell_area_um2=5777.7 wire_length_um=2.642e+05 power_mw=18.168 period_ns=0.87 setup_slack_ns=0.004982 hold_slack_ns=0.00217 timed_endpoints=21960 ...
    SIGNOFF PASS erg_engine_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

From its ``report.json``: setup +5.0 ps at SS (the ring reset's path into
its synchronizer, inside the engine's 50 ps share), +18.5 ps at TT and
+24.6 ps at FF; hold +2.2 ps at FF and +26.3 ps at SS; 0.23% static drop
(1.6 mV) and 18.17 mW at TT, of which 9.65 mW in the SRAMs (estimates);
52.6% utilization; mutants 86.7%, control 95%, the survivors those of A0's
engine.

S5. ``signoff run signoff/houlton_erg_fast.toml --record`` on C8, after S4
(35 minutes)::

    PASS  slack        36 of 36 items passed, 47 s
    PASS  crossings    7 of 7 items passed, 53 s
    PASS  ir           2 of 2 items passed, 428 s
    PASS  drc          3 of 3 items passed, 1985 s
    figures: ... synth_cells=7430 die_area_um2=1.7786e+05 core_area_um2=1.7402e+05 cell_area_um2=2127.1 wire_length_um=2.0677e+05 power_mw=148.7 period_ns=0.87 setup_slack_ns=0 hold_slack_ns=0.012257 timed_endpoints=13970 ...
    SIGNOFF PASS houlton_erg_fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup 0.0 ps at SS, set by the lockup latches, which borrow; the core
reset wire to engine 4 read 801.3 ps against its 820 ps share (+18.7 ps;
the flow read 780.9 ps, so sign-off was again 20.4 ps slower). Hold
+12.3 ps at FF and +34.4 ps at SS; 1.23% static drop and 148.7 mW at TT
(estimates, each engine counted at its own run's figure); 81.4%
utilization; mutants 96.7%, control 80%, the survivors those of A0's top.
The two runs wrote the grade's 32 rows of ``runs/signoff.csv``.

Flat timing of C8 (``make GRADE=fast flat-timing``, in the clean build of
release 1.2, whose layouts equal C8's byte for byte)::

    flat func.ss setup_ws_ps -0.0 setup_tns_ps 0.0 hold_ws_ps 26.1 hold_tns_ps 0.0 setup_ws_past_latches_ps 15.0
    flat func.ss into_engines_ws_ps 169.5 from u_capture_fanout.row_i[9]$_DFF_P_/QN to u_engine0/sample_i[9]$_DFF_P_/D
    flat func.ss out_of_engines_ws_ps 154.2 from u_engine0/u_drain.out_valid$_DFF_P_/QN to u_echo_merge.engine_q[2]$_DFF_P_/D
    flat func.ff setup_ws_ps 128.6 setup_tns_ps 0.0 hold_ws_ps 6.5 hold_tns_ps 0.0 setup_ws_past_latches_ps 254.0
    flat scan.ss setup_ws_ps 3997.4 setup_tns_ps 0.0 hold_ws_ps 26.1 hold_tns_ps 0.0 setup_ws_past_latches_ps 3997.4
    flat scan.ff setup_ws_ps 4499.7 setup_tns_ps 0.0 hold_ws_ps 6.5 hold_tns_ps 0.0 setup_ws_past_latches_ps 4499.7

The core reset to engine 4's synchronizer met its whole one-period bound
flat by +23.0 ps. The engine's hold margin alone (+2.2 ps in sign-off,
+6.5 ps in the flow) is thin; flat timing read +6.5 ps at FF.
