# Floorplan and scan targets of a level
#
# Run as: openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl
# with CHECK_LEVEL (xbar_tile or xbar_top), CHECK_STAGE (floorplan, placed or
# routed, which the database must be at), CHECK_ODB, CHECK_CONFIG (the level's
# flow config.mk), CHECK_LIBS (Liberty files, space separated) and CHECK_SDC.
# Every target prints one line, and any failed or unreadable target ends the
# session with exit status 1. A target that needs a later stage prints a
# NOT JUDGED line and is named in the verdict.

set failures 0
set checked 0
set unjudged {}

proc target {name ok detail} {
  global failures checked
  incr checked
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc not_judged {name reason} {
  global unjudged
  lappend unjudged $name
  puts "NOT JUDGED $name: $reason"
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
  return $::env($name)
}

set level [need CHECK_LEVEL]
set stage [need CHECK_STAGE]
set odb_file [need CHECK_ODB]
set config_file [need CHECK_CONFIG]
set sdc_file [need CHECK_SDC]
set lib_files [need CHECK_LIBS]
foreach file [concat $odb_file $config_file $sdc_file $lib_files] {
  if {![file exists $file] || [file size $file] == 0} {
    puts "FAIL setup: $file is missing or empty"
    exit 1
  }
}
if {$level ni {xbar_tile xbar_top}} {
  puts "FAIL setup: unknown level $level"
  exit 1
}
if {$stage ni {floorplan placed routed}} {
  puts "FAIL setup: unknown stage $stage"
  exit 1
}

# Flow settings
proc setting {name} {
  global config_file
  set handle [open $config_file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(\\S+)" $text -> value]} {
    return ""
  }
  return $value
}

read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { return [expr {$value / double($::dbu)}] }

# Cells
set cell_area 0.0
set std_cells 0
set plain_flops {}
set scan_flops {}
set gates {}
set macros {}
set floorplan_cells 0
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} continue
  incr std_cells
  if {[regexp {^(TAPCELL|TIE)} $name]} {
    incr floorplan_cells
  } elseif {[$inst isPlaced]} {
    incr placed_cells
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match DFF* $name] || [string match ASYNC_DFF* $name]} { lappend plain_flops $inst }
  if {[string match SDF* $name]} { lappend scan_flops $inst }
  if {[string match ICG* $name]} { lappend gates $inst }
}
target cells [expr {$std_cells > 0}] "$std_cells standard cells"

# Stage of the database
# The floorplan stage places the tap and tie cells, so they do not count.
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { incr routed_nets }
}
set movable [expr {$std_cells - $floorplan_cells}]
if {$routed_nets > 0} {
  set found routed
} elseif {$movable > 0 && $placed_cells == $movable} {
  set found placed
} elseif {$placed_cells == 0} {
  set found floorplan
} else {
  set found "partly placed"
}
target stage [expr {$found eq $stage}] "database at $found ($placed_cells of $movable cells placed, $routed_nets signal nets with wires), CHECK_STAGE $stage"

# Utilization and outline
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

if {$level eq "xbar_tile"} {
  # Starting utilization 54%; placement repair may add a few points
  target utilization [expr {$utilization >= 50.0 && $utilization <= 66.0}] [format "%.1f%% of the core (50 to 66)" $utilization]
  set ratio [expr {[um [$core dy]] / [um [$core dx]]}]
  target aspect [expr {$ratio >= 3.4 && $ratio <= 4.1}] [format "core %.2f um x %.2f um, %.2f:1 (3.4 to 4.1)" [um [$core dx]] [um [$core dy]] $ratio]
  target pitch [expr {$die_width <= 50.0}] [format "die %.3f um wide, tile pitch 50 um" $die_width]
} else {
  # The top's own cells fill the bands and the shaper columns around the macros
  set own [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  target utilization [expr {$own >= 10.0 && $own <= 70.0}] [format "own cells %.1f%% of the core less the macros (10 to 70), %.1f%% with them" $own $utilization]
}

# Pin sides and layers
proc side_of {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMin] <= [$die yMin]} { return [list south $layer [$box xMin] [$box xMax]] }
      if {[$box yMax] >= [$die yMax]} { return [list north $layer [$box xMin] [$box xMax]] }
      if {[$box xMin] <= [$die xMin]} { return [list west $layer [$box yMin] [$box yMax]] }
      if {[$box xMax] >= [$die xMax]} { return [list east $layer [$box yMin] [$box yMax]] }
      return [list inside $layer 0 0]
    }
  }
  return [list none none 0 0]
}

proc port_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} { return $index }
  return -1
}

