# ==============================================================================
# extract.tcl : extraction of a routed database in a session of its own
# ==============================================================================

# Extraction rewrites every wire as a tree from the driver, drops the router's
# patches and leaves zero-length segments, and the detailed router cannot
# continue from such wires (run 017: 19,808 nets broken after its first
# iteration). It therefore runs in a session of its own, and the stage that
# reads the SPEF keeps the wires as the router wrote them.
proc extract_routed {odb spef} {
  file delete $spef
  set extraction "
    read_db $odb
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $spef
  "
  # A session that reads its commands from standard input carries on after an
  # error, so the commands are caught and the session exits with a failure
  exec openroad -no_init -no_splash -exit -threads [thread_count] \
    << "if {\[catch {$extraction} message\]} { puts stderr \$message; exit 1 }" >@ stdout 2>@ stderr
  file delete $::design_name.totCap
  if {![file exists $spef] || [file size $spef] == 0} {
    utl::error FLW 50 "no parasitics were extracted from $odb"
  }
}
