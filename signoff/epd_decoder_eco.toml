# ============================================================================
# epd_decoder_eco.toml
# Sign-off configuration of release 1.1: the functional ECO of design
# review case S10 on release 1.0's routed layout
# ============================================================================
# make eco-layout builds it (mk/eco.mk). The design description names the
# patched copy of the RTL and bench, so that bench, coverage and mutants run
# on the new function, and files.synth is that copy's synthesis, so that
# equiv and rtl compare the ECO's layout with it.

include  = ["signoff/epd_decoder.limits.toml", "signoff/epd_decoder.sources.toml",
            "signoff/epd_decoder.common.toml", "signoff/epd_decoder.modes.toml", "signoff/epd_decoder_eco.removed.toml"]
design   = "build/eco/design.json"
patience = 3

[vars]
flow = "build/eco/flow"

[files]
synth = "build/eco/synth/epd_decoder.v"
odb   = "$flow/final.odb"
gds   = "$flow/final.gds"

# ----------------------------------------------------------------------------
# Frozen layout of release 1.0
# ----------------------------------------------------------------------------
[frozen]
start  = "build/flow/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 is a functional ECO on release 1.0's routed layout: ports, pins, outline and clock tree stay, and no cell of release 1.0 moves. The cells excepted (epd_decoder_eco.removed.toml) are the logic of the changed cones that drives nothing once the patch drives their endpoints, and the release's buffers on it; the ECO removes them"

# ----------------------------------------------------------------------------
# ECO targets, set from the patch before the ECO ran
# ----------------------------------------------------------------------------
# The patch (build/eco/patch/cones.rpt): 97 cells, 32 changed endpoints, 72
# base nets read, and 88 logic gates of release 1.0 left without a load
# (113 gates of the base netlist, 25 of them synthesis buffers that the
# layout no longer has). The derivation is in the ECO's run record.

# The patch's cells and at most one repair cell for each changed endpoint
[[goal]]
figure = "cells_added"
max    = 129

# The dead gates, each with at most one buffer of the release's repairs
[[goal]]
figure = "cells_removed"
min    = 88
max    = 176

# No cell of release 1.0 moves or changes size
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Twice the nets that the patch touches (97 new, 72 read, 32 left by the
# endpoints), for the inputs of the removed gates and the repairs
[[goal]]
figure = "nets_rerouted"
max    = 402