# Tile pins that the top drives or reads itself
# The plan puts them at the west end of the south edge, facing the top's south
# band. The floorplan places them in the free M3 and M5 slots from 0.53 um to
# 3.58 um, so each must lie within 4 um of the west edge.
set corner_limit 4.0
proc corner_pin {name} {
  return [regexp {^(clk|rst_n|scan_en|scan_in|scan_out|tile_id\[\d+\]|time_now\[\d+\])$} $name]
}

proc expected_side {level name} {
  set index [port_index $name]
  if {$level eq "xbar_tile"} {
    if {[corner_pin $name]} { return south }
    switch -glob -- $name {
      row_valid* - row_first* - credit_out* { return [expr {$index < 4 ? "south" : "north"}] }
      row_data* { return [expr {$index / 64 < 4 ? "south" : "north"}] }
      row_side* { return [expr {$index / 24 < 4 ? "south" : "north"}] }
      eg_* { return north }
      chain_out* { return east }
      default { return west }
    }
  }
  switch -glob -- $name {
    in_valid* - in_ready* - in_last* { return [expr {$index < 4 ? "west" : "east"}] }
    in_data* { return [expr {$index / 64 < 4 ? "west" : "east"}] }
    in_tag* { return [expr {$index / 24 < 4 ? "west" : "east"}] }
    in_dest* { return [expr {$index / 3 < 4 ? "west" : "east"}] }
    eg_* { return north }
    clk - cfg_clk { return south }
    default { return west }
  }
}

set wrong_side {}
set wrong_layer {}
set signal_pins 0
set pin_spans {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  lassign [side_of $bterm] side layer low high
  if {$type in {POWER GROUND}} continue
  incr signal_pins
  if {$side ne [expected_side $level $name]} { lappend wrong_side "$name ($side)" }
  if {$side in {north south}} {
    if {$layer ni {M3 M5 M7}} { lappend wrong_layer "$name ($layer)" }
    if {$layer eq "M5"} { lappend pin_spans [list $name $low $high] }
  } elseif {$side in {east west}} {
    if {$layer ni {M2 M4 M6}} { lappend wrong_layer "$name ($layer)" }
  }
}
target pins [expr {$signal_pins > 0}] "$signal_pins signal ports"
target pin_sides [expr {![llength $wrong_side]}] "[llength $wrong_side] ports on the wrong edge [lrange $wrong_side 0 5]"
target pin_layers [expr {![llength $wrong_layer]}] "[llength $wrong_layer] ports on a layer across their edge [lrange $wrong_layer 0 5]"

# Tile pins at the west end of the south edge: the tile's own ports, or at the
# top the pins of the tile abstract that the top was built on
set corner_boxes {}
if {$level eq "xbar_tile"} {
  foreach bterm [$block getBTerms] {
    if {![corner_pin [$bterm getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend corner_boxes [list [$bterm getName] [expr {[$box xMin] - [$die xMin]}] [expr {[$box xMax] - [$die xMin]}] \
      [expr {[$box yMin] - [$die yMin]}]]
  }
} else {
  set tile_master [[ord::get_db] findMaster xbar_tile]
  if {$tile_master ne "NULL"} {
    foreach mterm [$tile_master getMTerms] {
      if {![corner_pin [$mterm getName]]} continue
      set box [$mterm getBBox]
      lappend corner_boxes [list [$mterm getName] [$box xMin] [$box xMax] [$box yMin]]
    }
  }
}
set far {}
set nearest ""
set farthest ""
foreach item $corner_boxes {
  lassign $item name low high bottom
  if {$bottom > 0 || [um $high] > $corner_limit} { lappend far [format "%s (%.3f um, %.3f um up)" $name [um $high] [um $bottom]] }
  if {$nearest eq "" || $low < $nearest} { set nearest $low }
  if {$farthest eq "" || $high > $farthest} { set farthest $high }
}
set span [expr {[llength $corner_boxes] ? [format "%.3f to %.3f um" [um $nearest] [um $farthest]] : "none"}]
target corner_pins [expr {[llength $corner_boxes] == 24 && ![llength $far]}] \
  "[llength $far] of [llength $corner_boxes] tile pins (24 expected) off the south edge or over $corner_limit um from its west end, x from $span [lrange $far 0 5]"

# Egress ports of the top above their own tile's column
if {$level eq "xbar_top"} {
  set misplaced {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match eg_* $name]} continue
    set index [port_index $name]
    switch -glob -- $name {
      eg_data* { set tile [expr {$index / 64}] }
      eg_tag* { set tile [expr {$index / 24}] }
      default { set tile $index }
    }
    set inst [$block findInst "u_tile$tile"]
    if {$inst eq "NULL"} {
      lappend misplaced "$name (no u_tile$tile)"
      continue
    }
    lassign [side_of $bterm] side layer low high
    set box [$inst getBBox]
    if {$high < [$box xMin] - 6 * $dbu || $low > [$box xMax] + 6 * $dbu} { lappend misplaced $name }
  }
  target egress_columns [expr {![llength $misplaced]}] "[llength $misplaced] egress ports outside their tile's column [lrange $misplaced 0 5]"
}

# Pins kept off the M5 straps
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne "M5"} continue
      if {[$box getDX] > [$box getDY]} continue
      lappend straps [list [$box xMin] [$box xMax]]
    }
  }
}
set blocked {}
foreach span $pin_spans {
  lassign $span name low high
  foreach strap $straps {
    lassign $strap strap_low strap_high
    if {$high > $strap_low && $low < $strap_high} {
      lappend blocked $name
      break
    }
  }
}
if {$level eq "xbar_tile"} {
  target strap_keep_out [expr {[llength $straps] > 0 && ![llength $blocked]}] \
    "[llength $straps] M5 strap shapes, [llength $blocked] M5 pins over a strap [lrange $blocked 0 5]"
}

