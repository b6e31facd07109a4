# ============================================================================
# epd_decoder.modes.toml
# Modes of the 120 MHz grade (releases 1.0 and 1.1)
# ============================================================================
# The func constraints time clk_smp at 8.333 ns when CLK_SMP_PERIOD_NS is
# unset, as here.

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
