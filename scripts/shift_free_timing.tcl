# scan shift at 10 ns with scan_en free, so that the clock gates pass their edges and every flop
# behind them is timed through its test enable; one corner a session, as the SS and FF libraries
# of the platform differ in some arcs
set failures 0
proc check {condition message} {
  global failures
  if {$condition} {
    puts "PASS: $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}

foreach name {ODB CORNER LIBS FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "build/own_checks/shift_timing"}]
file mkdir $reports
set placed [expr {[info exists ::env(STAGE)] && $::env(STAGE) eq "placed"}]

read_db $::env(ODB)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# constraints of the shift mode, its case analysis on scan_en taken off
set ::clock_tree_built [expr {!$placed}]
source constraints/shift.sdc
unset_case_analysis [get_ports scan_en]

# parasitics
# The sign-off run's SPEF serves when it is newer than the database, else the layout is extracted here
# with the platform's rules, which hold no via resistance.
if {$placed} {
  puts "NOTE: placed layout, ideal clocks and placement estimates of the wires; no sign-off figure"
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
} else {
  set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : "build/signoff/anchovy_arc/parasitics"}]
  set spef $spef_dir/$corner.spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(ODB)]} {
    set rules [expr {[info exists ::env(RCX_RULES)] ? $::env(RCX_RULES) : "$::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules"}]
    set spef $reports/extracted_$corner.spef
    file delete $spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $spef
  }
  set nets 0
  if {[file exists $spef]} {
    set channel [open $spef]
    set nets [regexp -all -line {^\*D_NET } [read $channel]]
    close $channel
  }
  check [expr {$nets > 0}] "$corner parasitics of $nets nets from $spef"
  if {$nets > 0} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]

  # Unused SRAM outputs drive nets without wires, so only drivers with loads must be annotated.
  set unannotated -1
  if {[regexp {Found (\d+) unannotated drivers} $annotation -> found]} {
    set unannotated 0
    set listing [lindex [regexp -inline {Found \d+ unannotated drivers\.?\n((?: \S+\n)*)} $annotation] 1]
    set names [split [string trim $listing] \n]
    if {$found > 0 && [llength $names] != $found} {
      set unannotated $found
      set names {}
    }
    foreach name $names {
      set name [string trim $name]
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        set pin [get_ports -quiet $name]
      }
      if {[llength $pin] == 0} {
        incr unannotated
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 0 || $net eq "NULL"} {
        continue
      }
      if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
          || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
        incr unannotated
      }
    }
  }
  check [expr {$unannotated == 0}] "every driver with loads annotated with parasitics ($unannotated not)"
}

# every scan flop clocked
set flops [get_cells -filter "ref_name =~ SDFH*"]
set unclocked {}
foreach pin [get_pins -of_objects $flops -filter "lib_pin_name == CLK"] {
  if {[llength [get_property $pin clocks]] == 0} {
    lappend unclocked [get_full_name $pin]
  }
}
check [expr {[llength $unclocked] == 0 && [llength $flops] > 0}] \
  "every scan flop clocked by clk at $corner ([expr {[llength $flops] - [llength $unclocked]}] of [llength $flops],\
   first unclocked [lrange $unclocked 0 2])"

# setup and hold
foreach {check delay} {setup max hold min} {
  set slack [worst_slack -$delay]
  set tns [total_negative_slack -$delay]
  report_checks -path_delay $delay -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins} \
    > $reports/${check}_$corner.rpt
  check [expr {$slack >= 0}] "$check at $corner: worst slack [format %.1f $slack] ps, total negative slack\
    [format %.1f $tns] ps (paths in $reports/${check}_$corner.rpt)"
}

if {$failures > 0} {
  puts "shift_free_timing: $failures failures at $corner"
  exit 1
}
puts "shift_free_timing: all checks pass at $corner"
