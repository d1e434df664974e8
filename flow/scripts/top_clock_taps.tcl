# Taps of the clock trunks (top_clock_trunk.tcl) and their latencies
#
# A tap's latency is the mean over the register clock pins below it, or for a
# tile the arrival at its clk pin plus the tile's own insertion from its view
# at that corner. The tree stage balances on it (top_clock_balance.tcl), and
# each later stage reports it (taps_report).

proc taps_insertion {lib_file} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set found {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "xbar_top taps: $lib_file has no ${kind}_clock_tree_path rise"
    }
    lappend found $value
  }
  return [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
}

proc taps_insertions {} {
  set insertions [dict create]
  foreach corner $::env(CORNERS) {
    set tile_lib [lsearch -inline -glob $::env(${corner}_LIB_FILES) *xbar_tile_${corner}.lib]
    if {$tile_lib eq ""} {
      error "xbar_top taps: ${corner}_LIB_FILES names no view of the tile at $corner"
    }
    dict set insertions $corner [taps_insertion $tile_lib]
  }
  return $insertions
}

# Register clock pins below a net, through buffers, inverters and clock gates
proc taps_sinks {net} {
  set found {}
  set stack [list $net]
  while {[llength $stack]} {
    set stack [lassign $stack net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master] || ([string match ICG* $master] && $pin eq "CLK")} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend stack [$output getNet]
        }
      } elseif {![[$inst getMaster] isBlock]} {
        lappend found "[string map {\\ ""} [$inst getName]]/$pin"
      }
    }
  }
  return $found
}

proc taps_find {} {
  set taps [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clktrunk_tap_(.+)$} [$inst getName] -> name]} continue
    set net [[$inst findITerm Y] getNet]
    set tile ""
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "xbar_tile"} {
        set tile [$iterm getInst]
      }
    }
    dict set taps $name [dict create inst $inst tile $tile sinks [taps_sinks $net]]
  }
  if {![dict size $taps]} {
    error "xbar_top taps: no tap of the clock trunk found"
  }
  return $taps
}

# Latency of every tap at each corner, in ps
proc taps_latencies {taps insertions} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set by_pin [dict create]
  foreach clock {clk cfg_clk} {
    if {![dict exists $all $clock]} {
      error "xbar_top taps: no register is clocked by $clock"
    }
    dict for {pin corners} [dict get $all $clock] {
      dict set by_pin [sta::get_full_name $pin] $corners
    }
  }
  set result [dict create]
  dict for {name tap} $taps {
    foreach corner $::env(CORNERS) {
      if {[dict get $tap tile] ne ""} {
        set pin [get_pins [string map {\\ ""} [[dict get $tap tile] getName]]/clk]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $times clk $corner]} {
          error "xbar_top taps: no clk arrival at [get_full_name $pin] at $corner"
        }
        set latency [expr {[sta::time_sta_ui [dict get $times clk $corner]] + [dict get $insertions $corner]}]
      } else {
        set sum 0.0
        set count 0
        foreach pin [dict get $tap sinks] {
          if {[dict exists $by_pin $pin $corner]} {
            set sum [expr {$sum + [sta::time_sta_ui [dict get $by_pin $pin $corner]]}]
            incr count
          }
        }
        if {!$count} {
          error "xbar_top taps: no latency for the registers of tap $name at $corner"
        }
        set latency [expr {$sum / $count}]
      }
      dict set result $name $corner $latency
    }
  }
  return $result
}


