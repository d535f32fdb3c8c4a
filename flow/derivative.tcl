# Outlines and grid shared by the two levels of the three-lane derivative, fixed at its
# RTL freeze. Both levels source this file, so that the lanes' pins, straps and bands
# line up with the top (doc/spec.rst, section Derivative).

# top: the three lane bands stacked north to south against the hub column at the east
# edge, with a power strip along the north and south edges. The die is the 3:2 outline
# fixed at the RTL freeze (doc/spec.rst, section Derivative).
set top_die {4536.00 3024.00}
set top_margin 10.08
set edge_strip 39.06
set hub_width 322.56

# lane: one band, its east edge on the hub column
set lane_die {4193.28 975.24}
set lane_margin 5.04
set lane_x $top_margin
set lane_y [list \
  [expr {$top_margin + $edge_strip + 2 * [lindex $lane_die 1]}] \
  [expr {$top_margin + $edge_strip + [lindex $lane_die 1]}] \
  [expr {$top_margin + $edge_strip}]]

# TopMetal1 straps north to south on one pitch over the whole die, VDD then VSS, at the
# same offsets from the west edge of a lane and of the top's core; in a lane they run its
# full height and are its supply pins
set strap_width 10.0
set strap_pitch 80.64
set strap_offset 20.16

# scan chains: 13 in each lane on its own ports, five core chains and the ring clock
# chain in the hub
set lane_chains 13
set hub_chains 5
