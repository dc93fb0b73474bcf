# TIMING MODEL OF THE LAYOUT STEPS
# timing_model coupled: the placement, tree and repair steps time paths with
# the layout tool's crosstalk model. A late edge is slowed by the switching
# neighbours whose timing windows meet it, an early edge is hastened by its
# share of coupled wire, at the coupling factor that the tool gives for
# sign-off (2). The other factors of the tool's sign-off aim stay neutral
# (late and early data at 1, no stacking term, port delays fixed), its
# fitted terms and its layout parts stay off, so that the steps differ from
# plain timing by the crosstalk terms alone.
# timing_model plain: coupling counted as capacitance to ground, as sign-off
# times it; the timing views are written so.
proc timing_model {kind} {
  switch -- $kind {
    coupled {
      set_signoff_aim -share 1 -early 1 -stacks 0 -ports 0
      set_signoff_parts -layout 0 -tight_blocks 0 -solid_blocks 0 -timecheck_fences 0 \
        -crosstalk_terms 1 -fitted_terms 0
      # The area that setup repair may spend for a per cent of the period
      # (AREA_PER_PERIOD), where the level sets it.
      if {[info exists ::env(AREA_PER_PERIOD)] && $::env(AREA_PER_PERIOD) ne ""} {
        set_opt_config -area_per_period $::env(AREA_PER_PERIOD)
      }
      # Setup repair on global routes may give long late nets a rule that
      # keeps the next tracks free (WIDE_LATE_NETS), where the level sets it.
      if {[info exists ::env(WIDE_LATE_NETS)] && $::env(WIDE_LATE_NETS) ne ""} {
        set_opt_config -wide_late_nets $::env(WIDE_LATE_NETS)
      }
    }
    plain {
      set_signoff_aim -off
    }
    default {
      error "timing_model: unknown kind '$kind' (coupled or plain)"
    }
  }
}
