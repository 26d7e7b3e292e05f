set platform $::env(FLOW_HOME)/platforms/asap7
set top madtom_dpa
set build build/flow
set reports $build/reports
file mkdir $reports

# synthesis
# The first flavour named gives the flip-flops, tie cells and clock cells.
set flavours {L R}
set corner SS
set clock_period 1250

set liberty {}
foreach flavour $flavours {
  set vt ${flavour}VT
  foreach group {AO INVBUF OA SIMPLE} {
    lappend liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
  }
  lappend liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# Timing repair may also use SLVT, on the paths that need it.
set repair_flavours {SL}
set repair_liberty {}
foreach flavour $repair_flavours {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend repair_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_2*.lib.gz]
  }
}
set flop_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_[lindex $flavours 0]VT_${corner}_nldm_220123.lib

set macros {fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64}
set macro_liberty {}
set macro_lef {}
foreach macro $macros {
  lappend macro_liberty $platform/lib/NLDM/$macro.lib
  lappend macro_lef $platform/lef/$macro.lef
}

# the kit bars the x1p and xp sizes; DFFHQx4 has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DHL* DLL*}
set tie_low [list TIELOx1_ASAP7_75t_[lindex $flavours 0] L]
set tie_high [list TIEHIx1_ASAP7_75t_[lindex $flavours 0] H]
set buffer_cell BUFx2_ASAP7_75t_[lindex $flavours 0]

