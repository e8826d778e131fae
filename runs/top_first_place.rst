Top, first placement
====================

The top was placed with the engines as blocks (``make place
LEVEL=houlton_erg``), from engine views written from the placed engine, one
session a corner.

The top's own logic is 7,382 cells (the plan's estimate was 11,000). Because
the engine came out at 31,837 cells instead of 23,000, its outline grew to
117.2 x 130.7 um, and the top's core to 529.2 x 293.5 um (about 1.8:1) with
the channels kept at 12 um. Setup after placement is +67.3 ps at SS, TNS 0.
The target check found the five chains, each running from
``u_engine7/scan_out[k]`` into the top's own flops.

Routing, the clock tree and sign-off of the top were not run in this pass.
