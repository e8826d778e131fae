# Spare cell groups

# One unit is two scan flops and a dozen gates, with a tie cell ahead of
# the flops and of every three gates, which ties their inputs. A group is a
# whole number of units, fixed in place, and its flops join the chains at
# the stitching.
set spare_flop SDFHx1_ASAP7_75t_L
set spare_tie TIELOx1_ASAP7_75t_R
set spare_gates {
  NAND2x1 NOR2x1 INVx2 NAND3x1 NOR3x1 AOI22x1 OAI22x1 AO21x2 OA21x2 XOR2x1 MAJx2 BUFx4
}
set spare_gate_suffix _ASAP7_75t_R
set spare_share 0.025
set spare_floor 0.02
set spare_reach 25.0
set spare_block_width 5.4
set spare_gap_sites 2

# The B0 clip flag needs two spare flops on the ungated leaf of the sticky
# status bits, within reach of bit 3's synchronizer input, the clear pulse
# and the drain's saturation and valid nets. A pin stands for a net that
# synthesis names by number.
set spare_status_anchors {
  erg_engine {
    leaf u_status.done$_DFF_P_
    nets {
      u_status.u_status_sync.meta[3]$_DFF_P_/D
      u_status.clear_pulse
      u_drain.saturate_i
      u_drain.saturate_q
      u_drain.drain_valid
    }
  }
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name for the spares"
  }
  return $master
}

# spare instance names
proc spare_group_of {name} {
  if {[regexp {^spare_(status|group[0-9]+)_cell[0-9]+$} $name -> group]} {
    return $group
  }
  return ""
}

# points of an anchor: a pin alone, or every pin of a net
proc anchor_points {spec} {
  set block [ord::get_db_block]
  if {[regexp {^(.+)/([A-Za-z0-9]+)$} $spec -> inst_name pin]} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
      return {}
    }
    set box [$inst getBBox]
    return [list [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]]
  }
  set net [$block findNet $spec]
  if {$net eq "NULL"} {
    return {}
  }
  return [net_points $net]
}

proc spare_net {spec} {
  set block [ord::get_db_block]
  if {[regexp {^(.+)/([A-Za-z0-9]+)$} $spec -> inst_name pin]} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      return NULL
    }
    return [[$inst findITerm $pin] getNet]
  }
  return [$block findNet $spec]
}

# pin points of a net, in microns
proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend points [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return $points
}

proc box_distance {x y box} {
  lassign $box left bottom right top
  set dx [expr {max(0.0, $left - $x, $x - $right)}]
  set dy [expr {max(0.0, $bottom - $y, $y - $top)}]
  return [expr {hypot($dx, $dy)}]
}

# Points along every row, at the row's centre line. Each step-th row is
# taken, every pitch microns and at both ends.
proc row_points {row_step pitch} {
  set block [ord::get_db_block]
  set points {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set height [$box dy]
    if {([$box yMin] / $height) % $row_step} continue
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set left [microns [$box xMin]]
    set right [microns [$box xMax]]
    for {set x $left} {$x < $right} {set x [expr {$x + $pitch}]} {
      lappend points [list $x $y]
    }
    lappend points [list $right $y]
  }
  return $points
}

