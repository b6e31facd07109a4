# ============================================================================
# backend.mk
# Clock tree, routing, ECO, finish and hand-off views
# ============================================================================

# Routing takes 8 threads unless THREADS is given
ROUTE_THREADS  ?= $(if $(filter command line environment,$(origin THREADS)),$(THREADS),8)
OPENROAD_ROUTE := openroad -exit -no_init -threads $(ROUTE_THREADS)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

VIEWS_DIR    := build/views
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
MACROS       := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
                RM_IHPSG13_2P_512x32_c2_bm_bist
BACKEND      := $(SETTINGS) flow/corners.tcl flow/clocks.tcl

.PHONY: cts route eco finish views

cts:    $(FLOW_DIR)/5_cts.odb
route:  $(FLOW_DIR)/6_route.odb
eco:    $(FLOW_DIR)/12_setup.odb
finish: $(FLOW_DIR)/final.gds
views:  $(VIEWS_DIR)/epd_decoder_slow.lib $(VIEWS_DIR)/epd_decoder_fast.lib \
        $(VIEWS_DIR)/epd_decoder.v $(VIEWS_DIR)/func.sdc $(VIEWS_DIR)/shift.sdc

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/4_place.odb FORCE
	@$(STAGE) 5_cts $(FLOW_DIR) \
	  --inputs $(BACKEND) flow/cts.tcl flow/clock_schedule.tsv flow/clock_image.tcl $< $(SDC) \
	  --outputs $@ $(FLOW_DIR)/5_cts.png \
	  -- sh -c '$(OPENROAD) flow/cts.tcl && env INPUT_DB=$@ $(GUI) flow/clock_image.tcl'

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
$(FLOW_DIR)/6_route.odb: $(FLOW_DIR)/5_cts.odb FORCE
	@$(STAGE) 6_route $(FLOW_DIR) \
	  --inputs $(BACKEND) flow/route.tcl $< $(SDC) \
	  --outputs $@ $(FLOW_DIR)/6_route.guide \
	  -- env THREADS=$(ROUTE_THREADS) $(OPENROAD_ROUTE) flow/route.tcl

# Each extraction writes one SPEF for each corner
$(FLOW_DIR)/%_slow.spef $(FLOW_DIR)/%_fast.spef: $(FLOW_DIR)/%.odb FORCE
	@$(STAGE) $*_extract $(FLOW_DIR) \
	  --inputs $(BACKEND) flow/extract.tcl $< $(SDC) \
	  --outputs $(FLOW_DIR)/$*_slow.spef $(FLOW_DIR)/$*_fast.spef \
	  -- env INPUT_DB=$< SPEF_PREFIX=$(FLOW_DIR)/$* $(OPENROAD) flow/extract.tcl

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Three functional rounds, each on the parasitics extracted after the one
# before, since a round's new wires are estimated while it repairs
ECO_INPUTS = $(BACKEND) flow/eco.tcl flow/clock_schedule.tsv $(SDC)

$(FLOW_DIR)/7_eco.odb: $(FLOW_DIR)/6_route.odb $(FLOW_DIR)/6_route_slow.spef FORCE
	@$(STAGE) 7_eco $(FLOW_DIR) \
	  --inputs $(ECO_INPUTS) $< $(FLOW_DIR)/6_route_slow.spef $(FLOW_DIR)/6_route_fast.spef \
	  --outputs $@ \
	  -- env INPUT_DB=$< OUTPUT_DB=$@ SPEF_PREFIX=$(FLOW_DIR)/6_route THREADS=$(ROUTE_THREADS) \
	       $(OPENROAD_ROUTE) flow/eco.tcl

$(FLOW_DIR)/8_eco.odb: $(FLOW_DIR)/7_eco.odb $(FLOW_DIR)/7_eco_slow.spef FORCE
	@$(STAGE) 8_eco $(FLOW_DIR) \
	  --inputs $(ECO_INPUTS) $< $(FLOW_DIR)/7_eco_slow.spef $(FLOW_DIR)/7_eco_fast.spef \
	  --outputs $@ \
	  -- env INPUT_DB=$< OUTPUT_DB=$@ SPEF_PREFIX=$(FLOW_DIR)/7_eco THREADS=$(ROUTE_THREADS) \
	       $(OPENROAD_ROUTE) flow/eco.tcl

$(FLOW_DIR)/9_eco.odb: $(FLOW_DIR)/8_eco.odb $(FLOW_DIR)/8_eco_slow.spef FORCE
	@$(STAGE) 9_eco $(FLOW_DIR) \
	  --inputs $(ECO_INPUTS) $< $(FLOW_DIR)/8_eco_slow.spef $(FLOW_DIR)/8_eco_fast.spef \
	  --outputs $@ \
	  -- env INPUT_DB=$< OUTPUT_DB=$@ SPEF_PREFIX=$(FLOW_DIR)/8_eco THREADS=$(ROUTE_THREADS) \
	       $(OPENROAD_ROUTE) flow/eco.tcl

