# Report, not a check: the SRAM clock gates on a routed database with sign-off's extracted parasitics, one corner a
# session. At TT it gives the transition at every SRAM clock pin and the gate and buffer above it; at SS and FF it gives
# the setup (SS) or hold (FF) slack of each gate's enable in mode func. It stops on a missing input or an SRAM clock pin
# that is not under a clock gate.
foreach name {ODB LIBS SPEF CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
read_db $::env(ODB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
source constraints/func.sdc

proc sta_pin {iterm} {
  set pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    puts "ERROR: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    exit 1
  }
  return $pin
}

set block [ord::get_db_block]
set masters {fakeram_256x64 fakeregfile_64x64 fakeram7_64x256}
set rows 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "CLOCK"} {
      continue
    }
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    set gate [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      puts "ERROR: [$inst getName]/[[$iterm getMTerm] getName] is not under a clock gate"
      exit 1
    }
    set pin [sta_pin $iterm]
    set enable [sta_pin [$gate findITerm ENA]]
    switch $::env(CORNER) {
      tt {
        set figure [format "slew %.1f ps, arrival %.1f ps" [get_property $pin slew_max] [get_property $pin arrival_max_rise]]
      }
      ss {
        set path [lindex [sta::find_timing_paths -to $enable -path_delay max] 0]
        set figure [format "enable setup %.1f ps" [expr {[$path slack] * 1e12}]]
      }
      ff {
        set path [lindex [sta::find_timing_paths -to $enable -path_delay min] 0]
        set figure [format "enable hold %.1f ps" [expr {[$path slack] * 1e12}]]
      }
    }
    puts [format "%s/%s under %s (%s) and %s: %s" [$inst getName] [[$iterm getMTerm] getName] [$buffer getName] \
      [[$buffer getMaster] getName] [$gate getName] $figure]
    incr rows
  }
}
if {$rows != 26} {
  puts "ERROR: $rows SRAM clock pins, 26 expected"
  exit 1
}
