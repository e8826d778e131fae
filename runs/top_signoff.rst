Top, signed off
===============

The top was routed on M2 to M7 with the engines as blocks, each engine taken
from its signed-off layout (``runs/engine_signoff_2.rst``), and judged whole
by ``signoff run signoff/houlton_erg.toml -D build=build/snap4/houlton_erg
-D engine=build/snap4/erg_engine --record``::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 1150 s
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS houlton_erg: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

=========================  ==============================================
Figure                     Value
=========================  ==============================================
Setup slack, SS            +85.9 ps (timed by the engines' Liberty views)
Hold slack, FF             +8.6 ps
Clock skew, latency        35 ps, 508 ps
Clock-pin slew, TT         26.8 ps
Port skew                  21.5 ps
Power, workload, TT        140.5 mW, of which the engines 136.6 mW
Static drop                0.84%, fed over all top straps (limit 2.0%)
Cells                      7,375 of its own at synthesis, 264,209 with
                           the eight engines
Die                        533.5 x 333.4 um
=========================  ==============================================

The workload figures (1,000 echo samples per 1,000 cycles, four targets a
symbol, 8,430 cycles of latency) meet the three goals of the top's limits.

Before this run, two partial runs on earlier layouts failed. The crossings
check wanted entries for the table handshake and the resets, whose raw
inputs also reach the engines' own chains; those now stand in the
configuration with their schemes. The electrical check found the top's
spare flops at 0.36 to 0.49 ns of clock slew when they hung on the band's
leaves; they now get leaves of the tree of their own (listed in
``signoff/pending``). The row channel was 12.15 um, over its 12 um; the row
step is now rounded down to 11.88 um.

Sign-off reads the top by the engines' Liberty views, not flat. The flat run
of the project's own (``make flat-timing``) times every engine with its own
parasitics; see the README for its figures. The drop above was fed over all
top straps, which flatters it; the feed at the strap segments under 40 um
bumps (1,200 points, ``flow/bump_sources.py``) then read 0.98% in a run of
the power and drop checks alone (``--only power,ir``), within the top's 2.0%.
