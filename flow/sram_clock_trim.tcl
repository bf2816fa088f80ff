# SRAM clock branches trimmed on the extracted layout
#
# Sourced by the ECO stage with both corners loaded and the input's extracted parasitics read, after
# flow/clock_balance.tcl (pair_mean, cell_pin).
#
# The tree stage gives each SRAM a branch of two buffers, sram_clock_tap_N at the tree net that it hangs on
# and sram_clock_buffer_N beside the macro, and chooses the tap from placement estimates so that the clock pin
# comes 50 ps ahead of the registers that drive the SRAM's inputs. Own check check_clock_arrival.tcl wants
# 25 to 75 ps at both corners, on the extracted layout. In run S7 the base's extracted branches came 37.7 to
# 89.4 ps ahead at SS and 22.8 to 53.6 ps at FF: the branch's long wire keeps its delay at the fast corner
# while the registers' cell-dominated path shrinks, so a branch that is near 75 at SS can be near 25 at FF,
# and a tap, taken from an existing tree net, moves the arrival in steps of a whole buffer.
#
# Here the two buffers' masters are chosen again, from sizes and threshold flavours, where the branch has
# less than min_margin ps to either edge of the window at either corner. A stronger or faster buffer brings
# the clock pin earlier at both corners, about 0.6 times as much at FF as at SS, which is the spread that the
# window leaves. The masters are tried on the extracted wires, one buffer at a time, and those with the
# largest margin to the window's edges at both corners are kept. The registers' arrivals are taken once, before the change,
# since the branch buffers drive nothing but the SRAM clock pin.

set sram_trim_low 25.0
set sram_trim_high 75.0
# A trial is refused when the clock pin's slew at SS passes 60 ps (sign-off allows 60 ps at TT; the tree stage
# splits leaf nets over 65 ps at SS), or the slew at the macro buffer's input passes 60 ps or what it had, or when it takes the setup slack of the SRAM's read paths below 10 ps, or
# below what they had, if that was less. The ECO's setup repair comes after, but a read path starts at the
# macro and has only the cells after it to resize. A trial's read slack is the input's less the clock's delay
# at SS, since slack read from the timer after each trial took seconds (a required time search of the die).
set sram_trim_slew 60.0
set sram_trim_read_slack 10.0
set sram_trim_tap_masters {}
foreach size {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx12f} {
  foreach vt {R L SL} {
    lappend sram_trim_tap_masters ${size}_ASAP7_75t_$vt
  }
}
set sram_trim_macro_masters {}
foreach size {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f} {
  foreach vt {R L SL} {
    lappend sram_trim_macro_masters ${size}_ASAP7_75t_$vt
  }
}

# Latest clock arrival of a pin at the slow and the fast corner, in ps. Reading the pin's arrival property
# searches arrivals only up to the pin's level, where arrival_pair of flow/clock_balance.tcl updates the whole
# die's slack: after a branch master swap that took 2 to 5 s on most SRAMs, whose read paths fan out across the
# die, and this takes 7 to 80 ms. A bench on the base's tree database with placement estimates (four directory
# banks, four masters each) gave the same arrivals to the last digit both ways.
proc trim_arrival_pair {pin} {
  set latest [get_property $pin arrival_max_rise]
  if {![string is double -strict $latest]} {
    stage_fail "no clock arrival at [get_full_name $pin]"
  }
  set arrivals {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    lappend arrivals [expr {[[$paths next] arrival] * 1e12}]
  }
  $paths finish
  if {![llength $arrivals]} {
    stage_fail "no clock arrival at [get_full_name $pin]"
  }
  list [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::min {*}$arrivals]
}

# Advance of an SRAM clock pin ahead of its registers' mean arrival, slow and fast, in ps
proc sram_advance {sram registers} {
  lassign [trim_arrival_pair [cell_pin $sram clk]] slow fast
  list [expr {[lindex $registers 0] - $slow}] [expr {[lindex $registers 1] - $fast}]
}

