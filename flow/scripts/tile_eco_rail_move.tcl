# Repair of the routing violations that the tile's rail stage leaves
#
# Runs in the rail stage (make tile-rail, variant eco_rail) after
# flow/scripts/tile_eco_rail.tcl, in a session of its own, on that script's
# 6_1_fill.odb and its router's report 6_rail_drc.rpt, and writes
# 6_1_fill.odb again. With no violation it changes nothing.
#
# Why a session of its own: on run 26-6 the same move as below, run in the
# rail script's session after its detailed route, moved _25719_ 5.56 um, and
# the router then reported the M2 short between _05473_ and net2726 again at
# the same place, over the moved cell's old pin; in a fresh session on run
# 26-1's database the move cleared it (run 26-5, runs/26_tile_final.rst).
# Fails the stage on any violation that remains.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL

proc move_fail {message} {
  error "tile rail move: $message"
}

set database $::env(RESULTS_DIR)/6_1_fill.odb
set drc_report $::env(REPORTS_DIR)/6_rail_drc.rpt
foreach file [list $database $drc_report] {
  if {![file exists $file]} {
    move_fail "$file is missing"
  }
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc rail_violations {drc_report} {
  if {![file exists $drc_report]} {
    move_fail "the router wrote no $drc_report"
  }
  set stream [open $drc_report]
  set text [read $stream]
  close $stream
  set count [regexp -all {violation type} $text]
  set names {}
  set boxes {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*bbox = \(\s*(\S+),\s*(\S+)\s*\) - \(\s*(\S+),\s*(\S+)\s*\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
      continue
    }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  if {[llength $boxes] != $count} {
    move_fail "$drc_report holds $count violations and [llength $boxes] boxes"
  }
  return [list $count $names $boxes]
}
# Signal nets with a pin that overlaps one of the boxes (um) grown by reach um
proc rail_nets_near {boxes reach} {
  global block dbu
  set found {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set wx0 [expr {round(($x0 - $reach) * $dbu)}]
    set wy0 [expr {round(($y0 - $reach) * $dbu)}]
    set wx1 [expr {round(($x1 + $reach) * $dbu)}]
    set wy1 [expr {round(($y1 + $reach) * $dbu)}]
    foreach inst [$block getInsts] {
      set ibox [$inst getBBox]
      if {[$ibox xMax] < $wx0 || [$ibox xMin] > $wx1 || [$ibox yMax] < $wy0 || [$ibox yMin] > $wy1} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set pbox [$iterm getBBox]
        if {[$pbox xMax] < $wx0 || [$pbox xMin] > $wx1 || [$pbox yMax] < $wy0 || [$pbox yMin] > $wy1} continue
        if {$net ni $found} {
          lappend found $net
        }
      }
    }
  }
  return $found
}
lassign [rail_violations $drc_report] count names boxes
puts "tile rail move: $count routing violations after the rail stage's route"
if {$count == 0} {
  return
}

set drt_args {}
append_env_var drt_args dbProcessNode -db_process_node 1
append_env_var drt_args OR_SEED -or_seed 1
append_env_var drt_args OR_K -or_k 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set drt_end_iter 24

remove_fillers
# Net names of the router's report, as the database holds them
proc rail_report_nets {names} {
  global block
  set nets {}
  foreach name $names {
    # The report escapes brackets; the database may hold the name either way.
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      move_fail "the router's report names net $name, which the design does not hold"
    }
    if {[$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  return $nets
}

# Round 1: the cells under a violation move. On runs 25-2 and 26-1 the M2
# short between _05473_ and net2726 came back after every round that only
# routed nets again, with the signal nets within 0.5 um and then 1.5 um of it
# (runs/25_tile_rebuild.rst, runs/26_tile_final.rst): it lies over pin A2 of
# _25719_, whose A1 and A2 pins are 94 nm tall, where the wire of _05473_
# crosses on its way to the next cell's A1. Each cell with a pin of a named
# net inside a violation's box is asked for the row above its own, and the
# legalizer puts it at the nearest free place with every other cell held and
# its own place blocked; the nets on its pins, the named nets and the signal
# nets with a pin within 0.5 um of the box lose their wires and are routed
# again.
lassign [rail_violations $drc_report] count names boxes
if {$count > 0} {
  set movers {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set bx0 [expr {round($x0 * $dbu)}]
    set by0 [expr {round($y0 * $dbu)}]
    set bx1 [expr {round($x1 * $dbu)}]
    set by1 [expr {round($y1 * $dbu)}]
    foreach net [rail_report_nets $names] {
      if {[$net getSigType] eq "CLOCK"} continue
      foreach iterm [$net getITerms] {
        set pbox [$iterm getBBox]
        if {[$pbox xMax] < $bx0 || [$pbox xMin] > $bx1 || [$pbox yMax] < $by0 || [$pbox yMin] > $by1} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" || $inst in $movers} continue
        lappend movers $inst
      }
    }
  }
  global_route -start_incremental
  if {[llength $movers]} {
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $movers} {
        $inst setPlacementStatus FIRM
        lappend held $inst
      }
    }
    set origins [dict create]
    set blockages {}
    foreach inst $movers {
      lassign [$inst getOrigin] x y
      dict set origins [$inst getName] [list $x $y]
      set box [$inst getBBox]
      lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      $inst setLocation $x [expr {$y + [[$inst getMaster] getHeight]}]
    }
    detailed_placement
    foreach blockage $blockages {
      odb::dbBlockage_destroy $blockage
    }
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
  }
  set nets [rail_report_nets $names]
  foreach inst $movers {
    lassign [dict get $origins [$inst getName]] x y
    lassign [$inst getOrigin] legal_x legal_y
    puts [format "tile rail move: round 1: %s moved %.2f um" [$inst getName] \
      [expr {(abs($legal_x - $x) + abs($legal_y - $y)) / double($dbu)}]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {$net ni $nets} {
        lappend nets $net
      }
    }
  }
  foreach net [rail_nets_near $boxes 0.5] {
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  puts "tile rail move: round 1: $count violations, [llength $movers] cells moved, [llength $nets] nets to route again"
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -droute_end_iter $drt_end_iter -verbose 1 {*}$drt_args
}

# Round 2: the named nets and the signal nets with a pin within 1.5 um of a
# violation left lose their wires and are routed again. What remains then
# fails the stage below.
lassign [rail_violations $drc_report] count names boxes
if {$count > 0} {
  set nets [rail_report_nets $names]
  set near 0
  foreach net [rail_nets_near $boxes 1.5] {
    if {$net ni $nets} {
      lappend nets $net
      incr near
    }
  }
  puts "tile rail move: round 2: $count violations, [llength $nets] signal nets to route again: [join $names {, }] and $near with a pin within 1.5 um"
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -droute_end_iter $drt_end_iter -verbose 1 {*}$drt_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_rail_move_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $database
if {![design_is_routed]} {
  move_fail "nets are left unrouted"
}
set violations [lindex [rail_violations $drc_report] 0]
puts "tile rail move: $violations routing violations"
if {$violations > 0} {
  move_fail "$violations routing violations remain (see 6_rail_drc.rpt)"
}
