# Crosstalk terms of the router's timer

# Set the timer's crosstalk terms on or off, with every fitted term of the aim
# off in both, so that the two readings differ by switching neighbours alone.
# The data share factor would default above 1 here (under 1.2 V, with latches,
# clock gates and several clocks), so it is given as 1.
proc crosstalk_terms {reading} {
  switch -- $reading {
    on {
      set coupling 2
    }
    off {
      set coupling 1
    }
    default {
      error "crosstalk_terms: reading $reading, wanted on or off"
    }
  }
  set_signoff_aim -coupling $coupling -share 1 -early 1 -stacks 0 -ports 0 -pins 0 -cover 1
  set_signoff_parts -fitted_terms 0 -follow_tree 0

  # The aim has virtual clocks follow the tree unless that was stopped, which
  # would move every port budget on a virtual clock.
  align_virtual_clocks -stop
}
