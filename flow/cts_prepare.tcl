# clock wires on M5
# The platform estimates clock wires at 51 ohm/um, an average over all layers. The tree is
# routed on M5 and M6, and M5 has 19 ohm/um.
set_wire_rc -clock -layer M5

# SRAM clock gates off the clock net
# Each SRAM clock pin has a clock gate of its own, or one shared by the two macros of a look-ahead pair,
# which runs the macro's clock only on the cycles that it is enabled. The tree builder would put the gates'
# SRAM pins on a macro tree of their own, clocked well ahead of the flops that feed them, so the pins leave
# the gates' outputs and each gate's clock input leaves the clock net here. After the tree is built, each
# gate is hung on the register tree where its macros' pins would hang, and its pins return to its output
# through one clock buffer each (flow/cts_repair.tcl).
set ::sram_clock_pins {}
set ::sram_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $::env(SRAM_MASTERS)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 787 "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    set gate [$driver getInst]
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal] && [[[$other getInst] getMaster] getName] ni $::env(SRAM_MASTERS)} {
        utl::error FLW 788 "clock gate [$gate getName] drives [[$other getInst] getName], not an SRAM"
      }
    }
    lappend ::sram_clock_pins $iterm
    dict lappend ::sram_gates [$gate getName] $iterm
  }
}
if {[llength $::sram_clock_pins] == 0} {
  utl::error FLW 742 "no SRAM clock pin found"
}
foreach iterm $::sram_clock_pins {
  $iterm disconnect
}
dict for {name iterms} $::sram_gates {
  set gate [[ord::get_db_block] findInst $name]
  [$gate findITerm CLK] disconnect
  utl::info FLW 789 "SRAM clock gate $name off the clock net, with [llength $iterms] SRAM clock pins: [join [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]"
}
utl::info FLW 741 "[llength $::sram_clock_pins] SRAM clock pins and [dict size $::sram_gates] SRAM clock gates taken off the clock net"
