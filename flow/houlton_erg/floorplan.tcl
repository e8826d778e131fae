# houlton_erg floorplan
set block [ord::get_db_block]

# engines by name
set engines [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^u_engine([0-7])$} [$inst getName] -> index]} {
    error "macro [$inst getName] is no engine"
  }
  dict set engines $index $inst
}
if {[dict size $engines] != 8} {
  error "expected eight engines, found [dict size $engines]"
}
set engine_master [[dict get $engines 0] getMaster]
set engine_width [microns [$engine_master getWidth]]
set engine_height [microns [$engine_master getHeight]]

# core size
set site [find_site $site_name]
set row_height [microns [$site getHeight]]
set engine_rows [expr {[dict size $engines] / $engine_columns}]
# The row step is kept on whole rows and rounded down, so the channel
# between the rows stays within its 12 um.
set row_step [snap [expr {$engine_height + $engine_gap}] $row_height floor]
# Likewise the column step stays on the 0.432 um grid that keeps the
# engines' tracks on the top's, rounded down.
set column_step [snap [expr {$engine_width + $engine_gap}] 0.432 floor]
# Gaps between the engines and round them serve as wiring channels; the band
# below holds the capture, timer, table and echo logic.
set core_width [snap [expr {$engine_columns * $engine_width + ($engine_columns + 1) * $engine_gap}] 0.432 ceil]
set core_height [snap [expr {$logic_band + $engine_rows * $engine_height + ($engine_rows - 1) * $engine_gap}] $row_height ceil]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts "core $core_width x $core_height um, engines $engine_width x $engine_height um"

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(TRACKS_SCRIPT)

# engines
dict for {index inst} $engines {
  # The ring and the engines' scan chains run from engine 0 to 7, so the
  # engines snake: 0 to 3 west to east above the band, 4 to 7 back east to
  # west above them. All stand upright with their pins south, on places that
  # keep the engines' tracks on the top's.
  set row [expr {$index / $engine_columns}]
  set column [expr {$index % $engine_columns}]
  if {$row % 2} {
    set column [expr {$engine_columns - 1 - $column}]
  }
  set x [expr {[snap [expr {$core_margin + $engine_gap}] 0.432] + $column * $column_step}]
  set y [snap [expr {$core_margin + $logic_band + $row * $row_step}] $row_height]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# south pins
set pin_order {}
foreach line [split [read_file flow/pin_order.txt] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  lappend pin_order $line
}
# The converter's ports sit mid-edge in the order that the converter block
# gives them, one every few tracks.
set south_span [expr {([llength $pin_order] - 1) * $south_pin_pitch}]
set pin_x [snap [expr {$die_width / 2.0 - $south_span / 2.0}] 0.036]
foreach pin $pin_order {
  if {[$block findBTerm $pin] eq "NULL"} {
    error "pin order names $pin, which is no port"
  }
  place_pin -pin_name $pin -layer $south_pin_layer -location [list [expr {$pin_x + 0.009}] 0.0] -force_to_die_boundary
  set pin_x [expr {$pin_x + $south_pin_pitch}]
}

# west pins
set west_pins {}
# Ring, clocks, resets and test ports along the band, from the south up.
foreach group $west_pin_groups {
  set bits [lsort -dictionary -decreasing [lmap bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name ne $group && ![string match "$group\\\[*" $name]} continue
    set name
  }]]
  if {![llength $bits]} {
    error "pin group $group matches no port"
  }
  lappend west_pins {*}$bits
}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni [concat $west_pins $pin_order] && [$bterm getSigType] ni {POWER GROUND}} {
    error "port [$bterm getName] has no place on an edge"
  }
}
set west_step [snap [expr {$logic_band / ([llength $west_pins] + 1)}] 0.048 floor]
set pin_y [expr {$core_margin + $west_step}]
foreach pin $west_pins {
  place_pin -pin_name $pin -layer $west_pin_layer -location [list 0.0 [snap $pin_y 0.048]] -force_to_die_boundary
  set pin_y [expr {$pin_y + $west_step}]
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
