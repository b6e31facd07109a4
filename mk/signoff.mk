# ============================================================================
# signoff.mk
# Full sign-off run and the project's own checks
# ============================================================================

OWN_MAKEFILE    := $(firstword $(MAKEFILE_LIST))
SIGNOFF_CONFIG  ?= signoff/epd_decoder.toml
PYTHON          ?= python3
PYTHON_KLAYOUT  ?= $(or $(PYTHON_EXE),python3)
OWN_DIR         ?= build/own_checks
REPORT_DIR      ?= build/reports
OWN_TIMEOUT     ?= 3600
OPENROAD_OWN    ?= timeout $(OWN_TIMEOUT) openroad -exit -no_init -threads 4

# Variables that the constraints read, such as the 128 MHz grade's
# CLK_SMP_PERIOD_NS=7.8125; empty for releases 1.0 and 1.1
SDC_VARS        ?=
SDC_ENV         := $(if $(strip $(SDC_VARS)),env $(SDC_VARS))

# Layout under test
FUNC_SDC        ?= constraints/func.sdc
SYNTH_NETLIST   ?= build/synth/epd_decoder.v
FLOORPLAN_ODB   ?= build/flow/2_floorplan.odb
PLACED_ODB      ?= build/flow/4_place.odb
FINAL_GDS       ?= build/flow/final.gds
ROUTED_ODB      ?= $(firstword $(wildcard build/flow/final.odb) \
                     $(shell ls -t build/flow/8_close.odb build/flow/7_eco.odb build/flow/6_route.odb build/flow/5_cts.odb 2>/dev/null) \
                     build/flow/final.odb)

# The latest database that holds the stitched chains
SCAN_ODB        ?= $(firstword $(wildcard build/flow/final.odb build/flow/8_close.odb build/flow/7_eco.odb build/flow/6_route.odb \
                     build/flow/5_cts.odb) \
                     $(PLACED_ODB))

# A database before routing has no wires to extract
PARASITICS      ?= $(if $(filter %5_cts.odb,$(ROUTED_ODB)),placement,extract)

CLOCK_SCHEDULE  ?= flow/clock_schedule.tsv
HOLD_LIMIT_PCT  ?= 8

# Power at the typical corner, from dumps of the testbench's own runs. With
# POWER_DESIGN, the bench runs at that design description's clk_smp period.
POWER_DIR       ?= $(OWN_DIR)/power_ratio
POWER_DESIGN    ?=
POWER_CORNER    ?= typ
POWER_LIMIT_PCT ?= 15
IDLE_VCD        ?= $(POWER_DIR)/idle.vcd
WORKLOAD_VCD    ?= $(POWER_DIR)/workload.vcd

# The full run judges the finished layout, which the flow rebuilds first
SIGNOFF_BUILD   ?= $(FINAL_GDS)

# Sources of the four-state simulation and of the gate check
XCHECK_RTL      ?= rtl
GATE_DESIGN     ?= design.json

# Reports name the run; make signoff RUN_NAME=... gives it
RUN_NAME        ?= make signoff at commit $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)

OWN_CHECKS      ?= xcheck scan-sim skew-table hold-share power-ratio check-tm2 check-util gate-check macro-hold \
                   reset-order spare-reach antenna-strict

.PHONY: signoff-layout signoff-own gate-check macro-hold reset-order spare-reach antenna-strict $(OWN_CHECKS)

# ----------------------------------------------------------------------------
# Four-state outputs after reset
# ----------------------------------------------------------------------------
xcheck:
	@$(PYTHON) scripts/xcheck.py --rtl $(XCHECK_RTL) --out $(OWN_DIR)/xcheck --timeout $(OWN_TIMEOUT)

# ----------------------------------------------------------------------------
# FIFO write-side gate after a frame released during its assignment
# ----------------------------------------------------------------------------
gate-check:
	@$(PYTHON) scripts/gate_check.py --design $(GATE_DESIGN) --odb $(ROUTED_ODB) --out $(OWN_DIR)/gate_check \
	  --timeout $(OWN_TIMEOUT)

# ----------------------------------------------------------------------------
# Macro write-port hold around clk_smp resets
# ----------------------------------------------------------------------------
# The layout netlist joins the RTL and the synthesized netlist once a routed
# database exists
macro-hold:
	@$(PYTHON) scripts/macro_hold.py --design design.json --netlist $(SYNTH_NETLIST) \
	  $(if $(wildcard $(ROUTED_ODB)),--odb $(ROUTED_ODB)) --out $(OWN_DIR)/macro_hold --timeout $(OWN_TIMEOUT)

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
scan-sim:
	@$(PYTHON) scripts/scan_sim.py --odb $(SCAN_ODB) --out $(OWN_DIR)/scan_sim --timeout $(OWN_TIMEOUT)

