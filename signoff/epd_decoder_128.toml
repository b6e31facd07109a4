# ============================================================================
# epd_decoder_128.toml
# Sign-off configuration of the decoder block at 128 MHz
# ============================================================================
# clk_smp is the 1.92 GHz sample clock divided by 15, 7.8125 ns, the period
# that the flow builds for (flow/settings.tcl). The design description is
# design.json with clk_smp at that period (make grade-source), which the
# bench takes as +period_ns.

include  = ["signoff/epd_decoder_128.limits.toml", "signoff/epd_decoder.sources.toml",
            "signoff/epd_decoder.common.toml"]
design   = "build/grade/design.json"
patience = 3

[vars]
flow = "build/spares/flow"

[files]
synth = "build/synth/epd_decoder.v"
odb   = "$flow/final.odb"
gds   = "$flow/final.gds"

# ----------------------------------------------------------------------------
# Modes at the grade's period
# ----------------------------------------------------------------------------
# The func constraints take clk_smp's period, the scan ports' share of it
# and the crossing and reset bound from CLK_SMP_PERIOD_NS. Shift mode does
# not read it: clk_scan stays at 40 ns.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLK_SMP_PERIOD_NS = "7.8125" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
