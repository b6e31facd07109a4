# ============================================================================
# epd_decoder.toml
# Sign-off configuration of the decoder block
# ============================================================================

include = "signoff/epd_decoder.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/epd_decoder.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# Kit memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
