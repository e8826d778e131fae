Revision B0, engine ECO trial
=============================

The clip flag of revision B0 was put into the signed-off A0 engine by
``make b0-rtl b0-eco b0-base-layers b0-equiv b0-gds LEVEL=erg_engine
BUILD_DIR=build/erg_engine_b0 A0_DIR=build/snap4/erg_engine``, on a copy of
A0's routed database.

The ECO uses one spare scan flop on the status leaf and four spare gates of
the status group (OA21, NOR2, AO21, INV), takes bit 3's synchronizer input
off its tie cell, and reroutes only the touched nets.

=============================  =========================================
Figure                         Value
=============================  =========================================
Nets rerouted                  13
Router violations              0
Cells added, removed, resized  0, 0, 0
Cells moved                    0 of 102,538
Equivalence with patched RTL   equivalent (exit 0)
Setup, hold                    unchanged from A0 at the stage report
=============================  =========================================

The equivalence proof reads a copy of the B0 netlist in which the spare flop
carries the RTL's register name, since the layout keeps the spare's own
name. The base-layer check fails as it should on a damaged DEF (a resized
and a moved spare).

Not run: a bench of B0, B0's design description and its whole sign-off with
a ``[frozen]`` table (``signoff/erg_engine_b0.toml`` is a draft), and the
top's re-alignment change.
