# Parameters on the tile instances
# The tiles are black boxes built at their default depth. The front end leaves
# the tile's parameters, and even a generate index of its body, on each
# instance, which no netlist reader accepts on a macro, so all are dropped.
set dump [tee -q -s result.string dump t:xbar_tile]
set parameters {}
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
  lappend parameters $name
}
foreach name [lsort -unique $parameters] {
  setparam -unset $name t:xbar_tile
}
scan [tee -q -s result.string select -count t:xbar_tile] %d tile_count
if {$tile_count != 8} {
  error "xbar_top synthesis: $tile_count xbar_tile instances after elaboration, not 8"
}
