# ============================================================================
# signoff.mk
# Full sign-off run and the project's own checks
# ============================================================================

SIGNOFF_CONFIG ?= signoff/epd_decoder.toml
PYTHON         ?= python3
OWN_DIR        ?= build/own_checks
OPENROAD_OWN   ?= openroad -exit -no_init -threads 4

.PHONY: signoff signoff-own xcheck

# ----------------------------------------------------------------------------
# Four-state outputs after reset
# ----------------------------------------------------------------------------
xcheck:
	$(PYTHON) scripts/xcheck.py --out $(OWN_DIR)/xcheck
