# Reset trunks: a planned buffer chain for each long raw reset wire
#
# A level whose settings set reset_trunks gets, for each listed port, one
# chain of buffers along each of its trunks, a polyline in microns from the
# port's buffer to the far sinks; the port's buffer drives the first trunk's
# first segment. Every load behind the port's buffer hangs on the trunk
# segment nearest to it. The chains are spaced for the upper
# layers' wire, on which the trunks are routed, and are kept from the repairs,
# which would space them for the average wire of the placement estimate.
#
#   reset_trunks        {PORT {POLYLINE ...} ...}
#   reset_trunk_cell    buffer master of the chains
#   reset_trunk_step    longest segment, microns
#   reset_trunk_layers  routing layers of the trunk nets, low-high
#   reset_trunk_reach   farthest a load may lie from its trunk, microns

# distance along a polyline and from it, of the point nearest to (x, y)
proc trunk_projection {points x y} {
  set best_distance inf
  set best_along 0.0
  set along 0.0
  foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
    lassign $start x0 y0
    lassign $end x1 y1
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    set length [expr {hypot($dx, $dy)}]
    set t [expr {$length > 0 ? (($x - $x0) * $dx + ($y - $y0) * $dy) / ($length * $length) : 0.0}]
    set t [expr {min(1.0, max(0.0, $t))}]
    set distance [expr {hypot($x0 + $t * $dx - $x, $y0 + $t * $dy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_along [expr {$along + $t * $length}]
    }
    set along [expr {$along + $length}]
  }
  return [list $best_along $best_distance]
}

proc trunk_length {points} {
  set length 0.0
  foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
    set length [expr {$length + hypot([lindex $end 0] - [lindex $start 0], [lindex $end 1] - [lindex $start 1])}]
  }
  return $length
}

# the point at a distance along a polyline
proc trunk_point {points along} {
  foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
    lassign $start x0 y0
    lassign $end x1 y1
    set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
    if {$along <= $length || $end eq [lindex $points end]} {
      set t [expr {$length > 0 ? min(1.0, $along / $length) : 0.0}]
      return [list [expr {$x0 + $t * ($x1 - $x0)}] [expr {$y0 + $t * ($y1 - $y0)}]]
    }
    set along [expr {$along - $length}]
  }
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc build_reset_trunks {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [$db findMaster $::reset_trunk_cell]
  if {$master eq "NULL"} {
    error "reset trunk cell $::reset_trunk_cell not found"
  }
  set trunk_insts {}
  set trunk_nets {}
  foreach {port trunks} $::reset_trunks {
    # the port's buffer and the loads behind it
    set port_net [[$block findBTerm $port] getNet]
    set port_buffers [lmap iterm [$port_net getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    if {[llength $port_buffers] != 1 || ![is_repeater [[lindex $port_buffers 0] getInst]]} {
      error "reset port $port drives [llength $port_buffers] loads, not its buffer alone"
    }
    set port_buffer [[lindex $port_buffers 0] getInst]
    set source [[$port_buffer findITerm Y] getNet]
    # repeaters that placement put on the wire give way to the trunks
    set repeaters {}
    set nets [list $source]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
          lappend repeaters [[$iterm getInst] getName]
          lappend nets [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    if {[llength $repeaters]} {
      remove_buffers [get_cells $repeaters]
      puts "reset port $port: [llength $repeaters] repeaters taken off its wire"
    }
    set source [[$port_buffer findITerm Y] getNet]
    set loads [lmap iterm [$source getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    foreach iterm $loads {
      if {[is_repeater [$iterm getInst]]} {
        error "reset port $port: [[$iterm getInst] getName] still buffers its wire"
      }
    }
    # each load on its nearest trunk
    set on_trunk [dict create]
    foreach iterm $loads {
      lassign [iterm_center $iterm] x y
      set best {}
      set index 0
      foreach points $trunks {
        lassign [trunk_projection $points $x $y] along distance
        if {![llength $best] || $distance < [lindex $best 2]} {
          set best [list $index $along $distance]
        }
        incr index
      }
      lassign $best index along distance
      if {$distance > $::reset_trunk_reach} {
        error [format "reset port %s: %s/%s lies %.1f um from every trunk" $port \
          [[$iterm getInst] getName] [[$iterm getMTerm] getName] $distance]
      }
      dict lappend on_trunk $index [list $iterm $along]
    }
    # the chains
    set index 0
    foreach points $trunks {
      set length [trunk_length $points]
      set count [expr {max(1, int(ceil($length / $::reset_trunk_step)))}]
      set step [expr {$length / $count}]
      # The port's buffer, sized as the trunks' cells, drives the first
      # trunk's first segment, from which the other trunks start.
      if {$index == 0} {
        $port_buffer swapMaster $master
        lappend trunk_insts $port_buffer
        set nets [list $source]
        set first 1
      } else {
        set nets {}
        set first 0
      }
      set driver_net $source
      for {set i $first} {$i < $count} {incr i} {
        lassign [trunk_point $points [expr {$i * $step}]] x y
        set name [format "%s_trunk%d_buf%d" $port $index $i]
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $driver_net
        set driver_net [odb::dbNet_create $block [format "%s_trunk%d_net%d" $port $index $i]]
        [$inst findITerm Y] connect $driver_net
        lappend trunk_insts $inst
        lappend nets $driver_net
      }
      set hung 0
      if {[dict exists $on_trunk $index]} {
        foreach entry [dict get $on_trunk $index] {
          lassign $entry iterm along
          set segment [expr {min($count - 1, int(floor($along / $step)))}]
          $iterm disconnect
          $iterm connect [lindex $nets $segment]
          incr hung
        }
      }
      foreach net $nets {
        set_net_routing -layers $::reset_trunk_layers [get_nets [$net getName]]
        lappend trunk_nets $net
      }
      puts [format "reset trunk %s %d: %.1f um, %d segments of %.1f um, %d loads" $port $index $length $count $step $hung]
      incr index
    }
  }
  global_connect
  foreach inst $trunk_insts {
    $inst setDoNotTouch 1
  }
  foreach net [lsort -unique $trunk_nets] {
    $net setDoNotTouch 1
  }
}
