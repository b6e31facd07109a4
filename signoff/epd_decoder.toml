# ============================================================================
# epd_decoder.toml
# Sign-off configuration of release 1.0's layout of the decoder block
# ============================================================================

include  = ["signoff/epd_decoder.limits.toml", "signoff/epd_decoder.sources.toml",
            "signoff/epd_decoder.common.toml", "signoff/epd_decoder.modes.toml"]
design   = "design.json"
patience = 3

# The flow's folder; an ECO tried beside the main build is judged with
# -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "build/synth/epd_decoder.v"
odb   = "$flow/final.odb"
gds   = "$flow/final.gds"
