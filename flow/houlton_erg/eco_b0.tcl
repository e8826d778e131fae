# houlton_erg B0: the symbol timer accepts every trigger

# accept and accept_any
# The kept acceptance cells drive two nets: accept_any (trigger and enable)
# into the gate that adds the unaligned term, and accept out to the timer.
set accept_cells [lmap inst [$block getInsts] {
  if {![string match {u_symbol_timer.u_accept.*} [$inst getName]]} continue
  set inst
}]
if {![llength $accept_cells]} {
  error "no trigger acceptance cells in the A0 database"
}
set accept_net NULL
foreach inst $accept_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [$load getInst] ni $accept_cells} {
        set accept_net [$iterm getNet]
        set accept_gate $inst
      }
    }
  }
}
if {$accept_net eq "NULL"} {
  error "no acceptance net leaves the kept cells"
}
set accept_any_net NULL
foreach iterm [$accept_gate getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  lassign [net_source [$iterm getNet]] kind driver
  if {$kind eq "inst" && $driver in $accept_cells} {
    set accept_any_net [$iterm getNet]
  }
}
if {$accept_any_net eq "NULL"} {
  error "no accept_any net into [$accept_gate getName]"
}
puts "accept [$accept_net getName] from [$accept_gate getName], accept_any [$accept_any_net getName]"

# loads onto accept_any
# No cell is needed: the A0 gate that adds the unaligned term keeps its
# place and drives nothing.
set loads [lmap iterm [$accept_net getITerms] {
  if {![$iterm isInputSignal]} continue
  list [$iterm getInst] [[$iterm getMTerm] getName]
}]
foreach load $loads {
  lassign $load inst pin
  rewire $inst $pin $accept_any_net
}
puts "timer loads moved to accept_any: [llength $loads]"
set ::eco_reports [list [$accept_any_net getName]]
