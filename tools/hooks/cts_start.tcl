# The repair settings live in the database, which the top reads anew from its DEF.
source [file join [file dirname [info script]] gplace_start.tcl]

# At the top, repairs would otherwise buffer nets into and over the partitions against
# crosstalk, which no limit asks for. That took about 12,700 buffers at global route.
if {$::role eq "top"} {
  set_signoff_parts -noise_cures 0
}

# Without a bound the tree builder spends skew on data paths.
set ::tool_options(clock_tree_synthesis) [list -max_skew $::clock_skew_target]
