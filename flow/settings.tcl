# Layout settings

# Platform
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set cell_lefs [lmap tag $vt_tags { format %s/lef/asap7sc7p5t_28_%s_1x_220121a.lef $platform $tag }]
set ram_masters {fakeram7_64x256 fakeram7_128x64 fakeram7_64x28}
set ram_lefs [lmap name $ram_masters { format %s/lef/%s.lef $platform $name }]
set ram_libs [lmap name $ram_masters { format %s/lib/NLDM/%s.lib $platform $name }]
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Corners
proc corner_libs {corner} {
  global platform vt_tags ram_libs
  set dir $platform/lib/NLDM
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libs $dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
    }
    lappend libs $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}
set corners {slow SS fast FF}

# Design
set top path_stepper

# Floorplan
# Each level has its own frozen outline, and the make variable LEVEL names the level.
# The three-lane block: 55% utilization at 140 um gives a width of about 336 um, rounded up to 350 um, the next multiple of the 50 um bump pitch (about 53% at floorplan).
# The four-lane derivative: 55% of its cells and SRAMs gives a core of about 56,200 um2, and at the 50 um bump pitch 400 x 150 um (54% at floorplan) is the nearest outline.
# At 350 um, seven bump pitches, every other copy in an east-west row sees VDD and VSS swapped. At 400 um a whole row sees one polarity, and a row stacked an odd number of pitches away sees the other. Both polarities are signed off at both levels.
# The core must hold a 46.8 um bank on each edge, the 36 um bus band and 2 um on either side of the band (133.6 um), so neither die is less than 140 um tall.
set outlines {
  path_stepper        {350.0 140.0}
  path_stepper_lanes4 {400.0 150.0}
}
if {![info exists ::env(LEVEL)] || ![dict exists $outlines $::env(LEVEL)]} {
  error "LEVEL must name one of the levels: [dict keys $outlines]"
}
set level $::env(LEVEL)
set die_size [dict get $outlines $level]
set core_margin 2.16
set bank_height 46.8
set bus_band_height 36.0
set bank_band_margin 2.0
set max_placed_utilization 0.70

# Pins
set bus_pin_layers {M4 M6}
set bus_pin_tracks 2
set edge_pin_layer M5
set edge_pin_tracks 2
set pin_depth 0.4
# fabric_clk stands this far west of core_clk on the north edge, and fabric_rst_n one pin step east of it.
# Each clock's root buffer takes a clock cell with its own M5 supply pair, which reaches clock_site_reach either way; 20 um keeps the two roots and their first trunk wires apart with room to spare.
# West of core_clk both pins stay clear of the north pin row and within the middle third of the die at both widths. The fabric tree's east branch is then 40 um longer than its west one, which the tree builder balances.
set fabric_pin_offset 20.0

# Macros
set ram_patterns {
  staging {fakeram7_128x64 {lane\D*(\d+).*staging}}
  bank0   {fakeram7_64x256 {lane\D*(\d+).*bank\W*0\W}}
  bank1   {fakeram7_64x256 {lane\D*(\d+).*bank\W*1\W}}
  weight0 {fakeram7_64x28  {weight_low}}
  weight1 {fakeram7_64x28  {weight_high}}
  factor  {fakeram7_128x64 {factor}}
  drift   {fakeram7_64x256 {drift}}
}
# Room on a macro's pin side for the hold buffers of its inputs
set pin_channel 6.0
set ram_gap 8.0
set macro_row_halo 0.54

# Through bus columns
set bus_stage_patterns {
  1 {through_bus.*stage\D*1}
  2 {through_bus.*stage\D*2}
}
# A 14 um column left the edges where the bus enters it 3 tracks short at global route.
set bus_column_width 24.0
# Each stage column's center, as a fraction of the die's width.
# At one quarter and three quarters, the path inside a copy (stage 1 to stage 2) and the crossing between two abutted copies (stage 2 of one to stage 1 of the next) both span half the width.
set bus_column_fractions {1 0.25 2 0.75}

