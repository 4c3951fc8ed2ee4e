# Routed ECO of the track, release 1.4
# In run S12 the ECO's repair reached its 0.10 ns on the extracted parasitics
# with the touched nets estimated, and the rerouted equalizer paths then read
# -0.031 ns. Repair goes to 0.25 ns, which leaves room for that loss.
set eco_setup_margin 0.25

# Run S12's sign-off found an SRAM output (u_snap_ram A_DOUT[37]) driving
# 68.15 fF at slow against its 64 fF limit, which the estimate before
# routing had kept under it. Capacitance and slew are repaired again here on
# the extracted parasitics, to the flow's 10% margin.
set eco_repair_design 1
set eco_drv_buffer sg13g2_buf_4
