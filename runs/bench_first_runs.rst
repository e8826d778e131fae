Testbench, first runs
=====================

The first full set of eleven bench runs (``make bench``) passed nine in
Verilator and failed two, with the same misses in the four-state simulator.

``test=transfer_sweep,reset=ring`` failed at offset -130: a commit whose four
bytes reached the top's node two to five ring edges after ``ring_rst_n`` was
first sampled low was still served. The top's node took its reset from a
four-stage delay of the ring's synchronized reset, so it entered reset four
edges after the table registers. The node now enters reset with the rest of
the ring and leaves four edges later.

``test=both_resets`` in four-state simulation read ``STATUS`` as ``0X``. With
both resets at their minimum lengths, the core left its reset about 30 core
cycles before the ring's own reset had cleared the transfer request, and
captured an unknown request. The core now ignores the ring's request and
enable while a synchronized copy of ``ring_rst_n`` in its own domain is low.

The same run showed the RTL assertions in the crossbar and the echo merge
firing before any reset had acted. They now wait for known flags.

========================  ======  =====
Simulator                 Before  After
========================  ======  =====
Verilator, runs passing   9/11    11/11
four-state, runs passing  9/11    11/11
X check                   fail    pass
========================  ======  =====

The workload run measures 1,000 echo samples per 1,000 cycles, four targets
a symbol and a latency of 8,430 cycles, every echo sample equal to the model.
