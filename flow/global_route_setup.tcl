# pin access at one thread, so that the stage repeats
source flow/pin_access.tcl

# routing layers
# Signals stay on M2 to M7. The clock trunk runs on M5 and M6, where the tree was estimated, and
# leaf nets may drop to M4: a clock pin reached only from M5 needs a via stack whose M4 and M5
# pads break the kit's rectangles-only rule, which the router can't repair.
set_routing_layers -signal M2-M7 -clock M4-M6

# capacity held back for detailed routing
set_global_routing_layer_adjustment M2-M7 0.25

# output ports without a buffer
# The last flop of some scan chains drives its scan_out port straight, and every port needs a buffer
# of its own, so one is put in front of the port alone.
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net isDoNotTouch]} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_ports [$bterm getName]] -buffer_name port_buffer
  set buffer [[[$bterm getNet] getFirstOutput] getInst]
  # The port buffer is dont_touch, so the repair after global routing cannot put a buffer in front of it: it stopped
  # there with RSZ-3006 on a long scan hop to scan_out once the SRAM clock gates had moved the placement. A feed buffer
  # beside it takes the net from the driver, so that repair may buffer that net.
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$buffer getLocation] buffer_x buffer_y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins [$buffer getName]/A] -buffer_name port_feed \
    -net_name port_feed_net -location [list [expr {double($buffer_x) / $dbu}] [expr {double($buffer_y) / $dbu}]]
  # supplies first, since a dont_touch cell takes no new connection: run drt-4 left these two
  # buffers off VDD and VSS
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  $buffer setDoNotTouch 1
  utl::info FLW 777 "[$bterm getName] gets a buffer and a feed buffer, it was driven by [$driver getName]"
  incr port_buffers
}
if {$port_buffers > 0} {
  detailed_placement
  check_placement -verbose
}
source flow/stage_report.tcl
connect_supplies "port buffers"

# repair margins
# Sign-off of run drt-3 read setup 11.5 ps worse than this stage's estimates, and 13 scan pins over
# the slow corner's slew limit, so the repair after global routing aims past them. Hold keeps the
# tree's 10 ps: at 40 ps, 8,592 endpoints fell short and repair had not ended after 25 minutes.
set ::env(SETUP_SLACK_MARGIN) 20
set ::env(SLEW_MARGIN) 20
