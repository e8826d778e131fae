Engine, signed off
==================

After the first whole run (``runs/engine_signoff_1.rst``) we narrowed the
parameter bus, listed the crossings, buffered every port, armed the RTL
checks only after a reset held for three cycles, hung the spare flops on
functional clock leaves, sized the outline for 52% after routing, and listed
the multiplier pipelines as recoded by synthesis for the RTL comparison.

Two more runs led here. The second one (on the layout of 00:13) failed only
``gatesim``: the echo merge's check fired from random starts, since a random
synchronizer can raise the reset for a cycle. The third one (with spares on
functional leaves) failed only ``rtl``: 216 registers behind the multipliers'
partial-product registers, which synthesis recodes and the RTL comparison
could not pair, differed in its random runs. The flow's equivalence check
proves that netlist equal to the RTL, so those modules are listed under
``[[retimed]]``; the comparison then passed, with 1,548 points resting on
20,000 random cycles.

The fourth run, ``signoff run signoff/erg_engine.toml -D
build=build/snap4/erg_engine --record``, on the layout that the README's
figures come from, reads::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    SIGNOFF PASS erg_engine: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

======================  ===================  ===================
Figure                  First run            Signed off
======================  ===================  ===================
Setup slack, SS         +25.5 ps             +38.1 ps
Hold slack, FF          +8.5 ps              +8.3 ps
Clock skew              32 ps                60 ps
Clock-pin slew, TT      26.4 ps              49.5 ps
Power, workload, TT     16.7 mW              17.1 mW
Banks' share            9.1 mW               9.1 mW
Static drop             0.39%                0.44%
Synthesized cells       31,829               32,111
Utilization             58.1%                52.0%
Die                     117.2 x 130.7 um     117.2 x 148.5 um
======================  ===================  ===================

The skew and slew rose with the spare flops joining functional leaves, and
stay within the limits. DRC ran on 36 of the die's 180 windows and, like LVS,
took the SRAM as a black box, because the kit has no layout for it. Power and
drop are estimates, because the SRAM has a typical view only. Eight mutants
survived, within the bars. The engine-node run, added after the first whole
run, now catches the two ring-node survivors of that run (short frames and a
write outside byte 3). The eight that remain cannot be reached from the
ports in A0 (a restart of a busy sequencer, extra parameter words, a ring
node kept out of a minimum-length reset) or change nothing visible (a clock
gate held open, idle reads of a bank, a stage end moved within its gap).
