# Floorplan and scan targets of a placed design
source flow/lib.tcl
source flow/scan.tcl
read_views
read_db [build_path $::env(CHECK_STAGE).odb]
source flow/$::env(LEVEL)/settings.tcl
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}
proc box_microns {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
}

# utilization
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set property [odb::dbDoubleProperty_find $block floorplan_cell_area]
if {![info exists target_utilization]} {
  puts [format "utilization: %.1f%% placed" [expr {100 * [design_utilization]}]]
} elseif {$property eq "NULL"} {
  fail "the floorplan recorded no cell area"
} else {
  set planned [expr {([$property getValue] + $macro_area) / $core_area}]
  puts [format "utilization: %.1f%% planned (target %.0f%%), %.1f%% placed" \
    [expr {100 * $planned}] [expr {100 * $target_utilization}] [expr {100 * [design_utilization]}]]
  if {abs($planned - $target_utilization) > 0.01} {
    fail [format "planned utilization %.1f%% is off the target %.0f%%" [expr {100 * $planned}] [expr {100 * $target_utilization}]]
  }
  if {[design_utilization] > $target_utilization + 0.12} {
    fail [format "placed utilization %.1f%% leaves no room for the tree and routing" [expr {100 * [design_utilization]}]]
  }
}

# bank pairs
if {[info exists min_bank_channel]} {
  set banks [dict create]
  foreach inst $macros {
    if {![regexp {u_bank_([ab])([0-3])} [$inst getName] -> set_name index]} {
      fail "macro [$inst getName] is no bank"
      continue
    }
    dict set banks $index $set_name $inst
  }
  set previous_right -1
  foreach index {0 1 2 3} {
    if {![dict exists $banks $index a] || ![dict exists $banks $index b]} {
      fail "bank pair $index is incomplete"
      continue
    }
    lassign [box_microns [[dict get $banks $index a] getBBox]] a_left a_bottom a_right a_top
    lassign [box_microns [[dict get $banks $index b] getBBox]] b_left b_bottom b_right b_top
    if {[[dict get $banks $index a] getOrient] ne "MY"} {
      fail "bank a$index is [[dict get $banks $index a] getOrient], not MY"
    }
    if {[[dict get $banks $index b] getOrient] ne "R0"} {
      fail "bank b$index is [[dict get $banks $index b] getOrient], not R0"
    }
    # The four pairs share the core's width evenly.
    set bank_channel [expr {[microns [$core dx]] / 4.0 - ($a_right - $a_left) - ($b_right - $b_left)}]
    set channel [expr {$b_left - $a_right}]
    if {abs($channel - $bank_channel) > 0.5} {
      fail [format "channel of pair %d is %.2f um, not %.1f" $index $channel $bank_channel]
    }
    if {$channel < $min_bank_channel - 0.001} {
      fail [format "channel of pair %d is %.2f um, under %.1f" $index $channel $min_bank_channel]
    }
    foreach top [list $a_top $b_top] {
      if {[microns [$core yMax]] - $top > 0.05} {
        fail "pair $index is not flush with the core top"
      }
    }
    if {$a_left < $previous_right - 0.001} {
      fail "pair $index does not stand east of pair [expr {$index - 1}]"
    }
    set previous_right $b_right
    dict set banks $index span [list $a_right $b_left $a_bottom $a_top]
  }

  # channel taps
  # Every row segment between the two banks of a pair needs a tap of its
  # own, since the channel may be narrower than the tap distance allows for.
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
      lappend taps [box_microns [$inst getBBox]]
    }
  }
  foreach index {0 1 2 3} {
    if {![dict exists $banks $index span]} continue
    lassign [dict get $banks $index span] channel_left channel_right channel_bottom channel_top
    set segments 0
    set tapped 0
    foreach row [$block getRows] {
      lassign [box_microns [$row getBBox]] row_left row_bottom row_right row_top
      if {$row_left < $channel_left - 0.001 || $row_right > $channel_right + 0.001} continue
      if {$row_bottom < $channel_bottom - 0.001 || $row_top > $channel_top + 0.001} continue
      incr segments
      set found 0
      foreach tap $taps {
        lassign $tap tap_left tap_bottom tap_right tap_top
        if {$tap_left >= $row_left - 0.001 && $tap_right <= $row_right + 0.001 &&
            abs($tap_bottom - $row_bottom) < 0.001} {
          set found 1
          break
        }
      }
      incr tapped $found
    }
    puts [format "channel taps: pair %d, %d of %d row segments tapped" $index $tapped $segments]
    if {$segments == 0} {
      fail "channel of pair $index has no rows"
    } elseif {$tapped < $segments} {
      fail "channel of pair $index has [expr {$segments - $tapped}] row segments without a tap"
    }
  }
}

