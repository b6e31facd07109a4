# ============================================================================
# grade.mk
# Release 1.2: the 128 MHz grade as a timing ECO on release 1.1's layout
# ============================================================================
# clk_smp is the 1.92 GHz sample clock divided by 15 (7.8125 ns). The func
# constraints take the period from CLK_SMP_PERIOD_NS, which only the
# grade's own stages set, on their command lines and in their recorded
# variables; the Makefile unexports it, so that releases 1.0 and 1.1 are
# timed at 8.333 ns whatever the caller's environment holds. The grade's
# function, RTL and bench are release 1.1's (eco/s10.patch).

GRADE_PERIOD    := 7.8125
GRADE_SDC_VARS  := CLK_SMP_PERIOD_NS=$(GRADE_PERIOD)
GRADE_DIR       := build/grade
GRADE_FLOW_DIR  := $(GRADE_DIR)/flow
GRADE_DESIGN    := $(GRADE_DIR)/design.json
GRADE_CONFIG    := signoff/epd_decoder_128.toml
GRADE_TCL       := $(ECO_TCL) flow/grade_procs.tcl
# Closing rounds as release 1.1's; the plan expects one or two
GRADE_ROUNDS    := 6

.PHONY: grade-source grade-repair grade-close grade-layout grade-paths grade-clock-wires grade-own \
        grade-image grade-plan signoff-eco ci-grade

grade-source: $(GRADE_DESIGN)
grade-repair: $(GRADE_FLOW_DIR)/11_repair.odb
grade-close:  $(GRADE_FLOW_DIR)/12_close.odb
grade-layout: $(GRADE_FLOW_DIR)/final.gds

# ----------------------------------------------------------------------------
# Design description
# ----------------------------------------------------------------------------
# Release 1.1's, with clk_smp at the grade's period
$(GRADE_DESIGN): $(ECO_DESIGN) FORCE
	@$(STAGE) 11_grade_source $(GRADE_DIR) \
	  --inputs $(ECO_DESIGN) scripts/grade_design.py \
	  --vars "$(GRADE_SDC_VARS)" \
	  --outputs $@ \
	  -- $(PYTHON) scripts/grade_design.py --design $(ECO_DESIGN) --port clk_smp --period $(GRADE_PERIOD) --out $@

# ----------------------------------------------------------------------------
# Repair, closing rounds and finish on release 1.1's final database
# ----------------------------------------------------------------------------
$(GRADE_FLOW_DIR)/11_repair.odb: $(ECO_FLOW_DIR)/final.gds FORCE
	@$(STAGE) 11_repair $(GRADE_FLOW_DIR) \
	  --inputs $(GRADE_TCL) flow/grade_repair.tcl constraints/func.sdc $(ECO_FLOW_DIR)/final.odb \
	    $(ECO_FLOW_DIR)/10_close_slow.spef $(ECO_FLOW_DIR)/10_close_fast.spef \
	  --vars "$(GRADE_SDC_VARS)" \
	  --outputs $@ $(GRADE_FLOW_DIR)/start_cells.txt \
	  -- env $(GRADE_SDC_VARS) INPUT_DB=$(ECO_FLOW_DIR)/final.odb OUTPUT_DB=$@ SPEF_PREFIX=$(ECO_FLOW_DIR)/10_close \
	       SIGNOFF_MODE=func SDC=constraints/func.sdc ECO_START_CELLS=$(GRADE_FLOW_DIR)/start_cells.txt \
	       FLOW_DIR=$(GRADE_FLOW_DIR) THREADS=$(ROUTE_THREADS) $(OPENROAD_ROUTE) flow/grade_repair.tcl

$(GRADE_FLOW_DIR)/12_close.odb: $(GRADE_FLOW_DIR)/11_repair.odb FORCE
	@$(STAGE) 12_close $(GRADE_FLOW_DIR) \
	  --inputs $(GRADE_TCL) flow/eco_close.tcl flow/eco_close.sh flow/extract.tcl constraints/func.sdc \
	    constraints/shift.sdc $< $(GRADE_FLOW_DIR)/start_cells.txt \
	  --vars "ECO_ROUNDS=$(GRADE_ROUNDS) ECO_GRADE=1 $(GRADE_SDC_VARS)" \
	  --outputs $@ $(GRADE_FLOW_DIR)/12_close_slow.spef $(GRADE_FLOW_DIR)/12_close_fast.spef \
	  -- env $(GRADE_SDC_VARS) ECO_GRADE=1 THREADS=$(ROUTE_THREADS) FLOW_DIR=$(GRADE_FLOW_DIR) \
	       flow/eco_close.sh $< $@ $(GRADE_ROUNDS) $(GRADE_FLOW_DIR)/start_cells.txt

