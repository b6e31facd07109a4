# ============================================================================
# spares.mk
# Release 1.3: spare modules in the base layers of release 1.2
# ============================================================================
# The spare cells stand on the sites that the plan chose on release 1.2's
# layout (flow/spare_modules.tsv, make spare-plan). The grade's period,
# function, design description and synthesis stay.

SPARE_DIR      := build/spares
SPARE_FLOW_DIR := $(SPARE_DIR)/flow
SPARE_TABLE    := flow/spare_modules.tsv
SPARE_CONFIG   := signoff/epd_decoder_spares.toml
SPARE_TCL      := $(GRADE_TCL) flow/grade_procs.tcl flow/spare_procs.tcl
# One closing round is expected: the spares touch no timing path
SPARE_ROUNDS   := 2

.PHONY: spare-plan spare-insert spare-close spare-layout spare-paths spare-clock-wires spare-map spare-own \
        spare-image spare-rehearsal signoff-grade ci-spares

spare-insert: $(SPARE_FLOW_DIR)/13_spares.odb
spare-close:  $(SPARE_FLOW_DIR)/13_close.odb
spare-layout: $(SPARE_FLOW_DIR)/final.gds

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
# Reads release 1.2's layout and its skew table at the slow corner, and
# writes the table of spare cells that the stage places. Run by hand; the
# table is committed.
SPARE_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib

