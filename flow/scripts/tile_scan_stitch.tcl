# Scan chain of the tile, stitched by location after global placement
#
# SDFH flops have only QN, so each flop's SI takes the previous flop's QN and
# the chain inverts once per flop: flop k from scan_in holds scan_in inverted
# k - 1 times. An inverter ahead of scan_out evens out an odd flop count, so
# that scan_out repeats scan_in after as many shifts as there are flops.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc tile_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "scan stitch: no cell $name"
  }
  return $master
}

proc tile_pin_centre {name} {
  set box [[[[ord::get_db_block] findBTerm $name] getBPins] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A point in the core next to a pin, raised by rise
proc tile_beside_pin {name rise} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [expr {round(0.4 * [$block getDbUnitsPerMicron])}]
  lassign [tile_pin_centre $name] x y
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin) + $rise, [$core yMax] - $margin)}]
  return [list $x $y]
}

# Scan flops and their centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {![llength $flops]} {
  error "scan stitch: no scan flop"
}

# Chain order
# From scan_in, the chain takes the nearest flop not yet in it, and a flop on
# another clock branch counts 8 um farther away. Across two clock branches
# the skew reached 25 ps at the fast corner, where most such links missed
# hold, against none within a branch. The search looks in squares of 2 um,
# ring by ring, until no nearer flop can remain.
lassign [tile_pin_centre scan_in] from_x from_y
set margin [expr {round(0.4 * $dbu)}]
set penalty [expr {round(8.0 * $dbu)}]
set bucket [expr {round(2.0 * $dbu)}]

set buckets {}
foreach flop $flops {
  lassign $flop inst x y
  set branch [[$inst findITerm CLK] getNet]
  dict lappend buckets "[expr {$x / $bucket}],[expr {$y / $bucket}]" [list $inst $x $y $branch]
}
set columns [expr {[$core xMax] / $bucket + 1}]
set rows [expr {[$core yMax] / $bucket + 1}]

set chain {}
set from_branch ""
while {[llength $chain] < [llength $flops]} {
  set home_x [expr {$from_x / $bucket}]
  set home_y [expr {$from_y / $bucket}]
  set best ""
  set best_cost 0
  for {set ring 0} {$ring <= max($columns, $rows)} {incr ring} {
    if {$best ne "" && ($ring - 1) * $bucket > $best_cost} break
    for {set i [expr {$home_x - $ring}]} {$i <= $home_x + $ring} {incr i} {
      for {set j [expr {$home_y - $ring}]} {$j <= $home_y + $ring} {incr j} {
        if {max(abs($i - $home_x), abs($j - $home_y)) != $ring} continue
        if {![dict exists $buckets "$i,$j"]} continue
        foreach candidate [dict get $buckets "$i,$j"] {
          lassign $candidate inst x y branch
          set cost [expr {abs($x - $from_x) + abs($y - $from_y) + ($branch eq $from_branch ? 0 : $penalty)}]
          if {$best eq "" || $cost < $best_cost} {
            set best $candidate
            set best_cost $cost
            set best_key "$i,$j"
          }
        }
      }
    }
  }
  set remaining [lsearch -all -inline -not -exact [dict get $buckets $best_key] $best]
  if {[llength $remaining]} {
    dict set buckets $best_key $remaining
  } else {
    dict unset buckets $best_key
  }
  lassign $best inst from_x from_y from_branch
  lappend chain [list $inst $from_x $from_y]
}

# Old ends
# SI of every flop is tied to its own QN until now, and scan_out to a tie cell.
set scan_in [[$block findBTerm scan_in] getNet]
set scan_out [[$block findBTerm scan_out] getNet]
foreach iterm [$scan_out getITerms] {
  set tie [$iterm getInst]
  $iterm disconnect
  if {[string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
  }
}
if {[llength [$scan_in getITerms]]} {
  error "scan stitch: scan_in already has loads"
}

# Input end
# scan_in reaches the first flop through a buffer beside the pin.
set buffer [odb::dbInst_create $block [tile_master BUFx2_ASAP7_75t_L] scan_in_buffer]
$buffer setLocation {*}[tile_beside_pin scan_in 0]
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $scan_in
set previous [odb::dbNet_create $block scan_in_buffered]
[$buffer findITerm Y] connect $previous

# Flops in order
set length 0
lassign [tile_pin_centre scan_in] last_x last_y
foreach flop $chain {
  lassign $flop inst x y
  set si [$inst findITerm SI]
  $si disconnect
  $si connect $previous
  set previous [[$inst findITerm QN] getNet]
  set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
  set last_x $x
  set last_y $y
}

# Output end
# An inverter on an odd chain, then a buffer beside the pin.
set count [llength $chain]
lassign [tile_pin_centre scan_out] out_x out_y
if {$count % 2} {
  set inverter [odb::dbInst_create $block [tile_master INVx2_ASAP7_75t_L] scan_out_inverter]
  $inverter setLocation {*}[tile_beside_pin scan_out [expr {2 * $margin}]]
  $inverter setPlacementStatus PLACED
  [$inverter findITerm A] connect $previous
  set previous [odb::dbNet_create $block scan_out_even]
  [$inverter findITerm Y] connect $previous
}
set buffer [odb::dbInst_create $block [tile_master BUFx2_ASAP7_75t_L] scan_out_buffer]
$buffer setLocation {*}[tile_beside_pin scan_out 0]
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $previous
[$buffer findITerm Y] connect $scan_out
set length [expr {$length + abs($out_x - $last_x) + abs($out_y - $last_y)}]

global_connect

# Chain order for the shift simulation
set listing [open $::env(REPORTS_DIR)/scan_chain.txt w]
puts $listing "# position instance (scan_in first); scan_out = scan_in after $count shifts"
set position 0
foreach flop $chain {
  puts $listing "[incr position] [[lindex $flop 0] getName]"
}
close $listing

puts [format "Scan stitch: one chain of %d flops, %s at scan_out, %.0f um between neighbours" \
  $count [expr {$count % 2 ? "inverter" : "no inverter"}] [expr {$length / double($dbu)}]]
