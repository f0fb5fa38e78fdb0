# ==============================================================================
# broken.eco
# Constant of the late strobes on a wrong pin
# ==============================================================================

# The spare inverter that holds the late strobes' inputs at one also drives
# the rec_valid port buffer. The port then reads 1 from the first cycle
# after reset, where the design holds it low.
connect output136/A  eco_strobe_one
