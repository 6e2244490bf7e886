# Layers for global routing
# Signals use M2 to M7. The clock nets that reach no register or macro pin,
# the trunk and the upper levels of the tree, are kept on M6 and M7.

set_routing_layers -signal M2-M7 -clock M6-M7
