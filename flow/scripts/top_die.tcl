# Die and core of xbar_top, derived from the tile and SRAM abstracts

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_of_block_instances {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $name && [$master isBlock]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 8} {
    error "xbar_top floorplan: expected 8 instances of $name, found [llength $found]"
  }
  return [[lindex $found 0] getMaster]
}

set tile_master [master_of_block_instances xbar_tile]
set ram_master [master_of_block_instances fakeram_256x64]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Macro sizes
set ::geometry(tile_width) [expr {double([$tile_master getWidth]) / $dbu}]
set ::geometry(tile_height) [expr {double([$tile_master getHeight]) / $dbu}]
set ::geometry(ram_width) [expr {double([$ram_master getWidth]) / $dbu}]
set ::geometry(ram_height) [expr {double([$ram_master getHeight]) / $dbu}]

# Tile pitch
# A tile 38 to 50 um wide stands on the 50 um bump pitch with a channel of at
# most 12 um. Outside that range the channel is fixed instead, and the bump
# columns no longer line up with every tile.
set ::geometry(bump_pitch) 50.0
set tile_width $::geometry(tile_width)
if {$tile_width >= 38.0 && $tile_width <= 50.0} {
  set ::geometry(tile_pitch) $::geometry(bump_pitch)
} elseif {$tile_width < 38.0} {
  set ::geometry(tile_pitch) [snap_up [expr {$tile_width + 12.0}] $site_width]
} else {
  set ::geometry(tile_pitch) [snap_up [expr {$tile_width + 6.0}] $site_width]
}
if {$::geometry(tile_pitch) != $::geometry(bump_pitch)} {
  utl::warn FLW 900 "Tile width $tile_width um is outside 38 to 50 um, so the tile pitch is $::geometry(tile_pitch) um and not the bump pitch."
}

# Margins
# The west and east margins keep a channel free of rows and straps in front of
# the SRAM columns, where the edge pins climb over the SRAMs.
set ::geometry(side_margin) [snap 5.4 $site_width]
set ::geometry(margin) [expr {8 * $row_height}]

# Bands and shaper columns
# Each band carries four row buses (360 wires) and their repeaters on M4 and
# M6. The shaper logic between an SRAM column and the tile row needs 16 um at
# least, so the SRAM column moves out by whole bump pitches until it fits.
set ::geometry(band_height) [snap 30.0 $row_height]
set ram_to_tile 0.0
while {$ram_to_tile - $tile_width / 2 - $::geometry(ram_width) / 2 < 16.0} {
  set ram_to_tile [expr {$ram_to_tile + $::geometry(bump_pitch)}]
}
set ::geometry(ram_to_tile) $ram_to_tile

# Horizontal extent
set core_x0 $::geometry(side_margin)
set west_ram_center [expr {$core_x0 + $::geometry(ram_width) / 2}]
set ::geometry(west_ram_x) $core_x0
set ::geometry(first_tile_center) [expr {$west_ram_center + $ram_to_tile}]
set last_tile_center [expr {$::geometry(first_tile_center) + 7 * $::geometry(tile_pitch)}]
set east_ram_center [expr {$last_tile_center + $ram_to_tile}]
set core_x1 [expr {$core_x0 + [snap_up [expr {$east_ram_center + $::geometry(ram_width) / 2 - $core_x0}] $site_width]}]
set ::geometry(east_ram_x) [expr {$core_x1 - $::geometry(ram_width)}]

# Vertical extent
# The SRAM column needs room for four SRAMs with their halos and the wires
# that cross between them.
set core_y0 [snap $::geometry(margin) $row_height]
set tile_row_height [expr {$::geometry(tile_height) + 2 * $::geometry(band_height)}]
set ram_column_height [expr {4 * ($::geometry(ram_height) + 10.0)}]
set core_height [snap_up [expr {max($tile_row_height, $ram_column_height)}] $row_height]
set core_y1 [expr {$core_y0 + $core_height}]
set ::geometry(tile_y) [expr {$core_y0 + [snap [expr {($core_height - $::geometry(tile_height)) / 2}] $row_height]}]

set die_x1 [expr {$core_x1 + $::geometry(side_margin)}]
set die_y1 [expr {$core_y1 + $core_y0}]
set ::geometry(core) [list $core_x0 $core_y0 $core_x1 $core_y1]
set ::geometry(die) [list 0 0 $die_x1 $die_y1]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_x1 $die_y1]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
utl::info FLW 901 "xbar_top die $::env(DIE_AREA), core $::env(CORE_AREA), tile pitch $::geometry(tile_pitch) um"
