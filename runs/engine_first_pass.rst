Engine, first pass
==================

The first engine run took the full-size RTL at ``LEAK_TAPS`` = 3 from
synthesis to an extracted, routed database (``make final LEVEL=erg_engine``).

Size and ``LEAK_TAPS``
----------------------

``make synth LEVEL=erg_engine``, with the package copied and edited for 4 and
5 taps:

=========  ======  =========
LEAK_TAPS  Cells   Registers
=========  ======  =========
3          31,837  5,183
4          34,628
5          38,008
=========  ======  =========

Every count lies above the planned 23,000 cells, so we keep 3 taps, the
nearest. Seven complex multipliers (three in the butterfly, the ramp and the
three kernel taps) hold most of the arithmetic, about 3,300 cells each at
17 x 17 bits. Sharing the butterfly's multipliers with the kernel, which never
runs at the same time, would save about 8,500 cells; we have not done it, so
the engine stands at 31,837 against the specification's ceiling of 46,000.

Timing by stage
---------------

=================  ==========  ===  =========  ===========
Stage              Setup WNS   TNS  Hold, FF   Utilization
=================  ==========  ===  =========  ===========
placement          +30.3 ps    0    (no tree)  56.1%
clock tree         +21.7 ps    0    +9.8 ps    57.8%
routed, extracted  +15.4 ps    0    +8.0 ps    58.1%
=================  ==========  ===  =========  ===========

The floorplan's core is 115.07 x 128.52 um at 52.0% planned utilization. The
detailed router left no violation; two M4 spacing faults between
back-to-back banks went away once the pairs were made to abut exactly.

The paths that limit are the first stage of the complex multipliers, from the
operand registers through about 25 levels of full-adder compression
(``u_bfly4.g_product[r].u_cmul``, ``u_target_pass.u_kernel``). The worst
routed path, from the final setup report::

    Startpoint: u_bfly4.g_product[3].u_cmul.low_product[0][2][12]$_DFF_P_
    Endpoint: u_bfly4.g_product[3].u_cmul.rounded[1][17]$_DFF_P_
    Corner: ss

If a later change takes the margin away, the fix is in the RTL: split that
compression over two register stages, or give each multiplier its own copy
of the operand registers.

What was not run
----------------

No spare cells were in this pass, the clock-pin slew of the banks (about
86 ps at SS at the tree stage, against sign-off's 60 ps at TT) was not yet
judged, and no sign-off run was made on this database.
