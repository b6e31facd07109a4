# ============================================================================
# epd_decoder_rehearsal.toml
# Scratch configuration of the spare rehearsal, not released
# ============================================================================
# make spare-rehearsal builds the layout (mk/release.mk) and runs the groups
# that a metal-only change must pass. Module 33's inverter pair is spliced
# into a signal net and its flop hangs on a clock leaf, so the flop is the
# clock tree's one added sink.

include  = ["signoff/epd_decoder_128.limits.toml", "signoff/epd_decoder.sources.toml",
            "signoff/epd_decoder.common.toml"]
design   = "build/grade/design.json"
patience = 3

[vars]
flow = "build/spares/rehearsal"

[files]
synth = "build/synth/epd_decoder.v"
odb   = "$flow/final.odb"
gds   = "$flow/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLK_SMP_PERIOD_NS = "7.8125" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[frozen]
start  = "build/spares/flow/final.odb"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_33_dff"]
reason = "a metal-only change on the released layout: the same cells stand on the same sites with the same fill, and only wires and vias change. The spare flop spare_33_dff now takes its clock from a leaf of the tree, which the clock tree check counts as an added sink"
