foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set level [[ord::get_db_block] getName]

# Only this corner is loaded, because with several the fast model took the
# slow clock-to-output. SDC_FOR_VIEWS leaves out the inputs' driving cell,
# which the model would otherwise add to every arc.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
write_timing_model -library_name ${level}_$::env(HANDOFF_CORNER) -cell_name $level $::env(HANDOFF_OUT)
