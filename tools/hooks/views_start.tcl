# The partition's abstract keeps its true shapes within a micron of the edge, where the
# level above reaches the pins, and closes the rest of each layer.
set ::tool_options(write_abstract_lef) {-edge_detail 1.0}
