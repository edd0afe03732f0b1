# The partition's abstract keeps its true shapes within the edge detail of views.tcl, where
# the level above reaches the pins, and closes the rest of each layer.
set ::tool_options(write_abstract_lef) [list -edge_detail $::abstract_edge_detail]
