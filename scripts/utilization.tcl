# Utilization of each level: the tile's start against 54%, and both final layouts
#
# Run as: openroad -no_init -exit -threads 2 scripts/utilization.tcl with
# UTIL_TILE_START (the tile's floorplan database), UTIL_TILE and UTIL_TOP (the
# routed databases). A .def is read with the kit's LEFs.

set start_target 54.0
set start_tolerance 1.0

proc fail {text} {
  puts "UTILIZATION FAIL $text"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  set file $::env($name)
  if {![file exists $file] || [file size $file] == 0} {
    fail "cannot read $name ($file is missing or empty)"
  }
  return $file
}

# Open one database in a session of its own
proc open_block {file level} {
  set db [odb::dbDatabase_create]
  if {[file extension $file] eq ".def"} {
    set lef_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lef
    odb::read_lef $db $lef_dir/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
      odb::read_lef $db $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    odb::read_def [$db getTech] $file
  } else {
    odb::read_db $db $file
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$file holds no design"
  }
  set block [$chip getBlock]
  if {[$block getName] ne $level} {
    fail "$file holds [$block getName], not $level"
  }
  return $block
}

# Areas in um2: logic cells and taps, macros, core
# Fill and decap cells have no signal pin and are left out, as sign-off leaves them out.
proc areas {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
      continue
    }
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals || [$master getType] eq "CORE_WELLTAP"} {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$count == 0 || $core_area <= 0} {
    fail "[$block getName] has no cells or no core"
  }
  return [list $cells $macros $core_area]
}

set tile_start_file [need UTIL_TILE_START]
set tile_file [need UTIL_TILE]
set top_file [need UTIL_TOP]

# Tile at the floorplan
lassign [areas [open_block $tile_start_file xbar_tile]] cells macros core
set tile_start [expr {100.0 * ($cells + $macros) / $core}]

# Final tile
lassign [areas [open_block $tile_file xbar_tile]] cells macros core
set tile_final [expr {100.0 * ($cells + $macros) / $core}]

# Final top, with and without the tiles and SRAMs
lassign [areas [open_block $top_file xbar_top]] cells macros core
set top_final [expr {100.0 * ($cells + $macros) / $core}]
set top_own [expr {100.0 * $cells / ($core - $macros)}]

set figures [format "tile start %.1f%% (target %.0f +- %.0f), tile final %.1f%%, top final %.1f%% (own cells %.1f%% of the core less the macros)" \
  $tile_start $start_target $start_tolerance $tile_final $top_final $top_own]
if {abs($tile_start - $start_target) <= $start_tolerance && $tile_final <= 100.0 && $top_final <= 100.0} {
  puts "UTILIZATION PASS $figures"
  exit 0
}
puts "UTILIZATION FAIL $figures"
exit 1
