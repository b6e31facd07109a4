# ============================================================================
# eco.mk
# Functional ECO of release 1.1 on the routed database of release 1.0
# ============================================================================
# The patch in eco/ is applied to a copy of rtl/ and tb/, which is
# synthesized with the release's script. Its changed cones are compared with
# the release's netlist, and only the changed logic enters release 1.0's
# final database, which the release's flow still builds as before.

ECO_DIR        := build/eco
ECO_FLOW_DIR   := $(ECO_DIR)/flow
ECO_PATCH_FILE := eco/s10.patch
ECO_DESIGN     := $(ECO_DIR)/design.json
ECO_NETLIST    := $(ECO_DIR)/synth/epd_decoder.v
ECO_CONES      := $(ECO_DIR)/patch/patch.txt
# R20's rounds found 9, 3, 2, 2 and 1 drivers, each round halving the long
# output wires of two patch cells, and stopped at the release's limit of 5
ECO_ROUNDS     := 8
ECO_CONFIG     := signoff/epd_decoder_eco.toml
BASE_FLOW_DIR  := build/flow
ECO_LIBS       := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
ECO_TCL        := $(BACKEND) flow/eco_procs.tcl flow/eco_frozen.tcl

.PHONY: eco-source eco-synth eco-cones eco-patch eco-close eco-layout eco-paths eco-except

eco-source: $(ECO_DESIGN)
eco-synth:  $(ECO_NETLIST)
eco-cones:  $(ECO_CONES)
eco-patch:  $(ECO_FLOW_DIR)/9_patch.odb
eco-close:  $(ECO_FLOW_DIR)/10_close.odb
eco-layout: $(ECO_FLOW_DIR)/final.gds

# ----------------------------------------------------------------------------
# Patched sources and their synthesis
# ----------------------------------------------------------------------------
$(ECO_DESIGN): FORCE
	@$(STAGE) 9_eco_source $(ECO_DIR) \
	  --inputs $(ECO_PATCH_FILE) $(RTL) tb/epd_decoder_tb.sv design.json scripts/eco_source.sh scripts/eco_design.py \
	  --outputs $@ $(ECO_DIR)/src/rtl/epd_decoder.sv $(ECO_DIR)/src/tb/epd_decoder_tb.sv \
	  -- bash scripts/eco_source.sh $(ECO_DIR) $(ECO_PATCH_FILE)

$(ECO_NETLIST): $(ECO_DESIGN) FORCE
	@$(STAGE) 9_eco_synth $(ECO_DIR)/synth \
	  --inputs flow/settings.tcl flow/synth.tcl $(ECO_PATCH_FILE) $(RTL) \
	  --outputs $@ \
	  -- env RTL_DIR=$(ECO_DIR)/src/rtl SYNTH_DIR=$(ECO_DIR)/synth yosys -c flow/synth.tcl

# ----------------------------------------------------------------------------
# Changed cones
# ----------------------------------------------------------------------------
$(ECO_CONES): $(NETLIST) $(ECO_NETLIST) FORCE
	@$(STAGE) 9_eco_cones $(ECO_DIR)/patch \
	  --inputs flow/eco_cones.py $(NETLIST) $(ECO_NETLIST) $(ECO_LIBS) \
	  --outputs $@ $(ECO_DIR)/patch/cones.rpt \
	  -- $(PYTHON) flow/eco_cones.py --base $(NETLIST) --new $(ECO_NETLIST) --liberty $(ECO_LIBS) \
	       --patch $@ --report $(ECO_DIR)/patch/cones.rpt

# ----------------------------------------------------------------------------
# Patch, closing rounds and finish on release 1.0's final database
# ----------------------------------------------------------------------------
$(ECO_FLOW_DIR)/9_patch.odb: $(BASE_FLOW_DIR)/final.gds $(ECO_CONES) FORCE
	@$(STAGE) 9_patch $(ECO_FLOW_DIR) \
	  --inputs $(ECO_TCL) flow/eco_patch.tcl $(SDC) $(ECO_CONES) $(BASE_FLOW_DIR)/final.odb \
	    $(BASE_FLOW_DIR)/8_close_slow.spef $(BASE_FLOW_DIR)/8_close_fast.spef \
	  --outputs $@ $(ECO_FLOW_DIR)/start_cells.txt \
	  -- env INPUT_DB=$(BASE_FLOW_DIR)/final.odb OUTPUT_DB=$@ SPEF_PREFIX=$(BASE_FLOW_DIR)/8_close \
	       ECO_PATCH=$(ECO_CONES) ECO_START_CELLS=$(ECO_FLOW_DIR)/start_cells.txt FLOW_DIR=$(ECO_FLOW_DIR) \
	       THREADS=$(ROUTE_THREADS) $(OPENROAD_ROUTE) flow/eco_patch.tcl

$(ECO_FLOW_DIR)/10_close.odb: $(ECO_FLOW_DIR)/9_patch.odb FORCE
	@$(STAGE) 10_close $(ECO_FLOW_DIR) \
	  --inputs $(ECO_TCL) flow/eco_close.tcl flow/eco_close.sh flow/extract.tcl constraints/func.sdc \
	    constraints/shift.sdc $< $(ECO_FLOW_DIR)/start_cells.txt \
	  --vars "ECO_ROUNDS=$(ECO_ROUNDS)" \
	  --outputs $@ $(ECO_FLOW_DIR)/10_close_slow.spef $(ECO_FLOW_DIR)/10_close_fast.spef \
	  -- env THREADS=$(ROUTE_THREADS) FLOW_DIR=$(ECO_FLOW_DIR) \
	       flow/eco_close.sh $< $@ $(ECO_ROUNDS) $(ECO_FLOW_DIR)/start_cells.txt