# rows and taken spans, by row bottom
proc spare_row_map {} {
  set block [ord::get_db_block]
  set rows [dict create]
  set taken [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    dict for {y spans} $rows {
      if {$y >= [$box yMin] && $y < [$box yMax]} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  return [list $rows $taken]
}

# The detailed placer refuses fixed cells under a partial blockage, so a
# group in a bank channel is cut out of the channel's blockage, which
# keeps its density all around it.
proc clear_blockages {box} {
  set block [ord::get_db_block]
  lassign $box left bottom right top
  set margin [dbu 0.5]
  set left [expr {$left - $margin}]
  set bottom [expr {$bottom - $margin}]
  set right [expr {$right + $margin}]
  set top [expr {$top + $margin}]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    lassign [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] area_left area_bottom area_right area_top
    if {$left >= $area_right || $area_left >= $right || $bottom >= $area_top || $area_bottom >= $top} continue
    set density [$blockage getMaxDensity]
    set soft [$blockage isSoft]
    odb::dbBlockage_destroy $blockage
    set pieces [list \
      [list $area_left $area_bottom $area_right $bottom] \
      [list $area_left $top $area_right $area_top] \
      [list $area_left [expr {max($bottom, $area_bottom)}] $left [expr {min($top, $area_top)}]] \
      [list $right [expr {max($bottom, $area_bottom)}] $area_right [expr {min($top, $area_top)}]]]
    foreach piece $pieces {
      lassign $piece piece_left piece_bottom piece_right piece_top
      if {$piece_right <= $piece_left || $piece_top <= $piece_bottom} continue
      set part [odb::dbBlockage_create $block {*}$piece]
      $part setMaxDensity $density
      if {$soft} {
        $part setSoft
      }
    }
  }
}

# Packs cell widths into lines of the block width, and returns each cell's
# line and offset in database units.
proc spare_pack {masters width gap} {
  set line 0
  set used 0
  set slots {}
  foreach master $masters {
    set cell [$master getWidth]
    if {$used > 0 && $used + $cell > $width} {
      incr line
      set used 0
    }
    lappend slots [list $line $used]
    set used [expr {$used + $cell + $gap}]
  }
  return $slots
}

# Finds the free block nearest to a point within a radius, marks it taken
# and returns its origin, or nothing.
proc spare_fit {row_map_name lines x y radius} {
  upvar $row_map_name row_map
  lassign $row_map rows taken
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set width [dbu $::spare_block_width]
  set gap [expr {$::spare_gap_sites * $site_width}]
  set height [expr {$lines * $row_height}]
  set steps [expr {int($radius / 0.5)}]
  set candidates {}
  for {set i -$steps} {$i <= $steps} {incr i} {
    for {set j [expr {-int($radius / [microns $row_height])}]} {$j <= int($radius / [microns $row_height])} {incr j} {
      set distance [expr {hypot($i * 0.5, $j * [microns $row_height])}]
      if {$distance <= $radius} {
        lappend candidates [list $distance $i $j]
      }
    }
  }
  set core_y [[[ord::get_db_block] getCoreArea] yMin]
  set centre_x [dbu $x]
  set centre_y [dbu $y]
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance i j
    set left [expr {$centre_x + $i * [dbu 0.5] - $width / 2}]
    set bottom [expr {$core_y + (($centre_y - $height / 2 - $core_y) / $row_height + $j) * $row_height}]
    set origins {}
    for {set line 0} {$line < $lines} {incr line} {
      set row_y [expr {$bottom + $line * $row_height}]
      set found ""
      foreach row [expr {[dict exists $rows $row_y] ? [dict get $rows $row_y] : {}}] {
        lassign $row row_left row_right orient
        set start [expr {$row_left + (($left - $row_left + $site_width - 1) / $site_width) * $site_width}]
        if {$start >= $row_left && $start + $width <= $row_right} {
          set found [list $start $row_y $orient]
        }
      }
      if {$found eq ""} break
      set start [lindex $found 0]
      foreach span [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}] {
        lassign $span span_left span_right
        if {$span_left < $start + $width + $gap && $start - $gap < $span_right} {
          set found ""
          break
        }
      }
      if {$found eq ""} break
      lappend origins $found
    }
    if {[llength $origins] == $lines} {
      foreach origin $origins {
        lassign $origin start row_y
        dict lappend taken $row_y [list $start [expr {$start + $width}]]
      }
      set row_map [list $rows $taken]
      return $origins
    }
  }
  return {}
}

# Creates a group of units at its block and returns its box in microns.
proc spare_group {name units origins slots masters clock_net} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set left inf
  set bottom inf
  set right -inf
  set top -inf
  set index 0
  set tie_nets {}
  foreach master $masters slot $slots {
    lassign $slot line offset
    lassign [lindex $origins $line] start row_y orient
    set inst_name [format "spare_%s_cell%02d" $name $index]
    if {[$master getName] eq $::spare_tie} {
      set tie_net [odb::dbNet_create $block "spare_${name}_tie[llength $tie_nets]"]
      lappend tie_nets $tie_net
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    $inst setOrient $orient
    $inst setLocation [expr {$start + $offset}] $row_y
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      if {[$master getName] eq $::spare_tie} {
        $iterm connect $tie_net
      } elseif {[$master getName] eq $::spare_flop} {
        switch $pin {
          D { $iterm connect $tie_net }
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $scan_enable }
          QN { $iterm connect [odb::dbNet_create $block "${inst_name}_QN"] }
        }
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    if {[$master getName] ne $::spare_flop} {
      $inst setDoNotTouch 1
    }
    set box [$inst getBBox]
    set left [expr {min($left, [microns [$box xMin]])}]
    set bottom [expr {min($bottom, [microns [$box yMin]])}]
    set right [expr {max($right, [microns [$box xMax]])}]
    set top [expr {max($top, [microns [$box yMax]])}]
    incr index
  }
  foreach tie_net $tie_nets {
    $tie_net setDoNotTouch 1
  }
  clear_blockages [list [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]]
  return [list $left $bottom $right $top]
}

