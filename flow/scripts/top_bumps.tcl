# Bump pads of xbar_top

if {![info exists ::bump(columns)]} {
  error "xbar_top bumps: top_pdn.tcl has not run, so the bump grid is unknown"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc strap_boxes {net layer_name} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Pads
# Each bump becomes a pin of its net on the M9 straps under its pad, so the
# pads are the grid's only feed points. A pad over the first or last SRAM
# column reaches past the mesh and covers one strap of its net.
set m9 [[ord::get_db_tech] findLayer M9]
set half_pad [expr {round($::bump(pad_size) / 2 * $dbu)}]
set report [open $::env(REPORTS_DIR)/bumps.tsv w]
puts $report "net\tx_um\ty_um\tstraps"
set pad_count {VDD 0 VSS 0}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  set straps [strap_boxes $net M9]
  set i 0
  foreach x $::bump(columns) {
    set j 0
    foreach y $::bump(rows) {
      set is_vdd [expr {($i + $j) % 2 == 0}]
      incr j
      if {$is_vdd != ($net_name eq "VDD")} continue
      set pad_x0 [expr {round($x * $dbu) - $half_pad}]
      set pad_x1 [expr {round($x * $dbu) + $half_pad}]
      set pad_y0 [expr {round($y * $dbu) - $half_pad}]
      set pad_y1 [expr {round($y * $dbu) + $half_pad}]
      set covered 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set x0 [expr {max($x0, $pad_x0)}]
        set x1 [expr {min($x1, $pad_x1)}]
        set y0 [expr {max($y0, $pad_y0)}]
        set y1 [expr {min($y1, $pad_y1)}]
        if {$x1 <= $x0 || $y1 <= $y0} continue
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m9 $x0 $y0 $x1 $y1
        $bpin setPlacementStatus FIRM
        incr covered
      }
      if {$covered == 0} {
        error [format "xbar_top bumps: the %s bump at %.1f %.1f covers no M9 strap" $net_name $x $y]
      }
      puts $report [format "%s\t%.3f\t%.3f\t%d" $net_name $x $y $covered]
      dict incr pad_count $net_name
    }
    incr i
  }
}
close $report
utl::info FLW 911 "xbar_top bumps: [llength $::bump(columns)] columns by [llength $::bump(rows)] rows, [dict get $pad_count VDD] VDD and [dict get $pad_count VSS] VSS"
