# Tools behind each step (tools/README.rst); the layout flow and constraints name none of them.

SYNTHESIZE = gatesyn tools/synth.tcl $(1) $(2) $(3) $(SYNTH_DIR)/$(1) > $(SYNTH_DIR)/$(1)/synth.log 2>&1 \
  || { tail -20 $(SYNTH_DIR)/$(1)/synth.log; exit 1; }
LAYOUT_EXE = $(shell command -v laypnr)
LAYOUT_RUN = $(LAYOUT_EXE) -exit

# Equivalence of the placed netlist with the RTL. The checker refuses paths through links and inputs in its own
# folder, so it runs in the build folder's real path with its inputs one folder below. The scan outputs leave
# both designs, and scan_en is held low.
EQUIV_DIR = $(realpath build)/eqcheck
EQUIV_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  build/kit/sky130hd/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib build/kit/sky130hd/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

.PHONY: eqcheck
eqcheck: $(STAMPS)/place.done
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp $(word 1,$(EQUIV_LIBS)) $(EQUIV_DIR)/in/cells.lib
	cp $(word 2,$(EQUIV_LIBS)) $(EQUIV_DIR)/in/sram_512x32.lib
	cp $(word 3,$(EQUIV_LIBS)) $(EQUIV_DIR)/in/sram_256x32.lib
	cp -r $(SYNTH_DIR)/sky130hd/stages $(EQUIV_DIR)/in/stages
	gatesyn ref --top maelstrom_rcd $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt -f $(FILES_sky130hd)
	$(PYTHON) tools/without_ports.py $(PLACED_NETLIST) $(EQUIV_DIR)/in/net.v scan_out
	cp tools/eqcheck.yaml $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml

# Layout hooks that use the placer's own commands; the flow sources each one only if it is named here.
export RCD_ESTIMATE_TCL = $(CURDIR)/tools/estimates.tcl
