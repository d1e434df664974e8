# Clock gates split by location
#
# Each queue slot's beat register is written through one clock gate, but its
# 64 bits follow the row-bus bit lanes across the whole width of the tile. One
# gate for all of them put every gate at the centre and laid 103 gated trees
# over one another, which left global routing with an overflow of ten times
# the capacity there. So every gate with more than 16 flops is copied, the
# flops are shared out by halving their region along its longer side, and each
# copy stands at the centre of its own share. The copies take the same clock,
# enable and test enable, so the function stays as it is.

set block [ord::get_db_block]
set most 16

proc tile_halve {points most} {
  if {[llength $points] <= $most} {
    return [list $points]
  }
  set xs [lsort -integer [lmap point $points { lindex $point 1 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 2 }]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [tile_halve [lrange $sorted 0 [expr {$half - 1}]] $most] \
    [tile_halve [lrange $sorted $half end] $most]]
}

proc tile_centre {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 1]
    incr sum_y [lindex $point 2]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}

set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $sinks] <= $most} continue

  set shares [tile_halve $sinks $most]
  lassign [tile_centre [lindex $shares 0]] x y
  $gate setLocation $x $y
  set index 0
  foreach share [lrange $shares 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_part$index"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_part$index"]
    [$copy findITerm GCLK] connect $net
    foreach point $share {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
    }
    lassign [tile_centre $share] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr copies
  }
}

puts "Clock gates: [llength $gates] gates, $copies copies added"
