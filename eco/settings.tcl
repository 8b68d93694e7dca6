# Settings of the release 3.2 change

# Routing
# The change may use Metal2 and Metal3 with the vias below them, so that the masks of
# Metal4 and above stay as release 3.1 has them. Metal1 is reached only through pins.
set eco_bottom_layer Metal2
set eco_top_layer Metal3
