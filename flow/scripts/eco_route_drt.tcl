# Detailed route of the ECO's new and touched nets, with every other wire held.
#
# Reads the database of eco_route.tcl, in which the new cells are placed, the touched nets have
# guides and no wires, and every other net keeps its wiring. The nets with wiring within 2 um of a
# new cell stay free for the router to move: on run 30's database, with every net held, two shorts
# on M2 stayed through the router's passes. Every other net is held: its wiring is copied into
# special wiring, which the router reads as fixed shapes and never rips up, and its own wire is
# detached until the route is done. On run 29's route a plain incremental detailed route instead
# reworked the whole die at the memory of a full route, found 2,737 violations in its first pass and
# stopped with DRT-1231 on a pin that the ECO had not touched (runs/eco_rounds.rst).
set asap7 $::env(FLOW_HOME)/platforms/asap7
set run $::env(RUN_DIR)
read_db $run/5_4_eco_place.odb
source $run/5_4_eco_place.tcl
set block [ord::get_db_block]
set report [open $run/5_4_eco_route_drt.txt w]
proc note {text} {
  puts $::report $text
  flush $::report
  puts "eco: $text"
}

set rerouted {}
foreach name $eco_rerouted {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: the rerouted net $name is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    error "eco: the rerouted net $name still has a wire"
  }
  if {![llength [$net getGuides]]} {
    error "eco: the rerouted net $name has no global-route guides"
  }
  dict set rerouted $name 1
}

# With no new cell and no net to route the router finds no guides and stops (DRT-0626, run 32), so
# the swapped route goes on as it is, with its own extraction.
if {![dict size $rerouted] && ![llength $eco_new_cells]} {
  note "detailed route: no new cell and no net to route, the route is unchanged"
  write_db $run/5_4_eco_route.odb
  source flow/scripts/cut_rc.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $asap7/rcx_patterns.rules
  write_spef $run/5_4_eco_route.spef
  close $report
  exit
}

# A held segment keeps its drawn box, with a shape type other than NONE so that the router adds no
# end extension to it, and a via keeps its definition and origin. The held net's global-route
# guides are dropped, since the router reads the guides of special nets too and stops on them
# (DRT-0218, a guide not connected to the design); no later stage reads them.
set halos {}
foreach name $eco_new_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: the new cell $name is not in the database"
  }
  set box [$inst getBBox]
  lappend halos [list [expr {[$box xMin] - 2000}] [expr {[$box yMin] - 2000}] \
    [expr {[$box xMax] + 2000}] [expr {[$box yMax] + 2000}]]
}
set held {}
set held_shapes 0
set free_nets 0
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $rerouted [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes {}
  set near 0
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      foreach halo $halos {
        lassign $halo hx0 hy0 hx1 hy1
        if {$x1 >= $hx0 && $x0 <= $hx1 && $y1 >= $hy0 && $y0 <= $hy1} {
          set near 1
        }
      }
      if {[$shape isVia]} {
        set tech_via [$shape getTechVia]
        lappend shapes [list via [expr {$tech_via ne "NULL" ? $tech_via : [$shape getVia]}] {*}[$shape getViaXY]]
      } else {
        lappend shapes [list box [$shape getTechLayer] $x0 $y0 $x1 $y1]
      }
    }
  }
  if {$near} {
    incr free_nets
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via vx vy
      odb::dbSBox_create $swire $via $vx $vy IOWIRE
    } else {
      lassign $shape kind layer x0 y0 x1 y1
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 IOWIRE
    }
  }
  incr held_shapes [llength $shapes]
  $wire detach
  # The router reads the guides of special nets too, and stops on them (DRT-0218, a guide not
  # connected to the design), so the held nets give theirs up; no later stage reads them.
  $net clearGuides
  $net setSpecial
  # The router's pin access skips the pins of special nets and keeps the access points that it read
  # for them, whose database objects it destroys when it rewrites their cells' access patterns; the
  # write-back then crashed on them (signal 11 in dbITerm::setAccessPoint, twice on run 30's
  # database). The held pins give up their preferred access points, which no later stage reads.
  foreach iterm [$net getITerms] {
    $iterm clearPrefAccessPoints
  }
  lappend held $net $wire $swire
}
note "free: $free_nets routed nets within 2 um of the [llength $halos] new cells"
note "held: [expr {[llength $held] / 3}] nets with $held_shapes shapes as special wiring"

detailed_route -output_drc $run/5_4_eco_route_drc.rpt -or_seed 1 -verbose 1

# The held nets get their own wires back.
foreach {net wire swire} $held {
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}

set drc [open $run/5_4_eco_route_drc.rpt]
set violations [regexp -all -line {violation type} [read $drc]]
close $drc
note "detailed route: [dict size $rerouted] nets, $violations violations"
if {$violations} {
  error "eco: the incremental route left $violations DRC violations, see 5_4_eco_route_drc.rpt"
}
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}
write_db $run/5_4_eco_route.odb

# Parasitics of the routed ECO, extracted once the database is written, since extraction drops the
# router's patches
source flow/scripts/cut_rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7/rcx_patterns.rules
write_spef $run/5_4_eco_route.spef
close $report
