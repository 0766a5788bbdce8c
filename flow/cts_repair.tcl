source flow/stage_report.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# free-running leaf buffers
# A leaf buffer is reached from the clock port through buffers alone, not through a clock gate,
# and clocks flops. The tree builder's dummy loads are buffers without an output net. Each leaf
# keeps the nets two and four levels above it.
proc net_above {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return $net
  }
  return [[[$driver getInst] findITerm A] getNet]
}

set leaf_buffers {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set output [[$inst getFirstOutput] getNet]
    if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL"} {
      continue
    }
    lappend nets $output
    foreach load [$output getITerms] {
      if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
        set box [$inst getBBox]
        set two_up [net_above $net]
        lappend leaf_buffers [list $two_up [net_above [net_above $two_up]] \
          [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        break
      }
    }
  }
}
if {[llength $leaf_buffers] == 0} {
  utl::error FLW 743 "the clock tree has no free-running leaf buffer"
}

# SRAM clock pins onto the register tree
# Each SRAM gets a buffer of its own beside its clock pins. Near a free-running leaf buffer it is
# driven from the tree two levels above that buffer, since the longer wire and the SRAM's pin load
# make up for the level skipped. SRAMs farther than 10 um from any, such as the histogram pairs
# among the gated lanes, share one more buffer driven from two levels higher still, as their
# wires are long. They share it by place: an SRAM joins the first group of its tap whose clock pins,
# with its own, span at most 60 um in x and y together, and else starts a group. On the frozen
# outline one group held seven histogram register files, their clock pins 88.9 um apart in x and
# y together, and look-ahead pair 0's high half 40 um further east; the clock pins of the 14 SRAM
# gates that then hung on its buffer read 57.9 to 62.1 ps of clock slew at TT (limit 60 ps). By
# this rule each row of histogram register files gets a buffer of its own.
proc sta_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
  }
  return $pins
}

proc buffer_clock_pins {iterms cell name x y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $cell -load_pins [sta_pins $iterms] -load_pins_on_diff_nets \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clkbuf_$name -net_name clknet_$name
}

