# Lane clock structure ahead of the tree

# the lane has no clock gate: its clock is gated at the top's root
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if {[llength $gates]} {
  error "clock tree: the lane holds [llength $gates] clock gates"
}