spare-plan: $(GRADE_FLOW_DIR)/final.gds
	@test -f $(GRADE_DIR)/own_checks/skew_table/skew_func_slow.tsv \
	  || { echo "spare-plan: run make grade-own first, for release 1.2's skew table"; exit 1; }
	@mkdir -p $(SPARE_DIR)/plan
	env INPUT_DB=$(GRADE_FLOW_DIR)/final.odb PLAN_DIR=$(SPARE_DIR)/plan/dump $(OPENROAD) flow/spare_plan.tcl \
	  > $(SPARE_DIR)/plan/dump.log
	$(PYTHON) scripts/spare_plan.py --dump $(SPARE_DIR)/plan/dump --odb $(GRADE_FLOW_DIR)/final.odb \
	  --skew $(GRADE_DIR)/own_checks/skew_table/skew_func_slow.tsv --schedule $(CLOCK_SCHEDULE) \
	  --slow-lib $(SPARE_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --typ-lib $(SPARE_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --out $(SPARE_TABLE) --report $(SPARE_DIR)/plan/plan.rpt

# ----------------------------------------------------------------------------
# Spares, closing round and finish on release 1.2's final database
# ----------------------------------------------------------------------------
# The stage ends with an extraction check, and a net that extraction
# splits is routed again (flow/spares_check.sh)
$(SPARE_FLOW_DIR)/13_spares.odb: $(GRADE_FLOW_DIR)/final.gds FORCE
	@$(STAGE) 13_spares $(SPARE_FLOW_DIR) \
	  --inputs $(SPARE_TCL) flow/spares.tcl flow/spares_check.sh flow/spare_mend.tcl flow/extract.tcl \
	    scripts/spef_opens.py $(SPARE_TABLE) constraints/func.sdc $(GRADE_FLOW_DIR)/final.odb \
	    $(GRADE_FLOW_DIR)/12_close_slow.spef $(GRADE_FLOW_DIR)/12_close_fast.spef \
	  --vars "$(GRADE_SDC_VARS)" \
	  --outputs $@ $(SPARE_FLOW_DIR)/start_cells.txt \
	  -- env $(GRADE_SDC_VARS) INPUT_DB=$(GRADE_FLOW_DIR)/final.odb OUTPUT_DB=$@ SPEF_PREFIX=$(GRADE_FLOW_DIR)/12_close \
	       SIGNOFF_MODE=func SDC=constraints/func.sdc ECO_START_CELLS=$(SPARE_FLOW_DIR)/start_cells.txt \
	       SPARE_TABLE=$(SPARE_TABLE) FLOW_DIR=$(SPARE_FLOW_DIR) THREADS=$(ROUTE_THREADS) \
	       $(OPENROAD_ROUTE) flow/spares.tcl

# The grade's closing rounds check the new layout on a fresh extraction;
# a round that changes nothing ends them
$(SPARE_FLOW_DIR)/13_close.odb: $(SPARE_FLOW_DIR)/13_spares.odb FORCE
	@$(STAGE) 13_close $(SPARE_FLOW_DIR) \
	  --inputs $(SPARE_TCL) flow/eco_close.tcl flow/eco_close.sh flow/extract.tcl constraints/func.sdc \
	    constraints/shift.sdc $< $(SPARE_FLOW_DIR)/start_cells.txt \
	  --vars "ECO_ROUNDS=$(SPARE_ROUNDS) ECO_GRADE=1 $(GRADE_SDC_VARS)" \
	  --outputs $@ $(SPARE_FLOW_DIR)/13_close_slow.spef $(SPARE_FLOW_DIR)/13_close_fast.spef \
	  -- env $(GRADE_SDC_VARS) ECO_GRADE=1 THREADS=$(ROUTE_THREADS) FLOW_DIR=$(SPARE_FLOW_DIR) \
	       flow/eco_close.sh $< $@ $(SPARE_ROUNDS) $(SPARE_FLOW_DIR)/start_cells.txt

$(SPARE_FLOW_DIR)/final.gds: $(SPARE_FLOW_DIR)/13_close.odb FORCE
	@$(STAGE) 13_finish $(SPARE_FLOW_DIR) \
	  --inputs $(BACKEND) flow/finish.tcl flow/stream.py flow/image.tcl $< constraints/func.sdc \
	  --vars "$(GRADE_SDC_VARS)" \
	  --outputs $(SPARE_FLOW_DIR)/final.odb $(SPARE_FLOW_DIR)/final.def $(SPARE_FLOW_DIR)/final.v $@ \
	    $(SPARE_FLOW_DIR)/final.png \
	  -- sh -c 'env $(GRADE_SDC_VARS) INPUT_DB=$< FLOW_DIR=$(SPARE_FLOW_DIR) SDC=constraints/func.sdc \
	         $(OPENROAD) flow/finish.tcl \
	    && $(KLAYOUT_PYTHON) flow/stream.py --def $(SPARE_FLOW_DIR)/final.def --top epd_decoder \
	         --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	         --lef $(STREAM_LEFS) --gds $(STREAM_GDS) --allow-empty "$(EMPTY_CELLS)" --out $@ \
	    && env INPUT_DB=$(SPARE_FLOW_DIR)/final.odb $(GUI) flow/image.tcl'

$(SPARE_FLOW_DIR)/final.odb $(SPARE_FLOW_DIR)/final.def $(SPARE_FLOW_DIR)/final.v: $(SPARE_FLOW_DIR)/final.gds

# ----------------------------------------------------------------------------
# Paths before and after, and the clock nets' wires
# ----------------------------------------------------------------------------
# Release 1.2 on its last closing round's extractions, release 1.3 on its
# own, one corner and mode a session
SPARE_PATHS := $(foreach mode,$(GRADE_MODES),$(foreach corner,$(GRADE_CORNERS),\
                 $(SPARE_DIR)/reports/paths_after_$(mode)_$(corner).rpt))

spare-paths: $(SPARE_PATHS)

$(SPARE_DIR)/reports/paths_after_%.rpt: $(SPARE_FLOW_DIR)/final.gds FORCE
	@$(STAGE) 13_paths_after_$* $(SPARE_DIR)/reports \
	  --inputs $(BACKEND) flow/grade_paths.tcl constraints/$(call grade_mode,$*).sdc $(SPARE_FLOW_DIR)/final.odb \
	    $(SPARE_FLOW_DIR)/13_close_$(call grade_corner,$*).spef \
	  --vars "$(GRADE_SDC_VARS)" \
	  --outputs $@ \
	  -- env $(GRADE_SDC_VARS) INPUT_DB=$(SPARE_FLOW_DIR)/final.odb SPEF_PREFIX=$(SPARE_FLOW_DIR)/13_close \
	       CORNER=$(call grade_corner,$*) SDC=constraints/$(call grade_mode,$*).sdc SIGNOFF_MODE=$(call grade_mode,$*) \
	       REPORT=$@ FLOW_DIR=$(SPARE_DIR)/reports THREADS=2 $(OPENROAD) flow/grade_paths.tcl

# Release 1.2's side is the grade's own 'after' report
SPARE_PATHS_BEFORE := $(foreach mode,$(GRADE_MODES),$(foreach corner,$(GRADE_CORNERS),\
                        $(GRADE_DIR)/reports/paths_after_$(mode)_$(corner).rpt))

# The clock nets whose wires differ from release 1.2's; the aim is none
SPARE_WIRES := $(SPARE_DIR)/reports/clock_wires.rpt

spare-clock-wires: $(SPARE_WIRES)

$(SPARE_WIRES): $(SPARE_FLOW_DIR)/final.gds FORCE
	@$(STAGE) 13_clock_wires $(SPARE_DIR)/reports \
	  --inputs flow/grade_procs.tcl flow/clock_wires.tcl scripts/clock_wires.py $(GRADE_FLOW_DIR)/final.odb \
	    $(SPARE_FLOW_DIR)/final.odb \
	  --outputs $@ $(SPARE_FLOW_DIR)/changed_cells.txt \
	  -- sh -c 'env INPUT_DB=$(GRADE_FLOW_DIR)/final.odb DUMP=$(SPARE_DIR)/reports/clock_wires_1_2.tsv \
	         $(OPENROAD) flow/clock_wires.tcl \
	    && env INPUT_DB=$(SPARE_FLOW_DIR)/final.odb DUMP=$(SPARE_DIR)/reports/clock_wires_1_3.tsv \
	         $(OPENROAD) flow/clock_wires.tcl \
	    && $(PYTHON) scripts/clock_wires.py --before $(SPARE_DIR)/reports/clock_wires_1_2.tsv \
	         --after $(SPARE_DIR)/reports/clock_wires_1_3.tsv --report $@ \
	         --cells $(SPARE_FLOW_DIR)/changed_cells.txt'
	@tail -n 1 $(SPARE_WIRES)

# ----------------------------------------------------------------------------
# Spare-cell map for chip integration
# ----------------------------------------------------------------------------
SPARE_MAP := $(SPARE_DIR)/views/epd_decoder_spares.tsv

spare-map: $(SPARE_MAP)

$(SPARE_MAP): $(SPARE_FLOW_DIR)/final.gds FORCE
	@$(STAGE) 13_spare_map $(SPARE_DIR)/views \
	  --inputs flow/spare_procs.tcl flow/spare_map.tcl $(SPARE_TABLE) $(SPARE_FLOW_DIR)/final.odb \
	  --outputs $@ \
	  -- env INPUT_DB=$(SPARE_FLOW_DIR)/final.odb SPARE_TABLE=$(SPARE_TABLE) SPARE_MAP=$@ \
	       $(OPENROAD) flow/spare_map.tcl
	@tail -n 1 $(SPARE_DIR)/views/logs/13_spare_map.log

# ----------------------------------------------------------------------------
# Sign-off of release 1.3
# ----------------------------------------------------------------------------
SPARE_VARS := SIGNOFF_CONFIG=$(SPARE_CONFIG) SIGNOFF_BUILD= VIEWS_BUILD= \
              SYNTH_NETLIST=$(ECO_NETLIST) ROUTED_ODB=$(SPARE_FLOW_DIR)/final.odb \
              SCAN_ODB=$(SPARE_FLOW_DIR)/final.odb FINAL_GDS=$(SPARE_FLOW_DIR)/final.gds \
              OWN_DIR=$(SPARE_DIR)/own_checks REPORT_DIR=$(SPARE_DIR)/reports \
              VIEW_FLOW=$(SPARE_FLOW_DIR) VIEWS_DIR=$(SPARE_DIR)/views \
              XCHECK_RTL=$(ECO_DIR)/src/rtl GATE_DESIGN=$(GRADE_DESIGN) POWER_DESIGN=$(GRADE_DESIGN) \
              SDC_VARS=$(GRADE_SDC_VARS) OWN_CHECKS="$(ECO_OWN_CHECKS)"

signoff: $(SPARE_FLOW_DIR)/final.gds $(GRADE_DESIGN) $(SPARE_PATHS) $(SPARE_PATHS_BEFORE) $(SPARE_WIRES) \
         $(SPARE_MAP)
	@$(MAKE) --no-print-directory -f $(OWN_MAKEFILE) signoff-layout $(SPARE_VARS)

spare-own: $(SPARE_FLOW_DIR)/final.gds $(GRADE_DESIGN)
	@$(MAKE) --no-print-directory -f $(OWN_MAKEFILE) signoff-own $(SPARE_VARS)

# Release 1.2 alone
signoff-grade: $(GRADE_FLOW_DIR)/final.gds $(GRADE_DESIGN) $(GRADE_PATHS) $(GRADE_WIRES)
	@$(MAKE) --no-print-directory -f $(OWN_MAKEFILE) signoff-layout $(GRADE_VARS)

# Sign-off groups that need no layout, for CI
ci-spares: $(GRADE_DESIGN)
	signoff run $(SPARE_CONFIG) --only lock,design --out build/signoff/epd_decoder_spares_ci

# Picture of the spare modules over the block, for the run records
spare-image: $(SPARE_FLOW_DIR)/final.gds
	env INPUT_DB=$(SPARE_FLOW_DIR)/final.odb OUTPUT_PNG=$(SPARE_FLOW_DIR)/spare_cells.png $(GUI) flow/spare_image.tcl

# ----------------------------------------------------------------------------
# Rehearsal of a metal-only change, not released
# ----------------------------------------------------------------------------
# On a copy of release 1.3's final database, module REHEARSAL_MODULE's
# inverter pair is spliced into a signal net and its flop hung on a clock
# leaf (flow/spare_rehearsal.tcl). The scratch configuration keeps release
# 1.3's base layers; its --only run must read PASS on every group it names.
REHEARSAL_DIR    := $(SPARE_DIR)/rehearsal
REHEARSAL_CONFIG := signoff/epd_decoder_rehearsal.toml
REHEARSAL_MODULE := 33
COMMA            := ,
REHEARSAL_GROUPS := frozen,equiv,lvs,drc,antenna,routing,electrical,parasitics,clocks,slack

$(REHEARSAL_DIR)/14_rehearsal.odb: $(SPARE_FLOW_DIR)/final.gds FORCE
	@$(STAGE) 14_rehearsal $(REHEARSAL_DIR) \
	  --inputs $(SPARE_TCL) flow/spare_rehearsal.tcl $(SPARE_TABLE) constraints/func.sdc \
	    $(SPARE_FLOW_DIR)/final.odb $(SPARE_FLOW_DIR)/13_close_slow.spef $(SPARE_FLOW_DIR)/13_close_fast.spef \
	  --vars "$(GRADE_SDC_VARS) SPARE_MODULE=$(REHEARSAL_MODULE)" \
	  --outputs $@ \
	  -- env $(GRADE_SDC_VARS) INPUT_DB=$(SPARE_FLOW_DIR)/final.odb OUTPUT_DB=$@ SPEF_PREFIX=$(SPARE_FLOW_DIR)/13_close \
	       SIGNOFF_MODE=func SDC=constraints/func.sdc SPARE_TABLE=$(SPARE_TABLE) SPARE_MODULE=$(REHEARSAL_MODULE) \
	       FLOW_DIR=$(REHEARSAL_DIR) THREADS=$(ROUTE_THREADS) $(OPENROAD_ROUTE) flow/spare_rehearsal.tcl

$(REHEARSAL_DIR)/final.gds: $(REHEARSAL_DIR)/14_rehearsal.odb FORCE
	@$(STAGE) 14_finish $(REHEARSAL_DIR) \
	  --inputs $(BACKEND) flow/finish.tcl flow/stream.py $< constraints/func.sdc \
	  --vars "$(GRADE_SDC_VARS)" \
	  --outputs $(REHEARSAL_DIR)/final.odb $(REHEARSAL_DIR)/final.def $(REHEARSAL_DIR)/final.v $@ \
	  -- sh -c 'env $(GRADE_SDC_VARS) INPUT_DB=$< FLOW_DIR=$(REHEARSAL_DIR) SDC=constraints/func.sdc \
	         $(OPENROAD) flow/finish.tcl \
	    && $(KLAYOUT_PYTHON) flow/stream.py --def $(REHEARSAL_DIR)/final.def --top epd_decoder \
	         --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	         --lef $(STREAM_LEFS) --gds $(STREAM_GDS) --allow-empty "$(EMPTY_CELLS)" --out $@'

REHEARSAL_VARS := ROUTED_ODB=$(REHEARSAL_DIR)/final.odb OWN_DIR=$(REHEARSAL_DIR)/own_checks \
                  REPORT_DIR=$(REHEARSAL_DIR)/reports SDC_VARS=$(GRADE_SDC_VARS) RUN_NAME="spare rehearsal"

spare-rehearsal: $(REHEARSAL_DIR)/final.gds
	@mkdir -p $(REHEARSAL_DIR)/own_checks
	@signoff run $(REHEARSAL_CONFIG) --only $(REHEARSAL_GROUPS) --out build/signoff/epd_decoder_rehearsal -j 8 2>&1 \
	  | tee $(REHEARSAL_DIR)/own_checks/signoff_run.log; \
	$(MAKE) --no-print-directory -f $(OWN_MAKEFILE) skew-table $(REHEARSAL_VARS); skew=$$?; \
	failed=0; for group in $(subst $(COMMA), ,$(REHEARSAL_GROUPS)); do \
	  grep -q "^PASS  $$group " $(REHEARSAL_DIR)/own_checks/signoff_run.log \
	    || { echo "spare-rehearsal: $$group did not pass"; failed=$$((failed + 1)); }; \
	done; \
	echo "spare-rehearsal: $$failed of the named groups did not pass, skew table exit $$skew"; \
	test "$$failed" -eq 0 -a $$skew -eq 0