set sram_pins {}
foreach iterm $::sram_clock_pins {
  dict lappend sram_pins [$iterm getInst] $iterm
}
set far_limit [expr {10 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set group_span [expr {60 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set near {}
# each far group: its tap, its members and the box of their clock pins
set far_groups {}
dict for {sram iterms} $sram_pins {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2 / [llength $iterms]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2 / [llength $iterms]}]
  }
  set best ""
  foreach leaf $leaf_buffers {
    lassign $leaf two_up four_up leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest [list $two_up $four_up]
    }
  }
  set name [string map {. _ \\ "" [ "" ] ""} [$sram getName]]
  if {$best > $far_limit} {
    set tap [lindex $nearest 1]
    set member [list $iterms $name $x $y]
    set joined 0
    for {set index 0} {$index < [llength $far_groups]} {incr index} {
      lassign [lindex $far_groups $index] group_tap members box
      lassign $box x_min y_min x_max y_max
      set x_min [expr {min($x_min, $x)}]
      set y_min [expr {min($y_min, $y)}]
      set x_max [expr {max($x_max, $x)}]
      set y_max [expr {max($y_max, $y)}]
      if {$group_tap eq $tap && ($x_max - $x_min) + ($y_max - $y_min) <= $group_span} {
        lset far_groups $index [list $tap [linsert $members end $member] [list $x_min $y_min $x_max $y_max]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend far_groups [list $tap [list $member] [list $x $y $x $y]]
    }
  } else {
    set tap [lindex $nearest 0]
    lappend near [list $iterms $name $x $y]
  }
  foreach iterm $iterms {
    $iterm connect $tap
  }
  utl::info FLW 744 "[$sram getName] clocked from [$tap getName]"
}

# The pins were joined outside the resizer, so its parasitics are estimated again before it buffers them.
estimate_parasitics -placement
foreach sram $near {
  lassign $sram iterms name x y
  buffer_clock_pins $iterms BUFx4_ASAP7_75t_R $name $x $y
}
set group 0
foreach far_group $far_groups {
  lassign $far_group tap members box
  set all {}
  set x 0
  set y 0
  foreach member $members {
    lassign $member iterms name sram_x sram_y
    lappend all {*}$iterms
    set x [expr {$x + $sram_x / [llength $members]}]
    set y [expr {$y + $sram_y / [llength $members]}]
  }
  buffer_clock_pins $all BUFx12_ASAP7_75t_R sram_group_$group $x $y
  foreach member $members {
    lassign $member iterms name sram_x sram_y
    buffer_clock_pins $iterms BUFx4_ASAP7_75t_R $name $sram_x $sram_y
  }
  lassign $box x_min y_min x_max y_max
  utl::info FLW 746 [format "%d SRAMs share a clock buffer from %s, their clock pins %.1f um apart in x and y together" \
    [llength $members] [$tap getName] [expr {double($x_max - $x_min + $y_max - $y_min) / $dbu}]]
  incr group
}

# timing against the built tree
# Port delays count from the mean clock arrival, which the SDC reads only once the tree exists.
set ::clock_tree_built 1
source $::env(REPAIR_SDC)
estimate_parasitics -placement

# SRAM clock gates onto the register tree
# Each SRAM clock pin now hangs, through its buffer, where it would hang without its gate, and its late arrival
# at SS there is the target. Then each gate takes its pins' buffers onto its own output, a register file's
# second pin getting a buffer of its own, since its read and write clocks have a gate each. The gate's clock
# input goes where the buffers were fed, or one or two levels higher up the tree, whichever brings the mean
# arrival at its SRAM pins nearest the target, since the gate adds its own delay. The two SRAMs of a look-ahead
# pair can be fed from different nets, one near a leaf buffer and one in a shared group, and then each feed and
# the two levels above it are tried.
proc sram_arrival {iterms} {
  set total 0.0
  foreach pin [sta_pins $iterms] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      utl::error FLW 790 "no clock arrival at [get_full_name $pin]"
    }
    set total [expr {$total + $arrival}]
  }
  return [expr {$total / [llength $iterms]}]
}

set sram_targets {}
dict for {gate_name iterms} $::sram_gates {
  dict set sram_targets $gate_name [sram_arrival $iterms]
}
set sram_group_buffers {}
dict for {gate_name iterms} $::sram_gates {
  set gate [$block findInst $gate_name]
  set gclk [[$gate findITerm GCLK] getNet]
  set name [string map {. _ \\ "" [ "" ] ""} $gate_name]
  set taps {}
  set index 0
  foreach iterm $iterms {
    set leaf [$iterm getNet]
    set buffer [[$leaf getFirstOutput] getInst]
    set feed [[$buffer findITerm A] getNet]
    if {$feed ni $taps} {
      lappend taps $feed
    }
    set driver [$feed getFirstOutput]
    if {$driver ne "NULL" && [string match clkbuf_sram_group_* [[$driver getInst] getName]]} {
      dict set sram_group_buffers [[$driver getInst] getName] 1
    }
    set others 0
    foreach load [$leaf getITerms] {
      if {[$load isInputSignal] && $load ni $iterms} {
        incr others
      }
    }
    if {$others == 0} {
      # the buffer serves this gate's pins alone, so it moves onto the gate's output
      set input [$buffer findITerm A]
      $input disconnect
      $input connect $gclk
    } else {
      # the buffer also feeds the other port of a register file: this pin gets a buffer of its own
      $iterm disconnect
      $iterm connect $gclk
      set box [$iterm getBBox]
      estimate_parasitics -placement
      buffer_clock_pins [list $iterm] BUFx4_ASAP7_75t_R ${name}_$index [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]
      incr index
    }
  }
  if {[llength $taps] > 1} {
    utl::info FLW 791 "the SRAM pins of $gate_name hang on [join [lmap net $taps {$net getName}] { and }]"
  }
  set clock_pin [$gate findITerm CLK]
  set target [dict get $sram_targets $gate_name]
  set best ""
  set tried {}
  foreach tap $taps {
    set candidate $tap
    for {set level 0} {$level < 3} {incr level} {
      if {$candidate ni $tried} {
        lappend tried $candidate
        $clock_pin disconnect
        $clock_pin connect $candidate
        estimate_parasitics -placement
        set arrival [sram_arrival $iterms]
        if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
          set best [list $candidate $arrival $level $tap]
        }
      }
      set above [net_above $candidate]
      if {$above eq $candidate} {
        break
      }
      set candidate $above
    }
  }
  lassign $best chosen arrival level tap
  $clock_pin disconnect
  $clock_pin connect $chosen
  utl::info FLW 792 [format "SRAM clock gate %s on %s, %d levels above its pins' tap %s: %s, arrival %.1f ps at SS against %.1f ungated" \
    $gate_name [$chosen getName] $level [$tap getName] \
    [join [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] " under " [[[[$iterm getNet] getFirstOutput] getInst] getName]}] ", "] \
    $arrival $target]
}
# a shared SRAM buffer whose gates all hang higher up is left without loads, and goes
foreach buffer_name [dict keys $sram_group_buffers] {
  set buffer [$block findInst $buffer_name]
  set output [[$buffer findITerm Y] getNet]
  set loads 0
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$buffer getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    utl::info FLW 793 "$buffer_name has no load left and is removed"
  }
}
estimate_parasitics -placement
foreach iterm $::sram_clock_pins {
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  set gate [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]] || ![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 794 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not under a buffer of its clock gate"
  }
}

