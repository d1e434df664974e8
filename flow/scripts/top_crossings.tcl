# Nets round the tile row
#
# Nothing can stand over a tile, and the tiles block M1 to M6, so a net
# between the south and the north band can only cross the row on M7 or in the
# 0.67 um gaps between tiles, with no buffer for about 190 um. The global
# placer weighs wire by its bounding box and sees no row, so a register between
# an SRAM at the north end of a shaper column and the configuration block in
# the middle of the south band may land in the north band just as well, and the
# scan stitch links flops of the north band to a tile's scan pins at its south
# edge. On the routed top of run 19-1 every net that crossed the row was of
# these two kinds, and they gave the worst data slew (0.626 ns at SS against
# 0.32, runs/19_top_route.rst).
#
# After global placement and the scan stitch, and before the stage's repair:
#  1. A cell over the row, or with a pin of its nets across the row from it,
#     moves to the place, among the band positions above and below it, below
#     and above its nets' pins and the four corners of the row, that gives the
#     least wire measured round the row's ends.
#  2. A net that still joins the south band with the north band gets a
#     buffer at each corner of the row on its way round the nearer end, in the
#     free area beside the row's ends. The repair then buffers each leg
#     along a band or a column, where buffers can stand. The top's repairs
#     remove no buffer (SKIP_BUFFER_REMOVAL in flow/xbar_top/config.mk), and
#     the stage gates count the nets that cross (flow/scripts/top_check.tcl).
#     A buffer with dont_touch would stop the repair, which cannot buffer a
#     net ahead of it (RSZ-3006).
# The pre-resize hook runs step 2 again on the scan enable's buffer tree
# (::ring_move_cells set to 0 there).
# Clock nets (their trunks are our own) and nets of more than 64 pins (the
# scan enable, which gets a tree of its own) are left alone; the second kind is
# counted in the log.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::dbu $dbu

proc ring_fail {message} {
  error "xbar_top crossings: $message"
}

# Geometry
set ring_tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xbar_tile"} { lappend ring_tiles $inst }
}
if {[llength $ring_tiles] != 8} {
  ring_fail "found [llength $ring_tiles] tiles, not 8"
}
set ::ring(x0) [tcl::mathfunc::min {*}[lmap t $ring_tiles { [$t getBBox] xMin }]]
set ::ring(x1) [tcl::mathfunc::max {*}[lmap t $ring_tiles { [$t getBBox] xMax }]]
set ::ring(y0) [tcl::mathfunc::min {*}[lmap t $ring_tiles { [$t getBBox] yMin }]]
set ::ring(y1) [tcl::mathfunc::max {*}[lmap t $ring_tiles { [$t getBBox] yMax }]]
# Corner points, 3 um into the free area
set ::ring(xw) [expr {$::ring(x0) - round(3.0 * $dbu)}]
set ::ring(xe) [expr {$::ring(x1) + round(3.0 * $dbu)}]
set ::ring(ys) [expr {$::ring(y0) - round(3.0 * $dbu)}]
set ::ring(yn) [expr {$::ring(y1) + round(3.0 * $dbu)}]
set ::ring(overlap) [expr {round(5.0 * $dbu)}]

