# Layout settings of laypnr's own

# The flow scripts keep to OpenROAD's commands and call layout_hook at the
# points below. Each setting lasts for its session only, so every stage that
# needs it calls the hook again.
proc layout_hook {point} {
  switch -- $point {
    placement -
    clock_tree {
      # price power in placement and repair
      # The test drives the inputs at random, because the reset and test ports
      # are found and held by the tool. At 2 the placer lines registers up for
      # their clock, and a period price twice that keeps the slack.
      set_power_test -vectorless
      set_opt_config -area_per_power 2 -area_per_period 4
    }
    eco_setup {
      # price the period high for the few cells of an ECO
      # At the default price the routed repair stopped with slack left unclaimed
      # (RSZ-9933), after a few resized cells.
      set_opt_config -area_per_period 20
    }
    default {
      error "layout_hook: no settings for $point"
    }
  }
  puts "layout_hook: $point settings applied"
}
