# ============================================================================
# epd_decoder_128.toml
# Sign-off configuration of release 1.2: the 128 MHz grade, a timing ECO
# on release 1.1's routed layout
# ============================================================================
# clk_smp is the 1.92 GHz sample clock divided by 15, 7.8125 ns. make
# grade-layout builds the layout (mk/grade.mk). The function is release
# 1.1's: the design description is release 1.1's (the patched copy of the
# RTL and bench) with clk_smp at 7.8125 ns, which the bench takes as
# +period_ns, and files.synth is release 1.1's synthesis of that copy.

include  = ["signoff/epd_decoder_128.limits.toml", "signoff/epd_decoder.sources.toml",
            "signoff/epd_decoder.common.toml"]
design   = "build/grade/design.json"
patience = 3

[vars]
flow = "build/grade/flow"

[files]
synth = "build/eco/synth/epd_decoder.v"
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

# ----------------------------------------------------------------------------
# Frozen layout of release 1.1
# ----------------------------------------------------------------------------
[frozen]
start  = "build/eco/flow/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.2 is a timing ECO on release 1.1's routed layout: ports, pins, pin order, outline and clock tree stay, and no cell of release 1.1 moves or goes; only cells on the failing paths change size where the larger cell fits in place, and buffers are added"

# ----------------------------------------------------------------------------
# ECO targets, set from the plan before the ECO ran
# ----------------------------------------------------------------------------
# The plan (runs/r22_grade_plan.rst): release 1.1 timed at 7.8125 ns fails
# setup at 12 endpoints at the slow corner in func mode. Sizing in place
# mends the 11 lane_time paths with 8 cells; the enable[6] path has no
# size to take and gets 3 buffers. The derivation is in the plan record.

# The plan's 3 buffers, and as many again for the closing rounds and their
# antenna diodes
[[goal]]
figure = "cells_added"
max    = 6

[[goal]]
figure = "cells_removed"
max    = 0

# The plan's 8 sizes, and as many again for the closing rounds
[[goal]]
figure = "cells_resized"
max    = 16

[[goal]]
figure = "cells_moved"
max    = 0

# The plan's 20 nets whose pins change, twice, as release 1.1's routing
# rerouted 399 nets for 201 that its patch touched, and once more for the
# closing rounds
[[goal]]
figure = "nets_rerouted"
max    = 60
