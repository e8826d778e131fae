Engine, first whole sign-off
============================

The first routed engine (``runs/engine_first_pass.rst``, before spare cells
and before the 28-bit parameter bus) was judged whole by ``signoff run
signoff/erg_engine.toml -D build=build/snap1/erg_engine`` on a saved copy of
its DEF, GDS, synthesized netlist and views. The verdict was SIGNOFF FAIL,
with 23 checks passing.

======================  ==================================================
Figure                  Value
======================  ==================================================
Setup slack, SS         +25.5 ps (func), +5.40 ns (scan)
Hold slack, FF          +8.5 ps in both modes
Clock skew, latency     32 ps, 214 ps
Clock-pin slew, TT      26.4 ps (limit 60)
Port skew               17.8 ps
Power (TT, workload)    16.7 mW, of which the eight banks 9.1 mW
Static drop             0.39% (limit 1.0%), fed over the M6 supply pins
Cells                   31,829 synthesized, 36,823 placed
Utilization             58.1%
======================  ==================================================

Lock, design, bench, coverage, mutants, size, equivalence, the RTL
comparison, placement, macros, grid, routing, DRC, LVS, corners,
parasitics, slack, clocks, SDC, constrained, exceptions, power and drop
passed. DRC ran on 36 of the die's 168 windows and took the SRAM as a black
box, as did LVS, because the kit has no layout for it.

These failed:

``structure``
    ``prm_data[31:28]`` were unread inputs. The engine's parameter port is
    now 28 bits wide, which is all that a parameter word carries.

``crossings``
    Seven crossings had no entry: the two resets into their chains, three
    status bits into the ring domain and the STATUS-write toggle into the
    core domain. They are now listed in ``signoff/erg_engine.toml`` with their
    schemes.

``electrical``
    ``core_rst_n``, ``in_start``, ``prm_valid``, ``ring_rst_n`` and
    ``scan_out[4]`` met logic with no buffer. The placement stage now puts a
    buffer on every port after the chains are stitched.

``gatesim``
    From random and all-ones starts, the top's one-engine check in the echo
    merge fired before any reset had acted (the top is simulated as RTL around
    the engine's netlist). The check now starts only after a reset.

``record``
    ``runs/signoff.csv`` had no row yet; it is written with ``--record`` on
    the next run.

Six mutants survived, all allowed by the bars. The bench now catches a lost
STATUS clear in any engine; the other survivors only hold a clock gate open
or cannot be reached from the ports.
