# erg_engine floorplan
set block [ord::get_db_block]

# banks by name
set banks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {u_bank_([ab])([0-3])} [$inst getName] -> set_name index]} {
    error "macro [$inst getName] is no bank of set A or B"
  }
  dict set banks $index $set_name $inst
}
if {[dict size $banks] != 4} {
  error "expected four bank pairs, found [dict size $banks]"
}
set bank_master [[dict get $banks 0 a] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]

# core size
set site [find_site $site_name]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set cell_area 0.0
set bank_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set bank_area [expr {$bank_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# Scan, spares, the tree and repair grow the synthesized cells by a measured
# factor, and the target holds for the routed block.
set cell_area [expr {$cell_area * $routed_growth}]
set core_area [expr {($cell_area + $bank_area) / $target_utilization}]

# The width comes from the top's aspect target. Eight engines in two rows of
# four give the top a die of
#   W = 4 w + 5 g + 2 M          (w: engine die width, g: channel, M: margin)
#   H = b + 2 h + g + 2 M        (h: engine die height, b: logic band)
# and W = a H with w = c + 2 m, h = S / (u c) + 2 m (c: core width, m: the
# engine's margin, S / u: the core area at utilization u). That gives
#   4 c^2 + (K1 - K2) c - 2 a S / u = 0
#   K1 = 8 m + 5 g + 2 M,  K2 = a (b + 4 m + g + 2 M)
# and the height then follows from utilization as before. The extra width
# over four abutted bank pairs widens the bank channels and the pin edge.
set top [interp create]
$top eval [list source flow/houlton_erg/outline.tcl]
foreach name {engine_gap logic_band core_margin engine_columns} {
  set top_$name [$top eval [list set $name]]
}
interp delete $top
if {$top_engine_columns != 4} {
  error "the width rule assumes four engines a row, the top has $top_engine_columns"
}
set k1 [expr {8 * $core_margin + 5 * $top_engine_gap + 2 * $top_core_margin}]
set k2 [expr {$top_aspect * ($top_logic_band + 4 * $core_margin + $top_engine_gap + 2 * $top_core_margin)}]
set core_width [expr {(-($k1 - $k2) + sqrt(($k1 - $k2) ** 2 + 32.0 * $top_aspect * $core_area)) / 8.0}]
set core_width [snap $core_width $site_width ceil]
# A speed grade keeps the released outline, whatever its cells need.
if {[info exists fixed_core_width]} {
  set core_width $fixed_core_width
}
set bank_channel [expr {$core_width / 4.0 - 2 * $bank_width}]
if {$bank_channel < $min_bank_channel} {
  error [format "bank channel %.2f um is under %.2f um" $bank_channel $min_bank_channel]
}
set core_height [snap [expr {$core_area / $core_width}] $row_height ceil]
if {[info exists fixed_core_height]} {
  set core_height $fixed_core_height
}
puts [format "width rule: top aspect %.2f, K1 %.2f, K2 %.2f, bank channel %.2f um" $top_aspect $k1 $k2 $bank_channel]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts "core $core_width x $core_height um, cells $cell_area um2, banks $bank_area um2"
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(TRACKS_SCRIPT)

# bank pairs
set bank_y [snap [expr {$core_margin + $core_height - $bank_height}] 0.048 floor]
# Set A mirrored and set B upright put the pins of each pair face to face
# across the channel. The pairs stand back to back, abutting, flush with the
# core top; a sliver between two banks would break the M4 spacing.
set pair_step [expr {($core_width - 8 * $bank_width) / 4.0}]
set a_x $core_margin
for {set index 0} {$index < 4} {incr index} {
  set b_x [snap [expr {$a_x + $bank_width + $pair_step}] $site_width floor]
  place_macro -macro_name [[dict get $banks $index a] getName] -location [list $a_x $bank_y] -orientation MY -exact
  place_macro -macro_name [[dict get $banks $index b] getName] -location [list $b_x $bank_y] -orientation R0 -exact
  dict set banks $index channel [list [expr {$a_x + $bank_width}] $b_x]
  set a_x [expr {$b_x + $bank_width}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# channels
set bank_top [expr {$bank_y + $bank_height}]
# The rows stop a halo short of each bank (tapcell cuts them). Over the
# channels a density cap leaves the bank pins room for their wires.
set endcap_width 0.5
foreach index [lsort [dict keys $banks]] {
  lassign [dict get $banks $index channel] channel_left channel_right
  create_blockage -region [list [expr {$channel_left + $macro_halo + $endcap_width}] $bank_y \
    [expr {$channel_right - $macro_halo - $endcap_width}] $bank_top] -max_density $channel_density
}

# pins
set pins {}
# Every signal pin sits on the south edge, in the order that the top's
# wiring takes west to east, on evenly spaced tracks.
foreach group $pin_groups {
  set bits [lsort -dictionary -decreasing [lmap bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name ne $group && ![string match "$group\\\[*" $name]} continue
    set name
  }]]
  if {![llength $bits]} {
    error "pin group $group matches no port"
  }
  lappend pins {*}$bits
}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $pins && [$bterm getSigType] ni {POWER GROUND}} {
    error "port [$bterm getName] is in no pin group"
  }
}
set pin_track 0.036
set pin_start [expr {$core_margin + 1.0}]
set pin_step [snap [expr {($core_width - 2.0) / ([llength $pins] - 1)}] $pin_track floor]
set pin_x [expr {$pin_start + 0.009}]
foreach pin $pins {
  place_pin -pin_name $pin -layer $pin_layer -location [list [snap $pin_x $pin_track] 0.0] -force_to_die_boundary
  set pin_x [expr {$pin_x + $pin_step}]
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
