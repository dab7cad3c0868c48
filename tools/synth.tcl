# gatesyn script: gatesyn tools/synth.tcl KIT FILE_LIST SDC OUT_DIR
lassign $argv kit file_list sdc out_dir
set pdk $::env(PDK_ROOT)

switch -- $kit {
  sky130hd {
    set cells $pdk/sky130A/libs.ref/sky130_fd_sc_hd
    set sram_dir build/kit/sky130hd
    set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
    set tech_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
    set cell_lef $cells/lef/sky130_fd_sc_hd.lef
    set slow_lib $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    set macro_lefs [lmap name $srams { string cat $sram_dir/lef/$name.lef }]
    set macro_libs [lmap name $srams { string cat $sram_dir/lib/${name}_TT_1p8V_25C.lib }]
    set tie {sky130_fd_sc_hd__conb_1 LO sky130_fd_sc_hd__conb_1 HI}
  }
  ihp-sg13g2 {
    set cells $pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell
    set sram_dir $pdk/ihp-sg13g2/libs.ref/sg13g2_sram
    set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
    set tech_lef $cells/lef/sg13g2_tech.lef
    set cell_lef $cells/lef/sg13g2_stdcell.lef
    set slow_lib $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    set macro_lefs [lmap name $srams { string cat $sram_dir/lef/$name.lef }]
    set macro_libs [lmap name $srams { string cat $sram_dir/lib/${name}_slow_1p08V_125C.lib }]
    set tie {sg13g2_tielo L_LO sg13g2_tiehi L_HI}
  }
  default { error "unknown kit $kit" }
}

set_thread_count 8

# libraries, the memories' last
read_liberty $slow_lib
read_liberty {*}$macro_libs
read_lef -tech $tech_lef
read_lef $cell_lef {*}$macro_lefs
set fh [open build/kit/$kit/dont_use.txt]
set_dont_use [split [string trim [read $fh]] "\n"]
close $fh
set_tie_cells -low [lrange $tie 0 1] -high [lrange $tie 2 3]

# Registers keep their names and polarity, so that the sign-off checks and the equivalence proof can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources
set fh [open $file_list]
set sources {}
foreach line [split [read $fh] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  lappend sources $line
}
close $fh
read_rtl -top maelstrom_rcd {*}$sources
link_design maelstrom_rcd

read_sdc -read_dir /opt/signoff $sdc
synthesize -stages $out_dir/stages

write_netlist -flat $out_dir/maelstrom_rcd.v
report_cell_usage > $out_dir/cell_usage.rpt
report_results > $out_dir/results.rpt
report_checks -path_count 5 > $out_dir/checks.rpt
