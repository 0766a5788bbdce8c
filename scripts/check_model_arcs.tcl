set inputs {smp_data[0]}
set outputs {out_data[0]}
set period 889
set port_delay 100
set nominal_load 10

# the model's text
set channel [open $::env(MODEL)]
set model [read $channel]
close $channel

# output load on a table index
set output_pin [lindex $outputs 0]
if {![regexp "pin\\(\"[string map {[ \\[ ] \\]} $output_pin]\"\\) \{.*?index_1\\(\"(\[^\"\]*)\"\\)" $model -> index]} {
  error "the model has no load index on $output_pin"
}
set load [lindex [split $index ,] 0]
foreach value [split $index ,] {
  if {abs($value - $nominal_load) < abs($load - $nominal_load)} {
    set load $value
  }
}
set load [string trim $load]

# scan_en is held as in the model's own constraints
proc apply_constraints {propagated} {
  global inputs outputs period port_delay load
  create_clock -name clk -period $period [get_ports clk]
  set_clock_uncertainty -setup 27 [get_clocks clk]
  set_clock_uncertainty -hold 8 [get_clocks clk]
  if {$propagated} {
    set_propagated_clock [all_clocks]
  }
  set_case_analysis 0 [get_ports scan_en]
  set_input_delay -clock clk $port_delay [get_ports $inputs]
  set_output_delay -clock clk $port_delay [get_ports $outputs]
  set_load $load [get_ports $outputs]
}

proc worst_slack {direction port path_delay} {
  set paths [find_timing_paths $direction [get_ports $port] -path_delay $path_delay -group_path_count 1]
  if {[llength $paths] == 0} {
    return missing
  }
  set slack [get_property [lindex $paths 0] slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return missing
  }
  return [format %.2f $slack]
}

# setup at every corner, hold at the fast one
proc port_figures {} {
  global inputs outputs
  set figures {}
  foreach {direction ports} [list -from $inputs -to $outputs] {
    foreach port $ports {
      dict set figures "$port setup" [worst_slack $direction $port max]
      if {$::env(CORNER) eq "ff"} {
        dict set figures "$port hold" [worst_slack $direction $port min]
      }
    }
  }
  return $figures
}

