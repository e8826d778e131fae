HOULTON-ERG interface
=====================

HOULTON-ERG takes one captured I/Q sample per ``core_clk`` cycle from the
converter block, deals whole OFDM symbols to eight engines and returns one
echo sample per cycle, a fixed number of cycles later. Software programs the
four-target table and reads status over a byte-wide register ring on
``ring_clk``. This document gives everything that is visible at the ports and
in the registers of both levels, ``houlton_erg`` (the top) and ``erg_engine``
(the hardened engine, placed as ``u_engine0`` to ``u_engine7``).

Cycle numbers below are ``core_clk`` rising edges unless a ring cycle is
named. A signal "at cycle t" is the value sampled by the rising edge that ends
cycle t.

Clocks and resets
-----------------

=============  =========  ==========================================================
Port           Direction  Description
=============  =========  ==========================================================
core_clk       in         Datapath clock, 1.06 GHz (0.943 ns). 10 ns in scan shift.
core_rst_n     in         Core reset, asynchronous, active low.
ring_clk       in         Ring clock, 50 MHz (20 ns), asynchronous to ``core_clk``.
                          10 ns in scan shift.
ring_rst_n     in         Ring reset, asynchronous, active low.
=============  =========  ==========================================================

Each reset is synchronized by two flip-flops in every level that uses it
(``erg_reset_sync``) and then acts synchronously, because no scan flip-flop of
the library has an asynchronous reset. Both resets must therefore be held low
for a minimum time while their clock runs:

==========  ===========================  =====================================
Reset       Minimum low time             What it clears
==========  ===========================  =====================================
core_rst_n  8 ``core_clk`` cycles        The symbol timer (it becomes unaligned),
                                         the top's active table and Doppler phases,
                                         every engine's sequencer, drain and
                                         sticky status, the capture and echo
                                         pipelines. ``echo_valid`` is 0 from the
                                         third cycle after ``core_rst_n`` falls.
ring_rst_n  4 ``ring_clk`` cycles        Every ring node, ``CTRL``, the staging
                                         table, the transfer request, the top's
                                         sticky bit and, through a synchronized
                                         copy in each engine's core domain, every
                                         engine's sticky status bits.
==========  ===========================  =====================================

A reset of one domain alone leaves the other domain running:

* ``core_rst_n`` alone. The ring keeps its registers, including ``CTRL.enable``
  and the committed table. After the reset the core asks the ring for the
  committed table again (see `Table transfer`_) and the timer waits for the
  next ``cap_trigger``. A symbol dealt before the reloaded table has arrived
  is computed with every target disabled, so its echo is all zero.
* ``ring_rst_n`` alone. ``CTRL.enable`` falls, so the timer stops dealing
  symbols and becomes unaligned within 4 ring cycles. Symbols already dealt
  finish and drain normally. The core keeps its active table. A table whose
  transfer the core has already captured still takes effect.

Core reset release. Let edge 1 be the first ``core_clk`` rising edge at which
``core_rst_n`` is sampled high. A ``cap_trigger`` sampled at the pins at edge 2
or later is accepted (edge 3 or later if the first synchronizer stage resolves
late), and one sampled at edge 1 or earlier is ignored.

The core does not accept capture samples while it is in reset: the timer is
unaligned, so no symbol is dealt until a trigger arrives after the reset. The
ring does not accept bytes while any node is in reset (see `Ring reset
release`_).

Capture and echo ports (top)
----------------------------

The converter block abuts the south edge and takes 330 ps of each cycle, so
every one of these ports is registered at the pin with no logic between the
register and the pin.

=============  =========  ==========================================================
Port           Direction  Description
=============  =========  ==========================================================
cap_i[15:0]    in         Captured in-phase sample, two's complement.
cap_q[15:0]    in         Captured quadrature sample, two's complement.
cap_valid      in         The sample in this cycle is valid. A cycle with
                          ``cap_valid`` = 0 is taken as a zero sample; the timer
                          counts cycles, not valid samples, so it never slips.
cap_trigger    in         This cycle carries the first prefix sample of a symbol.
echo_i[15:0]   out        Echo in-phase sample, two's complement. 0 while
                          ``echo_valid`` is 0.
