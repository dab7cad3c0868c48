# Hand-off views of the final layout at one corner: parasitics and a timing model, and once the abstract
foreach lib $::env(RCD_LIBS) { read_liberty $lib }
read_db $::env(RCD_DB)

# The timing model is read under the parent's own drivers, so the port drivers are left out.
set ::clock_tree_built 1
foreach file $::env(RCD_SDC) {
  set source [open $file]
  set lines [lmap line [split [read $source] "\n"] { if {[string match "set_driving_cell *" [string trim $line]]} continue; set line }]
  close $source
  eval [join $lines "\n"]
}
set_propagated_clock [all_clocks]

set view $::env(RCD_VIEW_STEM)_$::env(RCD_CORNER)
extract_parasitics -ext_model_file $::env(RCD_RCX_RULES)
write_spef $view.spef
read_spef $view.spef
write_timing_model -library_name [file tail $view] $view.lib
report_checks -path_delay min_max -format end -group_path_count 1

# This abstract blocks every layer over the whole box, notch included, and scripts/abstract_obstructions.py
# redraws its obstructions as the L.
if {[info exists ::env(RCD_ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(RCD_ABSTRACT)
}
