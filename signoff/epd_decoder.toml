# ============================================================================
# epd_decoder.toml
# Sign-off configuration of the decoder block at 120 MHz
# ============================================================================
# The released layout is built for the 128 MHz grade and carries the spare
# modules (mk/release.mk). This configuration judges it at the block's own
# 120 MHz, and signoff/epd_decoder_128.toml at the grade.

include  = ["signoff/epd_decoder.limits.toml", "signoff/epd_decoder.sources.toml",
            "signoff/epd_decoder.common.toml", "signoff/epd_decoder.modes.toml"]
design   = "design.json"
patience = 3

# The finished layout's folder; a layout tried beside the main build is
# judged with -D flow=FOLDER
[vars]
flow = "build/spares/flow"

[files]
synth = "build/synth/epd_decoder.v"
odb   = "$flow/final.odb"
gds   = "$flow/final.gds"
