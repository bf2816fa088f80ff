# Judgement of an ECO against its input, sourced by the ECO stage

# Both arguments are dicts of setup_slow, setup_fast, hold_slow and hold_fast (ps), markers and antennas.
# A slack figure that the input meets must stay met, and one that the input misses may not get worse: the ECO
# routes the whole die again, which moves a met figure by a few ps either way. Markers and antenna violations
# may not grow. The result lists every figure that got worse, and is empty for a database that may stand.
proc eco_worse {before after} {
  set worse {}
  foreach figure {setup_slow setup_fast hold_slow hold_fast} {
    if {[dict get $after $figure] < min(0, [dict get $before $figure])} {
      lappend worse "$figure [dict get $after $figure] ps against [dict get $before $figure] ps"
    }
  }
  foreach figure {markers antennas} {
    if {[dict get $after $figure] > [dict get $before $figure]} {
      lappend worse "$figure [dict get $after $figure] against [dict get $before $figure]"
    }
  }
  return $worse
}