# Table of the taps' latencies, with the pad stages ahead of each
proc taps_report {stage} {
  set insertions [taps_insertions]
  set taps [taps_find]
  set latencies [taps_latencies $taps $insertions]
  set block [ord::get_db_block]
  set pads [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clktrunk_pad_(.+)_\d+$} [$inst getName] -> name]} { dict incr pads $name }
  }
  dict for {name tap} $taps {
    set text {}
    foreach corner $::env(CORNERS) {
      lappend text [format "%s %.1f" $corner [dict get $latencies $name $corner]]
    }
    set count [expr {[dict exists $pads $name] ? [dict get $pads $name] : 0}]
    utl::info FLW 945 [format "xbar_top taps at %s: %-14s %5d sinks %2d pads, latency %s ps" \
      $stage $name [llength [dict get $tap sinks]] $count [join $text {, }]]
  }
  set report {}
  foreach corner $::env(CORNERS) {
    set values {}
    dict for {name corners} $latencies { lappend values [dict get $corners $corner] }
    lappend report [format "%s %.1f to %.1f ps" $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  utl::info FLW 944 "xbar_top taps at $stage: latencies [join $report {; }]"
  return $latencies
}

# Pad stages ahead of a tap buffer, from the tap up to the trunk
proc taps_pads {name tap} {
  set pads {}
  set load [dict get $tap inst]
  while 1 {
    set driver ""
    foreach iterm [[[$load findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match clktrunk_pad_${name}_* [$driver getName]]} {
      return $pads
    }
    lappend pads $driver
    set load $driver
  }
}

# Adds count pad stages at the trunk end of a tap's chain. Pads zig-zag
# between the tap buffer's site and one pad_length away: up and down in the
# shaper columns and towards the core's edge in the bands, where the row
# buses take most horizontal tracks.
proc taps_add_pads {name tap count} {
  global taps_pad_cell taps_pad_length
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [dict get $tap inst]
  set box [$inst getBBox]
  set x [expr {double([$box xMin]) / $dbu}]
  set y [expr {double([$box yMin]) / $dbu}]
  set core [$block getCoreArea]
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
  if {[regexp {^(west|east)} $name]} {
    set step [expr {$y < $middle_y ? $taps_pad_length : -$taps_pad_length}]
  } elseif {$y < $middle_y} {
    set step [expr {-min($taps_pad_length / 2, $y - [$core yMin] / double($dbu) - 1.0)}]
  } else {
    set step [expr {min($taps_pad_length / 2, [$core yMax] / double($dbu) - $y - 1.0)}]
  }
  set master [[ord::get_db] findMaster $taps_pad_cell]
  for {set i 0} {$i < $count} {incr i} {
    set pads [taps_pads $name $tap]
    set load [expr {[llength $pads] ? [lindex $pads end] : $inst}]
    set serial [llength $pads]
    while {[$block findInst clktrunk_pad_${name}_$serial] ne "NULL"} {
      incr serial
    }
    set pad [odb::dbInst_create $block $master clktrunk_pad_${name}_$serial]
    $pad setLocation [expr {round($x * $dbu)}] [expr {round(($y + (([llength $pads] + 1) % 2) * $step) * $dbu)}]
    $pad setPlacementStatus PLACED
    set input [$load findITerm A]
    set feed [$input getNet]
    set net [odb::dbNet_create $block clktrunk_net_pad_${name}_$serial]
    $net setSigType CLOCK
    $input disconnect
    $input connect $net
    [$pad findITerm A] connect $feed
    [$pad findITerm Y] connect $net
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# Takes count pad stages off the trunk end of a tap's chain
proc taps_remove_pads {name tap count} {
  set pads [taps_pads $name $tap]
  if {$count > [llength $pads]} {
    error "xbar_top taps: tap $name has [llength $pads] pads, not $count to remove"
  }
  for {set i 0} {$i < $count} {incr i} {
    set pad [lindex $pads end-$i]
    set input [$pad findITerm A]
    set feed [$input getNet]
    set output [[$pad findITerm Y] getNet]
    $input disconnect
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $pad} {
        $iterm disconnect
        $iterm connect $feed
      }
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
  }
}

# Pad stages to add (or, down to -floor, remove) that bring a tap nearest its
# targets at the worse of the corners
proc taps_pads_needed {latencies targets steps name floor} {
  set best ""
  for {set count [expr {-$floor}]} {$count <= 40} {incr count} {
    set miss 0.0
    foreach corner $::env(CORNERS) {
      set at [expr {[dict get $latencies $name $corner] + $count * [dict get $steps $corner]}]
      set miss [expr {max($miss, abs($at - [dict get $targets $corner]))}]
    }
    if {$best eq "" || $miss < [lindex $best 0] - 0.01} {
      set best [list $miss $count]
    }
  }
  return [lindex $best 1]
}

# The latest tap's latency at each corner, or with median set the median's
proc taps_targets {latencies {median 0}} {
  set targets [dict create]
  foreach corner $::env(CORNERS) {
    set values {}
    dict for {name corners} $latencies { lappend values [dict get $corners $corner] }
    set values [lsort -real $values]
    dict set targets $corner [expr {$median ? [lindex $values [expr {[llength $values] / 2}]] : [lindex $values end]}]
  }
  return $targets
}

# New trunk cells legalized, then every trunk cell fixed
proc taps_legalize {} {
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clktrunk_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}

# Pad stage delay at each corner, from two pads put on the tap furthest
# below its target at the first corner; estimate is the command that brings
# the parasitics up to date
proc taps_pad_steps {taps insertions latencies targets estimate} {
  set corner [lindex $::env(CORNERS) 0]
  set probe ""
  dict for {tap corners} $latencies {
    set gap [expr {[dict get $targets $corner] - [dict get $corners $corner]}]
    if {$probe eq "" || $gap > [lindex $probe 1]} {
      set probe [list $tap $gap]
    }
  }
  set name [lindex $probe 0]
  taps_add_pads $name [dict get $taps $name] 2
  taps_legalize
  {*}$estimate
  set probed [taps_latencies [dict create $name [dict get $taps $name]] $insertions]
  set steps [dict create]
  foreach corner $::env(CORNERS) {
    set step [expr {([dict get $probed $name $corner] - [dict get $latencies $name $corner]) / 2.0}]
    if {$step < 2.0} {
      error "xbar_top taps: a pad stage added [format %.1f $step] ps at $corner on tap $name"
    }
    dict set steps $corner $step
  }
  utl::info FLW 942 "xbar_top taps: a pad stage adds [join [lmap corner $::env(CORNERS) {format "%s %.1f ps" $corner [dict get $steps $corner]}] {, }] (tap $name)"
  return $steps
}

# Pad step of each tap, from what its last pads added
# A pad's delay follows its wire, and pads near the core's edge or beside
# the trunk get short ones, so one step for every tap leaves such taps early
# by several stages. A tap that got pads in a round takes its own step from
# the change they made at each corner, where that is at least 2 ps.
proc taps_own_steps {tap_steps before after counts} {
  dict for {name count} $counts {
    if {$count <= 0} continue
    set own [dict create]
    foreach corner $::env(CORNERS) {
      set step [expr {([dict get $after $name $corner] - [dict get $before $name $corner]) / double($count)}]
      if {$step < 2.0} {
        set own ""
        break
      }
      dict set own $corner $step
    }
    if {$own ne ""} {
      dict set tap_steps $name $own
    }
  }
  return $tap_steps
}
