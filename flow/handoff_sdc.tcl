# One mode's hand-off SDC: the release's constraints evaluated on the final layout and written with literal values
define_corners {*}$::env(RCD_CORNERS)
foreach corner $::env(RCD_CORNERS) {
  foreach lib $::env(RCD_LIBS_$corner) { read_liberty -corner $corner $lib }
}
if {[info exists ::env(RCD_DB)]} {
  read_db $::env(RCD_DB)
} else {
  foreach lef $::env(RCD_LEFS) { read_lef $lef }
  read_verilog $::env(RCD_NETLIST)
  link_design maelstrom_rcd
}
foreach corner $::env(RCD_CORNERS) {
  if {[info exists ::env(RCD_SPEF_$corner)]} { read_spef -corner $corner $::env(RCD_SPEF_$corner) }
}

# With every corner loaded, at_mean_arrival names the one register that lies nearest the mean arrival at all of
# them, so that one file serves every corner. The sign-off times each corner alone and may pick a neighbour there
# (scripts/check_handoff_sdc.py holds the two within 10 ps).
if {$::env(RCD_TREE)} { set ::clock_tree_built 1 }
foreach file $::env(RCD_SDC) { source $file }
set out $::env(RCD_OUT)
write_sdc -no_timestamp -digits 6 $out.written

set file [open $out.written]
set text [read $file]
close $file
file delete $out.written

# Each delay must name its register once the tree is built, and none may name one before it.
set delays [regexp -all -line {^set_(input|output)_delay } $text]
set referenced [regexp -all -line {^set_(input|output)_delay .*-reference_pin } $text]
set expected [expr {$::env(RCD_TREE) ? $delays : 0}]
if {!$delays || $referenced != $expected} {
  error "$out: $referenced of $delays port delays name a reference pin, $expected expected"
}

# The writer names the library of one corner in every driving cell and repeats the memories' derates for each
# corner's library. The drivers lose the library and the derates name the cell in any library, as the
# constraints do, so that the file reads at every corner and with any copy of the memories' Liberty.
regsub -all { -library \S+} $text {} text
regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/" text
set lines {}
foreach line [split $text "\n"] {
  if {[string match "set_timing_derate *" $line] && $line in $lines} continue
  lappend lines $line
}
set text [join $lines "\n"]
regsub {^(#[^\n]*\n)+} $text "# $::env(RCD_TITLE)\n" text

set file [open $out w]
puts -nonewline $file $text
close $file
puts "handoff-sdc: wrote $out, $delays port delays, $referenced against a register's clock pin"
