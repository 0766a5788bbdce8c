# delay ahead of the PHY's command pins
# The PHY's view keeps its internal clock insertion at 120 ps at every corner, while the tree's delay
# to its clock pin scales with the corner, so the command pins need more data delay at FF than the
# hold repair's margin gives: sign-off of run drt-4 read -14.4 ps there where this stage had read
# +12, since the routed free-running tree launches up to 24 ps sooner at FF than estimated. Buffers placed just outside the keep-out, below each pin, add delay until the fast corner's
# hold slack reaches the target, as long as the slow corner's setup slack stays above its floor. With the SRAM clock
# gates' placement the tree reached the PHY's clock pin about 37 ps ahead of the launching flops' leaf at FF, and
# eight buffers a pin left the command pins at 23 to 33 ps, so a pin takes up to twelve.
proc pin_slack {pin delay scene} {
  set path [lindex [sta::find_timing_paths -to $pin -path_delay $delay -scenes $scene] 0]
  if {$path eq ""} {
    utl::error FLW 750 "no $delay path to [get_full_name $pin] at the $scene corner"
  }
  return [expr {[$path slack] * 1e12}]
}

set phy [$block findInst u_phy]
set keepout_bottom [[[lindex [$block getBlockages] 0] getBBox] yMin]
set phy_hold_target 50.0
set phy_setup_floor 150.0
foreach pin [get_pins {u_phy/cmd_valid u_phy/cmd_data[*]}] {
  set iterm [$phy findITerm [get_property $pin lib_pin_name]]
  set box [$iterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {double($keepout_bottom) / $dbu - 1.0}]]
  set count 0
  while {$count < 12 && [pin_slack $pin min fast] < $phy_hold_target && [pin_slack $pin max slow] > $phy_setup_floor} {
    incr count
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location $location -buffer_name phy_delay -net_name phy_delay_net
    # supplies first, since a dont_touch cell takes no new connection
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    $buffer setDoNotTouch 1
  }
  utl::info FLW 751 [format "%s: %d delay buffers, hold %.1f ps at fast, setup %.1f ps at slow" [get_full_name $pin] $count \
    [pin_slack $pin min fast] [pin_slack $pin max slow]]
}

# scan hops between clock branches
# The stitch keeps each branch's flops in one run, so a chain crosses from one clock gate's branch to
# another, or to the free-running tree, a few times only. Those hops see the skew between branches,
# which the tree leaves larger than within one, so they get a hold margin of their own at both corners.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return free
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return [[$driver getInst] getName]
    }
    if {![string match BUF* $master]} {
      return free
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set branch_hold_target 30.0
set crossings 0
set scan_buffers 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {[clock_branch [$driver getInst]] eq [clock_branch $inst]} {
    continue
  }
  incr crossings
  set pin [get_pins [$inst getName]/SI]
  set box [$inst getBBox]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  set count 0
  while {$count < 4 && ([pin_slack $pin min fast] < $branch_hold_target || [pin_slack $pin min slow] < $branch_hold_target)} {
    incr count
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location $location -buffer_name scan_delay -net_name scan_delay_net
  }
  incr scan_buffers $count
}
utl::info FLW 752 "$crossings scan hops between clock branches, $scan_buffers delay buffers ahead of them"

