# Functional ECO settings

# Fanout limit of the kit's Liberty models, which every tapped net and clock leaf keeps
set eco_fanout_limit 8

# A tapped signal is taken from the nearest net that repeats it and has a free load.
# Where the signal is a buffer tree and that net's driver is farther than the reach,
# a buffer is put beside the new loads and fed from that net instead, as the tree's
# own buffers stand beside their loads. A clock pin joins a leaf within the leaf
# reach, or else a new leaf buffer on the parent net of the nearest leaf.
set eco_tap_reach 60.0
set eco_tap_buffer sg13g2_buf_2
set eco_leaf_reach 60.0

# New outputs get a buffer at the port, as buffer_ports gave every other output.
set eco_output_buffer sg13g2_buf_1

# Scan twins of the flops that synthesis maps to
set eco_scan_cells {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Fill cells are taken out only within this distance of a new cell, in microns, so
# that the new cells are legalized into the nearest gaps and the rest of the fill stays.
set eco_fill_window 12.0

# Margins that the new paths must meet as placed, those of the release's own ECO stage.
# The stage repairs nothing, so no path of the release is changed by a repair.
set eco_setup_margin 0.05
set eco_hold_margin 0.03
