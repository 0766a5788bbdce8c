# pins joined by overlap
# Each fe_ser_* port lies on its PHY pin, so the router draws nothing for the net and the flow would
# take it for an unrouted one. A wire along the shared pin records the join.
set block [ord::get_db_block]
foreach port $::env(ANALOG_PORTS) {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {[$net getWire] ne "NULL"} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [$box getTechLayer]
  set half_width [expr {[$layer getWidth] / 2}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  $encoder addPoint $x [expr {[$box yMin] + $half_width}]
  $encoder addPoint $x [expr {[$box yMax] - $half_width}]
  $encoder end
  utl::info FLW 776 "$port joined to its PHY pin on [$layer getName]"
}