# ----------------------------------------------------------------------------
# Clock schedule, skew and insertion delay
# ----------------------------------------------------------------------------
# One openroad session for each mode and corner. The shift session reads
# the parasitics that the func session of its corner extracted.
skew-table:
	@mkdir -p $(OWN_DIR)/skew_table
	@rm -f $(OWN_DIR)/skew_table/skew_*.tsv
	@for corner in slow typ fast; do for mode in func shift; do \
	  log=$(OWN_DIR)/skew_table/$${mode}_$$corner.log; \
	  sdc=$(FUNC_SDC); parasitics=$(PARASITICS); \
	  if [ $$mode = shift ]; then \
	    sdc=$(dir $(FUNC_SDC))shift.sdc; \
	    [ "$(PARASITICS)" = extract ] && parasitics=$(OWN_DIR)/skew_table/$$corner.spef; \
	  fi; \
	  OWN_ODB=$(ROUTED_ODB) OWN_CORNER=$$corner OWN_MODE=$$mode OWN_SDC=$$sdc OWN_PARASITICS=$$parasitics \
	  OWN_WORK=$(OWN_DIR)/skew_table OWN_SCHEDULE=$(CLOCK_SCHEDULE) \
	    $(SDC_ENV) $(OPENROAD_OWN) scripts/skew_table.tcl > $$log 2>&1 \
	  || { echo "skew_table: FAIL $$mode mode at the $$corner corner, $$(grep -m1 -h 'FAIL\|Error' $$log | sed 's/^skew_table: FAIL //' | grep . || tail -n 1 $$log), see $$log"; exit 1; }; \
	done; done
	@$(PYTHON) scripts/skew_table.py --work $(OWN_DIR)/skew_table --schedule $(CLOCK_SCHEDULE) \
	  --table $(REPORT_DIR)/skew_table.tsv --quote $(REPORT_DIR)/skew_table.rst --run "$(RUN_NAME)"

# ----------------------------------------------------------------------------
# Order of a clk_smp reset's assertion at the macro write ports
# ----------------------------------------------------------------------------
# One openroad session for each corner, in func mode. A database before
# routing is timed with placement estimates and, without a tree, ideal clocks.
RESET_ORDER_DIR ?= $(OWN_DIR)/reset_order

reset-order:
	@mkdir -p $(RESET_ORDER_DIR) $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/reset_order.tsv
	@failed=0; \
	for corner in slow typ fast; do \
	  log=$(RESET_ORDER_DIR)/$$corner.log; \
	  OWN_ODB=$(ROUTED_ODB) OWN_CORNER=$$corner OWN_MODE=func OWN_SDC=$(FUNC_SDC) OWN_PARASITICS=$(PARASITICS) \
	  OWN_WORK=$(RESET_ORDER_DIR)/$$corner OWN_REPORT=$(REPORT_DIR)/reset_order.tsv OWN_RUN="$(RUN_NAME)" \
	    $(SDC_ENV) $(OPENROAD_OWN) scripts/reset_order.tcl > $$log 2>&1; status=$$?; \
	  grep -h '^reset_order: [a-z_]*: [PF]A[SI][SL] ' $$log; \
	  grep -m1 -h '^reset_order: \(PASS\|FAIL\) ' $$log \
	  || echo "reset_order: FAIL no verdict at the $$corner corner (exit $$status), see $$log"; \
	  [ $$status -eq 0 ] || failed=$$((failed + 1)); \
	done; \
	echo "reset_order: $$failed of 3 corners failed ($(ROUTED_ODB), $(PARASITICS) parasitics), table $(REPORT_DIR)/reset_order.tsv"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Hold buffer share
# ----------------------------------------------------------------------------
hold-share:
	@mkdir -p $(OWN_DIR) $(REPORT_DIR)
	@OWN_ODB=$(ROUTED_ODB) OWN_LIMIT_PCT=$(HOLD_LIMIT_PCT) OWN_REPORT=$(REPORT_DIR)/hold_share.tsv OWN_RUN="$(RUN_NAME)" \
	  $(OPENROAD_OWN) scripts/hold_share.tcl > $(OWN_DIR)/hold_share.log 2>&1; status=$$?; \
	  grep -m1 '^hold_share: ' $(OWN_DIR)/hold_share.log \
	  || echo "hold_share: FAIL no verdict (exit $$status), see $(OWN_DIR)/hold_share.log"; \
	  exit $$status

# ----------------------------------------------------------------------------
# Idle against full-load power
# ----------------------------------------------------------------------------
power-ratio:
	@mkdir -p $(REPORT_DIR)
	@$(PYTHON) scripts/power_ratio.py --odb $(ROUTED_ODB) --out $(POWER_DIR) --timeout $(OWN_TIMEOUT) \
	  $(if $(POWER_DESIGN),--design $(POWER_DESIGN))
	@OWN_ODB=$(ROUTED_ODB) OWN_CORNER=$(POWER_CORNER) OWN_MODE=func OWN_SDC=$(FUNC_SDC) OWN_PARASITICS=$(PARASITICS) \
	  OWN_WORK=$(POWER_DIR) OWN_SCOPE=epd_power_tb/bench/dut/netlist OWN_LIMIT_PCT=$(POWER_LIMIT_PCT) \
	  OWN_IDLE_VCD=$(IDLE_VCD) OWN_WORKLOAD_VCD=$(WORKLOAD_VCD) \
	  OWN_REPORT=$(REPORT_DIR)/power_ratio.tsv OWN_RUN="$(RUN_NAME)" \
	  $(SDC_ENV) $(OPENROAD_OWN) scripts/power_ratio.tcl > $(POWER_DIR)/power.log 2>&1; status=$$?; \
	  grep -m1 '^power_ratio: ' $(POWER_DIR)/power.log \
	  || echo "power_ratio: FAIL no verdict (exit $$status), see $(POWER_DIR)/power.log"; \
	  exit $$status

