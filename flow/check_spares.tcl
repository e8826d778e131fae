# Spare groups of a saved stage
source flow/lib.tcl
source flow/scan.tcl
source flow/spares.tcl
source flow/spare_use.tcl
read_views
read_db [build_path $::env(CHECK_STAGE).odb]
source flow/$::env(LEVEL)/settings.tcl
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

# groups
set groups [dict create]
foreach inst [$block getInsts] {
  set group [spare_group_of [$inst getName]]
  if {$group ne ""} {
    dict lappend groups $group $inst
  }
}
set flop_count 0
set gate_count 0
set boxes {}
dict for {group insts} $groups {
  set flops 0
  set gates 0
  set left inf
  set bottom inf
  set right -inf
  set top -inf
  foreach inst $insts {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
      incr flops
    } elseif {![string match TIE* $name]} {
      incr gates
      if {![$inst isDoNotTouch]} {
        fail "spare gate [$inst getName] is not dont_touch"
      }
    }
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      fail "spare [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    set left [expr {min($left, [microns [$box xMin]])}]
    set bottom [expr {min($bottom, [microns [$box yMin]])}]
    set right [expr {max($right, [microns [$box xMax]])}]
    set top [expr {max($top, [microns [$box yMax]])}]
  }
  # A group far from the level's flops may hold gates only; the level as a
  # whole mixes gates and flops.
  if {!$gates} {
    fail "spare group $group has $flops flops and no gates"
  }
  incr flop_count $flops
  incr gate_count $gates
  lappend boxes [list $left $bottom $right $top]
}
if {[dict size $groups] && (!$flop_count || !$gate_count)} {
  fail "the spares hold $flop_count flops and $gate_count gates, not a mix"
}
if {![dict size $groups]} {
  fail "no spare groups"
}

# spares in use
# CHECK_SPARE_BUDGET gives the flops and gates that the revision may use.
set used_flops {}
set used_gates {}
set free_count 0
dict for {group insts} $groups {
  foreach inst $insts {
    set name [[$inst getMaster] getName]
    if {[string match TIE* $name]} continue
    if {[spare_free $inst]} {
      incr free_count
    } elseif {[string match SDFH* $name]} {
      lappend used_flops [$inst getName]
    } else {
      lappend used_gates [$inst getName]
    }
  }
}
puts [format "spares in use: %d flops, %d gates%s; %d free" [llength $used_flops] [llength $used_gates] \
  [expr {[llength $used_flops] + [llength $used_gates] ? " ([join [concat $used_flops $used_gates] {, }])" : ""}] $free_count]
if {![info exists ::env(CHECK_SPARE_BUDGET)] || [llength $::env(CHECK_SPARE_BUDGET)] != 2} {
  fail "no spare budget of flops and gates"
} else {
  lassign $::env(CHECK_SPARE_BUDGET) flop_budget gate_budget
  if {[llength $used_flops] > $flop_budget} {
    fail "[llength $used_flops] spare flops in use, over the budget of $flop_budget"
  }
  if {[llength $used_gates] > $gate_budget} {
    fail "[llength $used_gates] spare gates in use, over the budget of $gate_budget"
  }
}

# share of cell area
lassign [logic_cell_area] cell_area spare_area
set share [expr {$spare_area / ($cell_area + $spare_area)}]
puts [format "spares: %d groups, %d flops, %.1f um2, %.2f%% of cell area" \
  [dict size $groups] $flop_count $spare_area [expr {100 * $share}]]
if {$share < $spare_floor} {
  fail [format "spares are %.2f%% of cell area, under %.0f%%" [expr {100 * $share}] [expr {100 * $spare_floor}]]
}

# row reach
set worst 0.0
set worst_row ""
set far_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set left [microns [$box xMin]]
  set right [microns [$box xMax]]
  set near {}
  foreach group_box $boxes {
    if {[box_distance [lindex $group_box 0] $y $group_box] < $spare_reach + 0.5 * ($right - $left)} {
      lappend near $group_box
    }
  }
  set row_worst 0.0
  for {set x $left} {1} {set x [expr {min($x + 0.5, $right)}]} {
    set distance inf
    foreach group_box $near {
      set distance [expr {min($distance, [box_distance $x $y $group_box])}]
    }
    set row_worst [expr {max($row_worst, $distance)}]
    if {$x >= $right} break
  }
  if {$row_worst > $worst} {
    set worst $row_worst
    set worst_row [$row getName]
  }
  if {$row_worst > $spare_reach} {
    if {[incr far_rows] <= 3} {
      fail [format "row %s at y %.2f reaches %.1f um to a spare group" [$row getName] $y $row_worst]
    }
  }
}
if {$far_rows > 3} {
  fail "[expr {$far_rows - 3}] more rows are out of reach"
}
puts [format "spare reach: worst %.1f um (%s), %d rows" $worst $worst_row [llength [$block getRows]]]