# clock gate branches level with the free-running flops
# The tree builder leaves each clock gate's flops up to 80 ps ahead of the free-running ones,
# which drags the mean arrival that the port budgets count from away from the port registers
# on the free-running tree. Buffers ahead of a gate's clock pin bring its branch level with
# them, compared by late arrivals at the slow corner.
# The free-running tree's trunk nets run 135 to 146 um with the double-spacing rule, which the
# estimate here does not see. In run drt-3 that tree arrived 27.7 ps sooner after routing than
# estimated at SS, while the gated branches moved by 2.9 ps, and every hold miss at sign-off was a
# hop from a free-running flop to a gated one. So the branches are levelled with the routed tree.
set trunk_gap 25.0
proc flop_clocks {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[string match SDF* $master]} {
        lappend pins [get_pins [$inst getName]/CLK]
      } elseif {[string match BUF* $master] && [[$inst getFirstOutput] getNet] ne "NULL"} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $pins
}

proc mean_late_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set free_mean [mean_late_arrival [flop_clocks [[$block findBTerm clk] getNet]]]

# free-running branches level with the mean
# A branch buffer drives leaf buffers. The tree builder left the branch below clkbuf_5_7_0_clk_regs,
# which clocks the message port's skid registers, 52 ps behind the free-running mean here at SS in
# run close-3, and 56 ps behind after routing, while sign-off holds port registers within 44.45 ps of
# the mean clock arrival. The estimate here ranked the branches as the routed layout did. A branch that
# arrives more than 30 ps late takes its clock one level higher, and keeps it there only where that
# brings the branch nearer the mean.
proc free_branches {net} {
  set branches {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst getFirstOutput] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lappend nets $output
      foreach load [$output getITerms] {
        set child [$load getInst]
        if {[$load getIoType] ne "INPUT" || ![string match BUF* [[$child getMaster] getName]]} {
          continue
        }
        set child_output [[$child getFirstOutput] getNet]
        if {$child_output eq "NULL"} {
          continue
        }
        set leaf 0
        foreach sink [$child_output getITerms] {
          if {[string match SDF* [[[$sink getInst] getMaster] getName]]} {
            set leaf 1
            break
          }
        }
        if {$leaf} {
          lappend branches $inst
          break
        }
      }
    }
  }
  return $branches
}

