# Scan flops and chains

# Every plain flop becomes the scan flop of its size and threshold under the
# same name. The masters differ in their pins, so each flop is made anew; the
# shift enable joins at once, the chains after the first placement.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> size flavour]} continue
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      error "no scan flop for [$inst getName] ($name)"
    }
    set nets [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  }
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    # The RTL's lockup latches stay latches.
    if {[regexp {^(DFF|DHL|DLL)} $name] && ![string match *u_lockup.u_latch [$inst getName]]} {
      error "[$inst getName] ($name) has no scan twin"
    }
  }
  puts "scan: $swapped flops swapped"
  return $swapped
}

# clock port of a flop
proc flop_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    lassign [net_source $net] kind source
    if {$kind eq "port"} {
      return $source
    }
    if {$kind ne "inst" || ![string match ICG* [[$source getMaster] getName]]} {
      error "no clock port found for flop [$inst getName]"
    }
    set net [[$source findITerm CLK] getNet]
  }
}

# buffers and inverters
proc is_repeater {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

# driver behind repeaters
proc net_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {none}
    }
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    if {[llength $inputs] == 1 && [is_repeater $inst]} {
      set net [[lindex $inputs 0] getNet]
      continue
    }
    return [list inst $inst]
  }
}

# synchronizer first stages
proc is_first_stage {inst clock clocks_by_inst untimed_ports} {
  lassign [net_source [[$inst findITerm D] getNet]] kind source
  if {$kind eq "port"} {
    return [expr {$source in $untimed_ports}]
  }
  if {$kind eq "inst" && [dict exists $clocks_by_inst $source]} {
    return [expr {[dict get $clocks_by_inst $source] ne $clock}]
  }
  return 0
}

# Chains by location: the flops of each clock run along a snake of
# horizontal bands from the south edge up, and the core clock's snake is
# cut into equal chains. A chain never ends on a synchronizer's first stage.
proc stitch_scan_chains {chains_by_clock band_height untimed_ports} {
  set block [ord::get_db_block]
  set clocks_by_inst [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set clocks_by_inst $inst [flop_clock $inst]
    }
  }
  set band [dbu $band_height]
  set report {}
  foreach {clock ports} $chains_by_clock {
    set flops {}
    dict for {inst inst_clock} $clocks_by_inst {
      if {$inst_clock ne $clock} continue
      lassign [$inst getLocation] x y
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend flops [list $row $key $inst]
    }
    set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {lindex $entry 2}]
    set count [llength $ports]
    set total [llength $flops]
    if {$total < $count} {
      error "clock $clock has $total flops for $count chains"
    }
    for {set chain 0} {$chain < $count} {incr chain} {
      lassign [lindex $ports $chain] in_port out_port
      set members [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
      set last [expr {[llength $members] - 1}]
      while {$last > 0 && [is_first_stage [lindex $members $last] $clock $clocks_by_inst $untimed_ports]} {
        set members [linsert [lreplace $members $last $last] 0 [lindex $members $last]]
      }
      if {[is_first_stage [lindex $members end] $clock $clocks_by_inst $untimed_ports]} {
        error "chain $in_port ends on a synchronizer's first stage"
      }
      set previous [chain_start_net $in_port]
      foreach inst $members {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
      }
      connect_scan_output [$block findBTerm $out_port] $previous
      lappend report "$in_port -> $out_port: $clock, [llength $members] flops"
    }
  }
  puts "scan chains:\n[join $report \n]"
  return $report
}

# chain start net
proc chain_start_net {name} {
  set block [ord::get_db_block]
  if {[regexp {^([^/]+)/(.+)$} $name -> inst_name pin]} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "no instance $inst_name for a chain"
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect [odb::dbNet_create $block "${inst_name}_$pin"]
    }
    return [$iterm getNet]
  }
  return [[$block findBTerm $name] getNet]
}

