Compact engine, first full pass
===============================

The compact engine runs the passes' leakage kernel on the butterfly's
three product arrays (``doc/plan.rst``, Compact engine). This record covers
its trial synthesis, the first layouts of both compact levels (P1) and the
sign-off command's first runs on them (S9 and S10), all on the RTL of
commit ``1ae69cc``, which is the derivative's RTL freeze. The layouts were
built with ``make VARIANT=compact`` in the working build; the flow scripts
are those of commit ``04b4d7d``.

Trial synthesis
---------------

Synthesis at 0.943 ns reported 25,602 cells and 6,652 um2 (the released
engine: 32,119 and 7,635) and met the clock by its own estimate with 2 ps
to spare, as the released engine does with 3 ps. By module (``make
cells-by-module``, which counts 25,599 cells and 6,728 um2 with the port
buffers):

=================================  ================  ================
Module                             Released          Compact
=================================  ================  ================
``u_bfly4``, without its arrays    1,587             2,325
``u_bfly4`` product arrays (3)     10,608            10,976
``u_twiddle``                      3,556             3,720
``u_target_pass``, without arrays  1,527             1,388
``u_target_pass.u_kernel``         7,718             none
``u_target_pass.u_ramp``           2,480             2,476
All                                32,116, 7,710     25,599, 6,728
=================================  ================  ================

The plan estimated about 25,400 cells and 6,750 um2. The count is 0.8%
over and the area 0.3% under, both inside 5%.

Layout P1
---------

The engine's floorplan solved the released width rule to a core of
121.554 x 119.61 um (``width rule: top aspect 2.00, K1 72.96, K2 81.28,
bank channel 12.53 um``). The target check at the floorplan and
placement read::

    utilization: 51.9% planned (target 52%), 50.7% placed
    channel taps: pair 0, 154 of 154 row segments tapped
    pin pitch: bottom edge, at least 0.900 um
    chain scan_in[0] -> scan_out[0]: core_clk, 1131 flops, 0 lockup latches

Placed timing at SS, with scan flops, clock gates, OCV and uncertainty, was
+25.4 ps (the released engine +29.9 ps at the same stage), on the products'
first stage from a twiddle register, so no RTL change was needed. The
layout flow's figures, in ps:

===================  =============  =============  ==========================
Stage                Setup at SS    Hold at FF     Notes
===================  =============  =============  ==========================
Engine, placed       +25.4          -3.8 est.      before the tree
Engine, tree         +17.6          +10.0
Engine, routed       +21.0          +7.9           52.5% utilization, 0 router
                                                   violations
Top, placed          -45.5 est.     +13.3          into the engines' lockup
                                                   latches, before the tree
                                                   (the released top: -136.1)
Top, routed          0.0 at the     +8.8           +109.9 past the latches
                     latches                       (the released top: +87.9)
===================  =============  =============  ==========================

The whole engine took 60 s from netlist to GDS and views, and the top 62 s.
The top's floorplan gave a core of 555.12 x 275.67 um on the compact
engine's 123.714 x 121.77 um. ``make check-channels``::

    channel u_engine0 to u_engine1: 11.93 um
    channel between rows: 11.88 um
    outline: 559.4 x 280.0 um, 2.00:1

The project's checks on both routed levels (``make compact-checks``): the
spares (engine 25 groups, 2.36% of cell area, worst row 15.0 um; top 87
groups, 6.79%, worst row 17.5 um, none in use at either level), the targets
and pin order, the SLVT share (engine 8.1%, top 1.6%), the channels, the
lockup latches (and the damaged top, which must fail), the bump feed points
of ``signoff/houlton_erg_compact.toml``, and scan shift through every chain
of both routed netlists (4 x 1,131 and 55 flops in the engine, 4 x 9,541 or
9,542 and 1,581 at the top, none wrong). The top's scan shift took 18
minutes. The placed engine's netlist is equal to the compact RTL (``make
equiv``, EQUIVALENT).

Flat timing of the compact hierarchy (``make compact-flat-timing``), in ps:

==========  ===================================  ==========  ==============
Run         Setup                                Hold        Into / out of
                                                             the engines