# Routing layers
set top_layer [expr {$level eq "xbar_tile" ? "M6" : "M7"}]
set supply_layers [expr {$level eq "xbar_tile" ? {M6} : {M9}}]
set max_layer [setting MAX_ROUTING_LAYER]
target routing_layer [expr {$max_layer eq $top_layer}] "MAX_ROUTING_LAYER is '$max_layer', the plan's top signal layer $top_layer"
set top_number [[$tech findLayer $top_layer] getRoutingLevel]
if {$stage ne "routed"} {
  not_judged signal_layers "no signal wires at the $stage stage"
} else {
  set above {}
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set high 0
    while {!$high && [$paths getNextPath $path]} {
      set high [expr {[[$path cget -layer] getRoutingLevel] > $top_number}]
      while {!$high && [$paths getNextShape $shape]} {
        set high [expr {[[$shape cget -layer] getRoutingLevel] > $top_number}]
      }
    }
    if {$high} { lappend above [$net getName] }
  }
  target signal_layers [expr {![llength $above]}] "[llength $above] signal nets routed above $top_layer"
}

# Supply pins
# The top's supply pins are its bump pads, which stand on the M9 straps.
set supply_pins {}
set supply_nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_pins [[$box getTechLayer] getName]
      lappend supply_nets [[$bterm getNet] getName]
    }
  }
}
set supply_pins [lsort -unique $supply_pins]
set supply_nets [lsort -unique $supply_nets]
target supply_pins [expr {$supply_pins eq $supply_layers && $supply_nets eq {VDD VSS}}] \
  "pins of {$supply_nets} on {$supply_pins}, the plan's VDD and VSS on $supply_layers"

