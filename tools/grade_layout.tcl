# layout tool settings of the speed grade, read at the end of flow/settings.tcl

# Repair at high effort, which the layout tool gives two to six times the time of normal effort,
# because at 862 ps the latest paths of the copy engine missed by 30 to 40 ps after the tree at
# normal effort. openroad reads the same settings for views and pictures and has no such
# command, so it passes by.
if {[llength [info commands set_effort]] > 0} {
  set_effort high
}
