# scan chains by location
# The flops are cut into eight strips of equal count from west to east. Each chain runs north
# through the west half of its strip and back south through the east half, so it starts and
# ends near the scan ports on the south edge. SDFH has only QN, so every hop inverts.
set block [ord::get_db_block]
set chain_count 8
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 721 "only $flop_count scan flops for $chain_count chains"
}
set flops [lsort -integer -index 1 $flops]

# flops of one clock branch in one run
# A hop from one clock gate's branch to another's, or to the free-running tree, sees the skew between
# them, which is larger than within a branch. So each half of a strip takes the flops of one branch
# after another, each branch in the half's own direction, and a chain crosses branches a few times only.
proc branch_runs {members} {
  set runs [dict create]
  foreach member $members {
    dict lappend runs [[[[lindex $member 0] findITerm CLK] getNet] getName] $member
  }
  set ordered {}
  dict for {branch run} $runs {
    lappend ordered {*}$run
  }
  return $ordered
}

# chains in the west-to-east order of their scan_in ports
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  lappend chains [list $chain [$port_box xMin]]
}
set chains [lsort -integer -index 1 $chains]

for {set strip 0} {$strip < $chain_count} {incr strip} {
  set chain [lindex $chains $strip 0]
  set first [expr {$strip * $flop_count / $chain_count}]
  set last [expr {($strip + 1) * $flop_count / $chain_count - 1}]
  set members [lrange $flops $first $last]
  set half [expr {[llength $members] / 2}]
  set north [branch_runs [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]]
  set south [branch_runs [lsort -integer -index 2 -decreasing [lrange $members $half end]]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous == "NULL"} {
    utl::error FLW 725 "scan_in\[$chain\] has no net"
  }
  foreach iterm [$previous getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set previous [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  foreach member [concat $north $south] {
    set flop [lindex $member 0]
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The scan output is tied low in the RTL, possibly behind a port buffer: the chain takes the
  # tie's place on that one load, and a tie left without loads goes.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set load $bterm
  set net [$bterm getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == ""} {
      utl::error FLW 722 "scan_out\[$chain\] has no driver"
    }
    set driver_master [[$driver getMaster] getName]
    if {[string match BUF* $driver_master]} {
      set load [$driver findITerm A]
      set net [$load getNet]
    } elseif {[string match TIE* $driver_master]} {
      break
    } else {
      utl::error FLW 723 "scan_out\[$chain\] is driven by [$driver getName], not by a tie"
    }
  }
  $load disconnect
  $load connect $previous
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  utl::info FLW 724 "scan chain $chain: [llength $members] flops"
}
