Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. A second set of cases (S1 to S6) came
from a later reading of the plan, S7 to S10 from a reading of release
1.0, G1 to G5 from the plan of the 1.15 GHz grade, F1 to F7 from the
work on the grade's B0, K1 and K2 from the plan of the compact engine,
F8 to F13 from the compact engine's B0 and release 1.4, W1 to W3 from the
plan of the compact engine's power recovery, F14 to F20 from that
work, F21 from its CI, F22 to F27 from the mended symbol timer and
table transfer of release 1.6, F28 and F29 from its release runs, and
F30 from a fault in the compact kernel's clamp that passed CI.
Each finding below was shown with a failing
case, and the plan was changed as the table says. The last column names the
test or run that covers the case; where that does not exist yet, it says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Each SRAM's Liberty draws 1.345 pJ a clock edge, about 3.0 mW at
       1.06 GHz whether or not it is accessed. Adding the 1.5 mW estimate on
       top would count 4.5 mW a macro, and a mesh fed once per bump at 50 um
       read 2.7% drop at the top against its 2.0% share.
     - high
     - Power is the Liberty's at the workload's activity with nothing added.
       Every macro's clock is gated by its access (about 1.45 mW a macro at a
       slot's access rate). The top is fed at the strap segments under each
       bump's pad, 40 um or less apart per rail. The drop is shared 1.0%
       engine and 2.0% top.
     - Sign-off's power and drop at both levels: 9.1 mW for an engine's
       eight banks, 0.23% engine drop, 1.15% top drop fed at the bumps, in
       A0 and B0 (``runs/clean_signoff.rst``).
   * - R2
     - The B0 clip flag must catch a one-cycle saturation, so it needs a
       ``core_clk`` flop on an ungated leaf and a core-domain clear. Neither
       a gated leaf (clocked 1,152 cycles of 9,216) nor a ring-domain clear
       can be mended once A0's base layers exist.
     - high
     - A0 holds bit 3's core-to-ring synchronizer fed from a constant, the
       synchronized one-cycle clear pulse, the drain's saturation nets and
       drain-valid net, all kept through synthesis, and two spare scan flops
       on the ungated status leaf within 25 um of them.
     - B0 ECO trial on the routed engine (``runs/b0_eco_trial.rst``) and
       ``make check-spares`` (status spares on the done flop's leaf). The B0
       bench run is not built yet.
   * - R3
     - The accumulator reads bin k while writing back an earlier bin. Under
       the digit-sum bank map a short lag collides often (576 a pass at a
       lag of 3), and stalls would cost more than the 1,400 spare cycles.
     - medium
     - The write-back lag is fixed at 16 cycles, which never collides.
     - The slot walk of every bank access (``model/slot_walk.py``) and the
       RTL's bank-conflict assertion in every bench run.
   * - R4
     - A drain that restarts with the slot count is cut by the engine's next
       ``in_start``, which comes while the drain of the previous symbol is
       still running.
     - medium
     - The drain runs on a counter of its own from slot count 8288, and the
       sequencer goes idle after starting it.
     - The workload run deals 20 symbols, so every engine runs at least two
       consecutive slots with the drain across the boundary; every echo
       sample is compared with the model.
   * - R5
     - Upper-row engines get pipeline stages in the middle channel that the
       lower row lacks. With unequal depth, echoes collide or leave gaps at
       every handover between rows, and half the symbols see a longer
       latency.
     - medium
     - Every engine has the same register depth on ``in_``, ``prm_`` and
       ``out_``, and one latency (8,430 cycles) is specified.
     - Workload run (``echo_valid`` never falls, every latency equal and
       printed), the merge's assertion that at most one engine is valid, and
       the gap run with ``cap_valid`` low on a symbol's first sample.
   * - R6
     - A table update takes longer than a symbol. Moving the table at every
       boundary mixes old and new targets in one symbol, a core reset alone
       would leave the core with reset values, and a ring reset during the
       capture mixes reset and old bits.
     - medium
     - Staging copy, commit into a committed copy held until the next
       accepted commit and not cleared by a ring reset, a four-phase request
       and acknowledge, capture by the core, activation at the next dealt
       symbol, and a reload request after a core reset.
     - Update, core reset and transfer sweep runs.
   * - R7
     - If every node leaves ring reset on its own synchronizer, a byte that
       the top takes at once can reach engine 0 while it is still in reset,
       and the next byte is read as a hop count.
     - medium
     - The top's node holds off four more ring cycles, so every engine node
       is out of reset before the first byte reaches it. The first accepted
       edge is specified.
     - Ring reset run and first-access run.
   * - R8
     - The engine's outline came from synthesized area, but scan, the tree
       and repair add 8% to 24%, so a routed engine would hold 56% to 61%
       against its 52%.
     - medium
     - The engine outline is recomputed from the first routed pass before
       the freeze, and the top's outline from it.
     - The outline now plans for the measured growth; the signed-off engine
       holds 52.1% (``make check-targets``, ``runs/clean_signoff.rst``).
   * - R9
     - With both clocks at 10 ns in scan shift, the 10 ns ring port budget
       leaves nothing for ``ring_tx_data``.
     - low
     - The locked port budgets bind in ``func``. The ``scan`` SDC sets its own
       port delays at 30% of the shift period.
     - Sign-off's timing in both modes at the top, and ``make flat-timing``
       (scan shift +3.54 ns flat).
   * - S1
     - In B0, a re-alignment makes an engine's next ``in_start`` come later
       than 9,216 cycles. A drain timed by the slot count would restart,
       and a merge selected by the timer's new count would switch late, so
       the eight echoes still in flight would leave about 500 cycles late.
     - medium
     - Each drain is timed from its own symbol's start by a counter that a
       later ``in_start`` cannot disturb, and the merge selects by each
       engine's ``out_valid``, so old symbols drain on their old alignment.
       A re-alignment only delays dealing, never brings it forward.
     - A0: the status run re-enables the timer inside a running slot with
       the trigger off the old grid, and checks every old echo at its old
       time. B0's re-alignment on every trigger is not built yet.
   * - S2
     - A core reset alone made the core reload from the staging copy, so a
       half-written staging table could reach the core without a commit.
       A staging write after a commit could also change the armed table.
     - medium
     - The core loads only from the committed copy, which changes only on an
       accepted commit. A commit while a transfer is pending is refused and
       flagged.
     - Update run (staging writes across boundaries after a commit), core
       reset run (uncommitted staging writes, then a core reset mid-pass;
       every later echo matches the committed table) and transfer sweep.
   * - S3
     - With the ramp walked over bins 0 to 1023, a fractional delay puts
       negative frequencies half a turn off, and a model with the same walk
       cannot see it.
     - medium
     - The ramp is defined over signed subcarriers -512 to 511, and the pass
       walks bins 512 to 1023 then 0 to 511.
     - The model's fractional-delay check against an independent
       time-domain delay, and the workload's fractional delays.
   * - S4
     - The drain's saturation flags come from registers that stop when the
       drain's clock gate closes. If the last sample saturates, the flag
       stays high, and a B0 clip flag fed from it is set again after every
       clear.
     - medium
     - B0's clip flag is set only by samples that an ungated drain-valid
       signal, cleared by reset, marks. That net is kept in A0 near the spare
       flops and counted in the B0 gate budget.
     - A0: the clip run reads bit 3 as 0 through saturating drains and
       clears. B0: ``b0_clip`` saturates the last sample of a drain in I and
       in Q in all eight engines, with clears landing 0, 1 and 2 cycles
       after it (``designs/houlton_erg_b0.json``).
   * - S5
     - The engine's width was fixed by four abutted bank pairs, so its
       32,000 cells went into height (117.2 x 148.5 um), and two rows of
       engines made the top 533.5 x 333.4 um, 1.60:1 against about 2:1.
       The channel check allowed 25% on the aspect and passed it.
     - medium
     - The engine's core width is solved from the top's aspect target and
       its height from 52% utilization, which gives 132.95 x 130.95 um; the
       extra width goes to the bank channels (14.8 um) and the pin edge. The
       channel check allows 5% and fails the old layout.
     - ``runs/a0_reshape.rst``: top 596.2 x 298.4 um, 2.00:1, both levels
       signed off, global-route congestion in the engine down from 95 to 28
       gcells.
   * - S6
     - B0's re-arm drops the unaligned term from the timer's trigger
       acceptance, which synthesis had merged into the next-state logic of
       some 30 timer registers. Rebuilding those cones from spares would take
       well over the 20 gates of the budget, and a metal change alone could
       not isolate the term.
     - high
     - The acceptance is a module of its own (``erg_trigger_accept``), kept
       whole with its ports by synthesis and ``dont_touch`` in the layout, so
       A0 has both ``accept_any`` (trigger and enable) and ``accept`` as nets.
       B0 moves the accept loads onto ``accept_any`` and uses no cell.
     - ``make b0-layouts``: two nets rerouted, no spare used, base layers
       equal by DEF and GDS, the B0 netlist proved equal to the patched RTL;
       ``b0_move`` and ``b0_resets`` in B0's bench.
   * - S7
     - A clock gate held open, an idle bank read or a stage end moved within
       its slack changes nothing at the pins, so nine such mutants survived
       and a broken gate would raise the power figure with no run failing.
     - medium
     - *HOULTON-ERG interface*, Engine clock enables, gives every gate's and
       every bank's enabled slot counts and edges per slot. Checks bound into
       every engine compare them cycle by cycle. The sign-off bench may not
       reach inside the design, so the checks run in the project's bench.
     - ``make bench`` and ``make bench-b0`` with the checks on every run;
       ``make gate-mutants``, in which all nine faults stop the workload.
       The sign-off's draw still lists them as survivors.
   * - S8
     - A restart of a busy engine, a 21st parameter word and an engine
       node's own ring reset are specified but never driven, because the top
       cannot make them, and four mutants survived. Specifying them showed
       that starts 8,288 to 8,385 counts apart corrupt the draining echo
       with no status bit set.
     - medium
     - The interface states each behaviour at the engine's ports, including
       the 8,386-count minimum spacing, which the top's 9,216 meet. The RTL
       stays frozen.
     - The engine bench (``tb/erg_engine_tb.sv``, an extra bench of both
       engine configurations) kills three; the top's overrun survivor is
       covered by ``make proofs``, which proves that no engine's overrun
       event fires at the top.
   * - S9
     - The assertion flags in the crossbar and the echo merge had an
       ``initial`` writer beside their ``always_ff``, which IEEE 1800 does
       not allow and an integrator's lint would stop on.
     - low
     - The flags start from their declarations. The RTL of both levels is
       linted with every warning fixed or listed with its reason.
     - ``make test-lint`` in CI; synthesis of both levels gives netlists
       byte-identical to release 1.0's.
   * - S10
     - B0's sign-off bench takes twelve runs, so four runs of the top's
       bench had run on B0 only by hand, and ``make signoff`` ran no bench
       of its own.
     - low
     - ``make signoff`` runs every bench run of the top and of the engine
       on A0's and on B0's RTL in both simulators, and fails on any failure.
     - ``make bench``, ``bench-b0``, ``bench-engine`` and
       ``bench-engine-b0`` as steps of ``make signoff``.
   * - G1
     - The released engine holds its cells at 51.9% planned utilization and
       the target check fails above 53%, so the released outline takes about
       3% more synthesized area. Faster multipliers on 70% of the cells
       could add 10% (54.3%, or a die of about 18,200 um2).
     - high
     - The grade's outline is decided from a trial synthesis and placement
       at 0.870 ns before it is locked.
     - ``runs/grade_trial.rst``: 0.9% more area, 52.4% planned, placed at
       +27.2 ps (est.). ``runs/grade_closure.rst``, run C8 and sign-off run
       S4: SIGNOFF PASS of ``erg_engine_fast`` in the released outline at
       +5.0 ps setup (a reset path; +15.0 ps on logic in the flow) and
       +2.2 ps hold, 52.6% placed utilization.
   * - G2
     - The testbench failed at 0.870 ns: ``transfer_sweep +reset=ring``
       stages a table over the ring (about 394 ring cycles) and expects the
       timer aligned in a window set in core cycles, and B0's ``b0_clip``
       finds no start for its clears.
     - high
     - Each run's schedule follows both clocks, every check is kept, and a
       run that cannot place an event fails at once.
     - ``make bench-periods`` (every top, B0 and engine run at 0.943 and
       0.870 ns in both simulators) in ``make signoff``;
       ``runs/grade_bench.rst``.
   * - G3
     - At 0.870 ns the engine's +28.7 ps was expected to become about
       -44 ps, and flat timing (+22.8 ps) about -50 ps, so an engine that
       just passes alone could fail flat.
     - medium
     - The figures are corrected from the trial, and flat timing reports the
       paths across the engine edge.
     - ``make GRADE=fast flat-timing``, a step of ``make signoff``: in the
       trial +151.1 ps into and +155.8 ps out of the engines, with misses
       on the core reset wire (-20.0 ps) and the top's Doppler path
       (-2.7 ps). After closure (``runs/grade_closure.rst``, run C8, in
       the clean build of release 1.2) +169.5 ps into and +154.2 ps out of
       the engines, +15.0 ps past the lockup latches, +23.0 ps on the core
       reset to engine 4 (split at the engine's pins as ``doc/plan.rst``
       derives), hold +26.1 ps at SS and +6.5 ps at FF.
   * - G4
     - The die-area goal caps the area only, so a 125 x 140 um engine meets
       it and no longer fits the top's floorplan.
     - medium
     - The target check compares a grade's die and pin shapes with the
       released DEF.
     - ``make check-targets GRADE=fast`` and ``make test-released-pins``
       (a pin moved one track fails), both in CI, and on both routed grade
       levels in ``make signoff``: the die and all 131 engine pins and 102
       top pins equal the released DEF's (``runs/grade_closure.rst``, run
       C8, and the clean build of release 1.2).
   * - G5
     - A gated bank draws about 1.57 mW at 1.15 GHz, above the 1.5 mW for
       each active SRAM that the drop requirement assumes.
     - low
     - The figure is stated in the plan and marked as an estimate; sign-off
       counts the Liberty power at the workload.
     - ``runs/grade_trial.rst``: the engine's sign-off run gave 18.20 mW and
       a 0.27% drop. ``runs/grade_closure.rst``, sign-off runs S4 and S5:
       engine 18.17 mW and a 0.23% drop, top 148.7 mW and a 1.23%
       drop, all estimates from the SRAM's typical view.
   * - F1
     - ``make compare-1.0`` passed the comparison's output through ``tee``,
       so a layout that differed from release 1.0's printed ``FAIL`` and the
       target still passed.
     - high
     - The comparison's own exit status ends the step, in ``compare-1.0``
       and in the new ``compare-1.2``.
     - ``make compare-1.2``, a step of ``make signoff``, stops on a grade B0
       DEF put in place of the reference (``runs/grade_b0.rst``); both
       targets then found every layout equal.
   * - F2
     - The ECO stage reported the worst setup and the worst hold through
       each changed net over both corners, so setup at FF and hold at SS of
       a changed path were never recorded, and the grade's B0 could not be
       set against A0's corner by corner.
     - low
     - The ECO stage writes each changed net's setup and hold at SS and at
       FF (``changed_path`` lines), and the engine reports all four new nets.
     - ``runs/grade_b0.rst``, Changed paths, for both grades' B0.
   * - F3
     - No check counted the spares in use, so nothing but a reading of the
       ECO's summary held B0 to its one flop and ten gates, or A0 to none.
     - medium
     - ``make check-spares`` counts spares in use and free against a budget
       by level and revision.
     - ``make test-spare-budget`` (fails on a budget of one gate), and the
       grade B0 checks in ``make signoff``: 1 flop and 4 gates in the
       engine, none at the top.
   * - F4
     - On a B0 database the spare check timed the spare flops' clock slew
       on placement estimates: 66.7 ps where extraction reads 58.5 ps.
     - low
     - The check extracts at the ECO stage as at the routed A0 stages.
     - Grade B0 engine checks in ``make signoff``.
   * - F5
     - Scan shift and flat timing could not run on a B0 layout: the former
       read the chain lengths from the level's own placement log, which a B0
       build folder lacks, and the latter read only the final A0 files. B0's
       chains and its hierarchy were never checked.
     - medium
     - Scan shift reads the A0 layout's logs (``SCAN_LOG_DIR``), and flat
       timing takes the stage (``FLAT_STAGE``).
     - Grade B0 scan shift and flat timing in ``make signoff``: every chain
       shifts, flat +15.0 ps past the latches, hold +6.5 ps at FF.
   * - F6
     - A top's sign-off started before its engine's run has judged the
       engine's GDS fails ``levels``, even if the engine passes meanwhile
       (S7).
     - low
     - ``make signoff`` and ``make release`` run each engine before its top;
       runs started by hand must keep that order.
     - S8 in ``runs/grade_b0.rst``.
   * - F7
     - ``make -n signoff`` is no dry run: each step's line calls make, so
       make runs the line, sign-off commands included.
     - low
     - None in the Makefile, since each step must run whole and be timed;
       the README says so.
     - ``runs/grade_b0.rst``, Failed on the way.
   * - K1
     - The operand registers ``u_re`` and ``u_im`` of outputs 1 to 3 and the
       arrays' shift control (``stage[6]``, ``inverse[6]``) run on the
       butterfly's gated clock, enabled by its own pipeline. Forward stage 4
       issues its last butterfly at count 2463, so that clock stops after
       2471 and stays off until 6848, and all 4 x 1,024 kernel products of a
       slot would multiply the count-2471 operands at forward stage 4's
       shift of 1. Every echo sample would be wrong.
     - high
     - The operand registers have a gate of their own (``u_operand_gate``),
       open in the transform and in the passes, and so have the arrays and
       the twiddle lookups. The pass select forces the stage shift to 0 and
       the arrays' round constant to none. *HOULTON-ERG interface*, Gates of
       the compact engine, gives the schedule.
     - The locked testbench on the compact RTL (``make compact-benches``: 13
       top and 12 engine runs at 0.943 and 0.870 ns in both simulators) and
       in both compact sign-off runs, on the RTL and the netlists; the
       compact clock-enable checks, which stop at slot count 2498 with the
       operand gate held to the butterfly's enable, as does the workload on
       its own (``make gate-mutants-compact``, faults 1 and 9); the proofs
       of the shared arithmetic (``make compact-proofs``).
   * - K2
     - The plan's first outline took 6,750/7,710 of the released core as the
       compact core, which counts the banks, which do not shrink, and leaves
       out the growth from synthesis to the routed engine. Its 124 x 123 um
       would be 49.7% utilized as a core and 51.4% as a die.
     - low
     - The released rule sets the outline: the synthesized cells grown by
       1.22, plus the banks, at 52%, about 121.7 x 119.7 um of core. The
       outlines are taken from the first routed pass.
     - ``make check-targets`` on the compact engine: 51.9% planned and 52.5%
       routed, core 121.55 x 119.61 um. ``make check-channels`` on the
       compact top: 559.4 x 280.0 um, 2.00:1, channels 11.93 and 11.88 um.
   * - F8
     - Without its own hunk, the compact engine's top module leaves the status
       block's new clip input open. The proof of the compact B0 netlist
       against such a copy ends INCONCLUSIVE rather than failing, because the
       equivalence checker takes an open input as free. A missed B0 hunk in
       one of the derivative's own modules would then rest on a proof that
       merely did not pass.
     - medium
     - B0's clip run is the check that sees it: on that copy it reads STATUS
       bit 3 as X and stops. The compact B0 netlists must prove EQUIVALENT
       against the full patched RTL, and no other verdict passes.
     - ``make compact-b0-hunk-test``, a step of ``make signoff``: 41 BENCH
       FAIL lines on the copy without the hunk, and the proof against it
       INCONCLUSIVE (``runs/compact_b0.rst``).
   * - F9
     - The first scheme of a parallel ``make signoff`` put the twelve runs in
       four fixed lanes, where ``houlton_erg_b0`` ran ahead of
       ``erg_engine_b0``. Its ``levels`` check would fail as in F6.
     - low
     - Each run is a make target, and each top's run depends on its
       engine's. ``make release`` keeps the same order.
     - The clean ``make signoff`` of release 1.4 (``runs/release_1_4.rst``).
   * - F10
     - The hand-off folders named B0's ECO scripts and the pin-order file in
       ``NOTES.txt`` but did not hold them, though both are to be handed
       over with each revision.
     - medium
     - Every hand-off folder carries the ECO scripts and patches under
       ``eco/`` and the level's pin order under ``pin_order/``, listed in
       ``SHA256SUMS`` and checked once copied.
     - ``make handoff-all``, with ``make handoff-compact`` for the four
       compact folders.
   * - F11
     - The compact engine clocks its twiddle lookups' fold and table stages
       and its arrays' output registers through the passes, where nothing
       reads them: about 0.26 mW of its extra 0.865 mW.
     - low
     - None in release 1.4, which takes no RTL change. Gating both to the
       transform would recover it (``doc/plan.rst``, Compact engine, Power).
     - ``make power-compare`` (``runs/compact_power.rst``).
   * - F12
     - The Makefile's guard against a mixed compact file list also refused
       the compact list inside a B0 copy, so the compact B0 netlists could
       not be proved against their patched RTL.
     - low
     - The guard takes the compact list inside ``B0_RTL_DIR`` as well.
     - ``make compact-b0-layouts``: both compact B0 netlists EQUIVALENT.
   * - F13
     - ``make compact-proofs`` runs in the project's lane of ``make signoff``,
       beside the sign-off runs, and sby's ten-minute limit counts from the
       start of the partial-product proofs. On a machine shared with eight
       runs, 14 of the 60 proofs timed out and the step failed; the solver
       run then hung until it was stopped.
     - low
     - None in release 1.4, whose scripts had been run. Running the proofs
       ahead of the sign-off runs, or with a limit that follows the load,
       would keep them clear of it.
     - ``make compact-proofs`` again in the clean build on five cores of its
       own: all 60 proved in 4 minutes (``runs/release_1_4.rst``).
   * - W1
     - The value register takes ``tap_select ? tap : phasor`` with
       ``tap_select`` = ``pass_busy``, which is 0 at the launch count P. A
       tap load at P takes the table path, whose stages stopped after the
       forward transform's last lookup (angle 0), so every pass multiplies by
       the phasor at angle zero and every echo is wrong; a load before P takes
       the previous target's taps.
     - high
     - The load is the edge ending P + 1, the first cycle of ``pass_busy``
       (``tap_load = pass_busy & ~pass_busy_q``), nine counts before the
       first written product. The count stands in the gate table of
       ``doc/interface.rst`` and in the compact clock-enable checks.
     - The locked testbench on the new compact RTL at both levels (``make
       compact-bench-runs``); ``make gate-checks-compact-negative``, whose
       copy that loads at P fails both the checks (160 reports) and the
       workload (BENCH FAIL).
   * - W2
     - Changing the frozen compact RTL in place leaves release 1.4's compact
       A0 masks without a B0 in the tree, and 1.4's 17.92 mW and 146.3 mW
       miss the new power goals, which may not be relaxed.
     - medium
     - The new compact A0 and B0 replace 1.4's under the same names; 1.4's
       compact views build from its release commit (``make
       build/reference-1.4/built``). The released A0, B0, grade and grade B0
       stay layout for layout.
     - ``compare-1.2``, ``compare-1.3`` and ``compact-frozen`` in the
       clean ``make signoff`` of release 1.5; its A0 and B0 layouts compared
       with the working build's clean build of release 1.0
       (``runs/release_1_5.rst``).
   * - W3
     - The compact proofs took every gate as open (gclk = clk) and drove the
       taps free each cycle, so an RTL whose value gate never opens in a pass
       still proved: the old harnesses pass on the copy without the tap load
       and on the copy with ``y``'s gate held closed.
     - low
     - The kernel and transform proofs read the clock-gate cell's own model
       with the solver's multiclock mode. The kernel proof runs through a
       pass entry with the taps free before the load and held after it; the
       transform proof takes ``y``'s own gate.
     - ``make compact-proofs``: the kernel proof fails on the copy without
       the tap load, the transform proof on the copy with ``y_enable`` tied
       to 0.
   * - F14
     - The compact engine's outline came from the width rule on its cell
       area, not from the freeze: rebuilt after the gate change, the engine
       came out 124.15 x 122.31 um (15,184 um2) and its top grew with it.
     - medium
     - ``flow/erg_engine_compact/settings.tcl`` holds release 1.4's core
       (121.554 x 119.61 um), so the outlines, pins and macro places stay.
     - ``make compact-frozen``: die area, pins and macro places of both
       compact levels equal release 1.4's; it fails first on the released
       engine's DEF.
   * - F15
     - The compact engine had no placement region for its status register.
       After the gate change the placer drew it 60 um west, and the status
       spares stood 32 to 40 um from the clip flag's nets, beyond the 25 um
       reach; the spare check failed.
     - medium
     - A region beside the drain's saturation logic, as the grade has
       (``status_by_drain``).
     - ``make compact-checks``: status spares 1.6 to 15.2 um from the flag's
       nets.
   * - F16
     - The rebuilt compact top's tree clocks its own registers about 46 ps
       before the engines' at FF. The top's flow counts the echo ports' hold
       from the mean of the top's registers, and flat timing from the mean of
       all, so flat hold at FF read -20.8 ps on the echo ports (33 ports).
     - medium
     - The compact top's flow tightens the echo ports' hold by 70 ps in the
       stages that repair hold (``port_hold_offsets``); sign-off's
       constraints are unchanged.
     - ``make compact-flat-timing``: hold at FF +7.3 ps, no echo port among
       the worst paths.
   * - F17
     - At its time limit sby ended, but its solvers, each in a process group
       of its own, ran on, and the step waited on them (F13).
     - low
     - Every proof runs in a session of its own under a wall-clock limit; at
       the limit the session is killed, the step fails with the limit's
       message, and no process of it may be left.
     - ``make proof-time-limit-test``: a proof under a 5 s limit fails
       within 20 s, also when sby itself is stopped.
   * - F18
     - The proofs and the project's steps shared the cores with the sign-off
       runs in ``make signoff``, so load could fail a proof (F13), and
       ``make release`` could start beside ``make signoff``.
     - low
     - ``make signoff`` runs the proofs alone after the layouts, then the
       project's lane on cores 12 to 14 beside the sign-off runs on cores 0
       to 11. ``make signoff`` and ``make release`` hold one lock, and
       ``make release`` needs a complete summary without a failure.
     - The clean ``make signoff`` of release 1.5; ``make release`` refused
       beside a held lock and on a working build's summary of 44 steps.
   * - F19
     - With the gate change alone the compact engine drew 17.832 mW against
       the goal of 17.75 mW: its registers and gated trees saved 0.241 mW,
       but the rebuilt tree took 337 buffers against 288 (ungated 95 against
       66), cutting the leaves into many clusters of 9 to 17 sinks, and cost
       0.095 mW back.
     - medium
     - The compact engine's leaf clusters fill up to 64 sinks
       (``clock_cluster_size``): 277 buffers, 41 of them ungated.
     - Sign-off's power check: 17.508 mW (``runs/power_recovery.rst``).
   * - F20
     - The compact B0 hunk test's RTL copy named ``COMPACT_RTL_FILES`` as
       its prerequisites, which the Makefile sets after reading
       ``flow/compact.mk``, so a copy made before the gate change stayed and
       the clip run no longer compiled against the new checks.
     - low
     - The copy follows every RTL file by a wildcard.
     - ``make compact-b0-hunk-test``: 41 BENCH FAIL lines and an
       INCONCLUSIVE proof, as before.
   * - F21
     - CI on the commits of release 1.5 stopped after 734 s with no space
       left on the device, compiling the grade's bench: the clock-gate fault
       runs kept each fault's simulator build, 8.1 GB for the 26 compact
       faults, and the machine's disk was nearly full.
     - medium
     - Each fault run removes its simulator cache once its runs end; its
       logs stay.
     - ``make gate-mutants-compact gate-checks-compact-negative``: 26 caught,
       11 MB left; CI on a fresh clone (``runs/release_1_5.rst``).
   * - F22
     - In revision A0, a second ``cap_trigger`` while an accepted alignment
       waited for the end of engine 0's slot was accepted again and reloaded
       the pending position, so the last trigger set the grid: a trigger at
       13,121 and a stray one at 13,621 resumed the echo at 26,659, not
       27,311.
     - high
     - A0's acceptance also needs no pending alignment (``held`` is
       ``aligned`` or ``pending``); B0's patch still moves the accept loads
       onto ``accept_any``.
     - Top bench run ``trigger_during_wait`` (second trigger at four places
       in the wait).
   * - F23
     - A ``CTRL.enable`` fall seen between an engine-0 symbol's first prefix
       sample and its first data sample stopped the deal, but the count ran
       on to the next boundary, so a trigger after the re-enable waited a
       whole slot: seven symbols were never dealt.
     - high
     - Unaligned, the count stops from engine 0's boundary to its deal
       cycle, and a pending alignment takes effect there.
     - ``disable_in_prefix`` (by ``CTRL`` and by ring reset at six
       offsets, and at offset 129, where the symbol is still dealt); the
       overrun proof.
   * - F24
     - The same hold-back in the partial symbol that a new alignment skips:
       a disable and re-enable there held the next trigger until the new
       grid's engine-0 boundary, though nothing had been dealt under it.
     - medium
     - The count stops in the skipped part as well, and a stopped count
       rests at engine 0's boundary.
     - ``disable_in_skip``; the overrun proof with two lemmas for the skip.
   * - F25
     - While ``core_rst_n`` was held, the ring raised a transfer request on
       the core's cleared ``loaded`` bit, so ``STATUS.pending`` read 1 and
       every commit was refused until the core left reset.
     - high
     - The core asks again on one synchronized bit, ``wanted``, which is 0
       in reset and from the capture on; a commit during a core reset is
       taken and its request waits for the core.
     - ``commit_in_core_reset`` (the reported case, and a release swept
       over 48 cycles around the commit).
   * - F26
     - ``make signoff`` ran only the ECO, GDS, base-layer comparison and
       equivalence on the released B0: no spare budget, Vt share, channel,
       lockup, scan shift or flat timing step.
     - medium
     - The grade B0's steps run on ``erg_engine_b0`` and ``houlton_erg_b0``
       too.
     - ``make signoff`` steps B0 engine and top checks, scan shift and flat
       timing.
   * - F27
     - The grade top laid out on the mended RTL misses its reset-wire share:
       sign-off reads the core reset wire to engine 4 at -45.6 ps, the
       flow at -90.1 ps against its 785 ps bound. The wire takes what it
       took in release 1.2 (280 against 276 ps, 11 buffers), but the new clock tree clocks the top's
       registers about 80 ps later (mean 578 ps against 496 ps at SS), and
       the share counts from that mean.
     - high
     - The mean arrival is the tree's to choose (505 to 596 ps over the
       layouts), so the wire is made shorter instead: the grade top builds
       both raw resets as trunks of BUFx12f in segments of about 160 um on
       M6 and M7 (``flow/reset_trunks.tcl``), in place of the repairs'
       buffer every 45 to 65 um. Sign-off read the wire to engine 4 at
       208 ps and the share at +35.5 ps on layout R3
       (``runs/release_1_6.rst``).
     - The grade top's sign-off (``slack``) and flow read the share; flat
       timing of the grade reads the whole bound (+63.1 ps on R3's reset
       path).
   * - F28
     - Release 1.6's clean ``make signoff`` ran in a clone with no copy of
       the specification's lock beside it, so each sign-off run read its
       lock check as N/A and compared nothing (S17 to S28), as CI's clones
       here do too.
     - medium
     - The release runs ran with the lock reachable from the clone, and
       ``signoff lock`` read LOCK PASS there; the history states where the
       lock check compares.
     - ``make release`` of release 1.6 (lock passed in all twelve runs).
   * - F29
     - The engine's mutant check passes by one mutant: its 30-mutant draw
       keeps four clock-gate survivors, and it needs sign-off's proof that
       mutant 17 (``u_status.u_clear_sync.stable`` inverted) changes no
       output. In the first release run of ``erg_engine`` that proof did
       not end in its time on the loaded machine, and the check failed at
       25 of 30 caught (26 needed).
     - low
     - None in the design: the survivor is equivalent, and the run repeated
       passed with the proof ended. Listed in the README.
     - ``make gate-mutants`` catches the four survivors; the repeated
       release run of ``erg_engine`` (``runs/release_1_6.rst``).
   * - F30
     - A fault in the compact kernel's positive clamp
       (``rtl/compact/erg_bfly4_shared.sv`` line 290, ``(DATA_W - 1)``
       written ``(DATA_W - 0)``, which returns -1 for a sum above the range)
       passed every test in CI: no case drove the kernel's sum past its
       17-bit range, in either compact revision or in the released engine.
     - medium
     - None in the design. A case whose kernel passes the range both ways
       in I and Q in every symbol (``kernel_clip``), and its run in the
       top's bench list and in CI for all four tops.
     - ``kernel_clip`` in ``make bench``, ``bench-b0``, the compact benches
       and CI; ``make compact-kernel-clamp-fault`` in CI, where the run
       fails on the fault in A0 and B0. The sign-off benches (12 runs at
       most) leave the run out, and no case drives the accumulator's clamp
       (``runs/kernel_clip.rst``).
