source flow/stage_report.tcl
# pin access at one thread, so that the ECO repeats
source flow/pin_access.tcl

# libraries and the routed database
source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# keep-out obstructions
# The flow's final report deletes routing obstructions only after it has written the final
# database, so they must still cover the PHY's keep-out here, or the router would cross it.
set keepout [[lindex [$block getBlockages] 0] getBBox]
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin]
      && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3} {
  if {$layer ni $obstructed} {
    utl::error FLW 760 "the keep-out has no $layer obstruction in $::env(ECO_SOURCE)"
  }
}

# extracted parasitics and constraints
# The kit has one set of extraction rules, so one SPEF serves both corners. The SDC is read
# after it because its port delays count from the clock arrivals that the parasitics give.
proc read_extracted {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  # the written database keeps no parasitics, like the flow's own
  foreach net [[ord::get_db_block] getNets] {
    $net destroyParasitics
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  source $::env(REPAIR_SDC)
}

proc report_corners {stage} {
  utl::info FLW 761 [format "%s: setup %.1f ps at slow, hold %.1f ps at slow and %.1f ps at fast, setup tns %.1f ps" $stage \
    [sta::worst_slack -scene slow -max] [sta::worst_slack -scene slow -min] [sta::worst_slack -scene fast -min] \
    [sta::total_negative_slack -scene slow -max]]
  report_stage $stage
}

# The base layout's own parasitics stand for the layout before repair. Extracting in this session
# would rewrite every net's wires as paths through extra vias without their patches, and the router
# then read them as 670,000 violations in its first pass (eco-3).
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
source $::env(REPAIR_SDC)
report_corners "eco before"

# clock network
# Nets and cells from the clock port down through buffers and clock gates. None of them may
# change, so they are dont_touch during repair and compared after it.
proc clock_network {} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm clk] getNet]]
  set cells {}
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      lappend cells $inst
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return [list $nets $cells]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [join [lsort $pins]]
}

proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# fillers out, state before repair
remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets_before {}
foreach net [signal_nets] {
  dict set nets_before [$net getName] [net_pins $net]
}

# setup and hold repair
# Unchanged nets keep their extracted parasitics, and the resizer estimates the nets that it
# changes from their global routes. Registers and clock gates keep their size, so that no
# clock pin moves.
source flow/global_route_setup.tcl
global_route -start_incremental
est::set_parasitics_src global_routing
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells {*/*DFF* */SDF* */DHL* */DLL* */ICG*}]

# clock slew
# Clock pins that read over the margin at TT on the base layout (flow/clock_slew.tcl) leave their leaf. Their
# leaf's driver reached them over a long wire: on close-5 the look-ahead's gated leaf ran 40 um west to three flops
# of out_entry, whose clock pins read 62.2 ps at TT (limit 60 ps). Pins of one leaf within 20 um of each other get a
# buffer of their own, of the same master as the leaf's driver, fed from the leaf and placed halfway between the
# driver and their centre, so that it repeats the long wire. It was fed from the driver's input net at the pins'
# centre before, to keep the tree's depth; on repair-3 that hung the coefficient SRAM gate's 154 um branch on the
# register tree's root and put the look-ahead's output gate and the read gate, 67 um apart, on one buffer, and once
# estimated the ECO read setup -15.7 ps at SS and hold -27.7 ps at FF, against +14.6 and -3.3 before it. This is the
# one planned change to the clock network; the nets that it touches are routed again.
set split_nets {}
set leaves {}
set channel [open $::env(ECO_CLOCK_SLEW)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^(\S+) (\S+) ([0-9.]+)$} $line -> inst_name pin_name slew]} {
    utl::error FLW 780 "unread line in $::env(ECO_CLOCK_SLEW): $line"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
    utl::error FLW 781 "clock pin $inst_name/$pin_name is not in the database"
  }
  dict lappend leaves [$net getName] $iterm
}
close $channel
set split_index 0
set group_limit [expr {20 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
dict for {leaf_name iterms} $leaves {
  set leaf [$block findNet $leaf_name]
  set driver NULL
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    utl::error FLW 782 "clock net $leaf_name is not driven by a clock buffer"
  }
  # pins within the limit of a group's first pin join it
  set groups {}
  foreach iterm $iterms {
    lassign [inst_centre [$iterm getInst]] x y
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [inst_centre [[lindex $groups $index 0] getInst]] first_x first_y
      if {abs($x - $first_x) + abs($y - $first_y) <= $group_limit} {
        lset groups $index [linsert [lindex $groups $index] end $iterm]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $iterm]
    }
  }
  lassign [inst_centre $driver] driver_x driver_y
  foreach group $groups {
    set x 0
    set y 0
    foreach iterm $group {
      lassign [inst_centre [$iterm getInst]] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set count [llength $group]
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_eco_slew_$split_index]
    set net [odb::dbNet_create $block clknet_eco_slew_$split_index]
    $net setSigType CLOCK
    if {[$leaf getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule [$leaf getNonDefaultRule]
    }
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {($driver_x + $x / $count) / 2}] [expr {($driver_y + $y / $count) / 2}]
    $buffer setPlacementStatus PLACED
    foreach changed [list $leaf $net] {
      dict set split_nets [$changed getName] $changed
    }
    utl::info FLW 783 "clock slew: $count pins of $leaf_name get [$buffer getName] ([[$driver getMaster] getName]) on it"
    incr split_index
  }
}
utl::info FLW 784 "clock slew: $split_index buffers added"

