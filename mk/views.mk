# ============================================================================
# views.mk
# Hand-off views of the routed block
# ============================================================================

VIEWS_DIR    ?= build/views
VIEW_PYTHON  ?= $(or $(PYTHON_EXE),python3)
VIEW_CORNERS := slow typ fast
VIEW_MODES   := func shift

# The views are read from the finished layout in VIEW_FLOW, which make
# builds first. VIEWS_BUILD= takes the database there as it stands.
VIEW_FLOW    ?= $(FLOW_DIR)
VIEWS_BUILD  ?= $(VIEW_FLOW)/final.gds

VIEW_ODB     := $(VIEW_FLOW)/final.odb
VIEW_SOURCES ?= signoff/epd_decoder.sources.toml
VIEW_INPUTS  := $(SETTINGS) flow/corners.tcl flow/views.tcl $(VIEW_ODB)
VIEW_ENV     := env $(SDC_VARS) INPUT_DB=$(VIEW_ODB) VIEWS_DIR=$(VIEWS_DIR)
VIEW_LOGS    := $(VIEWS_DIR)/logs
VIEW_SPEFS   := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/epd_decoder_$(corner).spef)
VIEW_MODELS  := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_LIBS    := $(foreach model,$(VIEW_MODELS),$(VIEWS_DIR)/epd_decoder_$(model).lib)
VIEW_CHECKS  := $(foreach model,$(VIEW_MODELS),$(VIEWS_DIR)/work/$(model)_model.tsv)

.PHONY: views views-netlists

views: $(VIEWS_DIR)/epd_decoder.gds $(VIEWS_DIR)/epd_decoder.lef $(VIEW_SPEFS) $(VIEW_LIBS) \
       $(VIEW_CHECKS) views-netlists
	@grep -h '^views: ' $(VIEW_LOGS)/9_views_abstract.log $(VIEW_LOGS)/9_views_gds.log \
	  $(VIEW_LOGS)/9_views_netlist.log $(VIEW_LOGS)/9_views_netlist_pg.log $(VIEW_LOGS)/9_views_parasitics.log \
	  $(foreach model,$(VIEW_MODELS),$(VIEW_LOGS)/9_views_model_$(model).log $(VIEW_LOGS)/9_views_check_$(model).log) \
	  > $(VIEWS_DIR)/readback.txt
	@cat $(VIEWS_DIR)/readback.txt

# ----------------------------------------------------------------------------
# Abstract, pin table and netlists
# ----------------------------------------------------------------------------
$(VIEWS_DIR)/epd_decoder.lef: FORCE | $(VIEWS_BUILD)
	@$(STAGE) 9_views_abstract $(VIEWS_DIR) \
	  --inputs $(VIEW_INPUTS) constraints/func.sdc $(VIEW_SOURCES) \
	  --vars "$(SDC_VARS)" \
	  --outputs $@ $(VIEWS_DIR)/epd_decoder_pins.tsv $(VIEWS_DIR)/epd_decoder_pins.rst \
	    $(VIEWS_DIR)/epd_decoder.v $(VIEWS_DIR)/epd_decoder_pg.v $(VIEWS_DIR)/work/netlist_masters.tsv \
	    $(VIEWS_DIR)/work/netlist_masters_pg.tsv \
	  -- $(VIEW_ENV) VIEW_STEP=abstract VIEW_SOURCES=$(VIEW_SOURCES) SDC=constraints/func.sdc SIGNOFF_MODE=func \
	    $(OPENROAD) flow/views.tcl
	@grep -h '^views: ' $(VIEW_LOGS)/9_views_abstract.log

$(VIEWS_DIR)/epd_decoder.v $(VIEWS_DIR)/epd_decoder_pg.v: $(VIEWS_DIR)/epd_decoder.lef

# Each netlist is linked again against the kit's cells and macros
views-netlists: $(VIEWS_DIR)/epd_decoder.v
	@$(STAGE) 9_views_netlist $(VIEWS_DIR) \
	  --inputs $(SETTINGS) flow/corners.tcl flow/views.tcl $(VIEWS_DIR)/epd_decoder.v \
	    $(VIEWS_DIR)/work/netlist_masters.tsv \
	  --vars "$(SDC_VARS)" \
	  -- $(VIEW_ENV) VIEW_STEP=check_netlist NETLIST=$(VIEWS_DIR)/epd_decoder.v MASTERS=netlist_masters.tsv SUPPLY=no \
	    SDC=constraints/func.sdc $(OPENROAD) flow/views.tcl
	@grep -h '^views: ' $(VIEW_LOGS)/9_views_netlist.log
	@$(STAGE) 9_views_netlist_pg $(VIEWS_DIR) \
	  --inputs $(SETTINGS) flow/corners.tcl flow/views.tcl $(VIEWS_DIR)/epd_decoder_pg.v \
	    $(VIEWS_DIR)/work/netlist_masters_pg.tsv \
	  --vars "$(SDC_VARS)" \
	  -- $(VIEW_ENV) VIEW_STEP=check_netlist NETLIST=$(VIEWS_DIR)/epd_decoder_pg.v MASTERS=netlist_masters_pg.tsv SUPPLY=yes \
	    SDC=constraints/func.sdc $(OPENROAD) flow/views.tcl
	@grep -h '^views: ' $(VIEW_LOGS)/9_views_netlist_pg.log

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The finish stage has already merged the kit's cell and SRAM layouts, so
# the view is a copy, read back against the abstract and the DEF
define VIEW_GDS_CHECK
import re
import sys
import klayout.db as db

