# Top-level plan figures

# The outline is about 2.5 to 1. Four slices stand in a row with 12 um channels between them,
# under a 12 um north channel and the control partition, above a strip of about 32 um that holds
# the pass-through stages, the rotate network and the ring slave.
set top_aspect 2.5
set slice_count 4
set channel_width 12.0

# Control's height is set by its two instruction memories, which stand upright (84 um), not by
# its cells. With a 1.08 um row band above and below each, up to four rows of shift to put
# their pins on tracks and the core margins, the die is 90.5 um. That leaves far more
# horizontal tracks than the 46 um that the 1,900 nets across its middle need.
set control_height 90.5
set strip_height 32.0

# Slices 0 and 1 stand in R0, slices 2 and 3 mirrored, so that every slice's control ports lie
# in the 60 um of its north edge nearest the die's centre.
set slice_orients {R0 R0 MY MY}
set control_window 60.0

# Return the slice width whose top outline has the planned aspect for a given slice area. With
# width w and height h = area / w, the top is 4w + 36 wide and h + 71 tall, and
# 4w + 36 = 2.5 (h + 71) gives 4w^2 - (2.5 * 71 - 36) w - 2.5 area = 0.
proc slice_width_for_area {area} {
  set gaps [expr {($::slice_count - 1) * $::channel_width}]
  set above [expr {$::channel_width + $::control_height + $::strip_height}]
  set b [expr {$::top_aspect * $above - $gaps}]
  set n $::slice_count
  return [expr {($b + sqrt($b * $b + 4.0 * $n * $::top_aspect * $area)) / (2.0 * $n)}]
}

# Return the x of each slice's lower left corner in the top, west to east.
proc slice_origins {slice_width} {
  set origins {}
  for {set k 0} {$k < $::slice_count} {incr k} {
    lappend origins [expr {$k * ($slice_width + $::channel_width)}]
  }
  return $origins
}
