# Damages a placed top for the lockup latch check: the latch after engine
# 3's scan output 2 is taken out and its output's loads are joined to its
# input, and the latch after engine 5's scan output 4 is clocked from the
# clock port in place of engine 5's ring clock pin.
set block [ord::get_db_block]
proc latch_after {macro pin} {
  set net [[[[ord::get_db_block] findInst $macro] findITerm $pin] getNet]
  foreach iterm [loads_past_repeaters $net] {
    if {[is_lockup [$iterm getInst]]} {
      return [$iterm getInst]
    }
  }
  error "no lockup latch after $macro/$pin to damage"
}
set latch [latch_after u_engine3 {scan_out[2]}]
set input [[$latch findITerm D] getNet]
set output [[$latch findITerm Q] getNet]
foreach iterm [$output getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $input
  }
}
odb::dbInst_destroy $latch
set latch [latch_after u_engine5 {scan_out[4]}]
[$latch findITerm CLK] disconnect
[$latch findITerm CLK] connect [[$block findBTerm core_clk] getNet]
