# Power grid of xbar_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump grid
# Bumps stand on a 50 um grid with VDD and VSS alternating along both axes.
# The columns start over the west SRAM column, so with the tiles on the bump
# pitch every tile and each SRAM column has a column of its own.
proc macro_centers {master_name} {
  set centers {}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set box [$inst getBBox]
    lappend centers [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  return [lsort -real $centers]
}

set bump_pitch 50.0
set ram_centers [macro_centers fakeram_256x64]
set tile_centers [macro_centers xbar_tile]
if {[llength $ram_centers] != 8 || [llength $tile_centers] != 8} {
  error "xbar_top grid: found [llength $ram_centers] SRAMs and [llength $tile_centers] tiles, not 8 and 8"
}
set first_column [lindex $ram_centers 0]
set last_column [lindex $ram_centers end]
set columns {}
for {set x $first_column} {$x <= $last_column + 0.01} {set x [expr {$x + $bump_pitch}]} {
  lappend columns $x
}
foreach x $tile_centers {
  set offset [expr {abs($x - $first_column) - round(abs($x - $first_column) / $bump_pitch) * $bump_pitch}]
  if {abs($offset) > 0.5} {
    utl::warn FLW 910 [format "No bump column over the tile centered at %.2f um" $x]
  }
}

set ::bump(pad_size) 16.0
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set row_count [expr {int(($die_height - $::bump(pad_size)) / $bump_pitch) + 1}]
set first_row [expr {($die_height - ($row_count - 1) * $bump_pitch) / 2}]
set rows {}
for {set j 0} {$j < $row_count} {incr j} {
  lappend rows [expr {$first_row + $j * $bump_pitch}]
}
set ::bump(columns) $columns
set ::bump(rows) $rows

# Mesh alignment
# VDD straps on M8 and M9 run 2.5 um before each bump row and column and VSS
# straps 2.5 um after, so every 16 um pad covers two straps of its own net.
set mesh_width 1.6
set mesh_pitch 10.0
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
# pdngen counts a strap's offset to its centre line.
proc mesh_offset {bump origin pitch} {
  set offset [expr {fmod($bump - 2.5 - $origin, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  return [format %.3f $offset]
}
set m9_offset [mesh_offset $first_column $core_x0 $mesh_pitch]
set m8_offset [mesh_offset [lindex $rows 0] $core_y0 $mesh_pitch]

# Core grid
# Rails and M5/M6 straps serve the top's own rows, M7 carries the mesh down to
# the M6 straps of the rows and of the tiles.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the deck's cut spacing, so both get
# an explicit cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles
# The tiles' supply pins are their M6 straps, reached from the M7 straps above.
define_pdn_grid -name tiles -macro -cells xbar_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs
# The SRAM supply pins are M4 stripes across the whole macro, so the M5 straps
# of the core grid cross each SRAM and drop onto them. The core grid keeps out
# of a halo round each SRAM: 2 um to the west and east, 1.95 um to the south
# and north (left, bottom, right, top). The flow cuts the rows 2 um round the
# SRAMs (MACRO_ROWS_HALO_Y), so with 2 um here the first row above SRAMs 0
# and 4 lies with its bottom rail (y = 55.62 um, 18 nm wide) 4 nm into the
# halo, and pdngen left that rail one via down from the straps over the
# SRAM's 16.7 um width: on the scratch top of run 25-4 the rail's far end
# read 16.0 mV on VSS (2.28% against 2%), every other row under 13.5 mV
# (runs/25_tile_rebuild.rst). With 1.95 um the rail gets 13 vias in the west
# column and 10 in the east.
define_pdn_grid -name srams -macro -cells fakeram_256x64 -voltage_domains CORE -halo {2 1.95 2 1.95}
add_pdn_connect -grid srams -layers {M4 M5}
