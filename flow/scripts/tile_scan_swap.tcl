# Scan flops in place of the synthesized flops
#
# scan_replace fails on ASAP7, so each DFFHQNx<n> becomes the SDFHx<n> of the
# same Vt by database edit. D, CLK and QN keep their nets and SE joins
# scan_en, so the function is unchanged while scan_en is low. SI is tied to
# the flop's own QN until the chains are stitched after placement, which also
# gives each QN the load that the chain will put on it.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan swap: port scan_en has no net"
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive flavor]} {
    lappend flops [list $inst $drive $flavor]
  }
}

foreach flop $flops {
  lassign $flop inst drive flavor
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
  if {$master eq "NULL" || $data eq "NULL" || $clock eq "NULL" || $output eq "NULL"} {
    error "scan swap: $name cannot be replaced"
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  [$scan findITerm D] connect $data
  [$scan findITerm CLK] connect $clock
  [$scan findITerm QN] connect $output
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $output
}

# Nothing but scan flops may remain
set left {}
set scan_count 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    incr scan_count
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name]} {
    lappend left "[$inst getName] ($master_name)"
  }
}
if {[llength $left]} {
  error "scan swap: [llength $left] flops have no scan twin, first [lrange $left 0 4]"
}
if {$scan_count == 0 || $scan_count != [llength $flops]} {
  error "scan swap: [llength $flops] flops found, $scan_count scan flops in the netlist"
}
puts "Scan swap: [llength $flops] flops replaced by SDFH flops"