# Macros: the tile row and the SRAM columns
if {$level eq "xbar_top"} {
  set tiles {}
  set rams {}
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {$master eq "xbar_tile"} { lappend tiles $inst }
    if {$master eq "fakeram_256x64"} { lappend rams $inst }
  }
  target tile_count [expr {[llength $tiles] == 8}] "[llength $tiles] xbar_tile instances"
  target ram_count [expr {[llength $rams] == 8}] "[llength $rams] fakeram_256x64 instances"

  set row_problems {}
  set previous ""
  for {set k 0} {$k < 8} {incr k} {
    set inst [$block findInst "u_tile$k"]
    if {$inst eq "NULL"} {
      lappend row_problems "u_tile$k missing"
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} { lappend row_problems "u_tile$k [$inst getOrient]" }
    if {$previous ne ""} {
      set gap [um [expr {[$box xMin] - [$previous xMax]}]]
      set pitch [um [expr {[$box xMin] - [$previous xMin]}]]
      if {[$box yMin] != [$previous yMin]} { lappend row_problems "u_tile$k off the row" }
      if {$gap < 0 || $gap > 12.0} { lappend row_problems [format "u_tile$k channel %.2f um" $gap] }
      # Tiles snap to the 0.054 um site grid, so the pitch can differ from 50 um by a few sites
      if {abs($pitch - 50.0) > 0.2} { lappend row_problems [format "u_tile$k pitch %.3f um" $pitch] }
    }
    set previous $box
  }
  target tile_row [expr {![llength $row_problems]}] "tiles in index order, one row, R0, 50 um pitch within 0.2 um, channels at most 12 um: [lrange $row_problems 0 5]"

  # Every SRAM's pin edge (its left edge in R0) faces the core's middle
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set facing {}
  foreach inst $rams {
    set box [$inst getBBox]
    set west [expr {[$box xMax] < $middle}]
    set orient [$inst getOrient]
    set pins_east [expr {$orient in {MY R180}}]
    if {$west != $pins_east} { lappend facing "[$inst getName] $orient" }
  }
  target ram_orientation [expr {[llength $rams] == 8 && ![llength $facing]}] "[llength $facing] SRAMs whose pins face away from their shaper [lrange $facing 0 3]"

  # Keep-outs around the macros
  # The rows are cut round every macro in the floorplan, so the rows are held
  # at every stage and the cells once they are placed.
  set halo [expr {round(1.0 * $dbu)}]
  set keep_outs {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  proc in_keep_out {box} {
    foreach keep_out $::keep_outs {
      lassign $keep_out xl yl xh yh
      if {[$box xMax] > $xl && [$box xMin] < $xh && [$box yMax] > $yl && [$box yMin] < $yh} { return 1 }
    }
    return 0
  }

  set close_rows 0
  foreach row [$block getRows] {
    if {[in_keep_out [$row getBBox]]} { incr close_rows }
  }
  target macro_rows [expr {[llength [$block getRows]] > 0 && $close_rows == 0}] \
    "$close_rows of [llength [$block getRows]] standard-cell rows within 1 um of a macro"

  if {$stage eq "floorplan"} {
    not_judged macro_keep_out "the standard cells are not placed at the floorplan stage"
  } else {
    set intruders {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
      if {[in_keep_out [$inst getBBox]]} { lappend intruders [$inst getName] }
    }
    target macro_keep_out [expr {![llength $intruders]}] "[llength $intruders] standard cells within 1 um of a macro [lrange $intruders 0 3]"
  }
}

# Scan
target scan_flops [expr {![llength $plain_flops] && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, [llength $plain_flops] flops without scan"

# From placement on, scan_en reaches the SE pins through a buffer tree
set scan_port [$block findBTerm scan_en]
set enable_nets {}
if {$scan_port ne "NULL" && [$scan_port getNet] ne "NULL"} {
  set queue [list [$scan_port getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $enable_nets $net]} continue
    dict set enable_nets $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
}
set loose {}
foreach inst [concat $scan_flops $gates] {
  set pin [$inst findITerm SE]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL" || ![dict exists $enable_nets [$pin getNet]]} { lappend loose [$inst getName] }
}
target scan_enable [expr {[dict size $enable_nets] > 0 && ![llength $loose]}] \
  "[llength $loose] scan flops or clock gates whose SE is not fed by scan_en or its buffers, [dict size $enable_nets] scan enable nets [lrange $loose 0 3]"
target clock_gates [expr {[llength $gates] > 0}] "[llength $gates] ICG clock gates"

# Chains are stitched after placement. Until then every SI must still be driven, so
# that no scan flop has a floating input.
set stitched 0
foreach inst $scan_flops {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
  foreach iterm [[$si getNet] getITerms] {
    set driver [$iterm getInst]
    if {$driver eq $inst} continue
    if {[$iterm isOutputSignal] && [string match SDF* [[$driver getMaster] getName]]} {
      incr stitched
      break
    }
  }
}
set floating 0
foreach inst $scan_flops {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} { incr floating }
}
target scan_inputs [expr {$floating == 0}] "$floating scan flops with SI unconnected; $stitched fed from another scan flop"

# No path from an input port to an output port (each port meets a register)
foreach lib $lib_files { read_liberty $lib }
sta::redirect_string_begin
read_sdc $sdc_file
set sdc_messages [string trim [sta::redirect_string_end]]
target sdc [expr {$sdc_messages eq ""}] "reading [file tail $sdc_file]: [string range $sdc_messages 0 200]"
set inputs {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in {clk cfg_clk scan_en}} continue
  lappend inputs $port
}
set through [find_timing_paths -from $inputs -to [all_outputs] -unconstrained -group_path_count 10]
set names {}
foreach path $through {
  lappend names "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}
target port_to_port [expr {![llength $through]}] "[llength $through] paths from an input port to an output port [lrange $names 0 3]"

puts "checked $checked targets, $failures failed, [llength $unjudged] not judged"
set verdict "$level at the $stage stage, $checked targets"
if {[llength $unjudged]} { append verdict ", not judged: $unjudged" }
if {$failures || !$checked} {
  puts "FLOORPLAN CHECK FAIL $verdict, $failures failed"
  exit 1
}
puts "FLOORPLAN CHECK PASS $verdict"