proc sram_margin {advance} {
  lassign $advance slow fast
  tcl::mathfunc::min [expr {$slow - $::sram_trim_low}] [expr {$::sram_trim_high - $slow}] \
    [expr {$fast - $::sram_trim_low}] [expr {$::sram_trim_high - $fast}]
}

# Worst setup slack in ps of the paths from an SRAM's outputs, which a later clock shortens.
proc sram_read_slack {sram} {
  set worst ""
  foreach pin [get_pins -of_objects $sram -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || ![string is double -strict $slack]} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    stage_fail "no setup slack on the outputs of [get_full_name $sram]"
  }
  return $worst
}

# odb refuses a new master for a dont_touch instance, and the branch buffers are dont_touch from the tree stage.
proc swap_branch_master {inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    stage_fail "no master $master_name"
  }
  if {[[$inst getMaster] getName] eq $master_name} {
    return
  }
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {![$inst swapMaster $master]} {
    stage_fail "[$inst getName] cannot take $master_name"
  }
  $inst setDoNotTouch $touch
}

# The registers' mean arrival and the two buffers of an SRAM's branch: the clock pin's driver and the driver
# of that buffer's input.
proc sram_branch {sram} {
  set name [get_full_name $sram]
  set inputs {}
  foreach pin [get_pins -of_objects $sram -filter "direction==input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend inputs $pin
    }
  }
  set arrivals {}
  foreach startpoint [get_fanin -to $inputs -flat -startpoints_only] {
    if {[$startpoint is_top_level_port]} continue
    set cell [get_cells -of_objects $startpoint]
    if {[regexp {^(SDF|DFF|ASYNC_DFF)} [get_property $cell ref_name]]} {
      lappend arrivals [trim_arrival_pair [cell_pin $cell CLK]]
    }
  }
  if {![llength $arrivals]} {
    stage_fail "no register drives $name"
  }
  set clock_net [[[sta::sta_to_db_inst $sram] findITerm clk] getNet]
  set macro_buffer ""
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set macro_buffer [$iterm getInst]
    }
  }
  if {$macro_buffer eq "" || ![string match sram_clock_buffer_* [$macro_buffer getName]]} {
    stage_fail "$name/clk is not driven by its branch buffer"
  }
  set tap_buffer ""
  foreach iterm [[[$macro_buffer findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set tap_buffer [$iterm getInst]
    }
  }
  if {$tap_buffer eq "" || ![string match sram_clock_tap_* [$tap_buffer getName]]} {
    stage_fail "the branch buffer of $name is not driven by its tap buffer"
  }
  list [pair_mean $arrivals] $tap_buffer $macro_buffer
}

proc sram_list {} {
  set srams [get_cells -filter "ref_name=~fakeram_*"]
  if {[llength $srams] != 20} {
    stage_fail "expected 20 SRAMs, found [llength $srams]"
  }
  return $srams
}

# The number of SRAMs whose branch has less than min_margin ps to the window's edges, unchanged.
proc sram_clocks_short {min_margin} {
  set short 0
  foreach sram [sram_list] {
    set registers [lindex [sram_branch $sram] 0]
    if {[sram_margin [sram_advance $sram $registers]] < $min_margin} {
      incr short
    }
  }
  return $short
}

