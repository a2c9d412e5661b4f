# ORFS hook for a chip that instantiates vsi_top (PLATFORM_TCL, sourced ahead of the flow's own reads)
#
# The flow reads every Liberty file of a corner as 'read_liberty -corner CORNER FILE', and the timer
# then keeps the last vsi_top view read for both sides. This wraps the command so that each vsi_top
# view is read as the library its comment names: the late view as the maximum and the early view as
# the minimum. List both files of a corner in its LIB_FILES variable, in either order.

if {[info commands vsi_top_read_liberty] eq ""} {
  rename read_liberty vsi_top_read_liberty

  proc read_liberty {args} {
    set name [file tail [lindex $args end]]
    if {[regexp {^vsi_top_(func|shift)_(slow|typ|fast)(_early|_late)?\.lib$} $name -> mode corner added]} {
      if {$added eq ""} {
        set added [expr {$corner eq "fast" ? "_early" : "_late"}]
      }
      set side [expr {$added eq "_early" ? "-min" : "-max"}]
      puts "vsi_top view $name read with $side"
      return [vsi_top_read_liberty $side {*}$args]
    }
    return [vsi_top_read_liberty {*}$args]
  }
}