# model session
if {[info exists ::env(MODEL_SESSION)]} {
  read_liberty $::env(MODEL)

  # The cell has no LEF, and linking in OpenROAD asks for a master, so one is made with the model's pins.
  set names {}
  foreach pin [get_lib_pins */anchovy_arc/*] {
    lappend names [get_name $pin]
  }
  set tech [odb::dbTech_create [ord::get_db] model]
  set library [odb::dbLib_create [ord::get_db] model $tech ,]
  set master [odb::dbMaster_create $library anchovy_arc]
  $master setType BLOCK
  foreach pin [get_lib_pins */anchovy_arc/*] {
    set name [get_name $pin]
    if {[lsearch -glob $names "$name\\\[*"] < 0} {
      odb::dbMTerm_create $master $name [string toupper [get_property $pin direction]] SIGNAL
    }
  }
  $master setFrozen

  # top with the chosen pins wired
  set ports {}
  set connections {}
  set declarations {}
  foreach {direction port_list} [list input [concat clk scan_en $inputs] output $outputs] {
    foreach port $port_list {
      if {![regexp {^(.*)\[([0-9]+)\]$} $port -> bus bit]} {
        lappend declarations "  $direction $port;"
        lappend ports $port
        lappend connections ".$port\($port\)"
        continue
      }
      set msb -1
      foreach name $names {
        if {[regexp "^[string map {. \\.} $bus]\\\[(\[0-9\]+)\\\]\$" $name -> index] && $index > $msb} {
          set msb $index
        }
      }
      set bits {}
      for {set index $msb} {$index >= 0} {incr index -1} {
        lappend bits [expr {$index == $bit ? "$bus\[$index\]" : "${bus}_open\[$index\]"}]
      }
      lappend declarations "  $direction \[$msb:0\] $bus;" "  wire \[$msb:0\] ${bus}_open;"
      lappend ports $bus
      lappend connections ".$bus\(\{[join $bits {, }]\}\)"
    }
  }
  set top [file rootname $::env(REPORT)]_top.v
  set channel [open $top w]
  puts $channel "module anchovy_arc_top ([join $ports {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  anchovy_arc block ([join $connections {, }]);"
  puts $channel endmodule
  close $channel
  read_verilog $top
  link_design anchovy_arc_top

  # An ideal clock makes OpenSTA take the model's insertion back out (macro clock tree delay), as if the
  # block's registers were clocked at the edge. The clock is propagated instead, and with no wire to the pin
  # the pin sees the edge itself.
  apply_constraints 1
  dict for {name value} [port_figures] {
    puts "figure {$name} $value"
  }

  # insertion from the model's clock pin
  set start [string first {pin("clk")} $model]
  set clock_pin [string range $model $start [string first {pin(} $model [expr {$start + 1}]]]
  foreach {name type} {{clk insertion min} min_clock_tree_path {clk insertion max} max_clock_tree_path} {
    if {$start >= 0 && [regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[-0-9.\]+)\"\\)" \
          $clock_pin -> value]} {
      puts "figure {$name} [format %.2f $value]"
    } else {
      puts "figure {$name} missing"
    }
  }
  exit
}

# model figures
set openroad [info nameofexecutable]
if {[info exists ::env(OPENROAD)]} {
  set openroad $::env(OPENROAD)
}
set ::env(MODEL_SESSION) 1
set model_figures {}
if {[catch {exec $openroad -exit -no_init -no_splash -threads 4 [info script] 2>@1} model_log]} {
  puts $model_log
}
unset ::env(MODEL_SESSION)
foreach line [split $model_log \n] {
  if {[regexp {^figure \{(.*)\} (\S+)$} $line -> name value]} {
    dict set model_figures $name $value
  }
}

# flat figures
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
apply_constraints 1
set flat_figures [port_figures]

# The insertion is read over every clock sink from report_clock_latency with the PHY's own insertion behind its
# clock pin (internal latency), as the model gives it.
sta::redirect_string_begin
report_clock_latency -include_internal_latency -clock clk
set latency [sta::redirect_string_end]
if {[regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n} $latency -> early late]} {
  dict set flat_figures {clk insertion min} [format %.2f $early]
  dict set flat_figures {clk insertion max} [format %.2f $late]
} else {
  dict set flat_figures {clk insertion min} missing
  dict set flat_figures {clk insertion max} missing
}

# comparison
set tolerance 10
if {[info exists ::env(TOLERANCE_PS)]} {
  set tolerance $::env(TOLERANCE_PS)
}
set failures 0
set lines {}
lappend lines "model arcs at $::env(CORNER): $::env(MODEL) against $::env(ODB)"
lappend lines "port delays $port_delay ps, output load $load fF, tolerance $tolerance ps"
lappend lines ""
lappend lines [format "%-26s %10s %10s %10s  %s" figure flat model difference result]
foreach name [dict keys $flat_figures] {
  set flat [dict get $flat_figures $name]
  set modelled missing
  if {[dict exists $model_figures $name]} {
    set modelled [dict get $model_figures $name]
  }
  if {$flat eq "missing" || $modelled eq "missing"} {
    set difference -
    set result "FAIL missing"
    incr failures
  } else {
    set difference [format %.2f [expr {$modelled - $flat}]]
    set result ok
    if {abs($difference) > $tolerance} {
      set result "FAIL over tolerance"
      incr failures
    }
  }
  lappend lines [format "%-26s %10s %10s %10s  %s" $name $flat $modelled $difference $result]
}
if {[dict size $model_figures] != [dict size $flat_figures]} {
  lappend lines "FAIL the model session gave [dict size $model_figures] of [dict size $flat_figures] figures"
  incr failures
}
lappend lines ""
if {$failures} {
  lappend lines "FAIL $failures figures"
} else {
  lappend lines "PASS"
}
set channel [open $::env(REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$failures} {
  exit 1
}