# engine rows
if {[info exists engine_gap]} {
  set engines [dict create]
  foreach inst $macros {
    if {[regexp {^u_engine([0-7])$} [$inst getName] -> index]} {
      dict set engines $index $inst
    }
  }
  if {[dict size $engines] != 8} {
    fail "found [dict size $engines] engines, not 8"
  }
  dict for {index inst} $engines {
    if {[$inst getOrient] ne "R0"} {
      fail "engine $index is [$inst getOrient], not R0"
    }
    set row [expr {$index / $engine_columns}]
    set column [expr {$index % $engine_columns}]
    if {$row % 2} {
      set column [expr {$engine_columns - 1 - $column}]
    }
    lassign [box_microns [$inst getBBox]] left bottom right top
    lassign [box_microns $core] core_left core_bottom core_right core_top
    set width [expr {$right - $left}]
    set height [expr {$top - $bottom}]
    # The column step is rounded down to the 0.432 um grid of the engines'
    # tracks, so that no channel grows past the gap.
    set column_step [expr {floor(($width + $engine_gap) / 0.432 + 1e-6) * 0.432}]
    set want_left [expr {$core_left + $engine_gap + $column * $column_step}]
    set want_bottom [expr {$core_bottom + $logic_band + $row * ($height + $engine_gap)}]
    if {abs($left - $want_left) > 0.5 || abs($bottom - $want_bottom) > 0.5} {
      fail [format "engine %d stands at %.1f %.1f, not at %.1f %.1f" $index $left $bottom $want_left $want_bottom]
    }
  }
}

# keep-outs
set halo [dbu [expr {$macro_halo - 0.01}]]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      if {[incr intruders] <= 3} {
        fail "[$inst getName] lies within the halo of [$macro getName]"
      }
    }
  }
}

# edge pins
proc pins_along {edge} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set side [dict get {bottom yMin top yMax left xMin right xMax} $edge]
  set along [dict get {bottom xMin top xMin left yMin right yMin} $edge]
  set placed {}
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [lindex [$pin getBoxes] 0]
      if {[$box $side] == [$die $side] && [$bterm getSigType] ni {POWER GROUND}} {
        lappend placed [list [$box $along] [$bterm getName] [[$box getTechLayer] getName]]
      }
    }
  }
  return [lsort -integer -index 0 $placed]
}
proc group_of {name groups} {
  foreach group $groups {
    if {$name eq $group || [string match "$group\\\[*" $name]} {
      return $group
    }
  }
  return ""
}
# The top's wires reach the engines' pins, and the converter's wires the
# top's pins, on the pitch that the top's south pins take, so no south edge
# packs its pins closer.
set min_pin_pitch 0.72
proc check_edge {edge layer groups} {
  set seen {}
  set previous ""
  set pitch ""
  foreach entry [pins_along $edge] {
    lassign $entry position name pin_layer
    set group [group_of $name $groups]
    if {$group eq ""} continue
    if {$pin_layer ne $layer} {
      fail "pin $name is on $pin_layer, not $layer"
    }
    if {[lindex $seen end] ne $group} {
      lappend seen $group
    }
    if {$previous ne ""} {
      set step [microns [expr {$position - $previous}]]
      if {$pitch eq "" || $step < $pitch} {
        set pitch $step
      }
    }
    set previous $position
  }
  if {$pitch ne ""} {
    puts [format "pin pitch: %s edge, at least %.3f um" $edge $pitch]
    if {$edge eq "bottom" && $pitch < $::min_pin_pitch - 0.001} {
      fail [format "pins along the %s edge stand %.3f um apart, under %.2f" $edge $pitch $::min_pin_pitch]
    }
  }
  if {$seen ne [lrange $groups 0 end]} {
    fail "pins run [join $seen { }] along the $edge edge, not [join $groups { }]"
  }
  return [llength $seen]
}
set edge_groups {}
if {[info exists pin_groups]} {
  lappend edge_groups $pin_edge $pin_layer $pin_groups
} else {
  set south_order {}
  foreach line [split [read_file flow/pin_order.txt] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend south_order $line
    }
  }
  lappend edge_groups bottom $south_pin_layer $south_order left $west_pin_layer $west_pin_groups
}
set expected_pins {}
foreach {edge layer groups} $edge_groups {
  check_edge $edge $layer $groups
  lappend expected_pins {*}$groups
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set found 0
  foreach {edge layer groups} $edge_groups {
    foreach entry [pins_along $edge] {
      if {[lindex $entry 1] eq $name && [group_of $name $groups] ne ""} {
        set found 1
      }
    }
  }
  if {!$found} {
    fail "pin $name is off its edge"
  }
}