# scan output hand-over
proc connect_scan_output {bterm net} {
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads [lmap iterm [$old getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    if {[llength $loads]} break
    set driver ""
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    odb::dbNet_destroy $old
    set old NULL
    if {$driver eq "" || ![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} break
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set old [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
}

# Lockup latches
# Where a chain leaves a macro's clock tree for another tree, a latch that
# is open while the launching clock is low holds the shifted bit through the
# high phase, so the next tree may be late by up to half a period. The RTL
# has the latches between engines; this adds those where a chain leaves a
# macro for the level's own flops. Each stands beside the macro's scan
# output, and the clock stage hangs every lockup latch on the net of its
# macro's clock pin, the launching side, once the tree is built.
proc insert_lockup_latches {macro_pattern handovers latch_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $latch_master]
  if {$master eq "NULL"} {
    error "no lockup latch master $latch_master"
  }
  set latches {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $macro_pattern [$inst getName]]} continue
    foreach {out_pin clock_pin} $handovers {
      set source [$inst findITerm $out_pin]
      if {$source eq "NULL"} {
        error "[$inst getName] has no pin $out_pin"
      }
      set net [$source getNet]
      if {$net eq "NULL"} continue
      set loads [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
      }]
      set ports [$net getBTerms]
      if {![llength $loads] && ![llength $ports]} continue
      # Hand-overs between engines have their latches in the RTL.
      if {[llength [lmap iterm $loads {expr {[is_lockup [$iterm getInst]] ? 1 : [continue]}}]]} continue
      set name [lockup_name $inst $out_pin]
      set latch [odb::dbInst_create $block $master $name]
      set held [odb::dbNet_create $block ${name}_q]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $held
      }
      foreach bterm $ports {
        $bterm disconnect
        $bterm connect $held
      }
      [$latch findITerm D] connect $net
      [$latch findITerm Q] connect $held
      set clock_net [[$inst findITerm $clock_pin] getNet]
      if {$clock_net eq "NULL"} {
        error "[$inst getName]/$clock_pin has no net for the lockup latch"
      }
      [$latch findITerm CLK] connect $clock_net
      # just outside the macro, below its pin
      set pin_box [$source getBBox]
      set macro_box [$inst getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set y [expr {[$macro_box yMin] - [dbu 3.0]}]
      if {[$pin_box yMin] > [$macro_box yMin]} {
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      }
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      lappend latches [list $latch $inst $clock_pin]
    }
  }
  puts "scan: [llength $latches] lockup latches"
  return $latches
}

# loads of a net, past buffers and inverters
proc loads_past_repeaters {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads_past_repeaters [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc is_lockup {inst} {
  return [string match DLL* [[$inst getMaster] getName]]
}

proc lockup_name {inst pin} {
  return "lockup_[$inst getName]_[regsub -all {[^A-Za-z0-9]} $pin _]"
}

# macro and clock pin that launch into a lockup latch
proc lockup_source {latch handovers} {
  set driver [lockup_driver $latch]
  if {$driver eq ""} {
    return {}
  }
  set pin [[$driver getMTerm] getName]
  foreach {out_pin clock_pin} $handovers {
    if {$pin eq $out_pin} {
      return [list [$driver getInst] $clock_pin]
    }
  }
  return {}
}

# the macro output that drives a lockup latch, through the repeaters that
# repair may have put between them
proc lockup_driver {latch} {
  set net [[$latch findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return $driver
    }
    if {![is_repeater $inst]} {
      return ""
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# Lockup latches back beside their hand-overs
# The placer pulls a latch toward the next engine's scan input, which can
# lie a row of engines away from the launching clock pin's leaf. Each latch
# goes back below its macro's scan output, for the legalizer to settle.
proc place_lockup_latches {handovers} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set moved 0
  foreach inst [$block getInsts] {
    if {![is_lockup $inst]} continue
    set source [lockup_source $inst $handovers]
    if {![llength $source]} {
      error "lockup latch [$inst getName] has no macro ahead of it"
    }
    set macro [lindex $source 0]
    set pin_box [[lockup_driver $inst] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
    set y [expr {[[$macro getBBox] yMin] - 3 * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "scan: $moved lockup latches beside their hand-overs"
}
