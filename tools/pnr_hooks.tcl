# Place-and-route settings for the flow's hooks

# after the constraints of each stage
proc hook_constraints {} {
  # Sign-off's factors on timing, where PNR_AIM is set; off by default, so
  # that stage slacks read as plain derated timing.
  if {[info exists ::env(PNR_AIM)] && $::env(PNR_AIM) eq "1"} {
    set_signoff_aim -placed
  }
}

# before timing-driven placement
proc hook_placement {} {
  set_effort $::env(PNR_EFFORT)
}

# after detailed routing, before fill
# A level whose settings set routed_repair has its timing repaired on
# extracted wires, routed and extracted again by the router's own loop; the
# repair takes out hold buffers that the estimates of global routing asked
# for where the extracted clock tree no longer needs them.
proc hook_routed {} {
  if {![info exists ::routed_repair] || !$::routed_repair} {
    return
  }
  repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -hold_margin $::hold_margin -route_args [list \
      -bottom_routing_layer [lindex [split $::signal_layers -] 0] -top_routing_layer [lindex [split $::signal_layers -] 1] \
      -output_drc [build_path reports/4_route.drc.rpt]]
}
