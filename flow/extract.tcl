# Parasitics of each corner from a routed database
# Extraction reorders the database's wires in memory, and the detailed router then
# stops on them (DRT-1010), so it runs in a session of its own.
source flow/settings.tcl
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : $thread_count}]

read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules

# Coupling and ground capacitance scaled by corner, as sign-off extracts them
file mkdir $::env(EXTRACT_OUT)
set applied 1.0
dict for {corner scale} $corner_cap_scale {
  adjust_rc -cc_factor [expr {$scale / $applied}] -gndc_factor [expr {$scale / $applied}]
  set applied $scale
  write_spef $::env(EXTRACT_OUT)/$corner.spef
}