# Boxes where no cell may be moved: macros, and placement regions for cells
# outside their group
set ::ring_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::ring_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set ::ring_regions {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend ::ring_regions [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Side of the row for a point: S, N, W, E
proc ring_side {x y} {
  if {$y <= $::ring(y0)} { return S }
  if {$y >= $::ring(y1)} { return N }
  if {$x <= $::ring(x0)} { return W }
  if {$x >= $::ring(x1)} { return E }
  # Between two tiles: the nearer band
  return [expr {2 * $y < $::ring(y0) + $::ring(y1) ? "S" : "N"}]
}

# Whether the box of two points covers the row by more than 5 um both ways
proc ring_over {ax ay bx by} {
  set w [expr {min(max($ax, $bx), $::ring(x1)) - max(min($ax, $bx), $::ring(x0))}]
  set h [expr {min(max($ay, $by), $::ring(y1)) - max(min($ay, $by), $::ring(y0))}]
  return [expr {$w > $::ring(overlap) && $h > $::ring(overlap)}]
}

proc ring_band_y {side} {
  return [expr {$side eq "S" ? $::ring(ys) : $::ring(yn)}]
}

proc ring_column_x {side} {
  return [expr {$side eq "W" ? $::ring(xw) : $::ring(xe)}]
}

proc ring_length {points} {
  set total 0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set total [expr {$total + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }
  return $total
}

# Corners from a to b round the row's ends, shortest way; none if the box of
# the two points stays off the row
proc ring_corners {ax ay bx by} {
  if {![ring_over $ax $ay $bx $by]} { return {} }
  set sa [ring_side $ax $ay]
  set sb [ring_side $bx $by]
  if {$sa eq $sb} { return {} }
  set pair "$sa$sb"
  switch -- $pair {
    SN - NS {
      set best {}
      foreach column {W E} {
        set x [ring_column_x $column]
        set corners [list [list $x [ring_band_y $sa]] [list $x [ring_band_y $sb]]]
        set length [ring_length [concat [list [list $ax $ay]] $corners [list [list $bx $by]]]]
        if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $corners] }
      }
      return [lindex $best 1]
    }
    WE - EW {
      set best {}
      foreach band {S N} {
        set y [ring_band_y $band]
        set corners [list [list [ring_column_x $sa] $y] [list [ring_column_x $sb] $y]]
        set length [ring_length [concat [list [list $ax $ay]] $corners [list [list $bx $by]]]]
        if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $corners] }
      }
      return [lindex $best 1]
    }
    SW - WS { return [list [list $::ring(xw) $::ring(ys)]] }
    SE - ES { return [list [list $::ring(xe) $::ring(ys)]] }
    NW - WN { return [list [list $::ring(xw) $::ring(yn)]] }
    NE - EN { return [list [list $::ring(xe) $::ring(yn)]] }
  }
  ring_fail "no way from side $sa to side $sb"
}

# Corners for a pair on opposite bands. Elsewhere the global router goes
# round by itself: the row blocks M1 to M6, so no wire can run east or west
# over it, while M7 and the gaps between tiles let a wire run north or south
# across it for 190 um with nowhere for a buffer.
# A pair on opposite bands crosses unless both points lie beyond the same
# end of the row; a straight north-south wire is as much a crossing as a
# slanted one.
proc ring_crossing {ax ay bx by} {
  if {"[ring_side $ax $ay][ring_side $bx $by]" ni {SN NS}} { return {} }
  if {max($ax, $bx) <= $::ring(x0) || min($ax, $bx) >= $::ring(x1)} { return {} }
  return [ring_corners_across $ax $ay $bx $by]
}

# Corners of a north-south pair round the nearer end of the row
proc ring_corners_across {ax ay bx by} {
  set best {}
  foreach column {W E} {
    set x [ring_column_x $column]
    set corners [list [list $x [ring_band_y [ring_side $ax $ay]]] [list $x [ring_band_y [ring_side $bx $by]]]]
    set length [ring_length [concat [list [list $ax $ay]] $corners [list [list $bx $by]]]]
    if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $corners] }
  }
  return [lindex $best 1]
}

# Wire length from a to b round the row
proc ring_distance {ax ay bx by} {
  return [ring_length [concat [list [list $ax $ay]] [ring_corners $ax $ay $bx $by] [list [list $bx $by]]]]
}

proc ring_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets that the passes consider
# Each net's pin count and whether it is a clock, supply or ground net,
# read once: a net's lists are long, and a cell's pins would read them again
set ::ring_nets {}
foreach net [$block getNets] {
  set pins [expr {[$net getITermCount] + [llength [$net getBTerms]]}]
  set clock [expr {[$net getSigType] in {CLOCK POWER GROUND}}]
  if {!$clock && $pins <= 64} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock 1; break }
    }
  }
  # A large net counts as a clock net if any pin of it is a clock pin; its
  # pins are read only when a crossing has to be reported
  if {!$clock && $pins > 64} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock 1; break }
    }
  }
  dict set ::ring_nets $net [list $pins $clock]
}

