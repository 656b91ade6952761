# OUTLINE
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "base"}]
if {$outline ni {base shrink}} {
  error "OUTLINE must be base or shrink, not $outline"
}

# RUN
set threads 8

# INPUTS
set netlist_file [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$root/build/synth/dps_slice.v"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root/constraints/func.sdc"}]

# FLOORPLAN
# The die is fixed by the specification's area goal and the core's aspect ratio, and the cell area only sets the
# utilization. The goal is read from the locked limits, so that it stands in one place.
set limits_file [open [file join $root signoff dps_slice.limits.toml]]
if {![regexp {figure = "die_area_um2"\s+max = ([0-9.]+)} [read $limits_file] -> die_area_goal]} {
  error "no die_area_um2 goal in signoff/dps_slice.limits.toml"
}
close $limits_file
set core_aspect 4.0                  ;# width over height of the base core
set core_aspect_range {3.8 4.2}
# The reduced middle band placed at 55.4% with the base at 44% (run r16), 57.7% at 48.8% (run r41) and 58.4% at
# 49.8% (run r43), about half a point for each point of the base.
set utilization_limit 0.53           ;# base outline before placement, where that band would reach about 60%
set middle_band_limit 0.60           ;# placed cells over the middle band's rows, both outlines
set shrink_fraction 0.06             ;# strip of the base die height given to the codeword builder
set die_margin 0.54
set row_height 0.27
set site_width 0.054
set centre_gap_min 20.0              ;# between the two map read ports, room for the north pins
set map_halo 0.54                    ;# south face of the maps, two rows
set channel_halo 0.54                ;# pin faces of banks and tables, ten sites
# From each table's pins to the first M5 column on the macro's side. Each is the figure at which that table was seen
# with the fewest router markers (r16).
set table_column_clearance {tail 0.012 head 0.017}

set map_master fakeram7_2048x39
set bank_master fakeram_256x64
set table_master fakeregfile_128x64
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [master_size $map_master] map_depth map_length
lassign [master_size $bank_master] bank_width bank_height
lassign [master_size $table_master] table_width table_height

# The maps lie turned at the two ends of the north edge, and the centre gap between their read ports takes the rest
# of the width. The pool row is centred below them and kept as long as in the outline of 2.7:1, because the write bus
# from the buffer to the far pairs did not close over the whole core width. The corners beside it hold logic.
set channel_count 9                  ;# eight bank pairs and the table pair
set channel_width 7.664
set pool_row_width [expr {16 * $bank_width + 2 * $table_width + $channel_count * $channel_width}]
set north_band [expr {ceil($map_depth / $row_height) * $row_height + $map_halo}]
set south_band [expr {ceil($bank_height / $row_height) * $row_height}]

# PINS
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_tracks_vertical 3            ;# north and south pins every third M5 track
set pin_tracks_horizontal 2          ;# east and west pins every second M4 track
set pins_north {desc_valid desc_ready desc_data* crd_valid crd_data*}
set pins_south {seg_valid seg_ready seg_data*}
set pins_east {cap_valid cap_ready cap_data* ncp_valid ncp_ready ncp_data*}
set pins_west {hclk hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready hreadyout hresp hrdata*
               clk rst_n scan_en test_mode scan_in* scan_out*}

# TRACKS
# Offsets count from the base die's corner, so both outlines share one track grid.
set tracks {
  M1 {0.036 0.009 0.036 0.009}
  M2 {0.036 0.009 0.270 {0.045 0.081 0.117 0.153 0.189 0.225 0.270}}
  M3 {0.036 0.009 0.036 0.009}
  M4 {0.036 0.009 0.048 0.012}
  M5 {0.048 0.012 0.048 0.012}
  M6 {0.048 0.012 0.064 0.016}
  M7 {0.064 0.016 0.064 0.016}
  M8 {0.080 0.116 0.080 0.116}
  M9 {0.080 0.116 0.080 0.116}
}

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# SCAN
set scan_chains 8
set scan_chain_clocks {clk clk clk clk clk clk clk hclk}
set sync_pattern {sync.*stage}       ;# flops inside dps_sync and dps_reset_sync
set scan_buffer BUFx4_ASAP7_75t_L
set scan_buffer_fanout 48
set scan_row_band 2.7                ;# height of one pass of the chain's snake

# POWER
set rail_width 0.018
set strap_m5 {0.12 0.072 5.4 0.30}   ;# width spacing pitch offset
# Each M6 pair keeps 1.5 um from the maps' pin face in both outlines. A pair on the face puts the via stacks into
# the maps' M4 stripes beside the pins.
set strap_m6 {0.288 0.096 5.4 2.241}
set strap_m7 {0.544 0.20 10.8 2.0}
set strap_m8 {1.6 1.2 10.8 3.0}
set strap_m9 {1.6 1.2 21.6 6.0}
set strap_m5_macro {0.12 0.072 1.08 0.30}  ;# over the banks and tables, which draw most of the current
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
set resistance_m8 8.4e-3
set resistance_m9 8.9e-3

# PLACEMENT
# Close to the row density of the reduced outline, so that the placer fills the three bands alike
# and the middle band stays near 60%.
set place_density 0.60

# ROUTING
set signal_layers M1-M7
set clock_layers M4-M7
set routing_adjustments {M1-M7 0.25}  ;# share of each layer's global routing capacity held back
# Access vias on M1 stay inside the cells' pins. A via pad beside a pin finger makes a convex corner
# too near the next finger (M1 corner spacing), and M1 drawn over a finger breaks the kit's V0 width rule.
set via_in_pin_layer M1
set mend_rounds 4                    ;# local routes again while markers or opens are left away from the maps

# CLOCK TREE
set clock_ports {clk hclk}
set clock_buffer BUFx12_ASAP7_75t_L
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_wire_layer M5              ;# 19 ohm/um, where the platform's estimate takes 51
set clock_max_skew 30                ;# ps
set port_register_window 30          ;# ps either side of the mean arrival, at every corner

# REPAIR
set setup_margin 0                   ;# ps
# The ECO's hold cells and the routes that it makes again cost paths that it had just repaired up to 2 ps of
# setup at SS (r35: +0.05 after its setup repair, -1.8 ps at the end), so its setup repair aims this far past zero
# (r36: +3.1 ps after its repair, +0.5 ps at the end, on the reduced outline; sizing alone reaches no further).
set setup_margin_eco 5               ;# ps
# The reduced outline keeps the base's logic, which sign-off holds frozen. Pin swaps and rebuilt cones in
# its setup repair count as changed logic, so it sizes and buffers only.
set setup_repair_options [expr {$outline eq "shrink" ? "-skip_pin_swap" : ""}]
set hold_margin 0                    ;# ps, after the tree
# Just under 0, hold repair on routes mends only the ends that fail and pads none that pass narrowly.
set hold_margin_routed -0.1          ;# ps
# The ECO routes every net again when its incremental pass fails, which moves hold by a few ps.
set hold_margin_eco 3                ;# ps
set hold_cell HB1xp67_ASAP7_75t_L    ;# delay cell for the ends that hold repair leaves
set port_hold_margin 20              ;# ps, at ends fed from input ports
set hold_rounds 3

# FINISH
# Plain fillers alone, since decap cells added after routing can break spacing to the wires.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
