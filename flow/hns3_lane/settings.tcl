source $flow_dir/derivative.tcl

# floorplan: the lane's band, fixed by the derivative's outline
set frozen_die $lane_die
set core_margin $lane_margin

# SRAMs along the band, pin edges facing the logic between the strips: the history
# pair at the west end, the coefficient and node pair nearer the hub
set roles {
  u_hist_char west north
  u_hist_flow west south
  u_coef east north
  u_node east south
}
set strip_orient {north R0 south MX}

# width kept east of the coefficient and node SRAMs for the port registers
set port_strip 250.0

# placement: port registers within this strip along the east edge, static and test pins aside
set port_register_strip 120.0
set port_strip_exempt {core_clk core_rst_n test_mode scan_en lane_strap[0] lane_strap[1] lane_strap[2]}

# routing layers: TopMetal1 belongs to the grid and the top's straps
set route_layer_max Metal5
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set pin_layer_hor Metal3

# power grid: TopMetal1 straps on the derivative's pitch, which are the lane's supply pins
set tm1_width $strap_width
set tm1_pitch $strap_pitch
set tm1_offset $strap_offset

# scan: chains split by height, each from the east edge to the west end and back
set scan_core_chains $lane_chains
set scan_ring_chain {}
set scan_chain_axis y

# routing: a diode beside each input pin, which the abstract then states for the top
set input_pin_diodes 1

# views: TopMetal1 holds only the supply pins, which the top's straps cover
set abstract_pin_layers {TopMetal1}
