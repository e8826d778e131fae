# Figures of the 1.15 GHz grade that the constraints of both levels read
# (ps). The derivations are in the plan, under the grade's budgets.

# core_clk period
set ::fast_core_period 870

# Raw resets: the top bounds each from its port to one core period, counted
# from its mean clock arrival, and the bound is split at the engine's reset
# pins. The engine's share covers its port buffer, the wire to the first
# synchronizer stage and that stage's setup (41 to 44 ps measured); the
# top's share is the rest.
set ::fast_reset_engine_share 50
set ::fast_reset_top_share [expr {$::fast_core_period - $::fast_reset_engine_share}]
