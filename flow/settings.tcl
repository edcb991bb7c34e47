# Flow settings for fge

# Design
set design_top fge
set thread_count 8
set clock_period 941

# Platform
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t

# Threshold flavours, main one first
set vt_tags {L SL R}

set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Macros
set macro_masters {fakeram_256x64 fakeregfile_128x64 fakeram_256x128}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}

# Liberty files of one corner (SS, TT or FF). SIMPLE comes first because
# Yosys drops the libraries named ahead of it when it merges them for ABC with
# -dont_use. RVT serves only the port driver and the wrapper's clock gate, and
# its SIMPLE views differ in arcs between corners.
proc corner_libs {corner} {
  global lib_dir vt_tags
  set libs {}
  foreach tag $vt_tags {
    set flavour ${tag}VT
    if {$tag ne "R"} {
      foreach group {SIMPLE AO OA} {
        lappend libs $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
      }
    }
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  return $libs
}

# Cells kept out of mapping and repair. DFFHQx4 has no scan twin, and scan
# flops and clock gates come only from the scan swap and the RTL wrapper.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Synthesis. ABC maps to LVT alone, and repair later swaps to SLVT only where
# a path needs it. The platform's area script is the one that maps for delay.
set synth_corner SS
set synth_vt_flavours {LVT}
set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
set abc_load 3.898
set lcu_map $platform_dir/../common/lcu_kogge_stone.v
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set slvt_share_max 32.0

# Floorplan: the core holds the netlist with scan flops at 54%, 1.3 times as
# wide as high
set core_utilization 0.54
set core_aspect 1.3
set core_margin 1.08
set scan_flop SDFHx1_ASAP7_75t_L
set plain_flop_pattern DFFHQN*

# Macro plan: side of the core (north means just under the band of record
# registers), orientation (pins west in R0 and MX, clock pin north in R0 and
# MY), and what lies in front of the pins: a pin channel under a soft
# blockage, or the logic channel between the queue pairs. Halo and blockage
# widths are in um.
set macro_halo 2.16
set pin_channel 4.32
set macro_plan {
  LB0 {master fakeram_256x64     pattern *u_lb0*  edge west  orient R180 front pins}
  LB1 {master fakeram_256x64     pattern *u_lb1*  edge west  orient MY   front pins}
  FT  {master fakeram_256x128    pattern *u_ft*   edge east  orient MX   front pins}
  OA0 {master fakeregfile_128x64 pattern *u_oa0*  edge south orient R0   front pins}
  OA1 {master fakeregfile_128x64 pattern *u_oa1*  edge south orient R0   front pins}
  Q0  {master fakeregfile_128x64 pattern *u_q0*   edge north orient MX   front pins}
  Q1  {master fakeregfile_128x64 pattern *u_q1*   edge north orient R180 front logic}
  Q2  {master fakeregfile_128x64 pattern *u_q2*   edge north orient MX   front logic}
  Q3  {master fakeregfile_128x64 pattern *u_q3*   edge north orient R180 front pins}
}

# Channels between macros in um
set oa_channel 10.8
set queue_channel 16.2
set ft_channel 12.96
set record_band 21.6

# Pin edges. The floorplan spreads the sample pins between the line buffers,
# the denoised pins between OA and FT, the record pins over the east half of
# the north edge short of FT, and the scan pins along the south edge.
set pin_plan {
  smp_*      west
  dn_*       east
  rec_*      north
  clk        south
  rst_n      south
  scan_en    south
  test_mode  south
  scan_in*   south
  scan_out*  south
}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Scan
set scan_chain_count 16
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# Clock tree shape, planned at global placement so that the scan chains can
# follow it. Spans are half perimeters of a cluster's box in um.
set leaf_size 20
set leaf_span 24.0
set group_size 8
set group_span 50.0
set tap_size 8
set tile_taps 4

# Placement. Timing-driven placement takes ten times as long here and gains
# only a few picoseconds once the placement is repaired, so it is off.
set place_timing_driven 0
set place_density 0.72
set place_pad 1

# Repair
set setup_margin 0
set hold_margin 5
set max_buffer_percent 25
