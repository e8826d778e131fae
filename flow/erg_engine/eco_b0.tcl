# erg_engine B0: the sticky clip flag in bit 3 of STATUS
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

lappend ::spares_used [[$clip_flop getMaster] getName]
set ::proof_names [list $clip_flop {u_status.clip$_DFF_P_}]
set ::eco_reports {u_status.clip_set u_status.clip_hold u_status.clip_next u_status.clip}
