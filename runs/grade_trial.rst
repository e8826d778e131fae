1.15 GHz grade, trial synthesis and placement
=============================================

The trial built the grade's engine (``make LEVEL=erg_engine GRADE=fast
BUILD_DIR=build/erg_engine_fast``) at ``core_clk`` = 0.870 ns in release
1.0's outline, with the same scan flops, clock gates, spares, 5% OCV and
28 ps of uncertainty as A0, at commit ``3887940``. Placement came close, so
the trial went on through the tree and the router, then placed and routed the top
on the grade's engine abstract. Every run used eight threads.

Synthesis
---------

No synthesis setting changed: the period comes from the grade's
constraints, and effort, register policy and the dont-use list are A0's.
Synthesis built the engine at 0.870 ns with 4 ps to spare by its own
estimate, against 3 ps at 0.943 ns. Its summary lines::

    0.943 ns: 32119 cells, 5183 of them registers, area 7634.8; the clock of 943 ps is met with 3 ps to spare
    0.870 ns: 32904 cells, 5183 of them registers, area 7702.8; the clock of 870 ps is met with 4 ps to spare

By module (``make cells-by-module``, cell footprints from the LEF, logic
counted with the registers that it feeds):

==================================  ==============  ==============  ======
Module                              0.943 ns        0.870 ns        Area
                                    cells, um2      cells, um2
==================================  ==============  ==============  ======
``u_bfly4.g_product[1].u_cmul``     3,505, 486.5    3,628, 499.8    +2.7%
``u_bfly4.g_product[2].u_cmul``     3,627, 500.6    3,823, 516.5    +3.2%
``u_bfly4.g_product[3].u_cmul``     3,476, 487.8    3,630, 498.5    +2.2%
``u_target_pass.u_ramp``            2,480, 365.2    2,587, 371.7    +1.8%
``u_target_pass.u_kernel`` (3)      7,718, 1,128.0  7,840, 1,136.7  +0.8%
Seven multipliers                   20,806, 2,968   21,508, 3,023   +1.9%
``u_bfly4`` (adders)                1,587, 261.0    1,706, 275.7    +5.6%
``u_twiddle``                       3,556, 420.5    3,534, 419.3    -0.3%
Eight banks with their registers    1,621, 3,310    1,626, 3,311    0.0%
Everything else                     4,546, 750.8    4,527, 749.7    -0.1%
Engine                              32,116, 7,710   32,901, 7,779   +0.9%
==================================  ==============  ==============  ======

The multipliers took the period with 1.9% more area, far below the 10% that
the plan feared, because synthesis already built all 40 of their sums of products
for speed (radix-4 digits) at 0.943 ns, and at 0.870 ns it only sized them
up.

Placement
---------

The floorplan keeps A0's core (130.788 x 128.79 um) and puts the grade's
cells at 52.4% planned utilization, within the target check's 53% (A0:
51.9%). ``make check-targets`` passed with every pin and the die equal to
the released DEF's.

=======================  ==================  ==================
Placed engine            A0, 0.943 ns        grade, 0.870 ns
=======================  ==================  ==================
Setup WNS, TNS at SS     +29.9 ps est., 0    +27.2 ps est., 0
Hold at FF (no tree)     -1.9 ps             -5.8 ps
Placed utilization       50.6%               51.0%
SLVT share               8.5%                12.7%
Cells                    38,240              39,109
=======================  ==================  ==================

Worst placed path by class (``make report-classes REPORT_STAGE=2_place``)::

    class,endpoints,failing,worst_ps,start,end
    multiplier,6069,0,27.2,u_seq.prm_taps[78]$_DFF_P_/QN,u_target_pass.u_kernel.high_product[2][0][23]$_DFF_P_/D
    register,10270,0,60.7,u_twiddle.u_phasor.fold_index[0]$_DFF_P_/QN,u_twiddle.u_phasor.magnitude_sine[2]$_DFF_P_/D
    macro,352,0,472.1,u_bank_b2.wdata_q[20]$_DFF_P_/QN,u_bank_b2.u_ram/wd_in[20]
    clock_gate,77,0,201.5,u_drain.read_index[5]$_DFF_P_/QN,u_bank_b3.u_pin_gate.u_icg/ENA
    output,47,0,186.0,u_bank_a0.wdata_q[19]$_DFF_P_/QN,scan_out[3]
    from_inputs,,,245.5,in_valid,valid_q$_DFF_P_/D

