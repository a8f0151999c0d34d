# Share of flip-flops behind a clock gate and share of SLVT cells in a placed database
set limit_gated 90.0
set limit_slvt 32.0
read_db $::env(ODB)
set block [ord::get_db_block]

# A gate whose enable is the inverse of its own test enable is open in every mode (the always-on
# gate), so the registers below it count as ungated unless another gate sits above them.
proc source_net {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

proc always_open {gate} {
  set enable [source_net [[$gate findITerm ENA] getNet]]
  set test [source_net [[$gate findITerm SE] getNet]]
  if {$enable eq "NULL" || $test eq "NULL"} {
    return 0
  }
  foreach candidate [$enable getITerms] {
    if {[$candidate isOutputSignal] && [string match INV* [[[$candidate getInst] getMaster] getName]]} {
      return [expr {[source_net [[[$candidate getInst] findITerm A] getNet]] eq $test}]
    }
  }
  return 0
}

# Walk from a clock net up through buffers, inverters and always-open gates to the first gate or port.
# Before the tree is built one net feeds thousands of flops, so each net is walked once.
set gated_nets [dict create]
proc gated {iterm} {
  global gated_nets
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set key [$net getId]
  if {![dict exists $gated_nets $key]} {
    dict set gated_nets $key [gated_walk $net]
  }
  return [dict get $gated_nets $key]
}

proc gated_walk {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      if {![always_open [$driver getInst]]} {
        return 1
      }
      set input [[$driver getInst] findITerm CLK]
    } else {
      set input [[$driver getInst] findITerm A]
    }
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set flops 0
set behind 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[$master isSequential] && ![string match ICG* $name]} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      continue
    }
    incr flops
    incr behind [gated $clock_pin]
  }
}

if {$flops == 0 || $cells == 0} {
  puts "FAIL no flip-flops or cells found in $::env(ODB)"
  exit 1
}
set gated_pct [expr {100.0 * $behind / $flops}]
set slvt_pct [expr {100.0 * $slvt / $cells}]
set failed 0
if {$gated_pct >= $limit_gated} {
  puts [format "PASS flops behind clock gates %.1f%% (%d of %d, at least %.0f%%)" $gated_pct $behind $flops $limit_gated]
} else {
  puts [format "FAIL flops behind clock gates %.1f%% (%d of %d, at least %.0f%%)" $gated_pct $behind $flops $limit_gated]
  set failed 1
}
if {$slvt_pct <= $limit_slvt} {
  puts [format "PASS SLVT cells %.1f%% (%d of %d, at most %.0f%%)" $slvt_pct $slvt $cells $limit_slvt]
} else {
  puts [format "FAIL SLVT cells %.1f%% (%d of %d, at most %.0f%%)" $slvt_pct $slvt $cells $limit_slvt]
  set failed 1
}
exit $failed
