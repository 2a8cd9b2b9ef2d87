foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
set_thread_count $::env(THREADS)
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(LAYER_RC)
set_propagated_clock [all_clocks]

# parasitics of the routed metal; one set of rules serves every corner
set out $::env(HANDOFF_DIR)
set spef $out/slice_encoder.spef
if { ![file exists $spef] } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
read_spef $spef

# timing model of this corner alone, so the fast view keeps fast delays
set corner [string tolower $::env(CORNER)]
write_timing_model -library_name slice_encoder_$corner $out/slice_encoder_$corner.lib

# views that do not depend on the corner
if { $::env(CORNER) eq "SS" } {
  write_abstract_lef -bloat_occupied_layers $::env(RAW_LEF)

  # fill, decap and tap cells have no timing view and stay out of the netlist
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { ![$master isBlock] && [get_lib_cells -quiet [$master getName]] eq "" } {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/slice_encoder.v
}
exit 0
