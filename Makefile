# ============================================================================
# Makefile
# Synthesis and physical flow of the decoder
# ============================================================================

THREADS   ?= 4
SDC       ?= constraints/func.sdc

SYNTH_DIR := build/synth
FLOW_DIR  := build/flow
NETLIST   := $(SYNTH_DIR)/epd_decoder.v
RTL       := $(sort $(wildcard rtl/*.sv))
SETTINGS  := flow/settings.tcl flow/load.tcl
STAGE     := scripts/stage.sh
OPENROAD  := openroad -exit -no_init
GUI       := env QT_QPA_PLATFORM=offscreen openroad -gui -no_init

export THREADS SDC SYNTH_DIR FLOW_DIR NETLIST

# The flow's stages take clk_smp's period from flow/settings.tcl, and the
# later stages and checks name it on their own command lines, so a value in
# the caller's environment never reaches them.
unexport CLK_SMP_PERIOD_NS

.PHONY: synth floorplan pdn gpl place ci-flow clean FORCE

synth:     $(NETLIST)
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn:       $(FLOW_DIR)/3_pdn.odb
gpl:       $(FLOW_DIR)/4_gpl.odb
place:     $(FLOW_DIR)/4_place.odb
ci-flow:   gpl

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Every stage target runs its recipe, and the stage runner skips the tool
# when the inputs' content is unchanged.
$(NETLIST): FORCE
	@$(STAGE) 1_synth $(SYNTH_DIR) \
	  --inputs flow/settings.tcl flow/synth.tcl $(RTL) \
	  --outputs $@ \
	  -- env RTL_DIR=rtl yosys -c flow/synth.tcl

$(FLOW_DIR)/2_floorplan.odb: $(NETLIST) FORCE
	@$(STAGE) 2_floorplan $(FLOW_DIR) \
	  --inputs $(SETTINGS) flow/floorplan.tcl $(NETLIST) $(SDC) \
	  --outputs $@ \
	  -- $(OPENROAD) flow/floorplan.tcl

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/2_floorplan.odb FORCE
	@$(STAGE) 3_pdn $(FLOW_DIR) \
	  --inputs $(SETTINGS) flow/pdn.tcl $< \
	  --outputs $@ \
	  -- env INPUT_DB=$< $(OPENROAD) flow/pdn.tcl

$(FLOW_DIR)/4_gpl.odb: $(FLOW_DIR)/3_pdn.odb FORCE
	@$(STAGE) 4_gpl $(FLOW_DIR) \
	  --inputs $(SETTINGS) flow/gpl.tcl $< $(SDC) \
	  --outputs $@ \
	  -- env INPUT_DB=$< $(OPENROAD) flow/gpl.tcl

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/4_gpl.odb FORCE
	@$(STAGE) 4_place $(FLOW_DIR) \
	  --inputs $(SETTINGS) flow/place.tcl flow/scan_chains.tcl flow/image.tcl $< $(SDC) \
	  --outputs $@ $(FLOW_DIR)/4_place.png \
	  -- sh -c 'env INPUT_DB=$< $(OPENROAD) flow/place.tcl && env INPUT_DB=$@ $(GUI) flow/image.tcl'

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

FORCE:

-include mk/checks.mk
-include mk/backend.mk
-include mk/views.mk
-include mk/signoff.mk
-include mk/release.mk
