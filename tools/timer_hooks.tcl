# Timer settings for the hand-off views

# Time the inputs of a gate that carry one net as switching together, as the
# router does by default, or one at a time, as a timer without that notion
# does.
proc timer_joint_inputs {mode} {
  switch -- $mode {
    together {
      set_joint_inputs 1
    }
    one_by_one {
      set_joint_inputs 0
    }
    default {
      error "timer_joint_inputs: mode $mode, wanted together or one_by_one"
    }
  }
}