# The bus input buffers stand in columns this far apart, by bit
set bus_input_columns 4
set bus_input_column_step 10.0

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
# Signals stop at M7, so M8 and M9 carry power only, at the kit's widest strap (2 um) and the 1 um spacing that wide straps need.
# The static drop estimate on the placed design set the lower straps: M5 and M6 pairs every 2.7 um and M7 pairs every 5.4 um feed the rails, across the bus band too, where the bus's M6 pins stand between the M6 pairs.
set rail_width 0.018
set m5_strap {width 0.216 spacing 0.072 pitch 2.7 offset 0.3 first VSS}
set m6_strap {width 0.288 spacing 0.096 pitch 2.7 offset 0.513}
set m7_strap {width 0.544 spacing 0.16 pitch 5.4 offset 1.2}
set m8_strap {width 2.0 spacing 1.0 pitch 6.0 offset 2.74}
# Bump columns stand at x = 25 um + n x 50 um, eight M9 periods apart, and the offset (core edge to the first strap's center) puts a VSS strap 1.5 um west and a VDD strap 1.5 um east of each.
set m9_strap {width 2.0 spacing 1.0 pitch 6.25 offset 2.59}
# Clock cells' own M5 pairs reach 3.5 um either way, far enough to cross an M6 strap of each net, and stop 0.5 um short of an SRAM
set clock_site_reach 3.5
set clock_site_macro_space 0.5
# The SRAM strap pitch and offset keep every pair, with its via, on the supply pins of all three SRAM sizes, which stop 48 nm short of each macro edge.
set macro_m5_strap {width 0.12 spacing 0.072 pitch 2.6 offset 0.3}
# The SRAM grids keep half the rows' halo, so that the core straps still reach the rail next to an SRAM that ends on a row edge.
set macro_grid_halo 0.27

# Scan
set scan_chains_core 30
set scan_chain_fabric 30
set scan_chain_reg 31
set scan_chain_limit 1500
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set sync_first_stage {sync_stage1}

# Placement
# The cells fill only a third of the free core, so a low target density spreads them and leaves tracks near the SRAM pin edges and in the bus band.
set place_density 0.48
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set signal_layers M2-M7
set clock_layers M4-M7

# Clock tree
# SLVT clock buffers keep the core_clk insertion delay down, since 5% OCV acts on every unshared stage. BUFx16f took 20 ps off it.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
# The tree builder takes times in ps, the libraries' unit.
set max_skew 20.0
set ram_gate_master ICGx5
set ram_clock_lead 10.0
# At four lanes the registers alone spread 46 ps at FF, so the SRAMs may lead the register mean by 15 ps at most, and the gates get the rounds that they need to settle.
set ram_clock_window [dict get {path_stepper 15.0 path_stepper_lanes4 5.0} $level]
set ram_clock_rounds [dict get {path_stepper 4 path_stepper_lanes4 8} $level]
set ram_delay_buffer BUFx4_ASAP7_75t_SL
# Hold at a chip's top reads 4 to 6 ps worse than in the block alone, so repair leaves 5 ps.
set hold_margin 5.0
# Detailed routing took up to 4.3 ps of hold from the normals_data paths that global routing had repaired to the
# margin (layout H2), so the stages that repair before routing ask the port paths for this much more.
set routing_hold_allowance 6.0
# Sign-off read the normals_data paths 7.3 ps slower than the flow did after routing (layout J4, four lanes: flow
# +3.8 ps, sign-off -3.5 ps), since it counts from its own reference register and extracts the routed wires itself.
# The global route's clock wires had put the input registers 26 ps later at FF than sign-off did, so the hold repair
# had padded those paths until their setup was gone. The stages that repair before routing ask the port paths for this
# much more setup, which the hold repair leaves alone.
set routing_setup_allowance 10.0

# Routing
set layer_adjustment 0.25
set congestion_rounds 100
set fill_cells {}
foreach tag $vt_tags {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
