# Routed ECO of the track, release 1.4
# In run S12 the ECO's repair reached its 0.10 ns on the extracted parasitics
# with the touched nets estimated, and the rerouted equalizer paths then read
# -0.031 ns. Repair goes to 0.25 ns, which leaves room for that loss.
set eco_setup_margin 0.25
