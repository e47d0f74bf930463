# Timing summary by kind of path

# Sum the failing ends and find the worst slack of the paths between two
# sets of pins, one path per end.
proc path_figures {from to path_delay scene} {
  set paths [find_timing_paths -from $from -to $to -path_delay $path_delay -scenes $scene \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    return [list none 0.0 0 0]
  }
  return [list [format %.1f $worst] [format %.1f $total] $failing [llength $paths]]
}

# The partitions' pins apart, the top's own paths start and end at its
# registers, SRAMs and ports.
set partitions [get_cells u_part*]
set partition_inputs [get_pins -of_objects $partitions -filter "direction == input"]
set partition_outputs [get_pins -of_objects $partitions -filter "direction == output"]
set own_cells [get_cells -filter "ref_name != cau_part" [all_registers -cells]]
set own_starts [concat $own_cells [all_inputs]]
set own_ends [concat [get_pins -of_objects $own_cells -filter "direction == input"] [all_outputs]]

set summary_file $::env(REPORTS_DIR)/$::env(CAU_TIMING_STAGE)_paths.rpt
set handle [open $summary_file w]
puts $handle [format "%-28s %-6s %-6s %10s %10s %8s %8s" kind check scene "worst ps" "TNS ps" failing ends]
foreach {kind from to} [list \
  "own paths of the top" $own_starts $own_ends \
  "into the partitions" $own_starts $partition_inputs \
  "out of the partitions" $partition_outputs $own_ends \
  "between the partitions" $partition_outputs $partition_inputs] {
  foreach {check scene} {max slow min fast} {
    lassign [path_figures $from $to $check $scene] worst total failing count
    set line [format "%-28s %-6s %-6s %10s %10s %8d %8d" $kind [expr {$check eq "max" ? "setup" : "hold"}] \
      $scene $worst $total $failing $count]
    puts $handle $line
    puts "timing_summary: $line"
  }
}
close $handle
