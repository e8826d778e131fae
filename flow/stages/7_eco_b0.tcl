# Revision B0 clip flag, in metal on the routed A0 engine
source flow/lib.tcl
source flow/scan.tcl
source flow/spares.tcl
read_views
read_db [file join $::env(A0_DIR) 5_final.odb]
source flow/$::env(LEVEL)/settings.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set touched [dict create]

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the A0 database"
  }
  return $net
}

# A spare is free while every input sits on a spare tie net and no output
# drives anything.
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

# nearest free spare gate of a master
proc take_spare_gate {master x y} {
  set best NULL
  set best_distance inf
  foreach inst [[ord::get_db_block] getInsts] {
    if {[spare_group_of [$inst getName]] eq "" || [[$inst getMaster] getName] ne $master} continue
    if {[info exists ::taken($inst)] || ![spare_free $inst]} continue
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {hypot($inst_x - $x, $inst_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  if {$best eq "NULL"} {
    error "no free spare $master"
  }
  set ::taken($best) 1
  puts [format "spare %s (%s) at %.1f um" [$best getName] $master [microns $best_distance]]
  return $best
}

# Tie and kept nets are dont_touch: we lift it for the edit alone.
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  foreach changed [list $old $net] {
    if {$changed eq "NULL"} continue
    dict set ::touched [$changed getName] 1
    set held([$changed getName]) [$changed isDoNotTouch]
    $changed setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach changed [list $old $net] {
    if {$changed ne "NULL"} {
      $changed setDoNotTouch $held([$changed getName])
    }
  }
}

# kept A0 nets
set saturate_i [find_net u_drain.saturate_i]
set saturate_q [find_net u_drain.saturate_q]
set drain_valid [find_net u_drain.drain_valid]
set sticky_clear [find_net u_status.sticky_clear]

# bit 3 synchronizer and its constant
set sync_flop [$block findInst {u_status.u_status_sync.meta[3]$_DFF_P_}]
if {$sync_flop eq "NULL"} {
  error "no bit 3 synchronizer"
}
set constant [[$sync_flop findITerm D] getNet]
lassign [net_source $constant] kind tie
if {$kind ne "inst" || ![string match TIELO* [[$tie getMaster] getName]]} {
  error "bit 3 synchronizer input [$constant getName] is not tied low"
}

# spare flop on the status leaf
# A flop on another ungated leaf of the same clock serves as well.
set leaf_flop [$block findInst [dict get $spare_status_anchors $::env(DESIGN_TOP) leaf]]
set status_leaf [[$leaf_flop findITerm CLK] getNet]
set clip_flop NULL
foreach name [lsort [lmap inst [$block getInsts] {
  if {[spare_group_of [$inst getName]] ne "status" || ![string match SDFH* [[$inst getMaster] getName]]} continue
  $inst getName
}]] {
  set inst [$block findInst $name]
  set leaf [[$inst findITerm CLK] getNet]
  if {![spare_free $inst] || $leaf eq "NULL"} continue
  if {$leaf eq $status_leaf} {
    set clip_flop $inst
    break
  }
  if {$clip_flop eq "NULL" && [net_source $leaf] eq [net_source $status_leaf]} {
    set clip_flop $inst
  }
}
if {$clip_flop eq "NULL"} {
  error "no free spare flop on the status leaf [$status_leaf getName]"
}
if {[[$clip_flop findITerm SI] getNet] eq "NULL"} {
  error "spare flop [$clip_flop getName] is on no scan chain"
}
set clip_n [[$clip_flop findITerm QN] getNet]
lassign [$clip_flop getLocation] flop_x flop_y
puts "clip flop [$clip_flop getName] on [[[$clip_flop findITerm CLK] getNet] getName], status leaf [$status_leaf getName]"

# spare gates
set set_gate [take_spare_gate OA21x2_ASAP7_75t_R $flop_x $flop_y]
set hold_gate [take_spare_gate NOR2x1_ASAP7_75t_R $flop_x $flop_y]
set next_gate [take_spare_gate AO21x2_ASAP7_75t_R $flop_x $flop_y]
set clip_gate [take_spare_gate INVx2_ASAP7_75t_R $flop_x $flop_y]

# new nets
set clip_set [odb::dbNet_create $block u_status.clip_set]
set clip_hold [odb::dbNet_create $block u_status.clip_hold]
set clip_next [odb::dbNet_create $block u_status.clip_next]
set clip [odb::dbNet_create $block u_status.clip]

# The flop keeps the flag itself, so QN is its complement. We invert it
# once for the synchronizer and use QN directly in the hold term.
global_route -start_incremental
foreach inst [list $clip_flop $set_gate $hold_gate $next_gate $clip_gate] {
  $inst setDoNotTouch 0
}
rewire $set_gate A1 $saturate_i
rewire $set_gate A2 $saturate_q
rewire $set_gate B $drain_valid
rewire $set_gate Y $clip_set
rewire $hold_gate A $clip_n
rewire $hold_gate B $sticky_clear
rewire $hold_gate Y $clip_hold
rewire $next_gate A1 $clip_set
rewire $next_gate A2 $clip_set
rewire $next_gate B $clip_hold
rewire $next_gate Y $clip_next
rewire $clip_flop D $clip_next
rewire $clip_gate A $clip_n
rewire $clip_gate Y $clip
rewire $sync_flop D $clip
foreach inst [list $set_gate $hold_gate $next_gate $clip_gate] {
  $inst setDoNotTouch 1
}

# wires of every net whose pins changed
foreach name [dict keys $touched] {
  set net [find_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets rerouted: [join [lsort [dict keys $touched]] {, }]"
global_route -end_incremental

# Antennas are bridged in metal, since a repair cell would change the base layers.
file mkdir [build_path reports]
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -bridge_antennas -output_drc [build_path reports/7_eco_b0.drc.rpt]
global_connect
save_stage 7_eco_b0

# proof netlist
# The equivalence check pairs registers by their synthesis names, so the
# netlist for the proof carries the clip flop under the name of the RTL's
# register. The layout keeps the spare's name.
set spare_name [$clip_flop getName]
$clip_flop rename {u_status.clip$_DFF_P_}
write_verilog [build_path 7_eco_b0.proof.v]
$clip_flop rename $spare_name

# clip flag timing
set_extraction_rules_file $::env(RCX_RULES)
extract_parasitics -for_timing
report_checks -through [get_nets u_status.clip_next] -path_delay max -format full_clock_expanded \
  > [build_path reports/7_eco_b0.clip.rpt]
report_checks -through [get_nets u_status.clip_next] -path_delay min >> [build_path reports/7_eco_b0.clip.rpt]
report_stage 7_eco_b0

# routing summary
set violations [regexp -all -line {^violation type:} [read_file [build_path reports/7_eco_b0.drc.rpt]]]
set summary [open [build_path reports/7_eco_b0.summary.txt] a]
puts $summary "router_violations $violations"
puts $summary "nets_rerouted [dict size $touched]"
close $summary
