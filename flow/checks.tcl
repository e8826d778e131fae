# Flow checks of a saved stage
source flow/lib.tcl
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

# unmatched queries
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::unwatched_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::unwatched_COMMAND {*}$args]
    if {"-quiet" ni $args && "-of_objects" ni $args && [llength $args] && ![string match -* [lindex $args end]]} {
      foreach pattern [lindex $args end] {
        if {![llength [::unwatched_COMMAND -quiet {*}[lrange $args 0 end-1] $pattern]]} {
          lappend ::unmatched "COMMAND $pattern"
        }
      }
    } elseif {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
load_stage $::env(CHECK_STAGE) $::env(CHECK_SDC) 0
foreach query $unmatched {
  fail "constraint query matches nothing: $query"
}

# constraint gaps
set report [build_path reports/$::env(CHECK_STAGE).check_setup.[file rootname [file tail $::env(CHECK_SDC)]].txt]
file mkdir [file dirname $report]
check_setup -verbose > $report
set lines [split [read_file $report] \n]
set checked 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {![regexp {^Warning: There (is|are) ([0-9]+) (.*)\.$} $line -> verb count what]} continue
  set items [lmap item [lrange $lines $index+1 $index+3] {string trim $item}]
  fail "$count $what: [join $items {, }]"
}

# macro placement
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}
if {[catch {check_placement} message]} {
  fail "placement: $message"
}

# supply connections
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {[incr open_supplies] <= 3} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$open_supplies > 3} {
  fail "[expr {$open_supplies - 3}] more supply pins are not on their nets"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid $net: $message"
  }
}

if {[llength $failures]} {
  puts "checks: [llength $failures] failed on $::env(CHECK_STAGE) ([file tail $::env(CHECK_SDC)])"
  exit 1
}
puts "checks: passed on $::env(CHECK_STAGE) ([file tail $::env(CHECK_SDC)])"
