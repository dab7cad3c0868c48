# Layout flow of maelstrom_rcd on sky130hd, for OpenROAD-flow-scripts

export DESIGN_NAME = maelstrom_rcd
export DESIGN_NICKNAME = maelstrom_rcd
export PLATFORM = sky130hd

export RCD_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
export RCD_KIT = $(RCD_ROOT)/build/kit/sky130hd
export RCD_FLOW = $(RCD_ROOT)/flow
export RCD_SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
RCD_CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
RCD_SRAM_LIBS = $(foreach name,$(RCD_SRAMS),$(RCD_KIT)/lib/$(name)_TT_1p8V_25C.lib)

# netlist and constraints
export SYNTH_NETLIST_FILES = $(RCD_ROOT)/build/synth/sky130hd/maelstrom_rcd.v
export SDC_FILE = $(RCD_ROOT)/build/flow/sdc/flow_sky130hd.sdc
export RCD_SDC = $(SDC_FILE)

# libraries: the memories have a typical view only, which serves both corners under a 10% derate
export ADDITIONAL_LEFS = $(foreach name,$(RCD_SRAMS),$(RCD_KIT)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(RCD_SRAM_LIBS)
export ADDITIONAL_GDS = $(foreach name,$(RCD_SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(name).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(RCD_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(RCD_SRAM_LIBS)
export FAST_LIB_FILES = $(RCD_CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(RCD_SRAM_LIBS)
export DONT_USE_CELLS += $(shell cat $(RCD_KIT)/dont_use.txt 2>/dev/null)

# floorplan: an L-shaped die, the northeast third cut out for the decoder's interleaver memory
export RCD_DIE_W = 3220
export RCD_DIE_H = 2090
export RCD_NOTCH_X = 2147
export RCD_NOTCH_Y = 1393
export RCD_CORE_MARGIN = 10
export RCD_WRITE_CHANNEL = 45
export RCD_SIDE_CHANNEL = 40
export RCD_READ_GAP = 60
export RCD_AHB_SLOT = 250
export DIE_AREA = 0 0 $(RCD_DIE_W) 0 $(RCD_DIE_W) $(RCD_NOTCH_Y) $(RCD_NOTCH_X) $(RCD_NOTCH_Y) $(RCD_NOTCH_X) $(RCD_DIE_H) 0 $(RCD_DIE_H)
export CORE_AREA = $(shell awk -v w=$(RCD_DIE_W) -v h=$(RCD_DIE_H) -v nx=$(RCD_NOTCH_X) -v ny=$(RCD_NOTCH_Y) -v m=$(RCD_CORE_MARGIN) \
  'BEGIN { print m, m, w-m, m, w-m, ny-m, nx-m, ny-m, nx-m, h-m, m, h-m }')
export MACRO_PLACEMENT_TCL = $(RCD_FLOW)/macros.tcl
export TAPCELL_TCL = $(RCD_FLOW)/tapcell.tcl
export PDN_TCL = $(RCD_FLOW)/pdn.tcl
export IO_CONSTRAINTS = $(RCD_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(RCD_FLOW)/scan_swap.tcl
export MACRO_PLACE_HALO = 20 20

# routing layers: signals up to met4, met5 carries only the grid
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export FASTROUTE_TCL = $(RCD_FLOW)/fastroute.tcl

include $(RCD_FLOW)/place.mk
include $(RCD_FLOW)/cts.mk
include $(RCD_FLOW)/route.mk
include $(RCD_FLOW)/final.mk