==========  ===================================  ==========  ==============
func, SS    0.0 at the latches, +21.0 past them  +15.7       +204.8 / +265.5
func, FF    +167.9                               +7.9        +560.3 / +569.3
scan, SS    +3,970.6                             +15.7
scan, FF    +4,497.4                             +7.9
==========  ===================================  ==========  ==============

Sign-off runs S9 and S10
------------------------

``signoff run signoff/erg_engine_compact.toml --record`` (S9, 16.3
minutes) and then ``signoff run signoff/houlton_erg_compact.toml --record``
(S10, 32.2 minutes), both at ``-j 6``:

=============================  ==================  ==================
Figure                         S9, engine          S10, top
=============================  ==================  ==================
Verdict                        SIGNOFF PASS, 28    SIGNOFF PASS, 29
                               checks              checks
Setup at SS                    +26.9 ps            0.0 ps at the lockup
                                                   latches
Hold at FF                     +7.7 ps             +8.8 ps
Scan shift setup at SS         +5.32 ns            +4.01 ns
Static drop                    0.38% (1.0%)        1.25% (2.0%)
Die                            15,065 um2          156,640 um2
Power at the workload, TT      17.92 mW            146.3 mW
Synthesized cells              25,594              7,277 own
=============================  ==================  ==================

Against the released A0 (``runs/signoff.csv``): the engine's setup margin
is 1.8 ps less (+28.7 ps) and its hold 1.3 ps less (+9.0 ps); its die is
13.5% and the top's 11.9% smaller. Power rises by 0.86 mW an engine
(17.05 mW released), because the wider arrays now also work through the
passes, and the engine's drop from 0.23% to 0.38%, on a smaller grid. Both
stay within their shares. Both runs judged the locked testbench on the
compact RTL and its netlists (bench and gatesim) and passed coverage at
100% of lines and branches.

The sign-off's mutation check passed at both levels with survivors: four
in the engine's draw (27 of 30 in ``all`` and 19 of 20 in ``control``
caught with the engine bench, 90% and 80% by the top bench alone) and six
in the top's (28 of 30 and 16 of 20). They are the released draws'
kinds of fault, now on the compact files, and a twiddle lookup's gate held
open in one engine. The compact clock-enable checks catch all but the top's
status fault, which the overrun proof covers (``tests/cases/README.rst``,
Faults of the compact engine; ``make gate-mutants-compact``, 18 of 18
caught).

Benches
-------

``make compact-benches`` ran the top bench (13 runs) and the engine bench
(12 runs) at 0.943 and 0.870 ns in Verilator and the simulator, all 100
runs passing, the four-state run (``XCHECK PASS``) and the clock-gate
faults. Its first run failed at its last step, ``compact-proofs``, which
did not yet exist.

Proofs
------

``make compact-proofs`` (``formal/compact/README.rst``) proves the shared
arithmetic on the RTL: in a pass the arrays and the three-term adder give
the released kernel's output for every window and tap set, and in the
transform each array gives the released butterfly product. Its first
version, which compared each pair of partial products whole, ran out of
time (840 s) on the three ``ai br`` pairs and so failed. Split at three
slices of the tap, the 60 product tasks passed in under a minute each, and
the whole target, the four damaged copies that must fail included, took 5
minutes 8 seconds at six tasks.

Failed on the way
-----------------

* Verilator's lint stopped the first RTL: ``u_re[0]`` stayed on the
  butterfly's clock while ``u_re[1..3]`` moved to the operand gate, in one
  array. y0's operand now has registers of its own.
* The new pin-pitch check failed the top's west edge, whose ring, clock and
  scan pins stand 0.576 um apart in the released top too. The check now
  binds the south edges only, where the top's wires meet the engines' pins
  and the converter's the top's.
* The damaged floorplan first named the banks by their wrapper instance
  (``u_bank_a1``), which holds no macro; it now names ``u_bank_a1.u_ram``.

Not done here
-------------

The layouts of this record were built in the working build, not in a clean
clone; ``runs/compact_clean.rst`` records the clean rebuild.