# spare flop clocks
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [spare_group_of [$inst getName]] ne ""} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    dict set leaves $net 1
  }
}
set scan_enable [[$block findBTerm scan_en] getNet]
set clocks [dict create]
dict for {group insts} $groups {
  foreach inst $insts {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      fail "spare flop [$inst getName] has no clock"
      continue
    }
    lassign [net_source $net] kind source
    if {$kind ne "port"} {
      fail "spare flop [$inst getName] is on [$net getName], which no clock port drives ungated"
      continue
    }
    # A leaf that could not meet the sink slew drives its spares through one
    # buffer of their own, which counts as that leaf.
    set leaf $net
    if {![dict exists $leaves $leaf]} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set leaf [[[$iterm getInst] findITerm A] getNet]
        }
      }
    }
    if {![dict exists $leaves $leaf]} {
      fail "spare flop [$inst getName] is on [$net getName], which clocks no other flop"
    }
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      fail "spare flop [$inst getName] is on no chain"
    }
    set shift [[$inst findITerm SE] getNet]
    if {$shift eq "NULL" || [lindex [net_source $shift] 1] ne "scan_en"} {
      fail "spare flop [$inst getName] does not shift with scan_en"
    }
    dict incr clocks $source
  }
}
puts "spare flop clocks: [join [lmap {clock count} $clocks {string cat "$clock $count"}] {, }]"

# clock slew at every spare flop
# The tree aims at the sink slew at the slow corner, and a spare flop on a
# functional leaf must not break it.
if {$::env(CHECK_STAGE) ni {1_floorplan 2_place}} {
  set ::clock_tree_built 1
}
read_constraints
set_propagated_clock [all_clocks]
if {$::env(CHECK_STAGE) in {4_route 5_final 7_eco_b0}} {
  set_extraction_rules_file $::env(RCX_RULES)
  extract_parasitics -for_timing
} else {
  estimate_parasitics -placement
}
set worst_slew 0.0
set worst_flop ""
set slew_count 0
dict for {group insts} $groups {
  foreach inst $insts {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
    incr slew_count
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_flop [$inst getName]
    }
    if {$slew > $clock_sink_slew} {
      fail [format "spare flop %s sees %.1f ps of clock slew, over %.0f ps" [$inst getName] $slew $clock_sink_slew]
    }
  }
}
puts [format "spare flop clock slew: worst %.1f ps (%s) over %d flops, limit %.0f ps" $worst_slew $worst_flop $slew_count $clock_sink_slew]

# status leaf
if {[dict exists $spare_status_anchors $::env(DESIGN_TOP)]} {
  set anchors [dict get $spare_status_anchors $::env(DESIGN_TOP)]
  set leaf_flop [$block findInst [dict get $anchors leaf]]
  set status_flops [lmap inst [expr {[dict exists $groups status] ? [dict get $groups status] : {}}] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set inst
  }]
  if {$leaf_flop eq "NULL"} {
    fail "no status flop [dict get $anchors leaf]"
  } elseif {[llength $status_flops] < 2} {
    fail "[llength $status_flops] spare flops on the status leaf, not 2"
  } else {
    set leaf [[$leaf_flop findITerm CLK] getNet]
    set leaf_source [net_source $leaf]
    if {[lindex $leaf_source 0] ne "port"} {
      fail "the status leaf [$leaf getName] is gated"
    }
    foreach inst $status_flops {
      set net [[$inst findITerm CLK] getNet]
      if {$net ne $leaf && ($net eq "NULL" || [net_source $net] ne $leaf_source)} {
        fail "status spare [$inst getName] is not on the status leaf [$leaf getName]"
      }
      set box [$inst getBBox]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set reaches {}
      foreach spec [dict get $anchors nets] {
        set points [anchor_points $spec]
        if {![llength $points]} {
          fail "no net $spec"
          continue
        }
        set distance inf
        foreach point $points {
          set distance [expr {min($distance, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
        }
        if {$distance > $spare_reach} {
          fail [format "status spare %s is %.1f um from %s" [$inst getName] $distance $spec]
        }
        lappend reaches [format "%s %.1f" $spec $distance]
      }
      puts "status spare [$inst getName] on [[[$inst findITerm CLK] getNet] getName]: [join $reaches {, }] um"
    }
  }
}

if {[llength $failures]} {
  puts "spares: [llength $failures] failed on $::env(CHECK_STAGE)"
  exit 1
}
puts "spares: met on $::env(CHECK_STAGE)"
