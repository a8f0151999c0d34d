# The ECO stages' shared view: the database and parasitics named by the calling stage, both corners,
# the repair constraints, targets and the helpers that find, report and swap cells. The caller sets
# eco_db, eco_spef and eco_report before sourcing it.
set asap7 $::env(FLOW_HOME)/platforms/asap7
set run $::env(RUN_DIR)
read_db $::eco_db
source flow/scripts/corners.tcl
source $asap7/setRC.tcl
source flow/scripts/layer_rc.tcl

set_dont_use $::env(DONT_USE_CELLS)

foreach corner {slow fast} {
  read_spef -corner $corner $::eco_spef
}

# The port budgets count from the register nearest the clock's mean, which the SDC picks when it is
# read, so the constraints are read after the routed parasitics and again after each swap that moves
# clock arrivals. Read before the SPEF, run 40's view picked a register 15.7 ps early at SS, and the
# report_ready path read +13.7 ps here against -5.0 ps in sign-off.
proc eco_read_constraints {} {
  uplevel #0 {source flow/scripts/repair_view.tcl}
}
eco_read_constraints

# Targets in ps. The view reads the platform's cut resistances like sign-off's extraction and read
# run 29's route exactly as sign-off did (setup -47.0 ps, hold -9.5 ps), so the targets keep only a
# small margin against the fill and the final extraction.
set ::eco_setup_target 2.0
# Port paths keep more. This view has SS and FF and sign-off SS, TT and FF with the final extraction,
# so each picks its own reference register near the mean: on run 40's routed ECO the two picks were
# 3.0 ps apart at SS (u_lane_scheduler.entry_age[13] here, gen_lane[0]'s multiplier register
# right[10] in sign-off), and the report_ready path read -2.0 ps here and -5.0 ps in sign-off.
set ::eco_port_setup_target 10.0
set ::eco_hold_target 3.0
set ::eco_slew_limit 320.0
# The clock-pin slew limit is 60 ps at TT. Wire-bound slews change by a factor 0.88 from SS to TT
# and buffer-bound ones by about 0.66 (the plan, "Clock tree"), so every pin over 60 ps at TT reads
# over 68 ps at SS.
set ::eco_clock_slew_slow 68.0

# A swap drops the parasitics of the nets on the swapped cell, and the timer then falls back to
# wire-load models: run 16's view read -958.8 ps after the first round of swaps. The wiring does not
# change, so the SPEF is read again after each round of swaps.
proc eco_reload_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::eco_spef
  }
}

proc misses {} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  return [list $setup $hold $slew $cap]
}
proc misses_text {} {
  lassign [misses] setup hold slew cap
  return "worst setup [format %.1f [expr {$setup * 1e12}]] ps, worst hold [format %.1f [expr {$hold * 1e12}]] ps, slew misses $slew, capacitance misses $cap"
}
set report [open $::eco_report w]
proc note {text} {
  puts $::report $text
  flush $::report
  puts "eco: $text"
}
note "before: [misses_text]"

set block [ord::get_db_block]
set db [ord::get_db]

# The twin of a master at the other threshold voltage, or "" where the kit has none
proc eco_twin {master to} {
  set name [$master getName]
  if {$to eq "SL" && [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} {
  } elseif {$to eq "L" && [regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} twin]} {
  } else {
    return ""
  }
  set found [[ord::get_db] findMaster $twin]
  if {$found eq "NULL" || [$found getWidth] != [$master getWidth] || [$found getHeight] != [$master getHeight]} {
    return ""
  }
  return $found
}

# The database instance of a timing pin, or NULL for a port. The database spells brackets with a
# backslash and the timer without, so the name is not looked up: run 29's ECO found no instance for
# any name with a bracket and left those cells unswapped.
proc eco_inst_of {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq "" || [$pin is_top_level_port]} {
    return NULL
  }
  return [sta::sta_to_db_inst [$pin instance]]
}

# Pins over the slew limit at the slow corner, worst first, as {pin slew} pairs
proc eco_slew_misses {} {
  with_output_to_variable text {
    report_check_types -max_slew -violators -digits 2
  }
  set misses {}
  set unread 0
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
      lappend misses [list $pin $slew]
    } elseif {[string match *VIOLATED* $line]} {
      incr unread
    }
  }
  if {$unread} {
    error "eco: $unread lines of the slew report could not be read"
  }
  return $misses
}


# Cells on paths under the target take the twin; each round reads its paths to the end before any
# swap, since a swap invalidates them. The clock tree ahead of each startpoint is left alone.
# PATHS: further options of find_timing_paths, such as -from [all_inputs]
proc eco_swap_on_paths {delay corner target to guard guard_limit {paths {}}} {
  set candidates [dict create]
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 300 -slack_max $target {*}$paths] {
    set start [get_full_name [get_property $path startpoint]]
    set data 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      if {!$data} {
        set data [expr {$name eq $start}]
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        dict set candidates $name 1
      }
    }
  }
  set swapped 0
  foreach pin_name [dict keys $candidates] {
    set inst [eco_inst_of $pin_name]
    if {$inst eq "NULL"} {
      continue
    }
    set twin [eco_twin [$inst getMaster] $to]
    if {$twin eq "" || [get_property [sta::find_pin $pin_name] $guard] < $guard_limit} {
      continue
    }
    $inst swapMaster $twin
    incr swapped
  }
  return $swapped
}

# Every cell with its master and place before the stage, to find what it changed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
