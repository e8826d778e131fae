# houlton_erg layout settings, by stage

# floorplan
set site_name asap7sc7p5t
set core_margin 2.16
set engine_gap 12.0
set logic_band 20.0
set engine_columns 4
set macro_halo 1.0

# pins
set south_pin_layer M3
set south_pin_pitch 0.72
set west_pin_layer M4
set west_pin_groups {
  ring_rx_frame ring_rx_data ring_tx_frame ring_tx_data
  ring_clk ring_rst_n core_clk core_rst_n
  scan_en scan_in scan_out
}

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set strap_pitch 5.4
set top_strap_pitch 10.8
set mesh_pitch 21.6
set supply_pin_layer M9

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# placement
set place_density 0.55
set place_padding 1

# scan chains
set scan_chains {
  core_clk {{u_engine7/scan_out[0] scan_out[0]} {u_engine7/scan_out[1] scan_out[1]}
            {u_engine7/scan_out[2] scan_out[2]} {u_engine7/scan_out[3] scan_out[3]}}
  ring_clk {{u_engine7/scan_out[4] scan_out[4]}}
}
set scan_band 5.0
set untimed_ports {core_rst_n ring_rst_n}

# clock tree
# The top's spare groups stand in the channels, over 100 um from the
# band's flops, so the tree builder gives them leaves of their own.
set spare_leaves tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set clock_sink_slew 80
set hold_margin 10

# routing
set route_adjustment 0.25
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