set branch_limit 30.0
set raised_branches 0
foreach inst [free_branches [[$block findBTerm clk] getNet]] {
  set flops [flop_clocks [[$inst getFirstOutput] getNet]]
  if {[llength $flops] == 0} {
    continue
  }
  set lag [expr {[mean_late_arrival $flops] - $free_mean}]
  if {$lag <= $branch_limit} {
    continue
  }
  set input [$inst findITerm A]
  set below [$input getNet]
  set above [net_above $below]
  if {$above eq $below} {
    continue
  }
  $input disconnect
  $input connect $above
  estimate_parasitics -placement
  set raised_lag [expr {[mean_late_arrival $flops] - $free_mean}]
  if {abs($raised_lag) < abs($lag)} {
    incr raised_branches
    utl::info FLW 754 "[$inst getName]: clock taken one level higher, branch [format %.1f $lag] ps late before, [format %.1f $raised_lag] ps after"
  } else {
    $input disconnect
    $input connect $below
    estimate_parasitics -placement
    utl::info FLW 755 "[$inst getName]: branch [format %.1f $lag] ps late, kept its clock ([format %.1f $raised_lag] ps one level higher)"
  }
}
set free_mean [mean_late_arrival [flop_clocks [[$block findBTerm clk] getNet]]]
utl::info FLW 756 "$raised_branches free-running branches take their clock one level higher, mean [format %.1f $free_mean] ps"

foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [flop_clocks [[$inst findITerm GCLK] getNet]]
  # an SRAM clock gate clocks no flop, and was placed on the tree above
  if {[llength $gated] == 0} {
    continue
  }
  set box [$inst getBBox]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  set name [string map {. _ \\ "" [ "" ] ""} [$inst getName]]
  set lag [expr {$free_mean - $trunk_gap - [mean_late_arrival $gated]}]

  # A branch that arrives late takes its clock from one level higher up the tree. The message port's
  # skid buffers sat 55 ps late here, which put their port registers 69 ps from the mean at sign-off.
  set raised 0
  while {$lag < -20.0 && $raised < 2} {
    set clock_pin [$inst findITerm CLK]
    set above [net_above [$clock_pin getNet]]
    if {$above eq [$clock_pin getNet]} {
      break
    }
    $clock_pin disconnect
    $clock_pin connect $above
    if {[$clock_pin getNet] ne $above} {
      utl::error FLW 753 "[$inst getName] could not take its clock from [$above getName]"
    }
    estimate_parasitics -placement
    incr raised
    set lag [expr {$free_mean - $trunk_gap - [mean_late_arrival $gated]}]
  }

  set count 0
  while {$lag > 10.0 && $count < 8} {
    incr count
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins [$inst getName]/CLK] -location $location \
      -buffer_name clkdelay_${name}_$count -net_name clkdelay_net_${name}_$count
    set lag [expr {$free_mean - $trunk_gap - [mean_late_arrival $gated]}]
  }
  utl::info FLW 749 "[$inst getName]: clock taken $raised levels higher, $count buffers ahead of its clock pin, branch [format %.1f $lag] ps ahead"
}

source flow/cts_delays.tcl

report_clock_skew -digits 1
report_checks -to [get_pins u_phy/cmd_valid] -path_delay min -scenes fast -format full_clock_expanded -digits 1
report_stage "tree before repair"

# setup and hold repair
repair_timing_helper
detailed_placement
check_placement -verbose
connect_supplies "tree repair"
estimate_parasitics -placement

# double width on the trunk
# Trunk nets drive clock buffers only. Leaf nets, which reach the flops, keep the default rule.
# The rule covers M5 and M6 alone: doubled on M2 to M4 it widened the pads of the buffers' via stacks,
# which left about 1,300 Rect Only markers there after the router's first pass.
create_ndr -name clock_trunk -width {M5:M6 *2} -spacing {M5:M6 *2}
set trunks 0
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set trunk 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [[$inst getFirstOutput] getNet]
    if {([string match BUF* $master] || [string match ICG* $master]) && $output ne "NULL"} {
      lappend nets $output
    }
    if {![string match BUF* $master] && ![dict exists $::sram_gates [$inst getName]]} {
      set trunk 0
    }
  }
  if {$trunk} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
utl::info FLW 745 "$trunks trunk nets take the double-width rule"

report_clock_skew -digits 1
report_stage "tree after repair"
