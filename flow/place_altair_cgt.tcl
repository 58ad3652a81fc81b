# scan_en tree
# The scan stage builds the tree for the flops as they stood at its first placement, and groups
# them along snake bands that span the whole die, so at the top its nets ran across the band (111 mm
# of half-perimeter in all). Its buffers come out here, and the repair that follows builds the tree
# again from where the flops now stand.
set tree_buffers {}
foreach instance [$block getInsts] {
  if {[string match scan_enable_tree_* [$instance getName]]} {
    lappend tree_buffers [$instance getName]
  }
}
if {[llength $tree_buffers] == 0} {
  error "no scan_en tree buffers found"
}
remove_buffers {*}$tree_buffers
