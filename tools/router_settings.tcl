# laypnr settings beyond OpenROAD's commands, sourced by the floorplan stages
# through ROUTER_SETTINGS (tools.mk). laypnr keeps them in the database.

# Noise cures
# laypnr's repair sharpens the edges of nets into and over hardened blocks,
# of resets and of block inputs against crosstalk from their neighbours. The
# sign-off times without crosstalk and no limit asks for those buffers (1,598
# BUFx2 on 1,436 nets at the top's global route, RSZ-9972), so they are left
# out; slew, capacitance, fan-out and timing are still repaired.
set_signoff_parts -noise_cures 0