As at 0.943 ns, the multipliers limit. Global routing found 18 gcell edges
over their adjusted capacity by 20 tracks in all, every one with free
tracks left, against 19 edges by 19 tracks for A0, and the picture
(``doc/engine_fast_place.png``) shows the same spread as A0's. Since the
placement met the period, the other levers of the plan (SLVT beyond what
repair chose, multiplier clusters, useful skew) were not tried.

Tree, routing and sign-off
--------------------------

=================  ==========  ===  =========  ===========
Stage              Setup WNS   TNS  Hold, FF   Utilization
=================  ==========  ===  =========  ===========
clock tree         +19.7 ps    0    +0.8 ps    52.1%
routed             +10.8 ps    0    +10.0 ps   52.6%
final, extracted   +15.7 ps    0    +8.9 ps    52.6%
=================  ==========  ===  =========  ===========

The router left no violation, and the final SLVT share is 14.1% (A0:
10.2%). A whole sign-off run of the routed engine (``signoff run
signoff/erg_engine_fast.toml``, 14.6 minutes) passed 28 checks and failed
one, the record, which has no row for a configuration that has not been
recorded::

    figures: ... cell_area_um2=5788.7 ... power_mw=18.201 period_ns=0.87 setup_slack_ns=0.024237 hold_slack_ns=0.005105 ...
    SIGNOFF FAIL erg_engine_fast (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

So the engine meets 0.870 ns at SS by +24.2 ps and hold at FF by +5.1 ps,
draws 18.20 mW at the workload and drops 0.27% statically. The bench at
both periods, fixed after this trial, is in ``runs/grade_bench.rst``. The project's spare check fails on the grade:
the two status spares that B0's clip flag needs lie 39.5 to 49.3 um from
the status and drain nets, against a reach of 25 um, because the first
placement spreads those nets 42.5 um apart (A0: 8.6 um). The grade is A0's
function and needs no such change, but a metal fix like B0's would not fit.

Top
---

The top was built on the grade's engine views (``make LEVEL=houlton_erg
GRADE=fast``). Placed, the only failing paths are the scan hand-overs from
the lockup latches into the engines, timed with ideal clocks that leave out
the engines' 181 ps of insertion delay, as at A0 (-136.1 ps there). The
capture fan-out and echo merge read, placed and routed:

==========================================  ========  ========
Path (worst)                                Placed    Routed
==========================================  ========  ========
Capture pin to its first register (512 ps)  +402.5    +176.2
Capture fan-out into the engines            +150.6    +151.1 flat
Engines into the echo merge                 +253.1    +155.5
Echo register to its port                   +319.1    +304.1
==========================================  ========  ========

The routed top misses by 2.7 ps on one endpoint, the Doppler phase
accumulator (``u_target_table.doppler_step[48]`` to ``u_doppler.phase[71]``,
a ripple of full adders), with hold at +8.8 ps.

Flat timing (``make flat-timing GRADE=fast``) across the engine boundary
reads +151.1 ps into the engines and +155.8 ps out of them at SS. It fails
in two places outside that boundary::

    flat func.ss setup_ws_ps -20.0 setup_tns_ps -22.7 hold_ws_ps 14.9 hold_tns_ps 0.0 setup_ws_past_latches_ps -20.0
    flat func.ss into_engines_ws_ps 151.1 from u_capture_fanout.row_q[22]$_DFF_P_/QN to u_engine4/sample_q[6]$_DFF_P_/D
    flat func.ss out_of_engines_ws_ps 155.8 from u_engine0/u_drain.out_valid$_DFF_P_/QN to u_echo_merge.engine_q[13]$_DFF_P_/D

The -20.0 ps path is the raw core reset from its port to engine 4's
synchronizer, which the constraints bound to one core period, now 870 ps;
the other is the Doppler path above.

Finding
-------

The engine closes in the released outline at 52.4% planned utilization,
within the target check's 53%, with about +24 ps of setup slack at sign-off
and +15.7 ps in the flow, from synthesis at the new period alone. The
review expected about -44 ps; that figure scaled the released slack with the
period, while synthesis and repair rebuilt the multiplier paths for the
shorter cycle. Drop-in stays possible: the grade needs no larger outline.

Open for closure: the top's Doppler accumulator (-2.7 ps), the reset wire to
engine 4 in flat timing (-20.0 ps), and the status spares' reach.
