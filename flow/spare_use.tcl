# Spare use
# A spare gate is free while every input sits on a spare tie net and no
# output drives anything. A spare flop's output stays on its scan chain, so
# it is free while its D input sits on a tie net.
proc spare_free {inst} {
  set flop [string match SDFH* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {!$flop && $net ne "NULL"} {
        return 0
      }
    } elseif {!$flop || [[$iterm getMTerm] getName] eq "D"} {
      if {$net eq "NULL" || ![string match spare_*_tie* [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}
