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
  and the committed table. Once it has left reset, the core asks the ring
  for the committed table again (see `Table transfer`_) and the timer waits
  for the next ``cap_trigger``. A symbol dealt before the reloaded table has
  arrived is computed with every target disabled, so its echo is all zero.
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
0. The symbol starting at t0 + 1152 k is dealt to engine k mod 8 in the cycle
of its first data sample, t0 + 1152 k + 128 at the pins. A symbol for which
the core has seen ``CTRL.enable`` fall by then is not dealt, and a symbol
that is not dealt starts no slot. In revision A0, once a trigger has been
accepted, further triggers are ignored, also while that alignment waits,
until ``core_rst_n`` or a fall of ``CTRL.enable`` leaves the timer unaligned
again.

If the timer is enabled again while engine 0's last slot still runs, an
accepted trigger waits for the end of that slot, 9,216 cycles after the
start of the last symbol dealt to engine 0, so that no engine is started
early. The first symbol dealt is then the first t0 + 1152 j at or after that
point, and it goes to engine 0. Once that slot has ended, the first accepted
trigger aligns the timer in its own cycle. ``STATUS.aligned`` reads 0 while
such an alignment waits and 1 once it has taken effect, two to three ring
cycles later, because it reaches the ring through a two-flop synchronizer.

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
Trigger while an accepted alignment waits      Ignored, the first one stands   Replaces it, the last one before
                                                                               the boundary wins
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
effect at the ring edge after the one that samples byte 3 at the node. A
frame shorter than four bytes writes nothing, and its hop and cmd bytes
change as a packet's do (hop 0 leaves as 255 with cmd bit 0 set, and other
hops below 255 are decremented). Bytes after the fourth in one frame are
forwarded unchanged and ignored. A packet sent with hop 9 to 254 leaves the
ring with that hop reduced by 9 and cmd bit 0 as it was sent, so a packet
sent with bit 0 clear shows that nothing served it.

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

Other addresses read 0 and ignore writes.

``busy`` and the sticky bits live in the core domain and are read through
per-bit two-flop synchronizers, so a read shows a change two to three ring
cycles after it happened. ``busy`` is read from a register that is 1 at slot
counts 2 to 8,288, one cycle behind the busy time of `Restart and overrun`_
(slot counts 1 to 8287). A write to ``STATUS`` becomes one ``core_clk``
pulse in the engine's core domain, which clears every sticky bit, bit 3
included. The pulse acts at the third ``core_clk`` rising edge after the ring
edge at which the write takes effect (two synchronizer flops and an edge
detector). If an event sets a sticky bit at the same edge, the bit stays set. A core reset or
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
   ``CTRL.enable`` is written by the same write in both cases. A commit
   while the core is in reset is taken in the same way, and its request
   waits for the core to leave reset.
3. The core captures the committed copy within 4 ``core_clk`` cycles of seeing
   the request and acknowledges. The request falls once the acknowledge is
   seen, and ``STATUS.pending`` falls when the acknowledge has fallen again.
4. The captured table becomes active at the next symbol that the timer deals.
   That symbol starts every target's Doppler phase at 0. Each phase then
   steps once for every symbol dealt and holds while none is dealt
   (``CTRL.enable`` at 0, an alignment that waits, a gap in revision B0).

The committed copy is held unchanged from a commit until the next accepted
commit, and a ring reset does not clear it, so the core never samples a copy
that is changing. Once the core has left a core reset, it requests the
committed copy again on a synchronized request bit of its own, and the ring
answers as in step 3 when no transfer is in progress, if a table has been
committed since the last ring reset. While the core is in reset it requests
nothing, so ``STATUS.pending`` reads 0 then unless a commit or an earlier
transfer has raised a request, which waits for the core. Staging writes never
reach the core without a commit.

Where requests meet:

* A staging write while a transfer is pending changes only the staging table.
* A commit while a transfer is pending is refused (step 2).
* A capture in the cycle in which a symbol is dealt takes effect at the
  following symbol.
* A ring reset after the core has captured the table leaves the captured table
  to take effect. A ring reset before the core has seen the request cancels
  the transfer, and the committed copy stays as it was.
