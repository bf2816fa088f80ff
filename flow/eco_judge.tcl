# Judgement of an ECO against its input, sourced by the ECO stage

# Both arguments are dicts of setup_slow, setup_fast, hold_slow and hold_fast (ps), markers and antennas.
# Slack that the ECO repairs may not get worse, and fast-corner setup, which it does not repair, must stay
# met. The result lists every figure that got worse, and is empty for a database that may stand.
proc eco_worse {before after} {
  set worse {}
  foreach figure {setup_slow hold_slow hold_fast} {
    if {[dict get $after $figure] < [dict get $before $figure]} {
      lappend worse "$figure [dict get $after $figure] ps against [dict get $before $figure] ps"
    }
  }
  if {[dict get $after setup_fast] < min(0, [dict get $before setup_fast])} {
    lappend worse "setup_fast [dict get $after setup_fast] ps"
  }
  foreach figure {markers antennas} {
    if {[dict get $after $figure] > [dict get $before $figure]} {
      lappend worse "$figure [dict get $after $figure] against [dict get $before $figure]"
    }
  }
  return $worse
}