$(GRADE_FLOW_DIR)/final.gds: $(GRADE_FLOW_DIR)/12_close.odb FORCE
	@$(STAGE) 12_finish $(GRADE_FLOW_DIR) \
	  --inputs $(BACKEND) flow/finish.tcl flow/stream.py flow/image.tcl $< constraints/func.sdc \
	  --vars "$(GRADE_SDC_VARS)" \
	  --outputs $(GRADE_FLOW_DIR)/final.odb $(GRADE_FLOW_DIR)/final.def $(GRADE_FLOW_DIR)/final.v $@ \
	    $(GRADE_FLOW_DIR)/final.png \
	  -- sh -c 'env $(GRADE_SDC_VARS) INPUT_DB=$< FLOW_DIR=$(GRADE_FLOW_DIR) SDC=constraints/func.sdc \
	         $(OPENROAD) flow/finish.tcl \
	    && $(KLAYOUT_PYTHON) flow/stream.py --def $(GRADE_FLOW_DIR)/final.def --top epd_decoder \
	         --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	         --lef $(STREAM_LEFS) --gds $(STREAM_GDS) --allow-empty "$(EMPTY_CELLS)" --out $@ \
	    && env INPUT_DB=$(GRADE_FLOW_DIR)/final.odb $(GUI) flow/image.tcl'

$(GRADE_FLOW_DIR)/final.odb $(GRADE_FLOW_DIR)/final.def $(GRADE_FLOW_DIR)/final.v: $(GRADE_FLOW_DIR)/final.gds

# ----------------------------------------------------------------------------
# Paths before and after, and the clock nets' wires
# ----------------------------------------------------------------------------
# Every failing endpoint with its path at each corner and in each mode, one
# corner a session as sign-off times it: release 1.1 on its own final
# extractions, and the grade on its last closing round's
GRADE_CORNERS := slow fast
GRADE_MODES   := func shift
GRADE_PATHS   := $(foreach side,before after,$(foreach mode,$(GRADE_MODES),$(foreach corner,$(GRADE_CORNERS),\
                   $(GRADE_DIR)/reports/paths_$(side)_$(mode)_$(corner).rpt)))

grade-paths: $(GRADE_PATHS)

grade_mode   = $(word 1,$(subst _, ,$(1)))
grade_corner = $(word 2,$(subst _, ,$(1)))

$(GRADE_DIR)/reports/paths_before_%.rpt: $(ECO_FLOW_DIR)/final.gds FORCE
	@$(STAGE) 12_paths_before_$* $(GRADE_DIR)/reports \
	  --inputs $(BACKEND) flow/grade_paths.tcl constraints/$(call grade_mode,$*).sdc $(ECO_FLOW_DIR)/final.odb \
	    $(ECO_FLOW_DIR)/10_close_$(call grade_corner,$*).spef \
	  --vars "$(GRADE_SDC_VARS)" \
	  --outputs $@ \
	  -- env $(GRADE_SDC_VARS) INPUT_DB=$(ECO_FLOW_DIR)/final.odb SPEF_PREFIX=$(ECO_FLOW_DIR)/10_close \
	       CORNER=$(call grade_corner,$*) SDC=constraints/$(call grade_mode,$*).sdc SIGNOFF_MODE=$(call grade_mode,$*) \
	       REPORT=$@ FLOW_DIR=$(GRADE_DIR)/reports THREADS=2 $(OPENROAD) flow/grade_paths.tcl

$(GRADE_DIR)/reports/paths_after_%.rpt: $(GRADE_FLOW_DIR)/final.gds FORCE
	@$(STAGE) 12_paths_after_$* $(GRADE_DIR)/reports \
	  --inputs $(BACKEND) flow/grade_paths.tcl constraints/$(call grade_mode,$*).sdc $(GRADE_FLOW_DIR)/final.odb \
	    $(GRADE_FLOW_DIR)/12_close_$(call grade_corner,$*).spef \
	  --vars "$(GRADE_SDC_VARS)" \
	  --outputs $@ \
	  -- env $(GRADE_SDC_VARS) INPUT_DB=$(GRADE_FLOW_DIR)/final.odb SPEF_PREFIX=$(GRADE_FLOW_DIR)/12_close \
	       CORNER=$(call grade_corner,$*) SDC=constraints/$(call grade_mode,$*).sdc SIGNOFF_MODE=$(call grade_mode,$*) \
	       REPORT=$@ FLOW_DIR=$(GRADE_DIR)/reports THREADS=2 $(OPENROAD) flow/grade_paths.tcl

# The clock nets whose wires differ from release 1.1's, a figure of the run
# record whose aim is zero
GRADE_WIRES := $(GRADE_DIR)/reports/clock_wires.rpt

grade-clock-wires: $(GRADE_WIRES)

