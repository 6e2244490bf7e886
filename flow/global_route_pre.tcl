# Layers for global routing
# Signals use M2 to M7. The clock nets that reach no register or macro pin,
# the trunk and the upper levels of the tree, are kept on M6 and M7.

set_routing_layers -signal M2-M7 -clock M6-M7

# Repair after global routing
# Without a margin the repair acts only on failing ends, and a layout that
# meets by a few picoseconds keeps them all. It aims at 40 ps instead, so
# that detailed routing and extraction still leave the block a margin. The
# margin is set here and not with the other settings, so that the repairs at
# the floorplan and behind the clock tree still aim at zero.
set ::env(SETUP_SLACK_MARGIN) 40