# routing layers and supply pins
set tech [ord::get_db_tech]
lassign [split $signal_layers -] low_layer high_layer
if {[$block getMinRoutingLayer] != [[$tech findLayer $low_layer] getRoutingLevel] ||
    [$block getMaxRoutingLayer] != [[$tech findLayer $high_layer] getRoutingLevel]} {
  fail "signal routing runs on levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], not $signal_layers"
}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    fail "no supply pin $net"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
        fail "supply pin $net has a shape on [[$box getTechLayer] getName], not $supply_pin_layer"
        break
      }
    }
  }
}

# scan chains
set chained [dict create]
set flops [lmap inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set inst
}]
set clocks_by_inst [dict create]
foreach inst $flops {
  dict set clocks_by_inst $inst [flop_clock $inst]
}
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[is_lockup $inst] && [[$iterm getMTerm] getName] eq "D"} {
      incr ::chain_latches
      lappend found {*}[scan_loads [[$inst findITerm Q] getNet]]
    } elseif {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}
proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [reaches_port [$output getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}
set chain_count 0
foreach {clock ports} $scan_chains {
  foreach pair $ports {
    lassign $pair in_port out_port
    incr chain_count
    set net [chain_start_net $in_port]
    set ::chain_latches 0
    set length 0
    set last ""
    while {1} {
      set next [scan_loads $net]
      if {[llength $next] > 1} {
        fail "chain $in_port forks after $length flops"
        break
      }
      if {![llength $next]} break
      set inst [lindex $next 0]
      if {[dict exists $chained $inst]} {
        fail "flop [$inst getName] is in two chains"
        break
      }
      dict set chained $inst $in_port
      if {[dict get $clocks_by_inst $inst] ne $clock} {
        fail "chain $in_port of $clock holds [$inst getName] of [dict get $clocks_by_inst $inst]"
      }
      incr length
      set last $inst
      set net [[$inst findITerm QN] getNet]
    }
    if {$last eq "" || ![reaches_port $net $out_port]} {
      fail "chain $in_port does not reach $out_port"
    } elseif {[is_first_stage $last $clock $clocks_by_inst $untimed_ports]} {
      fail "chain $in_port ends on the synchronizer stage [$last getName]"
    }
    puts "chain $in_port -> $out_port: $clock, $length flops, $::chain_latches lockup latches"
  }
}

# lockup latches
# Every scan output of a macro feeds one lockup latch, clocked from the net
# on the macro's clock pin, and nothing else but repeaters.
if {[info exists lockup_handovers]} {
  set latch_count 0
  foreach inst $macros {
    if {![string match $lockup_macros [$inst getName]]} continue
    foreach {out_pin clock_pin} $lockup_handovers {
      set net [[$inst findITerm $out_pin] getNet]
      if {$net eq "NULL"} {
        fail "[$inst getName]/$out_pin drives nothing"
        continue
      }
      set latches {}
      set others {}
      foreach iterm [loads_past_repeaters $net] {
        set load [$iterm getInst]
        if {[is_lockup $load] && [[$iterm getMTerm] getName] eq "D"} {
          lappend latches $load
        } else {
          lappend others [$load getName]
        }
      }
      if {[llength $latches] != 1 || [llength $others]} {
        fail "hand-over [$inst getName]/$out_pin has [llength $latches] lockup latches and loads [join $others { }]"
        continue
      }
      set latch [lindex $latches 0]
      set latch_clock [[$latch findITerm CLK] getNet]
      set macro_clock [[$inst findITerm $clock_pin] getNet]
      # A leaf that could not meet the sink slew drives its latches through
      # one buffer of their own, which counts as that leaf.
      if {$latch_clock ne "NULL" && $latch_clock ne $macro_clock} {
        foreach iterm [$latch_clock getITerms] {
          set driver [$iterm getInst]
          if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
            set latch_clock [[$driver findITerm A] getNet]
          }
        }
      }
      if {$latch_clock eq "NULL" || $latch_clock ne $macro_clock} {
        fail "lockup latch [$latch getName] is not clocked from [$inst getName]/$clock_pin"
        continue
      }
      incr latch_count
    }
  }
  puts "lockup latches: $latch_count at the hand-overs out of $lockup_macros"
}
foreach inst $flops {
  if {![dict exists $chained $inst]} {
    fail "scan flop [$inst getName] is in no chain"
    break
  }
}

