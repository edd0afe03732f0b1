# The repair settings live in the database, which the top reads anew from its DEF.
source [file join [file dirname [info script]] gplace_start.tcl]

# At the top, repairs would otherwise buffer nets into and over the partitions against
# crosstalk, which no limit asks for. That took about 12,700 buffers at global route.
if {$::role eq "top"} {
  set_signoff_parts -noise_cures 0
}

# Without a bound the tree builder spends skew on data paths.
set ::tool_options(clock_tree_synthesis) [list -max_skew $::clock_skew_target]

# At the top the leaves aim at a slower edge: 0.9 in place of 0.6, 56.7 ps at SS against
# the libraries' 37.8 ps. With the spare groups in the centre column the tree builder took
# smaller leaves (370 against 226 before the spares) with sharper edges, and the top's
# falling phase-0 edge drew a 10 ps shift current peak 27% above release 1.2's. At 0.8 the
# peak stood 8% above; 0.9 brought it back below 1.2's (runs/, record 22).
if {$::role eq "top"} {
  lappend ::tool_options(clock_tree_synthesis) -load_ratio 0.9
}