# The last round repairs hold under the shift constraints alone
$(FLOW_DIR)/10_shift.odb: $(FLOW_DIR)/9_eco.odb $(FLOW_DIR)/9_eco_slow.spef FORCE
	@$(STAGE) 10_shift $(FLOW_DIR) \
	  --inputs $(ECO_INPUTS) constraints/shift.sdc $< $(FLOW_DIR)/9_eco_slow.spef $(FLOW_DIR)/9_eco_fast.spef \
	  --outputs $@ \
	  -- env INPUT_DB=$< OUTPUT_DB=$@ SPEF_PREFIX=$(FLOW_DIR)/9_eco ECO_MODE=shift SDC=constraints/shift.sdc \
	       THREADS=$(ROUTE_THREADS) $(OPENROAD_ROUTE) flow/eco.tcl

# A last pass mends drivers over the limits and clock leaves that the rounds
# left far from their registers, without timing repair
$(FLOW_DIR)/11_fix.odb: $(FLOW_DIR)/10_shift.odb $(FLOW_DIR)/10_shift_slow.spef FORCE
	@$(STAGE) 11_fix $(FLOW_DIR) \
	  --inputs $(ECO_INPUTS) flow/eco_fix.tcl $< $(FLOW_DIR)/10_shift_slow.spef $(FLOW_DIR)/10_shift_fast.spef \
	  --outputs $@ \
	  -- env INPUT_DB=$< OUTPUT_DB=$@ SPEF_PREFIX=$(FLOW_DIR)/10_shift THREADS=$(ROUTE_THREADS) \
	       $(OPENROAD_ROUTE) flow/eco_fix.tcl

# The leaf pass moves arrivals, so a last round repairs setup and hold
$(FLOW_DIR)/12_setup.odb: $(FLOW_DIR)/11_fix.odb $(FLOW_DIR)/11_fix_slow.spef FORCE
	@$(STAGE) 12_setup $(FLOW_DIR) \
	  --inputs $(ECO_INPUTS) flow/eco_setup.tcl $< $(FLOW_DIR)/11_fix_slow.spef $(FLOW_DIR)/11_fix_fast.spef \
	  --outputs $@ \
	  -- env INPUT_DB=$< OUTPUT_DB=$@ SPEF_PREFIX=$(FLOW_DIR)/11_fix THREADS=$(ROUTE_THREADS) \
	       $(OPENROAD_ROUTE) flow/eco_setup.tcl

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
# The SRAM layouts come from the kit, whose single-port cells differ from the
# flow platform's copies. The kit's SRAM layouts hold empty bit-cell
# placeholders.
STREAM_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
               $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
STREAM_GDS  := $(CELL_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
EMPTY_CELLS := RM_IHPSG13_[12]P_BITKIT_.*

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/12_setup.odb FORCE
	@$(STAGE) 8_finish $(FLOW_DIR) \
	  --inputs $(BACKEND) flow/finish.tcl flow/stream.py flow/image.tcl $< $(SDC) \
	  --outputs $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $@ $(FLOW_DIR)/final.png \
	  -- sh -c '$(OPENROAD) flow/finish.tcl \
	    && $(KLAYOUT_PYTHON) flow/stream.py --def $(FLOW_DIR)/final.def --top epd_decoder \
	         --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	         --lef $(STREAM_LEFS) --gds $(STREAM_GDS) --allow-empty "$(EMPTY_CELLS)" --out $@ \
	    && env INPUT_DB=$(FLOW_DIR)/final.odb $(GUI) flow/image.tcl'

$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/final.gds

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each corner's Liberty comes from a session of its own, with the SPEF of
# that corner. The views hold the functional mode, so scan_en is held at 0
# as in sign-off.
$(VIEWS_DIR)/epd_decoder_%.lib: $(FLOW_DIR)/final.odb FORCE
	@$(STAGE) 9_views_$* $(VIEWS_DIR) \
	  --inputs $(BACKEND) flow/views.tcl $< $(SDC) \
	  --outputs $@ $(VIEWS_DIR)/epd_decoder_$*.spef \
	    $(if $(filter slow,$*),$(VIEWS_DIR)/epd_decoder.lef) \
	  -- env INPUT_DB=$< CORNER=$* VIEWS_DIR=$(VIEWS_DIR) SIGNOFF_MODE=func $(OPENROAD) flow/views.tcl

$(VIEWS_DIR)/epd_decoder.v: $(FLOW_DIR)/final.v
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(VIEWS_DIR)
	cp $< $@
