# The routed wires of the touched nets into the connected database
source flow/common.tcl
source eco/settings.tcl

read_db $out/7_1_connect.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set handle [open $out/7_2_routed.wires]
set encoder [odb::dbWireEncoder]
set net {}
foreach line [split [string trim [read $handle]] "\n"] {
  set words [split $line]
  switch [lindex $words 0] {
    net {
      if {$net ne {}} { $encoder end }
      set net [$block findNet [lindex $words 1]]
      set wire [$net getWire]
      if {[lindex $words 2] eq "branch"} {
        $encoder append $wire
      } else {
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        $encoder begin [odb::dbWire_create $net]
      }
    }
    path { $encoder newPath [$tech findLayer [lindex $words 1]] ROUTED }
    point { $encoder addPoint {*}[lrange $words 1 end] }
    via { $encoder addTechVia [$tech findVia [lindex $words 1]] }
    rect { $encoder addRect {*}[lrange $words 1 end] }
    default { error "unknown step: $line" }
  }
}
if {$net ne {}} { $encoder end }
close $handle

# The used flop keeps its place in its scan chain.
set flop [$block findInst spare_g00_dff]
set scan_in [[[$flop findITerm SCD] getNet] getFirstOutput]
set chain_next {}
foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    lappend chain_next "[[$iterm getInst] getName]/SCD"
  }
}
puts "7_3_finish: spare_g00_dff scan input from [[$scan_in getInst] getName]/[[$scan_in getMTerm] getName], output to $chain_next"

# The router saw none of the held wires' nets as its own, so a long new branch on a gate
# could break the antenna rule unseen.
check_antennas -report_file $reports/7_3_finish.antenna.rpt

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
write_verilog -include_pwr_gnd $out/6_final_pg.v
