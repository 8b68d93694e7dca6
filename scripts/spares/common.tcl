# Spare cells of a layout: groups, kinds, centres and state
source flow/settings.tcl

proc read_database {database} {
  global tech_lef stdcell_lef sram_dir sram_masters
  if {![file isfile $database]} {
    error "no database $database"
  }
  suppress_message ODB 227
  read_lef $tech_lef
  read_lef $stdcell_lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
  read_db $database
  return [ord::get_db_block]
}

# The gates and ties of spare_group, and the flops on clk and s_axil_aclk that some
# groups carry
proc spare_kinds {} {
  return [lsort -unique [concat [dict keys $::spare_group] dff dff_aclk]]
}

# A kind without its _N suffix: nand2_1 is a nand2, dff_aclk stays dff_aclk.
proc kind_family {kind} {
  regsub {_[0-9]+$} $kind {} family
  return $family
}

# Spares as {group kind instance}, sorted by group and kind
proc spare_cells {block} {
  set kinds [spare_kinds]
  set spares {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(g[0-9]+)_(.+)$} [$inst getName] -> group kind] || $kind ni $kinds} continue
    lappend spares [list $group $kind $inst]
  }
  return [lsort -dictionary -index 0 [lsort -dictionary -index 1 $spares]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Centre of the bounding box of each group's cells
proc group_centres {spares} {
  foreach spare $spares {
    lassign $spare group kind inst
    set box [$inst getBBox]
    if {![info exists bounds($group)]} {
      set bounds($group) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      continue
    }
    lassign $bounds($group) x1 y1 x2 y2
    set bounds($group) [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
  set centres [dict create]
  foreach group [lsort -dictionary [array names bounds]] {
    lassign $bounds($group) x1 y1 x2 y2
    dict set centres $group [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
  }
  return $centres
}

proc registers {block} {
  set registers {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
    if {[regexp {^spare_g[0-9]+_} [$inst getName]]} continue
    lappend registers $inst
  }
  return $registers
}

# A spare is free while its inputs sit on its own group's tie nets and its outputs drive
# nothing. The flow wires a flop's clock, reset and scan pins and puts its Q on a chain,
# so only D counts there. A tie cell's net feeds its group's inputs, which are no use.
proc spare_state {group kind inst} {
  set flop [expr {[$inst findITerm CLK] ne "NULL"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
      if {$net eq "NULL" || ![string match spare_${group}_tie*_net [$net getName]]} {
        return used
      }
    } elseif {[$iterm isOutputSignal] && !$flop && $net ne "NULL"} {
      if {[llength [$net getBTerms]]} {
        return used
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        if {[string match tie* $kind] && [string match spare_${group}_* [[$load getInst] getName]]} continue
        return used
      }
    }
  }
  return free
}

# Port at the root of a flop's clock, through the buffers and gates of the tree, or the
# name of the net where the tree can be followed no further
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return -
  }
  return [net_source $net]
}

proc net_source {net} {
  set name [$net getName]
  if {[info exists ::net_sources($name)]} {
    return $::net_sources($name)
  }
  set ::net_sources($name) $name
  set ports [$net getBTerms]
  if {[llength $ports]} {
    set ::net_sources($name) [[lindex $ports 0] getName]
    return $::net_sources($name)
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal]} {
        dict set inputs [[$input getMTerm] getName] $input
      }
    }
  }
  set next NULL
  if {[dict exists $inputs CLK]} {
    set next [[dict get $inputs CLK] getNet]
  } elseif {[dict size $inputs] == 1} {
    set next [[lindex [dict values $inputs] 0] getNet]
  }
  if {$next ne "NULL"} {
    set ::net_sources($name) [net_source $next]
  }
  return $::net_sources($name)
}