# Chooses the branches' masters, writes one line a SRAM to the report, and leaves every branch with the masters
# that it had. Returns the changes as a list of {buffer master_before master_chosen}.
proc choose_sram_clocks {min_margin report} {
  set channel [open $report w]
  puts $channel [format "%-44s %7s %7s %7s %7s  %-20s %-20s %7s %7s %7s %7s" sram slow_in fast_in margin \
    changed tap_master macro_master slow fast read_in read]
  set changes {}
  foreach sram [sram_list] {
    lassign [sram_branch $sram] registers tap_buffer macro_buffer
    set tap_start [[$tap_buffer getMaster] getName]
    set macro_start [[$macro_buffer getMaster] getName]
    set advance [sram_advance $sram $registers]
    set margin_in [sram_margin $advance]
    set best_margin $margin_in
    set best [list $tap_start $macro_start $advance]
    set clock_pin [cell_pin $sram clk]
    set wire_pin [cell_pin [get_cells [$macro_buffer getName]] A]
    set wire_slew [expr {max($::sram_trim_slew, [get_property $wire_pin slew_max])}]
    set read_in [sram_read_slack $sram]
    set read_floor [expr {min($read_in, $::sram_trim_read_slack)}]
    if {$margin_in < $min_margin} {
      # One buffer at a time, the tap's first, then the macro's and the tap's again, rather than every pair,
      # since a trial cost a timing update of the whole die when this search was set.
      foreach {inst masters} [list $tap_buffer $::sram_trim_tap_masters $macro_buffer $::sram_trim_macro_masters \
                                   $tap_buffer $::sram_trim_tap_masters] {
        foreach master $masters {
          swap_branch_master $inst $master
          set trial [sram_advance $sram $registers]
          set margin [sram_margin $trial]
          if {[get_property $clock_pin slew_max] > $::sram_trim_slew ||
              [get_property $wire_pin slew_max] > $wire_slew ||
              $read_in + [lindex $trial 0] - [lindex $advance 0] < $read_floor} {
            continue
          }
          # A new master must gain half a picosecond, so that among equal ones the first found stays.
          if {$margin > $best_margin + 0.5} {
            set best_margin $margin
            set best [list [[$tap_buffer getMaster] getName] [[$macro_buffer getMaster] getName] $trial]
          }
        }
        lassign $best tap_master macro_master
        swap_branch_master $tap_buffer $tap_master
        swap_branch_master $macro_buffer $macro_master
      }
      swap_branch_master $tap_buffer $tap_start
      swap_branch_master $macro_buffer $macro_start
    }
    lassign $best tap_master macro_master final
    if {$tap_master ne $tap_start} {
      lappend changes [list [$tap_buffer getName] $tap_start $tap_master]
    }
    if {$macro_master ne $macro_start} {
      lappend changes [list [$macro_buffer getName] $macro_start $macro_master]
    }
    set moved [expr {$tap_master ne $tap_start || $macro_master ne $macro_start}]
    lassign $advance slow_in fast_in
    lassign $final slow fast
    puts $channel [format "%-44s %7.1f %7.1f %7.1f %7s  %-20s %-20s %7.1f %7.1f %7.1f %7.1f" \
      [get_full_name $sram] $slow_in $fast_in $margin_in [expr {$moved ? "yes" : "no"}] $tap_master \
      $macro_master $slow $fast $read_in [expr {$read_in + $slow - $slow_in}]]
    flush $channel
  }
  close $channel
  return $changes
}

# Puts the chosen masters in, and returns the number of SRAMs whose branch changed.
proc apply_sram_clocks {block changes} {
  set srams [dict create]
  foreach change $changes {
    lassign $change name before chosen
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $before} {
      stage_fail "branch buffer $name is gone or no longer $before"
    }
    swap_branch_master $inst $chosen
    regexp {_(\d+)$} $name -> index
    dict set srams $index 1
  }
  dict size $srams
}

# Advance of every SRAM after the change, slow and fast, as one line for the summary.
proc sram_clock_range {} {
  set slow {}
  set fast {}
  foreach sram [sram_list] {
    lassign [sram_branch $sram] registers
    lassign [sram_advance $sram $registers] advance_slow advance_fast
    lappend slow $advance_slow
    lappend fast $advance_fast
  }
  format "advance %.1f to %.1f ps at SS, %.1f to %.1f ps at FF" [tcl::mathfunc::min {*}$slow] \
    [tcl::mathfunc::max {*}$slow] [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]
}
