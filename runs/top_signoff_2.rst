Top on the 2:1 outline, signed off
==================================

The top was laid out again on the 132.95 x 130.95 um engine with its lockup
latches and its spare flops on functional leaves (``runs/a0_reshape.rst``).
Four layouts led to the signed-off one:

1. The scan stage put all 40 latches in. Sign-off's equivalence and RTL
   checks then failed on 35 engine ``scan_in`` pins, which the latches
   separate from the RTL's wiring (sign-off compares a macro's inputs, and
   ``[[inserted]]`` names only top-level ports). The 35 latches between
   engines moved into the RTL as ``erg_lockup``; the scan stage adds only
   the five after engine 7, where the chain enters the top's own flops.
2. The clock stage hung each latch on its launching engine's clock-pin
   leaf. Sign-off's clock check failed: 17 latch clock pins over the 60 ps
   slew limit at TT, the worst 95 ps, because those leaves were sized for
   one macro pin. The latches' leaves are now sized as spare leaves are,
   and a leaf that still misses drives its latches through one buffer.
3. One latch clock pin then read 140 ps: the placer had pulled the latch
   between engines 3 and 4 up toward engine 4's scan input. Every latch now
   goes back below its engine's scan output before the last legalization.
4. ``--only clocks,slack,electrical`` passed, and the whole run below.

``signoff run signoff/houlton_erg.toml -D build=build/snap6/houlton_erg -D
engine=build/snap6/erg_engine -j 8 --record`` reads::

    PASS  structure    7 of 7 items passed
            note: latches that are listed: 40
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS houlton_erg: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

==============================  ========================  ========================
Figure                          1.60:1 (``top_signoff``)  2.00:1 (this run)
==============================  ========================  ========================
Die                             533.52 x 333.45 um        596.16 x 298.35 um
Setup slack, SS                 +85.9 ps                  0.0 ps at the lockup
                                                          latches (borrowing),
                                                          +87.9 ps past them
                                                          (flow, final stage)
Hold slack, FF                  +8.6 ps                   +9.3 ps
Static drop, bump feed          0.98% (``--only``)        1.15% (whole run)
Power, workload, TT             140.5 mW                  139.4 mW
Clock skew                                                197 ps
Clock-pin slew, TT                                        42.8 ps
Spares                          8.7%, own leaves          6.7%, 42 flops on
                                                          functional leaves,
                                                          worst slew 51.3 ps SS
==============================  ========================  ========================

A lockup latch that opens on the falling edge and receives its bit late in
the high phase borrows time, and the timer reads its slack as 0; the path
through it into the next engine meets. The project's stage summary and flat
timing now also give the worst slack of paths that end elsewhere. Flat
timing over every engine's parasitics (``make flat-timing``) reads::

    flat func.ss setup_ws_ps -0.0 ... hold_ws_ps 9.8 ... setup_ws_past_latches_ps 22.8
    flat func.ff setup_ws_ps 156.3 ... hold_ws_ps 7.6 ... setup_ws_past_latches_ps 256.0
    flat scan.ss setup_ws_ps 3886.6 ... hold_ws_ps 9.8
    flat scan.ff setup_ws_ps 4458.3 ... hold_ws_ps 7.6

The flat +22.8 ps lies inside an engine's multipliers. The scan-shift
simulation of the routed top (``make LEVEL=houlton_erg SCAN_STAGE=5_final
scan-shift``) shifts every chain through the latches with no wrong bit::

    chain 0: 11022 flops expected, 11022 shifted, 266 bits checked, 0 wrong
    chain 4: 1641 flops expected, 1641 shifted, 9647 bits checked, 0 wrong
    SCAN PASS

The drop rose from 0.98% to 1.15% with the new outline and stays within the
top's 2.0% share; we have not traced where the extra drop arises.