* A core reset during a transfer discards what the core captured. Once it
  has left reset, the core takes the committed copy again.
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
``in_start`` does not stop it. The top never starts an engine's slot less
than 9,216 cycles after its previous one.

Parameter words
~~~~~~~~~~~~~~~

The engine counts parameter words from ``in_start``, wherever in the slot
they come. A word in the ``in_start`` cycle itself is ignored. From slot
count 1 on every word is taken up to the twentieth, and later words are
ignored until the next ``in_start``, so a 21st word changes nothing. Pass m
takes the words of target m once, so they must have arrived by slot count
2486 + 1088 m, and a word of target m that arrives later changes nothing in
that slot. An ``in_start`` disables every target until the target's word 0
arrives, so a slot without words echoes zeros. The other words are held
until they are written again, which means that a target whose word 0 arrived
without all of its other words uses the last value taken for each of them.
For example, a slot whose words start at count 2483 gets target 0's last tap
at count 2487, too late, and target 0 uses the last tap of the slot before.

Restart and overrun
~~~~~~~~~~~~~~~~~~~

The sequencer is busy from slot count 1 to 8287. An ``in_start`` in that
time is an overrun, and it restarts the sequencer in its own cycle. From
there the engine behaves as if it had been idle: slot counts start again at
the new ``in_start``, the engine loads the symbol that comes with it and
counts parameter words from it, and the echo leaves from slot count 8296 of
the new slot, computed from the new symbol and words alone. The interrupted
slot never drains, so its echo never leaves. The restart stops each phase in
the same way:

=====================  ==================  ===================================================
Phase interrupted      Slot counts         What the restart stops
=====================  ==================  ===================================================
Load                   1 to 1055           The load, which starts again at sample 0
Forward transform      1056 to 2495        The stage under way, and its pending writes
Pass m (m = 0 to 3)    2496 + 1088 m to    The pass's reads and writes of the sample sets
                       3583 + 1088 m       (its pipeline runs empty, unused)
Inverse transform      6848 to 8287        The stage under way, and at count 8287 the drain
                                           that would start at count 8288
=====================  ==================  ===================================================

``STATUS.overrun`` is set at the rising edge that ends slot count 1 of the
new slot and stays set until a write of ``STATUS`` or a reset. ``busy`` stays
1 and falls as for the new slot. The interrupted slot sets no ``done``, but
an echo of the slot before that is still draining is not disturbed, and its
end sets ``done`` as usual.

An ``in_start`` at slot count 8288 or later is no overrun and starts a slot
as usual. The drain of the slot before still reads set B up to its last
sample, while the new slot's forward transform writes set B, so a start at
count 8288 to 8385 corrupts the end of the draining echo and the whole next
echo, and no status bit shows it. Starts must therefore be at least 8,386
cycles apart. The top's 9,216 leave 830 cycles of margin.

Resets at the engine
~~~~~~~~~~~~~~~~~~~~