# ----------------------------------------------------------------------------
# Spare plan's reach
# ----------------------------------------------------------------------------
# The reach rule was missed for 743 registers when the spare set was first
# planned, and no later plan may miss it for more registers of any root than
# were listed for that root then (specification, section 12.3)
SPARE_PLAN_DIR    ?= build/spares/plan
SPARE_PLAN_ODB    ?= build/flow/final.odb
SPARE_REACH_TABLE ?= scripts/spare_reach.tsv

spare-reach:
	@$(PYTHON) scripts/spare_reach.py --report $(SPARE_PLAN_DIR)/plan.rpt --table $(SPARE_PLAN_DIR)/spare_modules.tsv \
	  --odb $(SPARE_PLAN_ODB) --limits $(SPARE_REACH_TABLE)

# ----------------------------------------------------------------------------
# No TopMetal2 in the block
# ----------------------------------------------------------------------------
check-tm2:
	@timeout $(OWN_TIMEOUT) $(PYTHON_KLAYOUT) scripts/check_tm2.py --gds $(FINAL_GDS) --straps $(REPORT_DIR)/tm1_straps.tsv

# ----------------------------------------------------------------------------
# Antenna ratios with the macros' own metal and gates
# ----------------------------------------------------------------------------
# A stricter copy of the kit's antenna deck on the whole GDS; it takes over
# half an hour
ANTENNA_THREADS ?= 8
ANTENNA_TIMEOUT ?= 5400

antenna-strict:
	@$(PYTHON_KLAYOUT) scripts/antenna_strict.py --gds $(FINAL_GDS) --def $(FINAL_GDS:.gds=.def) \
	  --out $(OWN_DIR)/antenna_strict --threads $(ANTENNA_THREADS) --timeout $(ANTENNA_TIMEOUT)

# ----------------------------------------------------------------------------
# Utilization at the floorplan
# ----------------------------------------------------------------------------
# The floorplan check already judges utilization; only its verdict on that
# counts here, since its other items belong to check-floorplan.
check-util:
	@mkdir -p $(OWN_DIR)
	@CHECK_ODB=$(FLOORPLAN_ODB) CHECK_SYNTH=$(SYNTH_NETLIST) \
	  $(OPENROAD_OWN) scripts/check_floorplan.tcl > $(OWN_DIR)/check_util.log 2>&1; \
	  line=$$(grep -m1 '^check_floorplan: [A-Z]* utilization:' $(OWN_DIR)/check_util.log); \
	  if [ -z "$$line" ]; then \
	    echo "check_util: FAIL no utilization verdict, see $(OWN_DIR)/check_util.log"; exit 1; \
	  fi; \
	  echo "check_util: $${line#check_floorplan: } ($(FLOORPLAN_ODB), $(SYNTH_NETLIST))"; \
	  case "$$line" in *"PASS utilization"*) ;; *) exit 1 ;; esac

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every own check runs even after a failure
signoff-own:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(OWN_MAKEFILE) $$check || failed=$$((failed + 1)); \
	done; \
	echo "signoff-own: $$failed of $(words $(OWN_CHECKS)) checks failed"; \
	test $$failed -eq 0

# Only a SIGNOFF PASS verdict passes, and the own checks run after any
# verdict. The hand-off views are built and read back after the run.
# make signoff judges the released layout (mk/release.mk).

signoff-layout: $(SIGNOFF_BUILD)
	@mkdir -p $(OWN_DIR)
	@signoff run $(SIGNOFF_CONFIG) -j 8 2>&1 | tee $(OWN_DIR)/signoff_run.log; \
	verdict=$$(grep '^SIGNOFF ' $(OWN_DIR)/signoff_run.log | tail -n 1); \
	$(MAKE) --no-print-directory -f $(OWN_MAKEFILE) signoff-own; own=$$?; \
	$(MAKE) --no-print-directory -f $(OWN_MAKEFILE) views; views=$$?; \
	echo "signoff: $(SIGNOFF_CONFIG) full run '$$verdict', own checks $$([ $$own -eq 0 ] && echo passed || echo failed), views $$([ $$views -eq 0 ] && echo built || echo failed)"; \
	case "$$verdict" in "SIGNOFF PASS"*) test $$own -eq 0 -a $$views -eq 0 ;; *) exit 1 ;; esac
