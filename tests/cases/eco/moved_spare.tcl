# ============================================================================
# moved_spare.tcl : one rewired spare moved by a site
# ============================================================================

set inst [$block findInst [lindex $used 0]]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 54}] $y
