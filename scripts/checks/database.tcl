# Shared by the scripts that read a routed database outside a timing session

# Typical-corner Liberty of the cells and of the kit's SRAMs
proc read_typical_kit {} {
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  foreach lib [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*P_*x32_c2_bm_bist_typ_1p20V_25C.lib] {
    read_liberty $lib
  }
}

# Masters without a signal pin: fill, tap and decap cells
proc physical_masters {} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach term [$master getMTerms] {
        incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
      }
      if {!$signals} {
        lappend physical [$master getName]
      }
    }
  }
  return $physical
}

# Each signal net with its pins as instance:pin:direction, ports as PORT:name:direction
proc write_net_pins {path} {
  set nets [open $path w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
      lappend pins "[[$iterm getInst] getName]:[[$iterm getMTerm] getName]:$direction"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "PORT:[$bterm getName]:[string tolower [$bterm getIoType]]"
    }
    puts $nets "[$net getName]\t[join $pins { }]"
  }
  close $nets
}
