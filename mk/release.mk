# ============================================================================
# release.mk
# Spare modules, sign-off and hand-off of the released layout
# ============================================================================
# The flow builds the block for the 128 MHz grade (flow/settings.tcl). The
# spare modules are then placed on free sites of its finished layout, and
# that layout is signed off at 128 MHz and at 120 MHz.

GRADE_PERIOD   := 7.8125
GRADE_SDC_VARS := CLK_SMP_PERIOD_NS=$(GRADE_PERIOD)
GRADE_DIR      := build/grade
GRADE_DESIGN   := $(GRADE_DIR)/design.json
GRADE_CONFIG   := signoff/epd_decoder_128.toml
BASE_CONFIG    := signoff/epd_decoder.toml

SPARE_DIR      := build/spares
SPARE_FLOW_DIR := $(SPARE_DIR)/flow
SPARE_PLAN_DIR := $(SPARE_DIR)/plan
SPARE_TABLE    := $(SPARE_PLAN_DIR)/spare_modules.tsv
SPARE_TCL      := $(BACKEND) flow/eco_procs.tcl flow/eco_frozen.tcl flow/grade_procs.tcl flow/spare_procs.tcl
SPARE_LIBS     := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
# One closing round is expected: the spares touch no timing path
SPARE_ROUNDS   := 2

.PHONY: grade-source spare-plan spare-insert spare-close spare-layout spare-clock-wires spare-map spare-image \
        spare-rehearsal release-own signoff ci-grade

grade-source: $(GRADE_DESIGN)
spare-plan:   $(SPARE_TABLE)
spare-insert: $(SPARE_FLOW_DIR)/13_spares.odb
spare-close:  $(SPARE_FLOW_DIR)/13_close.odb
spare-layout: $(SPARE_FLOW_DIR)/final.gds

# ----------------------------------------------------------------------------
# Design description at the grade's period
# ----------------------------------------------------------------------------
$(GRADE_DESIGN): FORCE
	@$(STAGE) 11_grade_source $(GRADE_DIR) \
	  --inputs design.json scripts/grade_design.py \
	  --vars "$(GRADE_SDC_VARS)" \
	  --outputs $@ \
	  -- $(PYTHON) scripts/grade_design.py --design design.json --port clk_smp --period $(GRADE_PERIOD) --out $@