# parasitics of the split nets
# The split nets have no global routes yet, and the base layout's extracted parasitics of a split leaf and its parent
# lack the moved pins and the new branch, so the resizer read them as pins without wire. On eco-10 its hold repair then
# estimated +10.1 ps where the routed layout read -20.3 ps, and on repair-3 the split put the look-ahead's output
# gate 32 ps early at FF and the coefficient SRAM's clock 30 ps early, so that the hold repair added 390 buffers for
# misses that the base layout did not have, and the global route of the patch overflowed. So the split nets take
# their estimates from placement, written as SPEF for each corner, and each corner reads the base layout's
# extraction with those nets in place of the extracted ones. Reading a SPEF for a corner replaces all of that
# corner's parasitics, so the two are merged into one file a corner. Probes on repair-3 showed the split nets left
# without wire when estimated from global routes after routing them globally, and when estimated from placement and
# then overwritten by a SPEF without them (FLW-0797).
proc wire_capacitance {net_name} {
  utl::teeStringBegin
  report_net -digits 4 $net_name
  set report [utl::teeStringEnd]
  if {![regexp {Wire capacitance: ([0-9.]+)} $report -> wire]} {
    utl::error FLW 795 "no wire capacitance reported for $net_name"
  }
  return $wire
}

proc write_spef_without {source target names} {
  set wanted {}
  foreach name $names {
    dict set wanted [string map {\\ ""} $name] 1
  }
  set in [open $source]
  set out [open $target w]
  set ids {}
  set found {}
  set skipping 0
  while {[gets $in line] >= 0} {
    if {$skipping} {
      if {$line eq "*END"} {
        set skipping 0
      }
      continue
    }
    if {[regexp {^\*D_NET (\S+)} $line -> id] && [dict exists $ids $id]} {
      set skipping 1
      continue
    }
    if {[regexp {^(\*[0-9]+) (\S+)$} $line -> id name] && [dict exists $wanted [string map {\\ ""} $name]]} {
      dict set ids $id 1
      lappend found [string map {\\ ""} $name]
    }
    puts $out $line
  }
  close $in
  close $out
  foreach name [dict keys $wanted] {
    if {$name ni $found} {
      utl::error FLW 796 "$name is not in the name map of $source"
    }
  }
}

