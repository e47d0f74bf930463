# Non-default rule of the signal-integrity ECO
# Twice the layer's own spacing at the layer's own width, from M2 to M7,
# which halves the coupling to a neighbour on the next track and costs one
# track on each side.
create_ndr -name SI_2S -spacing {M1:M7 *2} -width {M1:M7 *1}