# ----------------------------------------------------------------------------
# Spare plan
# ----------------------------------------------------------------------------
# Reads the finished layout and its clock arrivals at the slow corner, and
# writes the table of spare cells that the next stage places
$(SPARE_TABLE): $(FLOW_DIR)/final.gds FORCE
	@$(STAGE) 13_plan $(SPARE_PLAN_DIR) \
	  --inputs $(SETTINGS) flow/corners.tcl scripts/corner_load.tcl scripts/skew_table.tcl flow/spare_plan.tcl \
	    scripts/spare_plan.py $(CLOCK_SCHEDULE) constraints/func.sdc $(FLOW_DIR)/final.odb \
	  --vars "$(GRADE_SDC_VARS)" \
	  --outputs $@ $(SPARE_PLAN_DIR)/plan.rpt \
	  -- sh -c 'mkdir -p $(SPARE_PLAN_DIR)/skew \
	    && env $(GRADE_SDC_VARS) OWN_ODB=$(FLOW_DIR)/final.odb OWN_CORNER=slow OWN_MODE=func \
	         OWN_SDC=constraints/func.sdc OWN_PARASITICS=extract OWN_WORK=$(SPARE_PLAN_DIR)/skew \
	         OWN_SCHEDULE=$(CLOCK_SCHEDULE) $(OPENROAD) scripts/skew_table.tcl \
	    && env INPUT_DB=$(FLOW_DIR)/final.odb PLAN_DIR=$(SPARE_PLAN_DIR)/dump $(OPENROAD) flow/spare_plan.tcl \
	    && $(PYTHON) scripts/spare_plan.py --dump $(SPARE_PLAN_DIR)/dump --odb $(FLOW_DIR)/final.odb \
	         --skew $(SPARE_PLAN_DIR)/skew/skew_func_slow.tsv --schedule $(CLOCK_SCHEDULE) \
	         --slow-lib $(SPARE_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
	         --typ-lib $(SPARE_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib \
	         --out $@ --report $(SPARE_PLAN_DIR)/plan.rpt'
	@tail -n 3 $(SPARE_PLAN_DIR)/plan.rpt

# ----------------------------------------------------------------------------
# Spares, closing round and finish on the flow's finished layout
# ----------------------------------------------------------------------------
# The stage ends with an extraction check, and a net that extraction
# splits is routed again (flow/spares_check.sh)
$(SPARE_FLOW_DIR)/13_spares.odb: $(SPARE_TABLE) FORCE
	@$(STAGE) 13_spares $(SPARE_FLOW_DIR) \
	  --inputs $(SPARE_TCL) flow/spares.tcl flow/spares_check.sh flow/spare_mend.tcl flow/extract.tcl \
	    scripts/spef_opens.py $(SPARE_TABLE) constraints/func.sdc $(FLOW_DIR)/final.odb \
	    $(FLOW_DIR)/8_ease_slow.spef $(FLOW_DIR)/8_ease_fast.spef \
	  --vars "$(GRADE_SDC_VARS)" \
	  --outputs $@ $(SPARE_FLOW_DIR)/start_cells.txt \
	  -- env $(GRADE_SDC_VARS) INPUT_DB=$(FLOW_DIR)/final.odb OUTPUT_DB=$@ SPEF_PREFIX=$(FLOW_DIR)/8_ease \
	       SIGNOFF_MODE=func SDC=constraints/func.sdc ECO_START_CELLS=$(SPARE_FLOW_DIR)/start_cells.txt \
	       SPARE_TABLE=$(SPARE_TABLE) FLOW_DIR=$(SPARE_FLOW_DIR) THREADS=$(ROUTE_THREADS) \
	       $(OPENROAD_ROUTE) flow/spares.tcl

# The closing rounds check the new layout on a fresh extraction; a round
# that changes nothing ends them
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
# Clock nets' wires against the flow's layout
# ----------------------------------------------------------------------------
# The clock nets whose wires the spare stage changed; the aim is none
SPARE_WIRES := $(SPARE_DIR)/reports/clock_wires.rpt

spare-clock-wires: $(SPARE_WIRES)

$(SPARE_WIRES): $(SPARE_FLOW_DIR)/final.gds FORCE
	@$(STAGE) 13_clock_wires $(SPARE_DIR)/reports \
	  --inputs flow/grade_procs.tcl flow/clock_wires.tcl scripts/clock_wires.py $(FLOW_DIR)/final.odb \
	    $(SPARE_FLOW_DIR)/final.odb \
	  --outputs $@ $(SPARE_FLOW_DIR)/changed_cells.txt \
	  -- sh -c 'env INPUT_DB=$(FLOW_DIR)/final.odb DUMP=$(SPARE_DIR)/reports/clock_wires_flow.tsv \
	         $(OPENROAD) flow/clock_wires.tcl \
	    && env INPUT_DB=$(SPARE_FLOW_DIR)/final.odb DUMP=$(SPARE_DIR)/reports/clock_wires_spares.tsv \
	         $(OPENROAD) flow/clock_wires.tcl \
	    && $(PYTHON) scripts/clock_wires.py --before $(SPARE_DIR)/reports/clock_wires_flow.tsv \
	         --after $(SPARE_DIR)/reports/clock_wires_spares.tsv --report $@ \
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

# Picture of the spare modules over the block, for the run records
spare-image: $(SPARE_FLOW_DIR)/final.gds
	env INPUT_DB=$(SPARE_FLOW_DIR)/final.odb OUTPUT_PNG=$(SPARE_FLOW_DIR)/spare_cells.png $(GUI) flow/spare_image.tcl

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The grade's whole run, the own checks and the views at 7.8125 ns, and
# beside them the 120 MHz configuration's whole run, then its power ratio
RELEASE_VARS := SIGNOFF_CONFIG=$(GRADE_CONFIG) SIGNOFF_BUILD= VIEWS_BUILD= \
                ROUTED_ODB=$(SPARE_FLOW_DIR)/final.odb SCAN_ODB=$(SPARE_FLOW_DIR)/final.odb \
                FINAL_GDS=$(SPARE_FLOW_DIR)/final.gds OWN_DIR=$(SPARE_DIR)/own_checks \
                REPORT_DIR=$(SPARE_DIR)/reports VIEW_FLOW=$(SPARE_FLOW_DIR) VIEWS_DIR=$(SPARE_DIR)/views \
                GATE_DESIGN=$(GRADE_DESIGN) POWER_DESIGN=$(GRADE_DESIGN) SDC_VARS=$(GRADE_SDC_VARS)

BASE_VARS    := ROUTED_ODB=$(SPARE_FLOW_DIR)/final.odb OWN_DIR=$(SPARE_DIR)/own_checks_120 \
                REPORT_DIR=$(SPARE_DIR)/reports_120 RUN_NAME="$(RUN_NAME), 120 MHz"

signoff: $(SPARE_FLOW_DIR)/final.gds $(GRADE_DESIGN) $(SPARE_WIRES) $(SPARE_MAP)
	@mkdir -p $(SPARE_DIR)/own_checks_120
	@signoff run $(BASE_CONFIG) -j 4 > $(SPARE_DIR)/own_checks_120/signoff_run.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory -f $(OWN_MAKEFILE) signoff-layout $(RELEASE_VARS); grade=$$?; \
	wait $$base; \
	cat $(SPARE_DIR)/own_checks_120/signoff_run.log; \
	verdict=$$(grep '^SIGNOFF ' $(SPARE_DIR)/own_checks_120/signoff_run.log | tail -n 1); \
	$(MAKE) --no-print-directory -f $(OWN_MAKEFILE) power-ratio $(BASE_VARS); power=$$?; \
	echo "signoff: $(BASE_CONFIG) full run '$$verdict', power ratio at 120 MHz $$([ $$power -eq 0 ] && echo passed || echo failed)"; \
	case "$$verdict" in "SIGNOFF PASS"*) test $$grade -eq 0 -a $$power -eq 0 ;; *) exit 1 ;; esac

release-own: $(SPARE_FLOW_DIR)/final.gds $(GRADE_DESIGN)
	@$(MAKE) --no-print-directory -f $(OWN_MAKEFILE) signoff-own $(RELEASE_VARS)

# Sign-off groups that need no layout, for CI
ci-grade: $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) --only lock,design --out build/signoff/epd_decoder_128_ci

# ----------------------------------------------------------------------------
# Rehearsal of a metal-only change, not released
# ----------------------------------------------------------------------------
# On a copy of the released database, module REHEARSAL_MODULE's inverter
# pair is spliced into a signal net and its flop hung on a clock leaf
# (flow/spare_rehearsal.tcl). The scratch configuration keeps the released
# base layers; its --only run must read PASS on every group it names.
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