proc ring_clock_net {net} {
  return [lindex [dict get $::ring_nets $net] 1]
}

proc ring_pins {net} {
  return [lindex [dict get $::ring_nets $net] 0]
}

# Points of a net's pins other than the given instance's
proc ring_net_points {net skip} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $skip} continue
    lappend points [ring_centre [$iterm getBBox]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend points [ring_centre [$bpin getBBox]]
      break
    }
  }
  return $points
}

# The region whose box holds a point, or NULL
proc ring_region_at {x y} {
  foreach item $::ring_regions {
    lassign $item region x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return $region }
  }
  return NULL
}

# Whether a cell may go to a point: not over a macro or the row, and a member
# of a region stays inside it. Any other cell may go into a region and then
# joins its group, since the legalizer keeps non-members out: tile 4's tie
# cells and pin drivers face the configuration region.
proc ring_allowed {inst x y} {
  foreach box $::ring_macros {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 0 }
  }
  if {$x > $::ring(x0) && $x < $::ring(x1) && $y > $::ring(y0) && $y < $::ring(y1)} { return 0 }
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    # A member must stay in its region
    set in_any 0
    foreach item $::ring_regions {
      lassign $item region x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set in_any 1 }
    }
    if {!$in_any} { return 0 }
  }
  return 1
}

# 1. Cells moved round the row
set moved 0
set joined 0
set moved_over 0
set moved_wire 0
if {![info exists ::ring_move_cells]} {
  set ::ring_move_cells 1
}
for {set pass 1} {$::ring_move_cells && $pass <= 3} {incr pass} {
  set moved_now 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
    if {[$inst getPlacementStatus] ni {PLACED SUGGESTED}} continue
    if {[$inst isDoNotTouch]} continue
    # The scan stitch puts each lockup latch beside the scan pin or flop it
    # serves, and clock gates stand with their registers
    set latch [regexp {^(DLL|DHL|ICG)} [$master getName]]
    # Pins on nets of up to 32 pins, leaving out clock and scan pins
    set points {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {SI SE}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [ring_pins $net] > 32 || [ring_clock_net $net]} continue
      if {[string match scan_* [$net getName]]} continue
      lappend points {*}[ring_net_points $net $inst]
    }
    set box [$inst getBBox]
    lassign [ring_centre $box] cx cy
    # A cell over the row always moves: the legalizer would put it in the
    # nearer band whatever its nets, which made four crossings in a trial on
    # run 19's placement. Others move only if a pin of their nets stands
    # across the row from them (a tie cell placed in the band opposite its
    # tile pin, too), and only for 30 um and a fifth less wire.
    set over [expr {$cx > $::ring(x0) && $cx < $::ring(x1) && $cy > $::ring(y0) && $cy < $::ring(y1)}]
    if {!$over} {
      if {$latch} continue
      set across 0
      foreach point $points {
        if {[llength [ring_crossing $cx $cy {*}$point]]} { set across 1; break }
      }
      if {!$across} continue
    }
    set cost_now 0
    foreach point $points { set cost_now [expr {$cost_now + [ring_distance $cx $cy {*}$point]}] }
    set candidates [list \
      [list $cx $::ring(ys)] [list $cx $::ring(yn)] \
      [list $::ring(xw) $::ring(ys)] [list $::ring(xw) $::ring(yn)] \
      [list $::ring(xe) $::ring(ys)] [list $::ring(xe) $::ring(yn)]]
    foreach point $points {
      lappend candidates [list [lindex $point 0] $::ring(ys)] [list [lindex $point 0] $::ring(yn)]
    }
    # Ties go to the nearer place
    set best ""
    foreach candidate $candidates {
      lassign $candidate x y
      if {![ring_allowed $inst $x $y]} continue
      set cost 0
      foreach point $points { set cost [expr {$cost + [ring_distance $x $y {*}$point]}] }
      set rank [expr {$cost + 0.01 * (abs($x - $cx) + abs($y - $cy))}]
      if {$best eq "" || $rank < [lindex $best 0]} { set best [list $rank $cost $x $y] }
    }
    if {$best eq ""} {
      if {$over} {
        ring_fail "no free place for [$inst getName] over the tile row"
      }
      continue
    }
    lassign $best rank cost x y
    if {!$over && ($cost_now - $cost < 30 * $::dbu || $cost > 0.8 * $cost_now)} continue
    set half_w [expr {([$box xMax] - [$box xMin]) / 2}]
    set half_h [expr {([$box yMax] - [$box yMin]) / 2}]
    $inst setLocation [expr {$x - $half_w}] [expr {$y - $half_h}]
    set region [ring_region_at $x $y]
    if {$region ne "NULL" && [$inst getGroup] eq "NULL"} {
      [lindex [$region getGroups] 0] addInst $inst
      incr joined
    }
    if {$over} {
      incr moved_over
    } else {
      puts [format "xbar_top crossings: %s from (%.1f, %.1f) to (%.1f, %.1f), %.0f um of wire to %.0f" \
        [$inst getName] [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] [expr {$cost_now / double($dbu)}] [expr {$cost / double($dbu)}]]
    }
    incr moved_now
    if {!$over} {
      set moved_wire [expr {$moved_wire + $cost_now - $cost}]
    }
  }
  incr moved $moved_now
  utl::info FLW 931 "xbar_top crossings: pass $pass moved $moved_now cells round the row"
  if {$moved_now == 0} break
}

