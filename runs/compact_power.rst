Power of the compact engine
===========================

The compact engine draws 0.865 mW more than the released engine at the
workload. This record splits that difference with ``make power-compare``
(``flow/power_by_module.py``), which reads the power checks of two sign-off
runs and fails unless every sum equals the report's figures and the
recorded ``power_mw``. The runs are ``build/signoff/erg_engine``, the
released engine's recorded run (``power_mw`` 17.0517; its DEF equals
``build/erg_engine/5_final.def``), and ``build/signoff/erg_engine_compact``,
sign-off run S9 (``power_mw`` 17.9163). Both are at the workload, in the
functional mode at TT, with the activity of the sign-off's workload
simulation.

Breakdown
---------

By component, internal power rises by 0.470 mW and switching by 0.414 mW,
and leakage falls by 0.019 mW. By class of cell (the script's report):

==============  ========  ============  ========  ============  ==========
Class           Cells     Released mW   Cells     Compact mW    Difference
==============  ========  ============  ========  ============  ==========
Register        5,329     3.0008        4,579     3.3723        +0.3716
Clock gate      77        0.0685        78        0.0742        +0.0057
Clock buffer    333       1.4021        288       1.5694        +0.1673
Combinational   32,474    3.4505        25,701    3.7698        +0.3193
Macro           8         9.1298        8         9.1306        +0.0008
Physical        62,502    0             51,582    0             0
Engine          100,723   17.0517       82,236    17.9163       +0.8646
==============  ========  ============  ========  ============  ==========

Registers, clock gates and macros count to the module in their name. Other
logic counts to the module of the registers that it feeds, and by module:

=================================================  ========  ========  ==========
Module (mW)                                        Released  Compact   Difference
=================================================  ========  ========  ==========
Product arrays (3), ``u_bfly4.g_product[*]``       1.374     3.023     +1.648
Leakage kernel, ``u_target_pass.u_kernel``         1.210     none      -1.210
Butterfly's own registers, logic and gates         0.449     0.830     +0.381
Twiddle lookups (3) and ``u_twiddle``              0.219     0.325     +0.106
Clock tree buffers                                 1.402     1.569     +0.167
Target pass without kernel and ramp                0.578     0.425     -0.153
Spare cells                                        0.196     0.138     -0.058
Banks (8 SRAMs, pin and data registers)            9.789     9.773     -0.016
Everything else                                    1.835     1.834     -0.001
Engine                                             17.052    17.916    +0.865
=================================================  ========  ========  ==========

The cause is the clock and data activity of the shared arrays through the
passes. Their gates pass 55.3% of the ``core_clk`` edges against 22.0% in
the released engine, and each array now
keeps the whole 38-bit product in its second stage. Their registers add
0.807 mW (first-stage partial products +0.471, second stage +0.239, output
``y`` +0.089) and their logic 0.839 mW. Taking the transform share at the
released arrays' 1.374 mW, the pass work on the three arrays costs about
1.65 mW, where the kernel that they replace drew 1.210 mW in the same
passes (its gate passed 33.2% of the edges). In the butterfly, the operand
registers, now on ``u_operand_gate`` at 55.8%, add 0.070 mW, the three-term
adder's registers 0.060 mW and the operand selection and adder logic
0.229 mW. The trees of the array, operand, sum and twiddle lookup gates add
0.376 mW, against 0.171 mW for the kernel's tree that went away. The target
pass's own logic and kernel delay (-0.153 mW) and fewer spare cells
(-0.058 mW) take back 0.21 mW, and leakage falls by 1.7%.

=========================================  ========  ========  ==========
Gated branch (gate, tree, registers and    Edges     Edges     Difference
the logic that feeds only them)            released  compact   (mW)
=========================================  ========  ========  ==========
Array gates (3)                            22.0%     55.3%     +1.893
``u_bfly4.u_operand_gate``                 none      55.8%     +0.282
``u_bfly4.u_sum_gate``                     none      33.2%     +0.164
Twiddle lookup gates (3)                   22.0%     55.3%     +0.161
``u_target_pass`` kernel gate              33.2%     none      -1.379
``u_bfly4.u_gate``                         22.6%     22.6%     -0.106
=========================================  ========  ========  ==========

Two parts of the increase do no work in a pass. Both are changes of gate
enables in the compact RTL, not of its arithmetic:

* The twiddle lookups run their fold and table stages through the passes,
  although a pass uses only their value registers, which hold taps that do
  not change within a pass. Loading the taps once at the pass launch and
  closing the lookup gates for the rest of the pass saves up to 0.15 mW
  (registers 0.093 mW, almost all internal power of their clock pins, and
  their tree 0.059 mW).
* The arrays' output registers ``y`` clock in the passes, where nothing reads
  them. A gate that follows the transform alone for that stage saves about
  0.09 mW, and about 0.025 mW more of the arrays' tree.

The remaining 0.6 mW is the price of the wider arrays, the operand
selection and the three-term adder in place of the kernel. The reports do
not show how often a window term is zero, so holding the operands then has
no estimate. The activity leaves glitches out (no cell delays), and the
banks' power is what their Liberty view states.

What the figures leave out
--------------------------

The activity comes from a simulation without cell delays, so glitch power is
missing, most likely in the arrays. The banks' power is what their typical
Liberty view states. The split of the arrays' power between the transform
and the passes is inferred from the released arrays, not measured, since
the activity covers the whole workload. Logic that feeds several modules
(about 0.33 mW released and 0.35 mW compact) is counted as shared, and
clock buffers count by clock branch, not by module. ``make power-compare``
reads the two sign-off folders and ``runs/signoff.csv``, so it fails when
the record changes and the runs are not repeated. It fails first on a row
that lost a field and on a row whose power was doubled.
