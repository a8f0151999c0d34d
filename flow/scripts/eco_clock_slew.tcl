# Clock-pin slew on a routed database: procedures for the trials of runs/clock_pin_slew.rst
# (eco_clock_slew_trial.tcl). The chain does not source this file.
#
# SRAM clock nets. The global router gives its clock layer range (set_routing_layers -clock M4-M7)
# only to non-leaf clock nets (grt::GlobalRouter::isNonLeafClock: a CLOCK net none of whose pins is
# a register clock pin). The macro's clk pin is a register clock pin in its Liberty view, so each
# SRAM clock net is a leaf and gets the signal range M2-M7; and the router prices its non-default
# rule per layer (computeTrackConsumption), three tracks on M5 against one on M3, where sram_clock
# gives no width. Run 31 routed the 82 um run up every pin channel on minimum-width M3 (182.2 ps
# at TT, limit 60). Here the nets lose their wires and are routed again with the given layers taken
# out of the global router's capacity over their channel, so that the vertical run goes higher.
# The router leaves the first and last gcell rows and columns of a region at full capacity when
# the adjustment is 1.0 (computeRegionAdjustments), so each region reaches 15 um past the channel
# on three sides; at the channel mouth, where the gate sits among rows, the pin keeps its access.
# The kit's extraction rules have one width per layer, so a wider wire reads at minimum-width
# resistance in sign-off: only the layer and the length count there (runs/clock_pin_slew.rst).
#
# Clock-gate net. eco_move_driver_towards_load moves the driver of a one-load clock net towards
# its load; on run 31 this put the long wire on the driver's input net and delayed its siblings.

set ::eco_sram_channel_margin 15.0
set ::eco_sram_region_layers {M2 M3}

proc eco_um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The eight SRAM clock nets, as database nets
proc eco_sram_clock_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set iterm [$inst findITerm clk]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco_clock_slew: macro [$inst getName] has no clock net"
      }
      lappend nets [$iterm getNet]
    }
  }
  if {[llength $nets] != 8} {
    error "eco_clock_slew: [llength $nets] SRAM clock nets found, not 8"
  }
  return $nets
}

# The bounding box, in um, of a net's iterm on a block master and of its driver
proc eco_sram_net_ends {net} {
  set macro ""
  set driver ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro $iterm
    } elseif {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$macro eq "" || $driver eq ""} {
    error "eco_clock_slew: [$net getName] lacks a macro pin or a driver"
  }
  return [list [$macro getBBox] [$driver getBBox]]
}

# The layers of eco_sram_region_layers (M2 and M3 unless set) out of the global router's capacity
# over each SRAM clock net's channel: from 2 um above the driver's pin to 15 um past the macro pin,
# and 15 um to either side of the run. Over the macro, whose obstructions cover M1 to M4, M2 and M3
# have no capacity anyway.
proc eco_sram_channel_regions {nets} {
  set die [[ord::get_db_block] getDieArea]
  set regions {}
  foreach net $nets {
    lassign [eco_sram_net_ends $net] pin gate
    set margin $::eco_sram_channel_margin
    set x0 [expr {max([eco_um [$die xMin]], min([eco_um [$pin xMin]], [eco_um [$gate xMin]]) - $margin)}]
    set x1 [expr {min([eco_um [$die xMax]], max([eco_um [$pin xMax]], [eco_um [$gate xMax]]) + $margin)}]
    if {[$pin yMin] > [$gate yMax]} {
      set y0 [expr {[eco_um [$gate yMax]] + 2.0}]
      set y1 [expr {min([eco_um [$die yMax]], [eco_um [$pin yMax]] + $margin)}]
    } else {
      set y0 [expr {max([eco_um [$die yMin]], [eco_um [$pin yMin]] - $margin)}]
      set y1 [expr {[eco_um [$gate yMin]] - 2.0}]
    }
    set region [list [format %.3f $x0] [format %.3f $y0] [format %.3f $x1] [format %.3f $y1]]
    foreach layer $::eco_sram_region_layers {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
    lappend regions [list [$net getName] $region]
  }
  return $regions
}

# Wires of the given nets destroyed, so that the global router routes them again
proc eco_destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# The driver of a one-load clock net moved towards its load by the fraction of the distance between
# their pins; returns the moved instance and the nets whose wires must be drawn again.
proc eco_move_driver_towards_load {load_pin_name fraction} {
  set block [ord::get_db_block]
  set load [sta::sta_to_db_pin [sta::find_pin $load_pin_name]]
  set net [$load getNet]
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$driver eq "" || $loads != 1} {
    error "eco_clock_slew: $load_pin_name is not the one load of a driven net"
  }
  set inst [$driver getInst]
  set lbox [$load getBBox]
  set dbox [$driver getBBox]
  set dx [expr {round($fraction * (([$lbox xMin] + [$lbox xMax]) / 2 - ([$dbox xMin] + [$dbox xMax]) / 2))}]
  set dy [expr {round($fraction * (([$lbox yMin] + [$lbox yMax]) / 2 - ([$dbox yMin] + [$dbox yMax]) / 2))}]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend nets [$iterm getNet]
    }
  }
  return [list $inst $nets]
}