Each reset passes the engine's own two-flop synchronizer (see `Clocks and
resets`_), which gives these counts at the engine's ports.

Core reset. Let edge 1 be the first ``core_clk`` rising edge at which
``core_rst_n`` is sampled low. The engine runs on through edge 2. After edge
3, ``out_valid``, ``out_i`` and ``out_q`` are 0, and the sequencer, the
drain and the sticky bits are cleared, so an echo that is draining stops
and a slot under way never echoes. Stored parameter words, both sample sets
and everything on the ring side keep their contents. After the reset, let
edge 1 be the first rising edge at which ``core_rst_n`` is sampled high. An
``in_start`` sampled at edge 3 or later is accepted (edge 4 if the first
synchronizer stage resolves late), and one sampled at edge 2 or earlier is
ignored. A start at edge 2 followed by one at edge 3 is therefore a single
slot from edge 3, with no overrun.

Ring reset. Let edge 1 be the first ``ring_clk`` rising edge at which
``ring_rst_n`` is sampled low. The node still forwards the bytes that it
takes at edges 1 and 2. From edge 3 it takes none, and ``ring_tx_frame`` and
``ring_tx_data`` are 0, so a packet cut by the reset leaves as a frame of
fewer than four bytes and its write is lost. ``SCRATCH`` is cleared, and so
are the sticky bits, through the core domain's copy of the reset. A sticky
event while that copy is active does not stay set. ``busy`` and the slot
under way are not touched, and its echo leaves as usual. After the reset,
let edge 1 be the first rising edge at which ``ring_rst_n`` is sampled high.
The node takes bytes from edge 3 (edge 4 if the first synchronizer stage
resolves late), so a packet whose hop byte arrives at edge 3 is served, and
a frame that is already running at edge 2 is dropped to its end.

Both resets together act as each does alone.

At an engine's own ``ring_rx_*`` ports, a packet for that engine carries hop
0, because every node ahead of it has decremented the hop. A packet with hop
1 leaves the engine unserved with hop 0, and every byte leaves on
``ring_tx_*`` one ring cycle after it entered.

Engine clock enables
--------------------

Every datapath register of the engine and the clock of every SRAM bank sit
behind an integrated clock gate (``erg_clock_gate``), and each gate's enable
opens only in the cycles in which its phase has work. The enables follow the
slot schedule, so we give them in slot counts, with count 0 the cycle of
``in_start``. The engine registers ``in_start``, so each phase starts one
count after the count at which the sequencer decodes it, which is the count
that the plan's schedule gives. The counts below hold for ``in_valid`` at
counts 0 to 1023 and the 20 parameter words at counts 8 to 27, as the top
sends them. Instance names are those inside ``erg_engine``.

Transform stages
~~~~~~~~~~~~~~~~

A stage issues one butterfly a count for 256 counts and then waits 32
counts for its last writes. The sequencer's stage number (``xfm_stage``)
holds s through the stage's counts, and ``xfm_valid`` is 1 at its issue
counts.

==========  =============================  ================================
Transform   Stage s (0 to 4)               Butterfly b (0 to 255) issued at
==========  =============================  ================================
Forward     1057 + 288 s to 1344 + 288 s   1057 + 288 s + b
Inverse     6849 + 288 s to 7136 + 288 s   6849 + 288 s + b
==========  =============================  ================================

Stage s reads set A and writes set B for even s, and reads B and writes A
for odd s. A butterfly's write request leaves 9 counts after its issue.

Bank clocks
~~~~~~~~~~~

A bank request is registered at the macro pins, and the macro clock is
enabled (``u_ram_gate``) in the next count, the access cycle, whose ending
edge performs the access. Below, d(i) is the bank of sample index i, the
sum of its base-4 digits mod 4, and P = 2497 + 1088 p is the launch count of
pass p. For example, load sample 6 (digits 1 and 2) goes to bank a3 with its
macro clock enabled at count 8.

Access cycles of set A:

=====================================  ==========================  ===========
Phase                                  Access cycles               Bank
=====================================  ==========================  ===========
Load of sample n (0 to 1023)           n + 2                       a d(n)
Forward stages 0, 2, 4 (read)          1058 to 1313, 1634 to       every bank
                                       1889, 2210 to 2465
Forward stages 1, 3 (write)            1355 to 1610, 1931 to 2186  every bank
Pass p = 1 to 3, accumulator read of   P + 1 + j                   a d(k)
bin k = (512 + j) mod 1024
Pass p = 0 to 3, accumulator write of  P + 17 + j                  a d(k)
bin k = (512 + j) mod 1024
Inverse stages 0, 2, 4 (read)          6850 to 7105, 7426 to       every bank
                                       7681, 8002 to 8257
Inverse stages 1, 3 (write)            7147 to 7402, 7723 to 7978  every bank
=====================================  ==========================  ===========

Access cycles of set B:

=====================================  ==========================  ===========
Phase                                  Access cycles               Bank
=====================================  ==========================  ===========
Forward stages 0, 2, 4 (write)         1067 to 1322, 1643 to       every bank
                                       1898, 2219 to 2474
Forward stages 1, 3 (read)             1346 to 1601, 1922 to 2177  every bank
Pass p, spectrum read of bin           P + 1 + j                   b d(k)
k = (511 + j) mod 1024, j = 0 to 1025
Inverse stages 0, 2, 4 (write)         6859 to 7114, 7435 to       every bank
                                       7690, 8011 to 8266
Inverse stages 1, 3 (read)             7138 to 7393, 7714 to 7969  every bank
Drain of sample m (0 to 1151), index   8292 + m                    b d(i)
i = (m - 128) mod 1024
=====================================  ==========================  ===========

In the accumulator rows j runs from 0 to 1023. The pin registers' gate
(``u_pin_gate``) opens in the count before each access cycle, the write data
gate (``u_wdata_gate``) in that count for a write, and the read data gate
(``u_read_gate``) in the count after each read access.

Enabled macro clock edges in one slot:

==========  ====  ==========  ======  =====  =====
Bank        Load  Transforms  Passes  Drain  Total
==========  ====  ==========  ======  =====  =====
a0 to a3    256   2,560       1,792   0      4,608
b0          0     2,560       1,024   288    3,872
b1          0     2,560       1,028   288    3,876
b2          0     2,560       1,028   288    3,876
b3          0     2,560       1,024   288    3,872
==========  ====  ==========  ======  =====  =====

Each pass reads bins 511 and 512 twice (the band-edge reads), and they sit
in b1 and b2. The drain reads indices 896 to 1023 twice, 32 of them in each
bank. The drain runs on its own counter across the next slot: with slots
9,216 counts apart, its last 228 accesses fall on counts 0 to 227 of the
next slot, so in steady state the edges between two ``in_start`` pulses
equal the totals above. The first slot after a reset has no drain before it,
so its B banks see no edges at counts 0 to 227.

Gates of the phases
~~~~~~~~~~~~~~~~~~~

For the transforms the table gives the forward stages, and the inverse
stages are the same 5,792 counts later. An issue count is a count at which
``xfm_valid`` is 1.

==============================================  ==========================================
Gate                                            Enabled at slot counts
==============================================  ==========================================
``u_sample_gate``                               While ``in_valid`` is 1 (0 to 1023)
``u_prm_gate``                                  While ``prm_valid`` is 1 (8 to 27)
``u_load.u_index_gate``                         1 to 1024, a count after ``in_valid``
``u_param_regs`` word gate of word w (0 to 19)  9 + w
``u_seq.u_count_gate``                          1 to 8288
``u_seq.u_xfm_gate``                            1056 to 2496 and 6848 to 8288
``u_seq.u_prm_gate``                            2488 + 1088 p
``u_bfly4.u_gate``                              Each issue count and the 8 after it,
                                                1057 + 288 s to 1320 + 288 s
``u_bfly4`` product gates (3)                   6 to 8 after each issue,
                                                1063 + 288 s to 1320 + 288 s
``u_twiddle.u_gate``                            2 after each issue, 1059 + 288 s to
                                                1314 + 288 s
``u_twiddle`` twiddle lookup gates (3)          3 to 5 after each issue, 1060 + 288 s
                                                to 1317 + 288 s
``u_target_pass.u_gate``                        P to P + 1039
``u_target_pass`` ramp and kernel gates         P + 1 to P + 1039
``u_target_pass.u_accumulator_gate``            P + 1 to P + 1039, passes 1 to 3
``u_twiddle.u_phasor`` gate                     P + 1 to P + 1041
``u_xbar`` lane gate j                          3 after each read request returned on
                                                lane j: lanes 0 to 3 for the transform
                                                (1060 + 288 s to 1315 + 288 s), lane 0
                                                for spectrum reads (P + 3 to P + 1028)
                                                and drain reads (8294 to 9445), lane 1
                                                for accumulator reads (P + 3 to P + 1026,
                                                passes 1 to 3)
``u_drain.u_count_gate``                        8289 to 9441
``u_drain.u_out_gate``                          8295 to 9447, and while the core reset
                                                acts
==============================================  ==========================================

A parameter word that arrives in the ``in_start`` cycle opens no word gate,
and nor does one after the twentieth. While the engine is idle (after a
reset or once the drain has ended) every gate is closed except
``u_sample_gate`` and ``u_prm_gate``, which follow the ports.

Gates of the compact engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the compact engine (``erg_engine_compact``) the butterfly's three product
arrays also compute the passes' leakage kernel, and its ports and slot
schedule are those above. Its gates are the released engine's, except these,
with P the launch count of pass p as above:

==================================  ==================================  ==================================
Gate                                Released engine                     Compact engine
==================================  ==================================  ==================================
``u_bfly4.u_operand_gate``          none (the operand registers are     Each issue count and the 8 after
                                    on ``u_bfly4.u_gate``)              it, and P + 1 to P + 1039
``u_bfly4`` product gates (3)       6 to 8 after each issue             6 to 8 after each issue, and
                                                                        P + 1 to P + 1039
``u_bfly4`` product output gates    none (``y`` is on the product       6 to 8 after each issue
(3), ``u_cmul.u_y_gate``            gate)
``u_bfly4.u_sum_gate``              none                                P + 1 to P + 1039
``u_twiddle`` twiddle lookup        3 to 5 after each issue             3 to 5 after each issue
gates (3)
``u_twiddle`` lookup value gates    none (the value register is on      3 to 5 after each issue, and
(3), ``u_lookup.u_value_gate``      the lookup gate)                    P + 1 (the tap load)
``u_target_pass`` kernel gate       P + 1 to P + 1039                   none (no kernel array)
==================================  ==================================  ==================================

``u_bfly4.u_gate`` keeps the released schedule and now clocks only the
butterfly's request pipeline, its adders and y0. A product gate clocks its
array's operand and product stages; the array's output register ``y``, which
only the transform reads, has a gate of its own. A lookup gate clocks the
fold and table stages, and the value register, the second operand of an
array, has a gate of its own.

The tap load is the count P + 1, the first count of ``pass_busy``, one count
after the launch count: the value registers then take the pass's taps
(``tap_select`` is ``pass_busy``) and hold them, with their clocks stopped,
to the end of the pass. It is one count a pass, four a slot, and it comes
nine counts before the first kernel product is written (P + 10). A load at
the launch count P would take the table path, whose stages have been
stopped since the forward transform's last lookup, and a load before P
would take the previous target's taps. The compact engine has 84 gates
against the released 77. A restart or a reset acts on these gates as
on the released ones: the pass's gates stay open for a pass already
launched, and after the third reset edge they are closed.

Restarts and resets
~~~~~~~~~~~~~~~~~~~

An ``in_start`` starts a new slot at count 0 in any cycle in which the
core reset does not act, also while the sequencer is busy. In the
``in_start`` cycle the old slot still runs at its own count. At count 1 the
old slot issues nothing and makes no transform or pass access to the
banks, but the enables that are registered from the count before
(``u_seq.u_xfm_gate``, ``u_seq.u_prm_gate``, a pass launch and a drain
launch) still show the old schedule for that count. From count 2 on only the
new slot's schedule opens gates, except for work that was already under way,
which runs to its end:

* the butterfly pipeline and twiddle lookups, up to 8 counts after the last
  issue,
* a target pass already launched, whose gates stay open for their 1,040
  counts (the phasor lookup 1,042) although its bank accesses have stopped,
* a drain already launched, with its bank accesses.

Pass p is launched unless an ``in_start`` comes at counts 1 to P - 2 of its
slot, and the drain unless one comes at counts 1 to 8287. The new slot's
load and parameter words follow ``in_valid`` and ``prm_valid`` from its own
``in_start``. The edge totals above hold for a slot that starts while the
sequencer is idle and runs to its drain's end without a reset or a restart.

A core reset acts through the engine's two-flop synchronizer (see `Clocks
and resets`_). Let edge 1 be the first ``core_clk`` rising edge at which
``core_rst_n`` is sampled low. The gates follow the schedule in the cycles
that end at edges 1 to 3, and after edge 3 every gate is closed, a running
drain included, except the two port gates and ``u_drain.u_out_gate``, which
is open from the cycle that ends at edge 3 for as long as the reset acts. An
``in_start`` while the reset acts is ignored. After the reset the engine is
idle until the first accepted ``in_start``, whose slot follows the tables
from count 0. A ring reset alone changes no enable.
