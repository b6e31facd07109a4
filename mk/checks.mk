# ============================================================================
# checks.mk
# Sign-off, early timing, floorplan and CI targets
# ============================================================================

SIGNOFF_CONFIG ?= signoff/epd_decoder.toml
PYTHON         ?= python3
OPENROAD_CHECK ?= openroad -exit -no_init -threads 4

.PHONY: ci ci-signoff eco-close-test spare-reach-test early check-floorplan power-sources model-test

# ----------------------------------------------------------------------------
# Sign-off groups that need no layout
# ----------------------------------------------------------------------------
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# ----------------------------------------------------------------------------
# Constraints on the placed design
# ----------------------------------------------------------------------------
early: build/flow/4_gpl.odb
	signoff run $(SIGNOFF_CONFIG) --early build/flow/4_gpl.odb

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
# Floorplan, pins and settings on the global placement, then keep-outs and
# chains on the legal placement
check-floorplan: build/flow/4_gpl.odb build/flow/4_place.odb build/synth/epd_decoder.v
	@status=0; \
	CHECK_ODB=build/flow/4_gpl.odb CHECK_SYNTH=build/synth/epd_decoder.v \
	  $(OPENROAD_CHECK) scripts/check_floorplan.tcl || status=1; \
	CHECK_ODB=build/flow/4_place.odb CHECK_PLACED=1 \
	  $(OPENROAD_CHECK) scripts/check_floorplan.tcl || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Static IR feed points
# ----------------------------------------------------------------------------
power-sources: build/flow/3_pdn.odb
	SOURCES_ODB=build/flow/3_pdn.odb SOURCES_TOML=signoff/epd_decoder.sources.toml \
	  $(OPENROAD_CHECK) scripts/power_sources.tcl

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------
model-test:
	$(PYTHON) -m pytest -q model

# ----------------------------------------------------------------------------
# Closing rounds' stop on negative slack
# ----------------------------------------------------------------------------
eco-close-test:
	bash tests/eco_close/test_settled.sh

# ----------------------------------------------------------------------------
# Spare-reach check on plan reports with known verdicts
# ----------------------------------------------------------------------------
spare-reach-test:
	PYTHON=$(PYTHON) bash tests/spare_reach/test_plans.sh

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Every step runs even after a failure, and the tally is the last line
CI_STEPS := ci-signoff ci-grade ci-flow early check-floorplan model-test eco-close-test spare-reach-test

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); verdict=passed; \
	  else \
	    failed=$$((failed + 1)); verdict=FAILED; \
	  fi; \
	  echo "ci step $$step $$verdict in $$(($$(date +%s) - start)) s"; \
	done; \
	mkdir -p build/ci; \
	echo "$$passed passed, $$failed failed" | tee build/ci/tally; \
	test $$failed -eq 0