gds, lef, def_file = sys.argv[1:4]
layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["epd_decoder"]:
    sys.exit(f"views: FAIL gds: top cells {tops}")
width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(lef).read()).groups())
box = layout.top_cell().dbbox()
if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
    sys.exit(f"views: FAIL gds: drawing {box} leaves the {width} x {height} um outline")
placed = {}
for master in re.findall(r"^\s*- \S+ (RM_IHPSG13_\w+)", open(def_file).read(), re.M):
    placed[master] = placed.get(master, 0) + 1
drawn = {}
for instance in layout.top_cell().each_inst():
    name = instance.cell.name
    if name in placed:
        drawn[name] = drawn.get(name, 0) + 1
        if instance.cell.bbox().empty() or instance.cell.child_cells() == 0:
            sys.exit(f"views: FAIL gds: {name} has no layout")
if drawn != placed:
    sys.exit(f"views: FAIL gds: SRAM instances {drawn} against {placed} in the DEF")
print(f"views: PASS GDS {gds}: top cell epd_decoder within {width} x {height} um, "
      f"{sum(drawn.values())} SRAM instances of {len(drawn)} kit layouts as placed, "
      f"{layout.cells()} cells")
endef
export VIEW_GDS_CHECK

$(VIEWS_DIR)/epd_decoder.gds: $(VIEWS_DIR)/epd_decoder.lef FORCE | $(VIEWS_BUILD)
	@$(STAGE) 9_views_gds $(VIEWS_DIR) \
	  --inputs $(VIEW_FLOW)/final.gds $(VIEW_FLOW)/final.def $(VIEWS_DIR)/epd_decoder.lef \
	  --vars "$$VIEW_GDS_CHECK" --outputs $@ \
	  -- sh -c 'cp $(VIEW_FLOW)/final.gds $@ \
	    && $(VIEW_PYTHON) -c "$$VIEW_GDS_CHECK" $@ $(VIEWS_DIR)/epd_decoder.lef $(VIEW_FLOW)/final.def'
	@grep -h '^views: ' $(VIEW_LOGS)/9_views_gds.log

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# One extraction, written for every corner with its capacitance scale
$(VIEWS_DIR)/%_slow.spef $(VIEWS_DIR)/%_typ.spef $(VIEWS_DIR)/%_fast.spef: FORCE | $(VIEWS_BUILD)
	@$(STAGE) 9_views_parasitics $(VIEWS_DIR) \
	  --inputs $(VIEW_INPUTS) constraints/func.sdc \
	  --vars "$(SDC_VARS)" \
	  --outputs $(VIEW_SPEFS) \
	  -- $(VIEW_ENV) VIEW_STEP=parasitics SDC=constraints/func.sdc $(OPENROAD) flow/views.tcl

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
# A session for each mode and corner, in the mode as sign-off reads it
view_mode   = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))

$(VIEWS_DIR)/epd_decoder_%.lib: $(VIEW_SPEFS) FORCE
	@$(STAGE) 9_views_model_$* $(VIEWS_DIR) \
	  --inputs $(VIEW_INPUTS) constraints/$(call view_mode,$*).sdc \
	    $(VIEWS_DIR)/epd_decoder_$(call view_corner,$*).spef \
	  --vars "$(SDC_VARS)" \
	  --outputs $@ $(VIEWS_DIR)/epd_decoder_$*.sdc $(VIEWS_DIR)/work/$*_flat.tsv \
	  -- $(VIEW_ENV) VIEW_STEP=model MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) \
	    SDC=constraints/$(call view_mode,$*).sdc SIGNOFF_MODE=$(call view_mode,$*) $(OPENROAD) flow/views.tcl

# The model and its boundary constraints time a wrapper of the block, which
# must meet the flat port figures
$(VIEWS_DIR)/work/%_model.tsv: $(VIEWS_DIR)/epd_decoder_%.lib $(VIEWS_DIR)/epd_decoder.lef FORCE
	@$(STAGE) 9_views_check_$* $(VIEWS_DIR) \
	  --inputs $(SETTINGS) flow/corners.tcl flow/views.tcl $(VIEWS_DIR)/epd_decoder_$*.lib \
	    $(VIEWS_DIR)/epd_decoder_$*.sdc $(VIEWS_DIR)/epd_decoder.lef $(VIEWS_DIR)/work/$*_flat.tsv \
	  --vars "$(SDC_VARS)" \
	  --outputs $@ \
	  -- $(VIEW_ENV) VIEW_STEP=check_model MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) \
	    SDC=constraints/func.sdc $(OPENROAD) flow/views.tcl
	@grep -h '^views: ' $(VIEW_LOGS)/9_views_check_$*.log