# 2. Buffers at the row's corners
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
if {$buffer_master eq "NULL"} {
  ring_fail "no cell BUFx4f_ASAP7_75t_L"
}
# Names go on from the last corner buffer of an earlier call
set buffer_count 0
set ring_serial 0
foreach inst [$block getInsts] {
  if {[regexp {^ring_buffer_(\d+)$} [$inst getName] -> index]} {
    set ring_serial [expr {max($ring_serial, $index)}]
  }
}
set detoured 0
set large {}
set nets [$block getNets]
foreach net $nets {
  if {[ring_clock_net $net]} continue
  set driver ""
  set driver_point ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      set driver_point [ring_centre [$iterm getBBox]]
    }
  }
  if {$driver eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $bterm
        foreach bpin [$bterm getBPins] { set driver_point [ring_centre [$bpin getBBox]]; break }
      }
    }
  }
  if {$driver eq "" || $driver_point eq ""} continue
  lassign $driver_point dx dy
  # Sinks that need corners
  set routes {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    lassign [ring_centre [$iterm getBBox]] sx sy
    set corners [ring_crossing $dx $dy $sx $sy]
    if {[llength $corners]} { lappend routes [list $iterm $corners] }
  }
  foreach bterm [$net getBTerms] {
    if {$bterm eq $driver} continue
    foreach bpin [$bterm getBPins] {
      lassign [ring_centre [$bpin getBBox]] sx sy
      set corners [ring_crossing $dx $dy $sx $sy]
      if {[llength $corners]} { lappend routes [list $bterm $corners] }
      break
    }
  }
  if {![llength $routes]} continue
  if {[ring_pins $net] > 64} {
    lappend large "[$net getName] ([ring_pins $net] pins)"
    continue
  }
  incr detoured
  set legs {}
  foreach route $routes {
    lassign $route iterm corners
    set current $net
    set key ""
    foreach corner $corners {
      append key "/[join $corner ,]"
      if {[dict exists $legs $key]} {
        set current [dict get $legs $key]
        continue
      }
      incr buffer_count
      incr ring_serial
      set name "ring_buffer_$ring_serial"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      lassign $corner x y
      $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $current
      set leg [odb::dbNet_create $block "ring_net_$ring_serial"]
      [$buffer findITerm Y] connect $leg
      dict set legs $key $leg
      set current $leg
    }
    # An instance pin or a port
    $iterm disconnect
    $iterm connect $current
  }
}
foreach item $large {
  utl::warn FLW 932 "xbar_top crossings: net $item crosses the row and is left to its own tree"
}
utl::info FLW 933 [format "xbar_top crossings: %d cells moved off the row, %d moved round it (%.0f um less wire), %d of them into a region, %d nets rerouted round it with %d corner buffers" \
  $moved_over [expr {$moved - $moved_over}] [expr {$moved_wire / double($dbu)}] $joined $detoured $buffer_count]