$(GRADE_WIRES): $(GRADE_FLOW_DIR)/final.gds FORCE
	@$(STAGE) 12_clock_wires $(GRADE_DIR)/reports \
	  --inputs flow/grade_procs.tcl flow/clock_wires.tcl scripts/clock_wires.py $(ECO_FLOW_DIR)/final.odb \
	    $(GRADE_FLOW_DIR)/final.odb \
	  --outputs $@ $(GRADE_FLOW_DIR)/changed_cells.txt \
	  -- sh -c 'env INPUT_DB=$(ECO_FLOW_DIR)/final.odb DUMP=$(GRADE_DIR)/reports/clock_wires_1_1.tsv \
	         $(OPENROAD) flow/clock_wires.tcl \
	    && env INPUT_DB=$(GRADE_FLOW_DIR)/final.odb DUMP=$(GRADE_DIR)/reports/clock_wires_1_2.tsv \
	         $(OPENROAD) flow/clock_wires.tcl \
	    && $(PYTHON) scripts/clock_wires.py --before $(GRADE_DIR)/reports/clock_wires_1_1.tsv \
	         --after $(GRADE_DIR)/reports/clock_wires_1_2.tsv --report $@ \
	         --cells $(GRADE_FLOW_DIR)/changed_cells.txt'
	@tail -n 1 $(GRADE_WIRES)

# ----------------------------------------------------------------------------
# Sign-off of release 1.2
# ----------------------------------------------------------------------------
# The grade configuration's full run, the own checks on the grade's database
# and the views from it, each timed at the grade's period (SDC_VARS). The
# targets below build the layout first, so the sub-make builds nothing
# (SIGNOFF_BUILD and VIEWS_BUILD empty): in R24 it found stamps written
# before a fast-forward and rebuilt release 1.1's stages with the
# environment's 4 routing threads in place of 8.
GRADE_VARS := SIGNOFF_CONFIG=$(GRADE_CONFIG) SIGNOFF_BUILD= VIEWS_BUILD= \
              SYNTH_NETLIST=$(ECO_NETLIST) ROUTED_ODB=$(GRADE_FLOW_DIR)/final.odb \
              SCAN_ODB=$(GRADE_FLOW_DIR)/final.odb FINAL_GDS=$(GRADE_FLOW_DIR)/final.gds \
              OWN_DIR=$(GRADE_DIR)/own_checks REPORT_DIR=$(GRADE_DIR)/reports \
              VIEW_FLOW=$(GRADE_FLOW_DIR) VIEWS_DIR=$(GRADE_DIR)/views \
              XCHECK_RTL=$(ECO_DIR)/src/rtl GATE_DESIGN=$(GRADE_DESIGN) POWER_DESIGN=$(GRADE_DESIGN) \
              SDC_VARS=$(GRADE_SDC_VARS) OWN_CHECKS="$(ECO_OWN_CHECKS)"

grade-own: $(GRADE_FLOW_DIR)/final.gds $(GRADE_DESIGN)
	@$(MAKE) --no-print-directory -f $(OWN_MAKEFILE) signoff-own $(GRADE_VARS)

# Release 1.2 alone is make signoff-grade (mk/spares.mk), release 1.1
# alone make signoff-eco
signoff-eco: $(ECO_FLOW_DIR)/final.gds $(ECO_PATHS)
	@$(MAKE) --no-print-directory -f $(OWN_MAKEFILE) signoff-layout $(ECO_VARS)

# Sign-off groups of the grade that need no layout, for CI; its bench is
# release 1.1's, which ci-eco runs
ci-grade: $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) --only lock,design --out build/signoff/epd_decoder_128_ci

# Picture of the grade's changed cells on release 1.1's placement, for the
# run records
grade-image: $(GRADE_FLOW_DIR)/final.gds
	env INPUT_DB=$(GRADE_FLOW_DIR)/final.odb OUTPUT_PNG=$(GRADE_FLOW_DIR)/grade_cells.png \
	  IMAGE_CELLS=$(GRADE_FLOW_DIR)/changed_cells.txt $(GUI) flow/eco_image.tcl

# The plan: what the repair would change on release 1.1's extraction, and
# the slack that the sizes give, without routing
grade-plan: $(ECO_FLOW_DIR)/final.gds
	@mkdir -p $(GRADE_DIR)/plan
	env $(GRADE_SDC_VARS) GRADE_PLAN=1 INPUT_DB=$(ECO_FLOW_DIR)/final.odb SPEF_PREFIX=$(ECO_FLOW_DIR)/10_close \
	  SIGNOFF_MODE=func SDC=constraints/func.sdc FLOW_DIR=$(GRADE_DIR)/plan THREADS=4 \
	  $(OPENROAD) flow/grade_repair.tcl > $(GRADE_DIR)/plan/grade_plan.log
	@sed -n '/^before/,$$p' $(GRADE_DIR)/plan/grade_plan.log | grep -v 'no room'