# the D_NET sections of the named nets in an estimate SPEF (femtofarads and kilohms), in picofarads and ohms
proc estimated_sections {source names} {
  set in [open $source]
  set text [read $in]
  close $in
  foreach {unit value} {C_UNIT "1 FF" R_UNIT "1 KOHM"} {
    if {![regexp "\\*$unit $value\n" $text]} {
      utl::error FLW 799 "$source does not give *$unit $value"
    }
  }
  set sections ""
  set found {}
  set section ""
  set part ""
  foreach line [split $text \n] {
    if {[regexp {^\*D_NET (\S+) (\S+)$} $line -> name total]} {
      if {[string map {\\ ""} $name] in $names} {
        set section [format "*D_NET %s %g" $name [expr {$total * 1e-3}]]
        lappend found [string map {\\ ""} $name]
        set part ""
      }
      continue
    }
    if {$section eq ""} {
      continue
    }
    if {$line eq "*END"} {
      append sections $section \n *END \n\n
      set section ""
      continue
    }
    if {[regexp {^\*(CONN|CAP|RES)$} $line -> part]} {
      append section \n $line
      continue
    }
    set fields [split $line]
    if {$part eq "CAP"} {
      lset fields end [format %g [expr {[lindex $fields end] * 1e-3}]]
    } elseif {$part eq "RES"} {
      lset fields end [format %g [expr {[lindex $fields end] * 1e3}]]
    }
    append section \n [join $fields]
  }
  foreach name $names {
    if {$name ni $found} {
      utl::error FLW 800 "$name has no estimate in $source"
    }
  }
  return $sections
}

if {$split_index > 0} {
  set names [lmap name [dict keys $split_nets] {string map {\\ ""} $name}]
  set extracted [lsearch -all -inline -not $names clknet_eco_slew_*]
  set estimate $::env(OBJECTS_DIR)/eco_split
  estimate_parasitics -placement -spef_file $estimate.spef
  set unsplit $::env(OBJECTS_DIR)/eco_unsplit.spef
  write_spef_without $::env(ECO_SPEF) $unsplit $extracted
  foreach corner $::env(CORNERS) {
    set merged $::env(OBJECTS_DIR)/eco_merged_$corner.spef
    file copy -force $unsplit $merged
    set out [open $merged a]
    puts $out [estimated_sections ${estimate}_$corner.spef $names]
    close $out
    read_spef -corner $corner $merged
  }
  set ::clock_tree_built 1
  source $::env(REPAIR_SDC)
  est::set_parasitics_src global_routing
  foreach name [dict keys $split_nets] {
    set wire [wire_capacitance $name]
    if {$wire <= 0} {
      utl::error FLW 797 "split clock net $name reads no wire after the estimate"
    }
    utl::info FLW 798 "clock slew: $name estimated from placement, $wire fF of wire"
  }
  report_corners "eco after clock split"
}

# clock network
# Nets and cells from the clock port down through buffers and clock gates. None of them may change
# in the repair, so they are dont_touch during it and compared after it.
lassign [clock_network] clock_nets clock_cells
set clock_before {}
foreach net $clock_nets {
  dict set clock_before [$net getName] [net_pins $net]
}
foreach inst $clock_cells {
  dict set clock_before [$inst getName] [[$inst getMaster] getName]
}
set protected {}
foreach object [concat $clock_nets $clock_cells] {
  if {![$object isDoNotTouch]} {
    $object setDoNotTouch 1
    lappend protected $object
  }
}
utl::info FLW 762 "[llength $clock_nets] clock nets and [llength $clock_cells] clock cells held"


# output ports without a buffer
# The last flop of some scan chains drives its scan_out port straight, and a port needs a buffer
# of its own, so one is put in front of the port alone.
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
  utl::info FLW 773 "[$bterm getName] gets a buffer, it was driven by [$driver getName]"
}

# timing
# The slew limit is met before the ECO, since the repair at global route has a slew margin, so
# only timing is repaired here. Setup repair only sizes cells and swaps their Vt: on repair-2 its
# moves that change a net stopped with RSZ-0074 where a buffer's net kept guides to one of its 13
# pins, and with estimates from placement in place of the global routes the routed ECO read
# -25.0 ps of hold at FF at the histogram SRAMs' inputs, where the repair had seen none.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffering -skip_gate_cloning -skip_pin_swap \
  -skip_buffer_removal -verbose
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
foreach object $protected {
  $object setDoNotTouch 0
}

# legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# what changed
set added 0
set resized 0
set moved 0
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[lrange [dict get $cells_before $name] 1 2] ne [$inst getLocation]} {
    incr moved
  } else {
    continue
  }
  lappend changed_cells $inst
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
utl::info FLW 763 "repair: $added cells added, $resized resized, $moved moved, $removed removed"

# changed nets
# A net is routed again when it is new, when its pins changed or when one of its cells moved
# or was resized.
set touched {}
foreach net [signal_nets] {
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}

# clock network unchanged
lassign [clock_network] clock_nets clock_cells
set clock_after {}
foreach net $clock_nets {
  dict set clock_after [$net getName] [net_pins $net]
  if {[dict exists $touched [$net getName]] && ![dict exists $split_nets [$net getName]]} {
    utl::error FLW 764 "clock net [$net getName] would be routed again"
  }
}
foreach inst $clock_cells {
  dict set clock_after [$inst getName] [[$inst getMaster] getName]
}
if {$clock_after ne $clock_before} {
  utl::error FLW 785 "the repair changed the clock network"
}

# nets with router markers
# Nets that the base route left with markers are routed afresh as well, clock nets among them.
set marker_nets 0
set markers [open $::env(ECO_MARKERS)]
foreach line [split [read $markers] \n] {
  if {![regexp {^\s*srcs:} $line]} {
    continue
  }
  foreach {source name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $touched $name]} {
      dict set touched $name $net
      incr marker_nets
    }
  }
}
close $markers
utl::info FLW 772 "$marker_nets nets with router markers are routed again"

# new guides for the changed nets
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 765 "[dict size $touched] nets rerouted"
global_route -end_incremental

# Every net keeps its guides. With the guides of unchanged nets cleared (eco-5a), the router could
# not move their wires off the new and resized cells, and 19 markers on M1 and M2 stayed from the
# fourth pass on. Kept guides routed as cleanly in the probes.

# detailed routing
# A pin beside the patch can lose its access and stop the router with DRT-1231, although its
# net was not touched. Such nets lose their wires too, and the router runs again.
set clock_lengths {}
foreach net $clock_nets {
  if {[$net getWire] ne "NULL"} {
    dict set clock_lengths [$net getName] [[$net getWire] getLength]
  }
}
set attempt 0
while {1} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -or_seed $::env(OR_SEED) \
    -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {[llength $pins] == 0 || [incr attempt] > 2} {
    utl::error FLW 766 "detailed routing stopped: $message"
  }
  foreach {line pin} $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst ne "NULL"} {
      set net [[$inst findITerm [file tail $pin]] getNet]
    } else {
      set net [[$block findBTerm [file tail $pin]] getNet]
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::warn FLW 767 "$pin has no access point, [$net getName] is routed again"
  }
}
set violations [drt::detailed_route_num_drvs]
set unrouted 0
foreach net [signal_nets] {
  if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  utl::error FLW 768 "$unrouted nets have no wires after detailed routing"
}
set rerouted_clocks 0
dict for {name length} $clock_lengths {
  if {[[[$block findNet $name] getWire] getLength] != $length} {
    incr rerouted_clocks
  }
}
utl::info FLW 769 "detailed routing: $violations violations, $rerouted_clocks clock nets changed length"

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
connect_supplies "eco"

# no cell in the keep-out
set intruders 0
foreach inst [$block getInsts] {
  set cell [$inst getBBox]
  if {![[$inst getMaster] isBlock] && [$cell xMin] < [$keepout xMax] && [$cell xMax] > [$keepout xMin]
      && [$cell yMin] < [$keepout yMax] && [$cell yMax] > [$keepout yMin]} {
    utl::warn FLW 770 "[$inst getName] lies in the keep-out"
    incr intruders
  }
}
if {$intruders > 0} {
  utl::error FLW 771 "$intruders cells lie in the keep-out"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# timing after, once the database is written
define_process_corner -ext_model_index 0 X
read_extracted $::env(OBJECTS_DIR)/eco_after.spef
report_corners "eco after"