echo_q[15:0]   out        Echo quadrature sample. 0 while ``echo_valid`` is 0.
echo_valid     out        An echo sample is present.
=============  =========  ==========================================================

The pin order on the south edge is recorded in ``flow/pin_order.txt``.

Symbol timing
~~~~~~~~~~~~~

A symbol is 1,152 samples: a 128-sample cyclic prefix and 1,024 data
samples. The timer is off while ``CTRL.enable`` is 0. While it is enabled and
unaligned, the first cycle with ``cap_trigger`` = 1 aligns it. That cycle
(t0) carries prefix sample 0 of a symbol, and that symbol is dealt to engine
0. The symbol starting at t0 + 1152 k is dealt to engine k mod 8. In revision
A0 further triggers are ignored until the timer is unaligned again (by
``core_rst_n``, or by ``CTRL.enable`` falling).

If the timer is enabled again while engine 0 is still inside the slot that it
was last given, the new alignment waits for the end of that slot (9,216
cycles after engine 0's last start), so that no engine is started early. The
first symbol dealt is then the first t0 + 1152 j at or after that point, and
it goes to engine 0.

The prefix of every input symbol is discarded. Echo symbol k (the echo of
the symbol at t0 + 1152 k) leaves on ``echo_*`` with its first prefix sample at

    t0 + 1152 k + 8430

and its 1,152 samples in consecutive cycles, so the echo stream has no gaps
once it has started. The latency from the first prefix sample in to the first
echo sample out is exactly 8,430 cycles for every symbol (the specification's
bound is 9,240). The echo of a symbol is its 1,024 computed samples with the
last 128 repeated in front as the prefix.

Revision B0 re-aligns on every trigger. Any cycle with ``cap_trigger`` = 1
while ``CTRL.enable`` is 1 sets a pending alignment t0' = that cycle, aligned
or not, and a later trigger replaces it. The pending alignment takes effect at
the next slot boundary, which is the cycle in which engine 0's next symbol
starts under the current alignment (9,216 cycles after engine 0's last
start). In that cycle B the timer stops dealing the old alignment and resumes
at S, the first cycle t0' + 1152 j at or after B, dealing the symbol that
starts at S to engine 0 and the following ones to engines 1 to 7 in turn.
Nothing is dealt from B to S - 1. While no slot runs (after a core reset, or
once engine 0's slot has ended with the timer unaligned) a trigger aligns the
timer in its own cycle, as in revision A0.

Symbols dealt before B keep the old alignment. Each of them is dealt the
1,152 pin samples of its own window, even where the pins already carry
symbols of the new alignment, and its echo leaves 8,430 cycles after its
first prefix sample, as every echo does. The echo stream therefore has
exactly one gap for a move, with no echo sample from cycle B + 8430 to
S + 8430 - 1. Its length is

    S - B = (t0' - B) mod 1152

which is how far the new alignment lags the old one, 0 to 1,151 cycles. For
example, a trigger that moves 500 cycles later leaves a gap of 500 cycles,
and one that moves 500 cycles earlier leaves a gap of 652. A trigger one
cycle before a slot boundary gives a gap of 1,151 cycles at that boundary,
and one a cycle after it waits for the next boundary, 9,216 cycles later, and
then leaves a gap of 1 cycle.

A trigger on a symbol start of the current alignment is a pending alignment
like any other, but one that keeps the current alignment. On its own it
changes nothing, and it cancels a move that is still pending. A trigger in
the boundary cycle itself is such a trigger: it takes effect in that cycle,
the old alignment goes on and no gap is left. Several triggers before one
boundary leave only the last one in effect. A trigger between B and S sets a
pending alignment for the boundary at S.

The pending alignment is dropped when ``CTRL.enable`` falls and by a core
reset. A trigger while ``CTRL.enable`` is 0 is ignored, so a trigger during
a ring reset has no effect once the core has seen ``enable`` fall (within 4
ring cycles), and one in the cycles before that is dropped with the pending
alignment. Triggers up to edge 1 after a core reset are ignored (see `Clocks
and resets`_). After either reset the timer is unaligned and the first
accepted trigger aligns it, waiting for the end of engine 0's slot where that
slot still runs.

=============================================  ==============================  ==================================
Behaviour                                      Revision A0                     Revision B0
=============================================  ==============================  ==================================
Trigger while aligned                          Ignored                         Pending alignment, effective at
                                                                               the next slot boundary
Trigger on the current alignment with a        Ignored                         Cancels the move
move pending
Echo stream after a trigger moves              Old alignment kept, no gap      One gap of (t0' - B) mod 1152
                                                                               cycles from B + 8430
Engine ``STATUS`` bit 3                        Reserved, reads 0               ``clip``, sticky
Write of an engine's ``STATUS``                Clears bits 1 and 2             Clears bits 1, 2 and 3
=============================================  ==============================  ==================================

Ring ports (top)
----------------

=================  =========  ============================================
Port               Direction  Description
=================  =========  ============================================
ring_rx_data[7:0]  in         Ring byte in, on ``ring_clk``.
ring_rx_frame      in         Marks the bytes of a packet.
ring_tx_data[7:0]  out        Ring byte out, on ``ring_clk``. 0 while
                              ``ring_tx_frame`` is 0.
ring_tx_frame      out        Marks the bytes of a packet.
=================  =========  ============================================

Test ports (both levels)
------------------------

==============  =========  ===================================================
Port            Direction  Description
==============  =========  ===================================================
scan_en         in         Scan shift enable. 0 in functional operation.
scan_in[4:0]    in         Chain inputs: 0 to 3 ``core_clk`` chains, 4 the
                           ``ring_clk`` chain.
scan_out[4:0]   out        Chain outputs, in the same order. Held at 0 in the
                           RTL; the chains are stitched in the layout.
==============  =========  ===================================================

Ring protocol
-------------

The ring is one byte a ``ring_clk`` cycle. It enters the top's node, passes
engines 0 to 7 and leaves on ``ring_tx_*``. Every node delays a byte by one
ring cycle, and the top adds one register before ``ring_tx_*``, so a byte
leaves 10 ring cycles after it entered. Bytes outside a frame are dropped.

A packet is four bytes with ``ring_rx_frame`` = 1, followed by at least one
cycle with ``ring_rx_frame`` = 0:

=====  ======  ============================================================
Byte   Name    Content
=====  ======  ============================================================
0      hop     The target node's position: 0 the top, 1 to 8 engines 0 to 7.
1      cmd     Bit 7: 1 write, 0 read. Bit 0: set by the node that served
               the packet. Bits 6 to 1 pass unchanged.
2      addr    Register address.
3      data    Write data, or for a read the register's value, which the
               serving node puts in place of the byte sent.
=====  ======  ============================================================

A node that receives hop 0 serves the packet and forwards it with hop 255.
Hop 255 is forwarded unchanged, and any other hop is forwarded decremented.
A node is position-addressed, so all engines are identical. A write takes
effect in the ring cycle after byte 3 arrives at the node. A frame shorter
than four bytes does nothing and is forwarded. Bytes after the fourth in one
frame are forwarded unchanged and ignored. A packet sent with hop 9 or more
leaves the ring with that hop reduced by 9 and cmd bit 0 clear, so software
can tell that nothing served it.

Ring reset release
~~~~~~~~~~~~~~~~~~

The ring leaves reset from the far end. Engine nodes use a two-flop
synchronizer, and the top's node holds off for four more ring cycles. Let
edge 1 be the first ``ring_clk`` rising edge at which ``ring_rst_n`` is
sampled high. Engine nodes run from edge 3 (edge 4 if the first synchronizer
stage resolves late). The top's node takes its first byte from
``ring_rx_*`` at edge 7 (edge 8). Every engine node is then out of reset before
the first byte reaches it. A node that leaves reset while a frame is running
drops the rest of that frame, so a packet whose first byte arrives before the
top's first accepted edge is lost whole.

Registers of the top's node (hop 0)
-----------------------------------

=======  ========  ======  =====  ==========================================
Address  Name      Access  Reset  Description
=======  ========  ======  =====  ==========================================
0x00     CTRL      RW      0x00   Bit 0 ``enable``: the timer may align and
                                  deal symbols. Bit 1 ``commit``: writing 1
                                  commits the staging table (see below);
                                  reads 0. Other bits read 0.
0x01     STATUS    R, W    0x00   Bit 0 ``aligned`` (live). Bit 1 ``pending``
                                  (live): a table transfer is in progress.
                                  Bit 2 ``loaded`` (live): the core holds a
                                  table received from the ring. Bit 3
                                  ``refused`` (sticky): a commit was refused.
                                  Any write clears bit 3.
0x02     SCRATCH   RW      0x00   No function.
0x20+    TARGET m  RW      0x00   Staging table of target m, 32 bytes at
                                  0x20 + 32 m (m = 0 to 3); see below.
=======  ========  ======  =====  ==========================================

Other addresses read 0 and ignore writes.

Staging table layout, offsets within a target's 32 bytes. Multi-byte fields
are little-endian. Unused bits read 0.

========  ==================  ==============================================
Offset    Field               Description
========  ==================  ==============================================
0 to 2    delay_step[23:0]    Ramp phase step between subcarriers, in turns
                              x 2^24, two's complement. A delay of d samples
                              is a step of -d/1024 turn.
3 to 5    doppler_step[23:0]  Doppler phase step between symbols, in turns
                              x 2^24.
6         enable              Bit 0: the target contributes.
8 + 4 i   tap_re[7:0]         Leakage tap i, real part, bits 7 to 0.
9 + 4 i   tap_re[13:8]        Bits 13 to 8 in bits 5 to 0.
10 + 4 i  tap_im[7:0]         Imaginary part.
11 + 4 i  tap_im[13:8]        Imaginary part, bits 13 to 8.
========  ==================  ==============================================

Tap i = 0 to ``LEAK_TAPS`` - 1 (3 in this release). Taps are two's complement
with 2^13 as 1.0; tap ``LEAK_TAPS``/2 (the middle one) is the target's main
complex gain.

Registers of an engine's node (hop e + 1)
-----------------------------------------

=======  ========  ======  =====  ==========================================
Address  Name      Access  Reset  Description
=======  ========  ======  =====  ==========================================
0x00     STATUS    R, W    0x00   Bit 0 ``busy`` (live): the sequencer is in a
                                  slot. Bit 1 ``done`` (sticky): a drain has
                                  finished. Bit 2 ``overrun`` (sticky):
                                  ``in_start`` arrived while the sequencer was
                                  busy. Bit 3 ``clip`` (sticky, revision
                                  B0): a drained echo sample saturated. It
                                  reads 0 in revision A0. Any write clears
                                  every sticky bit.
0x01     SCRATCH   RW      0x00   No function.
=======  ========  ======  =====  ==========================================

Sticky bits live in the core domain and are read through per-bit two-flop
synchronizers, so a read shows an event two to three ring cycles after it
happened. A write to ``STATUS`` becomes one ``core_clk`` pulse in the
engine's core domain, which clears every sticky bit, bit 3 included. The
pulse acts at the third ``core_clk`` rising edge after the ring edge at which
the write takes effect (two synchronizer flops and an edge detector). If an
event sets a sticky bit at the same edge, the bit stays set. A core reset or
a ring reset clears every sticky bit as well.

The clip flag (revision B0) is set by a drained echo sample whose rounding to
16 bits saturates in I or in Q. A sample that is on the echo pins in cycle P
sets the flag at the rising edge that ends cycle P - 4. Only the drain's
clamp counts, and it acts only where the largest positive word (65,535)
would round past 16 bits, so a sample clamped to +32,767 sets the flag and a
sample at -32,768 never does, even where the inverse transform saturated it.
Only samples that the drain marks valid can set the flag, so the drain's
read data between drains, and after either reset, never sets it. A write
whose clear pulse acts at the edge of a saturated sample leaves the flag set,
and so does a saturated sample after the pulse. For example, when the last
sample of a drain (sample 1,151) saturates, a clear that acts at the same
edge leaves bits 1 and 3 set, one that acts one edge later leaves bit 1 set
and clears bit 3 (``done`` is set one cycle after the last sample), and one
that acts two edges later clears both.

Table transfer
--------------

The table moves from the ring to the core as a whole:

1. Software writes the staging table.
2. A write of ``CTRL`` with bit 1 set commits it. If no transfer is in
   progress, the staging table is copied into a committed copy in that ring
   cycle and a transfer request is raised. If a transfer is in progress, the
   commit is refused, nothing is copied and ``STATUS.refused`` is set.
   ``CTRL.enable`` is written by the same write in both cases.
3. The core captures the committed copy within 4 ``core_clk`` cycles of seeing
   the request and acknowledges. The request falls once the acknowledge is
   seen, and ``STATUS.pending`` falls when the acknowledge has fallen again.
4. The captured table becomes active at the next symbol that the timer deals.
   That symbol starts every target's Doppler phase at 0.

The committed copy is held unchanged from a commit until the next accepted
commit, and a ring reset does not clear it, so the core never samples a copy
that is changing. After a core reset the core requests the committed copy
again and the ring answers as in step 3, if a table has been committed since
the last ring reset. Staging writes never reach the core without a commit.

Where requests meet:

* A staging write while a transfer is pending changes only the staging table.
* A commit while a transfer is pending is refused (step 2).
* A capture in the cycle in which a symbol is dealt takes effect at the
  following symbol.
* A ring reset after the core has captured the table leaves the captured table
  to take effect. A ring reset before the core has seen the request cancels
  the transfer, and the committed copy stays as it was.
* A core reset during a transfer discards what the core captured; the core
  then requests the committed copy again.
* A sticky status event in the cycle of a clear pulse leaves the bit set.

Engine ports (``erg_engine``)
-----------------------------

Each engine has the clock, reset, ring and test ports above (its ring ports
carry the ring between nodes) and these:

================  =========  ================================================
Port              Direction  Description
================  =========  ================================================
in_start          in         Slot start: this cycle is slot count 0 and
                             carries data sample 0 of the symbol.
in_valid          in         ``in_i`` and ``in_q`` carry a data sample. High
                             for slot counts 0 to 1023.
in_i[15:0]        in         Sample, I. Broadcast to every engine.
in_q[15:0]        in         Sample, Q.
prm_valid         in         ``prm_data`` carries a parameter word.
prm_data[27:0]    in         Parameter words, broadcast to every engine.
out_valid         out        An echo sample is present.
out_i[15:0]       out        Echo sample, I. 0 while ``out_valid`` is 0.
out_q[15:0]       out        Echo sample, Q.
================  =========  ================================================

All engine outputs come from registers. The top sends ``in_*`` three cycles
after the capture pins (pin register and two pipeline stages) and takes
``out_*`` through three stages to the echo pins, the same for every engine.

During each slot the top sends 4 (``LEAK_TAPS`` + 2) parameter words, one
per cycle with ``prm_valid`` = 1, starting at slot count 8. The engine takes
them in order, counting from ``in_start``, and uses them from the first pass
on:

==========  ==========================================================
Word        Content, for target m = 0 to 3 in order
==========  ==========================================================
0           Bit 24 enable, bits 23 to 0 start phase (turns x 2^24)
1           Bits 23 to 0 delay step
2 + i       Bits 27 to 14 tap i real, bits 13 to 0 tap i imaginary
==========  ==========================================================

The start phase is the ramp phase of the pass's first read (signed
subcarrier -512 - ``LEAK_TAPS``/2, see the plan), so the top sends
phi - (512 + ``LEAK_TAPS``/2) x delay_step, where phi is the target's Doppler
phase for that symbol.

``out_valid`` rises at slot count 8296 and stays high for 1,152 cycles. The
drain runs on a counter of its own from slot count 8288, so a later
``in_start`` never disturbs it. The top never starts an engine's slot less
than 9,216 cycles after its previous one; an ``in_start`` while the sequencer
is busy restarts the sequencer and sets ``STATUS.overrun``.
