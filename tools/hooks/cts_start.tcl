# The repair settings live in the database, which the top reads anew from its DEF.
source [file join [file dirname [info script]] gplace_start.tcl]

# At the top, repairs would otherwise buffer nets into and over the partitions against
# crosstalk, which no limit asks for. That took about 12,700 buffers at global route.
if {$::role eq "top"} {
  set_signoff_parts -noise_cures 0
}

# Without a bound the tree builder spends skew on data paths.
set ::tool_options(clock_tree_synthesis) [list -max_skew $::clock_skew_target]

# At the top the leaves aim at a slower edge: 1.0 in place of 0.6, 63.0 ps at SS against the
# libraries' 37.8 ps. In shift the top's leaves fall together on phase 0's falling edge, and
# that burst sets the shift supply current's 10 ps peak, which must stay within 5% of release
# 1.2's (runs/, records 22 and 24).
if {$::role eq "top"} {
  lappend ::tool_options(clock_tree_synthesis) -load_ratio 1.0
}
