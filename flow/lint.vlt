// Lint waivers of the RTL at both levels
`verilator_config

// scan stitching
// The engine's chains are stitched in the layout after the scan swap, so the
// RTL leaves scan_in without a load.
lint_off -rule UNUSEDSIGNAL -file "*/erg_engine.sv" -match "*'scan_in'"
// Engine 7's chains are joined to the top's own chains in the layout, and the
// RTL ties scan_out to zero until then.
lint_off -rule UNUSEDSIGNAL -file "*/houlton_erg.sv" -match "*'scan_chain'*"

// B0 trigger acceptance
// Revision B0 moves the accept net's loads onto accept_any in metal, so the
// net must exist in the A0 layout with no load of its own.
lint_off -rule UNUSEDSIGNAL -file "*/erg_symbol_timer.sv" -match "*'accept_any'"

// package constants outside the RTL
// The slot walk of the model reads the slot length from the package.
lint_off -rule UNUSEDPARAM -file "*/erg_pkg.sv" -match "*'SLOT_LEN'"
// The slot walk of the model reads the load phase's start from the package.
lint_off -rule UNUSEDPARAM -file "*/erg_pkg.sv" -match "*'LOAD_START'"
// The plan takes the phasor lookup's latency from the package's list of
// phase latencies.
lint_off -rule UNUSEDPARAM -file "*/erg_pkg.sv" -match "*'PHASOR_LAT'"

// constants of the top alone
// The package serves both levels, and these are used only by the top's own
// modules, so they are unused when the engine is linted as the top.
lint_off -rule UNUSEDPARAM -file "*/erg_pkg.sv" -match "*'NUM_ENGINES'"
// Used only by the top's modules (see NUM_ENGINES).
lint_off -rule UNUSEDPARAM -file "*/erg_pkg.sv" -match "*'SAMPLE_W'"
// Used only by the top's modules (see NUM_ENGINES).
lint_off -rule UNUSEDPARAM -file "*/erg_pkg.sv" -match "*'PREFIX_LEN'"
// Used only by the top's modules (see NUM_ENGINES).
lint_off -rule UNUSEDPARAM -file "*/erg_pkg.sv" -match "*'PRM_START'"

// assertion arming flags
// The flags that arm the crossbar's and the merge's assertions start at 0
// from their declarations, because a run may start from any state and
// always_ff allows no other writer. They drive the assertions alone, and
// synthesis drops them.
lint_off -rule PROCASSINIT -file "*/erg_xbar.sv" -match "*'reset_run'"
lint_off -rule PROCASSINIT -file "*/erg_xbar.sv" -match "*'reset_seen'"
lint_off -rule PROCASSINIT -file "*/erg_echo_merge.sv" -match "*'reset_run'"
lint_off -rule PROCASSINIT -file "*/erg_echo_merge.sv" -match "*'reset_seen'"
