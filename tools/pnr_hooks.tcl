# hold repair
# Only the ends that miss the margin are padded. By default the router pads ends that meet it
# narrowly as well, to keep time in hand: on final-37's layout the func ECO found one end under its
# margin and put in 1,259 delay cells, and the shift ECO put in 5,150 for 662 ends.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# timing as the sign-off's timer reads it
# The router times the inputs of a gate that carry one signal as switching together, which the
# sign-off's timer does not. With this, such inputs are timed one by one.
proc time_as_signoff {} {
  set_joint_inputs 0
}
