rtl/sky130/rcd_sram_512x32.sv
rtl/sky130/rcd_sram_256x32.sv
rtl/sky130/rcd_clock_gate.sv
rtl/rcd_sync.sv
rtl/rcd_reset_sync.sv
rtl/rcd_symbol_store.sv
rtl/rcd_correlator.sv
rtl/rcd_solver.sv
rtl/rcd_lane.sv
rtl/rcd_combiner.sv
rtl/rcd_ingest.sv
rtl/rcd_pick_tree.sv
rtl/rcd_scheduler.sv
rtl/rcd_regfile.sv
rtl/rcd_ahb_slave.sv
rtl/maelstrom_rcd.sv
