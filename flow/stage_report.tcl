# figures for the run records: slack, area and Vt mix
proc report_stage {stage} {
  puts "$stage: setup"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  puts "$stage: hold"
  report_worst_slack -min -digits 1
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1
  foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end -digits 1
  }

  # Vt mix over logic cells, taps, fill and macros aside
  set counts {R 0 L 0 SL 0}
  set area 0.0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  puts [format "%s: %d logic cells, %.1f um2, RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $stage $total $area \
    [expr {100.0 * [dict get $counts R] / $total}] [expr {100.0 * [dict get $counts L] / $total}] \
    [expr {100.0 * [dict get $counts SL] / $total}]]
  report_design_area
}

# supplies of the cells that a stage added
# Every stage that inserts cells joins them to VDD and VSS before it writes its database.
proc connect_supplies {stage} {
  global_connect
  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $unconnected] > 0} {
    utl::error FLW 778 "$stage: [llength $unconnected] supply pins on no net, first [lindex $unconnected 0]"
  }
  utl::info FLW 779 "$stage: every supply pin is on a net"
}
