# Hand-off views of the routed kivu_doa: the abstract, or the Liberty of one corner

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}

# abstract
# Every bloat factor above 0 merges M7 wires across the SoC's tracks, and a
# covered layer blocks all of them. We write the layers covered and M7 exact,
# and scripts/merge_abstract.py takes M7 from the second file.
if {$::env(VIEW_CORNER) eq "abstract"} {
  read_def $::env(VIEW_DEF)
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUTPUT)
  write_abstract_lef -bloat_factor 0 $::env(VIEW_EXACT)
  exit
}

# Liberty
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -cell_name kivu_doa -library_name kivu_doa_$::env(VIEW_CORNER) $::env(VIEW_OUTPUT)