# released outline and pins
# A speed grade drops into the released floorplan, so its die and every pin
# shape must equal those of the released layout.
proc def_pin_shapes {path} {
  set text [read_file $path]
  if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1]} {
    error "no DIEAREA in $path"
  }
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "no PINS section in $path"
  }
  set shapes [dict create]
  foreach pin [lrange [split [string map {"\n    - " \x01} $section] \x01] 1 end] {
    set name [lindex $pin 0]
    set layer ""
    set rects {}
    foreach {-> tag values} [regexp -all -inline {\+ (LAYER \S+|PLACED|FIXED) ([^+;]*)} $pin] {
      if {[string match LAYER* $tag]} {
        set layer [lindex $tag 1]
        lappend rects [list $layer {*}[regexp -all -inline -- {-?\d+} $values]]
      } else {
        set origin [regexp -all -inline -- {-?\d+} $values]
        set orient [lindex $values end]
        foreach rect $rects {
          dict lappend shapes $name [def_box $rect $origin $orient]
        }
        set rects {}
      }
    }
  }
  return [list [list $x0 $y0 $x1 $y1] $shapes]
}
# DEF shapes are drawn about the pin's origin in its orientation.
proc def_box {rect origin orient} {
  lassign $rect layer ax ay bx by
  lassign $origin x y
  set corners {}
  foreach {u v} [list $ax $ay $bx $by] {
    switch $orient {
      N  { lappend corners $u $v }
      S  { lappend corners [expr {-$u}] [expr {-$v}] }
      W  { lappend corners [expr {-$v}] $u }
      E  { lappend corners $v [expr {-$u}] }
      FN { lappend corners [expr {-$u}] $v }
      FS { lappend corners $u [expr {-$v}] }
      FW { lappend corners [expr {-$v}] [expr {-$u}] }
      FE { lappend corners $v $u }
      default { error "pin orientation $orient" }
    }
  }
  lassign $corners ux uy vx vy
  return [list $layer [expr {$x + min($ux, $vx)}] [expr {$y + min($uy, $vy)}] \
    [expr {$x + max($ux, $vx)}] [expr {$y + max($uy, $vy)}]]
}
if {[info exists ::env(CHECK_RELEASED_DEF)] && $::env(CHECK_RELEASED_DEF) ne ""} {
  lassign [def_pin_shapes $::env(CHECK_RELEASED_DEF)] released_die released_shapes
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  if {$die_box ne $released_die} {
    fail "die $die_box differs from the released die $released_die"
  }
  set compared 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set shapes {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![dict exists $released_shapes $name]} {
      fail "pin $name is not in the released layout"
      continue
    }
    set released [dict get $released_shapes $name]
    dict unset released_shapes $name
    if {[lsort $shapes] ne [lsort $released]} {
      fail "pin $name at [lindex [lsort $shapes] 0] differs from the released [lindex [lsort $released] 0]"
      continue
    }
    incr compared
  }
  foreach name [dict keys $released_shapes] {
    fail "released pin $name is missing"
  }
  puts "released: die and $compared pins equal to $::env(CHECK_RELEASED_DEF)"
}

if {[llength $failures]} {
  puts "targets: [llength $failures] failed on $::env(CHECK_STAGE)"
  exit 1
}
puts "targets: met on $::env(CHECK_STAGE), $chain_count chains"
