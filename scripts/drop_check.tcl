# static drop of VDD and VSS at TT on the routed layout, fed at the feed points of signoff/power_sources.toml
# Sign-off's own drop analysis stops on the limits' zero SRAM adders, so this check stands in for it, at the
# workload's activity from scripts/workload_activity.py.
set limit_percent 2.5
set volts 0.7
set phy_watts 8.4e-3

foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
source constraints/func.sdc

# workload activity
if {![info exists ::env(ACTIVITY)] || ![file readable $::env(ACTIVITY)]} {
  puts "FAIL: no workload activity file (ACTIVITY)"
  exit 1
}
source $::env(ACTIVITY)

# layer resistance, M8 and M9 from the kit's extraction rules as in the flow's final report
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/final_report_setup.tcl

# feed points
set sources_file [expr {[info exists ::env(SOURCES)] ? $::env(SOURCES) : "signoff/power_sources.toml"}]
set channel [open $sources_file]
set sources {}
foreach line [split [read $channel] \n] {
  if {[regexp {^sources\.(VDD|VSS) = \[(.*)\]$} $line -> name points]} {
    dict set sources $name [regexp -all -inline {\[\"M9\", ([-0-9.]+), ([-0-9.]+)\]} $points]
  }
}
close $channel

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set m9 [$tech findLayer M9]
set phy [$block findInst u_phy]
if {$phy eq "NULL"} {
  utl::error FLW 790 "no PHY in $::env(ODB)"
}
psm::set_inst_power $phy [sta::cmd_scene] $phy_watts

# total power
sta::redirect_string_begin
report_power
set power_report [sta::redirect_string_end]
if {![regexp {\nTotal\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_report -> internal switching leakage total]} {
  puts "FAIL: report_power gave no total"
  exit 1
}
puts [format "power %.1f mW at the workload's activity, and the PHY's %.1f mW" [expr {$total * 1e3}] [expr {$phy_watts * 1e3}]]

set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
set_pdnsim_net_voltage -net VDDA -voltage $volts

set failed 0
foreach name {VDD VSS} {
  if {![dict exists $sources $name] || [llength [dict get $sources $name]] == 0} {
    utl::error FLW 791 "no feed points for $name in $sources_file"
  }

  # The solver feeds a net at its pins, so the M9 pins become plain straps and the feed points the pins.
  set net [$block findNet $name]
  set strap [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $strap [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  set feed [odb::dbBPin_create $port]
  foreach {match x y} [dict get $sources $name] {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    odb::dbBox_create $feed $m9 [expr {$x - 800}] [expr {$y - 800}] [expr {$x + 800}] [expr {$y + 800}]
  }
  $feed setPlacementStatus FIRM

  set voltages $::env(REPORTS)/$name.voltage.csv
  set currents $::env(REPORTS)/$name.em.csv
  file delete $voltages $currents
  analyze_power_grid -net $name -voltage_file $voltages -enable_em -em_outfile $currents

  # largest currents over the PHY, by layer and by via
  # ASAP7's technology LEF gives no current limit, so these are reported and not judged.
  set box [$phy getBBox]
  set bounds [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  lassign $bounds west south east north
  set largest {}
  set channel [open $currents]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] from_layer from_x from_y to_layer to_x to_y current
    if {min($from_x, $to_x) < $west || max($from_x, $to_x) > $east || min($from_y, $to_y) < $south
        || max($from_y, $to_y) > $north} {
      continue
    }
    set key [expr {$from_layer eq $to_layer ? $from_layer : "$from_layer-$to_layer"}]
    set current [expr {abs($current) * 1000.0}]
    if {![dict exists $largest $key] || $current > [lindex [dict get $largest $key] 0]} {
      dict set largest $key [list $current $from_x $from_y]
    }
  }
  close $channel
  if {[dict size $largest] == 0} {
    utl::error FLW 793 "$name: no currents over the PHY in $currents"
  }
  foreach key [lsort [dict keys $largest]] {
    lassign [dict get $largest $key] current x y
    puts [format "%s current over the PHY: %s %.2f mA at (%s, %s) um" $name $key $current $x $y]
  }

  # worst node
  set channel [open $voltages]
  gets $channel
  set worst 0.0
  set where ""
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {$name eq "VDD" ? $volts - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set where "$instance at ($x, $y) um"
    }
  }
  close $channel
  if {$where eq ""} {
    utl::error FLW 792 "$name: no node voltages in $voltages"
  }
  set percent [expr {100.0 * $worst / $volts}]
  set result [expr {$percent <= $limit_percent ? "PASS" : "FAIL"}]
  puts [format "%s: %s drop %.2f%% (%.1f mV), limit %.1f%%, worst at %s" $result $name $percent [expr {$worst * 1000}] \
    $limit_percent $where]
  if {$result eq "FAIL"} {
    incr failed
  }
}
exit [expr {$failed > 0}]