# floorplan
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lef {}
foreach flavour [concat $flavours $repair_flavours] {
  lappend cell_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set site asap7sc7p5t
set utilization 0.54
set aspect 2.0
set core_margin 2.16
set tap_cell TAPCELL_ASAP7_75t_[lindex $flavours 0]
set tap_distance 25
set macro_halo 2.16

# The outline is fixed at RTL freeze, at 54% of the synthesized area of
# release 1.4 and 2:1 west to east. Later RTL fits inside it at whatever
# utilization it reaches. The 520 rows put the north edge on the M4 track
# grid, so the macros flush with it keep their pins on track, and the width
# holds whole sites and whole M5 tracks.
set core_rows 520
set core_width 284.256

# macro plan: wrapper instance, core edge, side that its pins face, lower-left corner in um
# The pair centres follow the data flow from west to east: the label tables
# sit at the west edge under the labeler, the ring banks between the labeler
# and the engines. With the table pair west of centre, the wires from the loop
# channel to the labeler crossed the west macro on M6 alone and overflowed
# there (run 2026-12-24-grt-2), so the west macro is flush with the core edge
# and the loop channel is 17.29 um (320 sites) wide. The ring pair stood at
# 45% of the width once, inside the labeler, where the banks left the
# labeler's crossing wires only M6 at the north and south edges, and global
# route on the placement overflowed 1,717 times beside them. At 68%, where the
# labeler ends, it overflowed twice (runs place-14 and place-16), and there
# the pair stands with a channel of 12.98 um. Macros keep their origin on the
# 48 nm M4 grid, so one whose height is off that grid sits a few nanometres
# below the north edge.
set macro_plan {
  u_lbuf_mem   north east    2.160 114.528
  u_ltab_mem0  south east    2.160   2.160
  u_ltab_mem1  south west   27.810   2.160
  u_ring_bank0 north east  172.260 120.960
  u_ring_bank1 north west  201.960 120.960
  u_ring_bank2 south east  172.260   2.160
  u_ring_bank3 south west  201.960   2.160
  u_cmap_mem   north west  278.046 108.960
}

# pin plan: ports, side, span along the side as fractions from its west or south end
set pin_plan {
  {pix_*} west 0.0 1.0
  {cnt_*} east 0.0 1.0
  {csr_*} north 0.333 0.667
  {core_clk reg_clk scan_clk core_rst_n reg_rst_n test_mode scan_en scan_in* scan_out*} south 0.333 0.667
}
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# power grid
set supply_layers {M8 M9}
# longest M5 run from a macro supply pin row to a stack, in um (specification, Power grid)
set stack_reach 5.4

# placement
set place_density 0.62
set threads 4

# Placement and the tree estimate signal wires at 1.3 times the platform's RC
# per micron. On the netlist of run grt-7 that factor gave -189.7 ps and a TNS
# of -164.7 ns with placement parasitics, against -208.0 ps and -166.2 ns from
# global route, while the platform's value gave -34.0 ps and -2.8 ns.
set signal_wire_rc {0.04201 0.22532}

# label-table loop
# Placement and both repair stages hold the combine stage of the two table
# banks (every path into result_data) to the loop budget of the specification.
# The budget is a max delay that keeps the clock latency, so it is the setup
# check of the cycle less 250 ps and only tightens it. The stages lift it again
# before their reports, which time the sign-off constraints alone.
set loop_budget 1000
set loop_registers u_label.u_table.result_data*

# clock tree
set clock_wire_layer M5
# first size of each scheduled macro's tap buffer, which the tree stage resizes
set clock_tap_buffer BUFx8_ASAP7_75t_L

# Setup is repaired at SS and hold at SS and FF. The clock checks load SS, TT and
# FF one at a time. The macros have one view, which serves every corner.
set repair_corners {SS FF}
set check_corners {SS TT FF}
set liberty_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set setup_flavour SL
set setup_lef $platform/lef/asap7sc7p5t_28_${setup_flavour}_1x_220121a.lef
proc corner_liberty {corner} {
  global platform flavours setup_flavour liberty_dates macro_liberty
  set files {}
  foreach flavour [concat $flavours $setup_flavour] {
    foreach {group date} $liberty_dates {
      set name asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${date}.lib
      lappend files [lindex [glob $platform/lib/NLDM/$name $platform/lib/NLDM/$name.gz] 0]
    }
  }
  return [concat $files $macro_liberty]
}

# clock limits of the specification, in ps
set insertion_limit 350
set skew_limit 80
set schedule_limit 150
set schedule_tolerance 20
set schedule_corners {SS FF}

# repair after the tree, in ps
set setup_margin 0
set hold_margin 5
# Only the worst tenth of the failing endpoints is repaired, to bound the run time.
set tns_end_percent 10
# Each setup pass also stops after this many moves. At about 170,000 cells a
# move takes some 6 s, and the first 160 moves gained only 8 ps.
set setup_iterations 100
set hold_buffer_prefix hold
set hold_buffer_share 0.08
set setup_flavour_share 0.35

# global route
# Global route must see the congestion that the detailed router meets. With
# 0.4 on M2, 0.3 on M3 and 0.15 above, global route found no overflow (run
# grt-7) where the detailed router left 1,000 to 2,200 markers per 20 um tile
# over the labeler, two thirds on M2 and M3 (run route-5), while M5 to M7 were
# under a fifth used. M2 gives most of its tracks to pin access and the rails,
# M3 and M4 to the vias down to it.
set grt_adjustments {M2 0.65 M3 0.5 M4 0.4 M5-M7 0.15}

# Electrical repair keeps a fifth of the slew and capacitance limits in hand
# for what detailed routing adds, since nothing repairs them after it. Sign-off
# found 761 pins over the 320 ps slew limit on the routed design of run
# signoff-1, which had been repaired to the limit itself.
set slew_margin 20

# repair on global-route parasitics, in ps
set route_setup_margin 10
set route_hold_margin 10
set route_setup_iterations 500

# macro clock schedule
# Offsets are in ps against the mean register arrival of core_clk, negative when
# early. An early macro clock gives its read paths and the hold checks of its inputs
# the offset and takes it from the setup of its inputs. The figures in the reasons are
# from the placed design with ideal clocks, setup at SS and hold at FF.
# group offset pins reason
set clock_schedule {
  table -50 {u_ltab_mem0 rclk u_ltab_mem0 wclk u_ltab_mem1 rclk u_ltab_mem1 wclk}
    {The reads into the label-table loop miss setup by up to 82 ps and the write inputs miss hold by up to 12 ps, while the write inputs keep 129 ps of setup. Both macros take one offset, so the loop between them keeps its budget.}
  lbuf -42 {u_lbuf_mem rclk u_lbuf_mem wclk}
    {The label reads miss setup by 70 ps and the write inputs miss hold by 21 ps, while the write inputs keep 374 ps of setup. The macro sits far from the root, and its tap six levels up gave about 61 ps at SS and 23 ps at FF, so 42 ps is the largest value within 20 ps of both.}
  cmap -30 {u_cmap_mem rclk u_cmap_mem wclk}
    {The masked writes miss hold by 20 ps on 55 of 144 inputs. Reads and writes keep over 260 ps of setup, so the smallest offset that clears hold is taken.}
  ring -20 {u_ring_bank0 clk u_ring_bank1 clk u_ring_bank2 clk u_ring_bank3 clk}
    {The pixel writes miss hold by 0.4 ps at bank 2, and every port keeps over 290 ps of setup.}
}
