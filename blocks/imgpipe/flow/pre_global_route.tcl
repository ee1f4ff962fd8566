# Power report that names a scene

# The stock power recovery calls report_power without a scene, which stops
# multi-corner analysis with STA-0103. Report the first scene instead.
if { [info commands ::orfs_report_power] eq "" } {
  rename ::report_power ::orfs_report_power
  proc ::report_power { args } {
    if { [llength [sta::scenes]] > 1 && "-scene" ni $args } {
      set args [concat [list -scene [lindex [sta::scenes] 0]] $args]
    }
    ::orfs_report_power {*}$args
  }
}
