# Hand-off views of the final block, one kind (and corner or mode) per session
source flow/settings.tcl
set out $::env(BUILD_DIR)
set views $::env(VIEWS)
set view $::env(VIEW)
set_thread_count $thread_count

# The views carry the sign-off modes, with scan_en held by the SDC.
set ::clock_tree_built 1
set corners [expr {$view eq "liberty" ? $::env(CORNER) : "slow"}]

read_lef $tech_lef
read_lef $stdcell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $stdcell_lib($corner)
  foreach master $sram_masters {
    read_liberty -corner $corner $sram_dir/lib/${master}_$sram_corner($corner).lib
  }
}
read_db $out/6_final.odb

switch $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
  }
  sdc {
    read_sdc constraints/$::env(MODE).sdc
    write_sdc -no_timestamp $views/${design}_$::env(MODE).sdc
  }
  liberty {
    set corner $::env(CORNER)
    read_sdc constraints/func.sdc
    read_spef $views/${design}_$corner.spef
    write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
  }
}
