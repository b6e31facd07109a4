# ============================================================================
# epd_decoder_spares.toml
# Sign-off configuration of release 1.3: release 1.2 with spare modules
# ============================================================================
# make spare-layout builds the layout (mk/spares.mk). The function, the
# design description and the synthesis are release 1.2's: the spare cells
# have tied inputs and open outputs, so the netlist's function is unchanged.

include  = ["signoff/epd_decoder_128.limits.toml", "signoff/epd_decoder.sources.toml",
            "signoff/epd_decoder.common.toml"]
design   = "build/grade/design.json"
patience = 3

[vars]
flow = "build/spares/flow"

[files]
synth = "build/eco/synth/epd_decoder.v"
odb   = "$flow/final.odb"
gds   = "$flow/final.gds"

# ----------------------------------------------------------------------------
# Modes at the grade's period
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLK_SMP_PERIOD_NS = "7.8125" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Frozen layout of release 1.2
# ----------------------------------------------------------------------------
[frozen]
start  = "build/grade/flow/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_*_dff"]
reason = "release 1.3 adds spare modules on free sites of release 1.2's routed layout and changes nothing else. Each spare flop has its clock pin tied low, so the clock tree check counts it as an added sink; the flops are the only cells that spare_*_dff names"

# ----------------------------------------------------------------------------
# ECO targets, set from the plan before the ECO ran
# ----------------------------------------------------------------------------
# The plan (specification section 12, run record R25) places 148 modules
# of 17 spare cells and 5 tie cells on free sites of release 1.2.

# The plan's 2,516 spare and 740 tie cells, no more and no fewer, less
# the 148 spare flops that frozen.except lists, which the figure leaves out
[[goal]]
figure = "cells_added"
min    = 3108
max    = 3108

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The 740 tie nets and the 415 nets with a Metal1 or Metal2 wire or a via
# within a micron of a new cell, counted on release 1.2's database
[[goal]]
figure = "nets_rerouted"
max    = 1155