# Worst paths of release 1.0 and of the ECO in each mode, on their last
# extractions
ECO_PATHS := $(foreach side,before after,$(foreach mode,func shift,$(ECO_DIR)/reports/paths_$(side)_$(mode).rpt))

eco-paths: $(ECO_PATHS)

$(ECO_DIR)/reports/paths_before_%.rpt: $(BASE_FLOW_DIR)/final.gds FORCE
	@$(STAGE) 10_paths_before_$* $(ECO_DIR)/reports \
	  --inputs $(BACKEND) flow/eco_paths.tcl constraints/$*.sdc $(BASE_FLOW_DIR)/final.odb \
	    $(BASE_FLOW_DIR)/8_close_slow.spef $(BASE_FLOW_DIR)/8_close_fast.spef \
	  --outputs $@ \
	  -- env INPUT_DB=$(BASE_FLOW_DIR)/final.odb SPEF_PREFIX=$(BASE_FLOW_DIR)/8_close SDC=constraints/$*.sdc \
	       REPORT=$@ FLOW_DIR=$(ECO_DIR)/reports $(OPENROAD) flow/eco_paths.tcl

$(ECO_DIR)/reports/paths_after_%.rpt: $(ECO_FLOW_DIR)/final.gds FORCE
	@$(STAGE) 10_paths_after_$* $(ECO_DIR)/reports \
	  --inputs $(BACKEND) flow/eco_paths.tcl constraints/$*.sdc $(ECO_FLOW_DIR)/final.odb \
	    $(ECO_FLOW_DIR)/10_close_slow.spef $(ECO_FLOW_DIR)/10_close_fast.spef \
	  --outputs $@ \
	  -- env INPUT_DB=$(ECO_FLOW_DIR)/final.odb SPEF_PREFIX=$(ECO_FLOW_DIR)/10_close SDC=constraints/$*.sdc \
	       REPORT=$@ FLOW_DIR=$(ECO_DIR)/reports $(OPENROAD) flow/eco_paths.tcl

# The list of removed cells in the sign-off configuration, from the ECO
# stage's report (flow/eco_except.py)
eco-except: $(ECO_FLOW_DIR)/9_patch.odb
	$(PYTHON) flow/eco_except.py --report $(ECO_FLOW_DIR)/reports/9_patch_cells.rpt \
	  --cones $(ECO_DIR)/patch/cones.rpt --out signoff/epd_decoder_eco.removed.toml

# The release's finish, on the ECO's folder
$(ECO_FLOW_DIR)/final.gds: $(ECO_FLOW_DIR)/10_close.odb FORCE
	@$(STAGE) 10_finish $(ECO_FLOW_DIR) \
	  --inputs $(BACKEND) flow/finish.tcl flow/stream.py flow/image.tcl $< $(SDC) \
	  --outputs $(ECO_FLOW_DIR)/final.odb $(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.v $@ \
	    $(ECO_FLOW_DIR)/final.png \
	  -- sh -c 'env INPUT_DB=$< FLOW_DIR=$(ECO_FLOW_DIR) $(OPENROAD) flow/finish.tcl \
	    && $(KLAYOUT_PYTHON) flow/stream.py --def $(ECO_FLOW_DIR)/final.def --top epd_decoder \
	         --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	         --lef $(STREAM_LEFS) --gds $(STREAM_GDS) --allow-empty "$(EMPTY_CELLS)" --out $@ \
	    && env INPUT_DB=$(ECO_FLOW_DIR)/final.odb $(GUI) flow/image.tcl'

$(ECO_FLOW_DIR)/final.odb $(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.v: $(ECO_FLOW_DIR)/final.gds

# ----------------------------------------------------------------------------
# Sign-off of release 1.1
# ----------------------------------------------------------------------------
# The ECO configuration's full run, the own checks on the ECO's database
# (with the gate check of the early release) and the views from it run as
# make signoff-eco (mk/grade.mk). make signoff-base judges release 1.0's
# layout alone, and make signoff release 1.2.
ECO_OWN_CHECKS := xcheck scan-sim skew-table hold-share power-ratio check-tm2 check-util gate-check
ECO_VARS       := SIGNOFF_CONFIG=$(ECO_CONFIG) SIGNOFF_BUILD= VIEWS_BUILD= \
                  SYNTH_NETLIST=$(ECO_NETLIST) ROUTED_ODB=$(ECO_FLOW_DIR)/final.odb \
                  SCAN_ODB=$(ECO_FLOW_DIR)/final.odb FINAL_GDS=$(ECO_FLOW_DIR)/final.gds \
                  OWN_DIR=$(ECO_DIR)/own_checks REPORT_DIR=$(ECO_DIR)/reports \
                  VIEW_FLOW=$(ECO_FLOW_DIR) VIEWS_DIR=$(ECO_DIR)/views \
                  XCHECK_RTL=$(ECO_DIR)/src/rtl GATE_DESIGN=$(ECO_DESIGN) \
                  OWN_CHECKS="$(ECO_OWN_CHECKS)"

.PHONY: eco-own eco-image

eco-own: $(ECO_FLOW_DIR)/final.gds
	@$(MAKE) --no-print-directory -f $(OWN_MAKEFILE) signoff-own $(ECO_VARS)

# Sign-off groups of the ECO that need no layout, for CI
ci-eco: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench

# Picture of the ECO's cells on release 1.0's placement, for the run records
eco-image: $(ECO_FLOW_DIR)/final.gds
	env INPUT_DB=$(ECO_FLOW_DIR)/final.odb OUTPUT_PNG=$(ECO_FLOW_DIR)/eco_cells.png $(GUI) flow/eco_image.tcl
