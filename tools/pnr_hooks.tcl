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
