# Layer ranges of single nets in the router
# The signal-integrity ECO keeps its rerouted victims and clock nets on the
# upper layers, which plain OpenROAD can set for the whole design only.
proc eco_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