# distance to the nearest flop with an ungated clock
proc ungated_flop_distance {flops x y} {
  set best inf
  foreach flop $flops {
    lassign $flop flop_x flop_y
    set best [expr {min($best, hypot($flop_x - $x, $flop_y - $y))}]
  }
  return $best
}

# nearest flop with an ungated clock
proc ungated_clock_near {flops x y} {
  set best ""
  set best_distance inf
  foreach flop $flops {
    lassign $flop flop_x flop_y net
    set distance [expr {hypot($flop_x - $x, $flop_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq ""} {
    error "no flop with an ungated clock for a spare group"
  }
  return $best
}

# Covers the rows: groups on a grid first, then at the farthest row point
# still out of reach. Each new group stands at the centre of the points
# near that one, and without fitting a group is a point.
proc spare_plan {points fit_name} {
  upvar $fit_name fit
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set reach [expr {0.85 * $::spare_reach}]
  set pitch [expr {1.1 * $::spare_reach}]
  set distances [lrepeat [llength $points] inf]
  set boxes {}
  set anchors {}
  if {[dict exists $fit status]} {
    lappend anchors [list {*}[dict get $fit status] status]
  }
  set columns [expr {int(ceil([microns [$core dx]] / $pitch))}]
  set lines [expr {int(ceil([microns [$core dy]] / $pitch))}]
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend anchors [list [expr {[microns [$core xMin]] + ($column + 0.5) * [microns [$core dx]] / $columns}] \
        [expr {[microns [$core yMin]] + ($line + 0.5) * [microns [$core dy]] / $lines}] grid]
    }
  }
  while {1} {
    if {[llength $anchors]} {
      set anchors [lassign $anchors anchor]
      lassign $anchor x y kind
      set near 0
      foreach point $points distance $distances {
        if {$distance > $reach / 3 && hypot([lindex $point 0] - $x, [lindex $point 1] - $y) < $pitch / 2} {
          set near 1
          break
        }
      }
      if {!$near && $kind eq "grid"} continue
    } else {
      set kind fill
      set farthest ""
      set far_distance $reach
      foreach point $points distance $distances {
        if {$distance > $far_distance} {
          set far_distance $distance
          set farthest $point
        }
      }
      if {$farthest eq ""} break
      lassign $farthest far_x far_y
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach point $points distance $distances {
        lassign $point x y
        if {$distance > $reach && hypot($x - $far_x, $y - $far_y) < $reach} {
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      set x [expr {$sum_x / $count}]
      set y [expr {$sum_y / $count}]
    }
    if {[dict exists $fit place]} {
      set box [{*}[dict get $fit place] $kind [llength $boxes] $x $y]
      # A centre between two macros can have no room: the far point has.
      if {$box eq "" && $kind eq "fill"} {
        set box [{*}[dict get $fit place] $kind [llength $boxes] $far_x $far_y]
      }
      if {$box eq "" && $kind eq "grid"} continue
      if {$box eq ""} {
        error [format "no room for a spare group near %.1f %.1f" $x $y]
      }
    } else {
      set box [list $x $y $x $y]
    }
    lappend boxes $box
    set distances [lmap point $points distance $distances {
      expr {min($distance, [box_distance {*}$point $box])}
    }]
  }
  return $boxes
}

# group placement for the plan
proc spare_place {row_map_name units flops status_leaf kind index x y} {
  upvar #0 $row_map_name row_map
  if {$kind eq "status"} {
    set units 1
  }
  # A group far from every flop that could lend it a leaf holds gates only,
  # so that no spare flop needs a leaf of its own.
  set with_flops 1
  if {$kind ne "status" && [info exists ::spare_flop_reach] && [ungated_flop_distance $flops $x $y] > $::spare_flop_reach} {
    set with_flops 0
  }
  set masters [spare_unit_masters $units $with_flops]
  set gap [expr {$::spare_gap_sites * [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]}]
  set slots [spare_pack $masters [dbu $::spare_block_width] $gap]
  set origins [spare_fit row_map [expr {[lindex $slots end 0] + 1}] $x $y 10.0]
  if {![llength $origins]} {
    return ""
  }
  if {$kind eq "status"} {
    return [spare_group status 1 $origins $slots $masters $status_leaf]
  }
  set clock_net NULL
  if {$with_flops} {
    set clock_net [ungated_clock_near $flops $x $y]
  }
  return [spare_group group$index $units $origins $slots $masters $clock_net]
}

proc spare_unit_masters {units {with_flops 1}} {
  set masters {}
  for {set unit 0} {$unit < $units} {incr unit} {
    if {$with_flops} {
      lappend masters [spare_master $::spare_tie] [spare_master $::spare_flop] [spare_master $::spare_flop]
    }
    set count 0
    foreach gate $::spare_gates {
      if {$count % 3 == 0} {
        lappend masters [spare_master $::spare_tie]
      }
      lappend masters [spare_master $gate$::spare_gate_suffix]
      incr count
    }
  }
  return $masters
}

# cell area without taps, fill and spares
proc logic_cell_area {} {
  set area 0.0
  set spare_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set cell [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[spare_group_of [$inst getName]] ne ""} {
      set spare_area [expr {$spare_area + $cell}]
    } else {
      set area [expr {$area + $cell}]
    }
  }
  return [list $area $spare_area]
}

# Adds the spare groups to a globally placed design.
proc add_spares {} {
  set block [ord::get_db_block]

  # status leaf and its anchor
  set status_leaf ""
  set fit [dict create]
  if {[dict exists $::spare_status_anchors $::env(DESIGN_TOP)]} {
    set anchors [dict get $::spare_status_anchors $::env(DESIGN_TOP)]
    set leaf_flop [$block findInst [dict get $anchors leaf]]
    if {$leaf_flop eq "NULL"} {
      error "no status flop [dict get $anchors leaf]"
    }
    set status_leaf [[$leaf_flop findITerm CLK] getNet]
    if {[lindex [net_source $status_leaf] 0] ne "port"} {
      error "the status leaf [$status_leaf getName] is gated"
    }
    # Repair would rebuild the kept nets under other names.
    set points {}
    set specs {}
    foreach spec [dict get $anchors nets] {
      set found [anchor_points $spec]
      if {![llength $found]} {
        error "no net $spec for the status spares"
      }
      lappend points {*}$found
      lappend specs $found
      if {[string first / $spec] < 0} {
        [spare_net $spec] setDoNotTouch 1
      }
    }
    # The group stands where its farthest anchor net is nearest: each net
    # counts by its nearest pin.
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    set best inf
    for {set x [lindex $xs 0]} {$x <= [lindex $xs end]} {set x [expr {$x + 0.5}]} {
      for {set y [lindex $ys 0]} {$y <= [lindex $ys end]} {set y [expr {$y + 0.5}]} {
        set worst 0.0
        foreach found $specs {
          set near inf
          foreach point $found {
            set near [expr {min($near, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
          }
          set worst [expr {max($worst, $near)}]
        }
        if {$worst < $best} {
          set best $worst
          dict set fit status [list $x $y]
        }
      }
    }
    puts [format "spares: status group aimed at %.1f %.1f, %.1f um from its farthest net" {*}[dict get $fit status] $best]
  }

  # ungated flops
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [lindex [net_source $net] 0] ne "port"} continue
    lassign [$inst getLocation] x y
    lappend flops [list [microns $x] [microns $y] $net]
  }

  # group count, then units a group
  set points [row_points 4 2.0]
  set planned [llength [spare_plan $points fit]]
  lassign [logic_cell_area] cell_area
  set unit_area 0.0
  foreach master [spare_unit_masters 1] {
    set unit_area [expr {$unit_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set want [expr {$::spare_share * $cell_area / (1.0 - $::spare_share)}]
  set units [expr {max(1, int(ceil(($want / $unit_area - ($status_leaf ne "" ? 1 : 0)) / max(1, $planned - ($status_leaf ne "" ? 1 : 0)))))}]

  # groups
  set ::spare_row_map [spare_row_map]
  dict set fit place [list spare_place ::spare_row_map $units $flops $status_leaf]
  set boxes [spare_plan $points fit]
  global_connect

  lassign [logic_cell_area] cell_area spare_area
  puts [format "spares: %d groups of %d units, %.1f um2, %.2f%% of cell area" [llength $boxes] $units \
    $spare_area [expr {100 * $spare_area / ($cell_area + $spare_area)}]]
  return $boxes
}
