# ============================================================================
# backend.mk
# Clock tree, routing, ECO and finish
# ============================================================================

# Routing takes 8 threads unless THREADS is given
ROUTE_THREADS  ?= $(if $(filter command line environment,$(origin THREADS)),$(THREADS),8)
OPENROAD_ROUTE := openroad -exit -no_init -threads $(ROUTE_THREADS)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
MACROS       := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
                RM_IHPSG13_2P_512x32_c2_bm_bist
BACKEND      := $(SETTINGS) flow/corners.tcl flow/clocks.tcl

.PHONY: cts route eco schedule ease finish

cts:    $(FLOW_DIR)/5_cts.odb
route:  $(FLOW_DIR)/6_route.odb
eco:    $(FLOW_DIR)/8_close.odb
schedule: $(FLOW_DIR)/8_schedule.odb
ease:   $(FLOW_DIR)/8_ease.odb
finish: $(FLOW_DIR)/final.gds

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
	  --inputs $(BACKEND) flow/route.tcl flow/eco_procs.tcl $< $(SDC) \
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
# One round of clock and timing repair on the route's extraction, then
# closing rounds that extract again after each change until nothing is over
# a limit and no slack is negative in either mode
ECO_INPUTS   = $(BACKEND) flow/eco_procs.tcl flow/clock_schedule.tsv $(SDC)
CLOSE_ROUNDS = 8

$(FLOW_DIR)/7_eco.odb: $(FLOW_DIR)/6_route.odb $(FLOW_DIR)/6_route_slow.spef FORCE
	@$(STAGE) 7_eco $(FLOW_DIR) \
	  --inputs $(ECO_INPUTS) flow/eco.tcl $< $(FLOW_DIR)/6_route_slow.spef $(FLOW_DIR)/6_route_fast.spef \
	  --outputs $@ \
	  -- env INPUT_DB=$< OUTPUT_DB=$@ SPEF_PREFIX=$(FLOW_DIR)/6_route THREADS=$(ROUTE_THREADS) \
	       $(OPENROAD_ROUTE) flow/eco.tcl

$(FLOW_DIR)/8_close.odb: $(FLOW_DIR)/7_eco.odb FORCE
	@$(STAGE) 8_close $(FLOW_DIR) \
	  --inputs $(ECO_INPUTS) flow/close.tcl flow/close.sh flow/extract.tcl constraints/shift.sdc $< \
	  --vars "CLOSE_ROUNDS=$(CLOSE_ROUNDS)" \
	  --outputs $@ $(FLOW_DIR)/8_close_slow.spef $(FLOW_DIR)/8_close_fast.spef \
	  -- env THREADS=$(ROUTE_THREADS) flow/close.sh $< $@ $(CLOSE_ROUNDS)

# ----------------------------------------------------------------------------
# Schedule on the routed tree
# ----------------------------------------------------------------------------
# Scheduled pins that routing left late with no delay cell to take out get
# their taps raised, late loop registers a larger group buffer, and closing
# rounds in a folder of their own judge the result on a fresh extraction
SCHEDULE_DIR := $(FLOW_DIR)/schedule

$(FLOW_DIR)/8_schedule.odb: $(FLOW_DIR)/8_close.odb FORCE
	@$(STAGE) 8_schedule $(FLOW_DIR) \
	  --inputs $(ECO_INPUTS) flow/schedule.tcl flow/close.tcl flow/close.sh flow/extract.tcl constraints/shift.sdc $< \
	    $(FLOW_DIR)/8_close_slow.spef $(FLOW_DIR)/8_close_fast.spef \
	  --vars "CLOSE_ROUNDS=$(CLOSE_ROUNDS)" \
	  --outputs $@ $(FLOW_DIR)/8_schedule_slow.spef $(FLOW_DIR)/8_schedule_fast.spef \
	  -- sh -c 'mkdir -p $(SCHEDULE_DIR) \
	    && env INPUT_DB=$< OUTPUT_DB=$(SCHEDULE_DIR)/8_schedule_edit.odb SPEF_PREFIX=$(FLOW_DIR)/8_close \
	         THREADS=$(ROUTE_THREADS) FLOW_DIR=$(SCHEDULE_DIR) $(OPENROAD_ROUTE) flow/schedule.tcl \
	    && env THREADS=$(ROUTE_THREADS) FLOW_DIR=$(SCHEDULE_DIR) \
	         flow/close.sh $(SCHEDULE_DIR)/8_schedule_edit.odb $@ $(CLOSE_ROUNDS)'

# ----------------------------------------------------------------------------
# Leaves among the latest, eased on the routed tree
# ----------------------------------------------------------------------------
# The balance cells above clock roots whose leaves all lie within 50 ps of
# their clock's latest register get the next faster cell of the set, so
# that a spare flop has a usable leaf within reach of every register
# (flow/ease.tcl). The edit and its closing rounds (flow/eco_close.sh) keep
# every cell of the schedule stage's database locked in place, so that a
# round reroutes only the nets of the cells that it adds or eases. The
# rounds do not hold the clock wires: the hold buffers that they add stand
# wherever legalization finds room, and with every clock wire held the
# router left Metal2 spacing violations beside them after 60 iterations
# (run R47).
EASE_DIR    := $(FLOW_DIR)/ease
EASE_ROUNDS := 4

$(FLOW_DIR)/8_ease.odb: $(FLOW_DIR)/8_schedule.odb FORCE
	@$(STAGE) 8_ease $(FLOW_DIR) \
	  --inputs $(ECO_INPUTS) flow/eco_frozen.tcl flow/grade_procs.tcl flow/ease.tcl flow/eco_close.tcl \
	    flow/eco_close.sh flow/extract.tcl constraints/shift.sdc $< \
	    $(FLOW_DIR)/8_schedule_slow.spef $(FLOW_DIR)/8_schedule_fast.spef \
	  --vars "EASE_ROUNDS=$(EASE_ROUNDS)" \
	  --outputs $@ $(FLOW_DIR)/8_ease_slow.spef $(FLOW_DIR)/8_ease_fast.spef \
	  -- sh -c 'mkdir -p $(EASE_DIR) \
	    && env INPUT_DB=$< OUTPUT_DB=$(EASE_DIR)/8_ease_edit.odb SPEF_PREFIX=$(FLOW_DIR)/8_schedule \
	         ECO_START_CELLS=$(EASE_DIR)/start_cells.txt THREADS=$(ROUTE_THREADS) FLOW_DIR=$(EASE_DIR) \
	         $(OPENROAD_ROUTE) flow/ease.tcl \
	    && env THREADS=$(ROUTE_THREADS) FLOW_DIR=$(EASE_DIR) \
	         flow/eco_close.sh $(EASE_DIR)/8_ease_edit.odb $@ $(EASE_ROUNDS) $(EASE_DIR)/start_cells.txt'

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

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/8_ease.odb FORCE
	@$(STAGE) 8_finish $(FLOW_DIR) \
	  --inputs $(BACKEND) flow/finish.tcl flow/stream.py flow/image.tcl $< $(SDC) \
	  --outputs $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $@ $(FLOW_DIR)/final.png \
	  -- sh -c 'env INPUT_DB=$< $(OPENROAD) flow/finish.tcl \
	    && $(KLAYOUT_PYTHON) flow/stream.py --def $(FLOW_DIR)/final.def --top epd_decoder \
	         --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	         --lef $(STREAM_LEFS) --gds $(STREAM_GDS) --allow-empty "$(EMPTY_CELLS)" --out $@ \
	    && env INPUT_DB=$(FLOW_DIR)/final.odb $(GUI) flow/image.tcl'

$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/final.gds
