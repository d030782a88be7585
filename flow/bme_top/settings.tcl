# ============================================================================
# settings.tcl : top-level layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The top's own area (die less the partition outlines) is its standard-cell
# and SRAM area / utilization; the die is widened where the aspect bound or
# the east region's SRAM rows need more.
set CORE_UTILIZATION   53
set OWN_CELL_AREA      6800           ;# um2: logic of the recovered layout (6,574) with taps and end caps (217)
set CORE_ASPECT_MAX    1.15
set CORE_MARGIN        1.08
set PLACE_SITE         asap7sc7p5t
set ROW_HEIGHT         0.270
set SITE_WIDTH         0.054

# Partition column on the west, north to south in lane order
set CHAINS             {u_chain0 R0 u_chain1 R0 u_chain2 MX u_chain3 MX}
set LANE_STRIP         4.0            ;# west strip for the lane port buffers
set BUS_STRIP          4.0            ;# north and south strips for the bus port buffers, 2 um of rows beside the halo
set CHAIN_CHANNEL      8.0            ;# between partitions, at most 12
set COLUMN_GAP         8.0            ;# between the column and the east region

# Covariance SRAM rows, flush with the north and south core edges:
# [channel] first R0, second MY, [shared channel] third R0
set COV_ROWS           {north {u_cov_ram0 u_cov_ram1 u_cov_ram2} south {u_cov_ram3 u_cov_ram4 u_cov_ram5}}
set SRAM_CHANNEL       10.0
set SRAM_BACK_GAP      1.0
# Codebook and score SRAMs at the east end of the middle band
set BAND_SRAMS         {u_codebook_ram u_score_ram}
set BAND_SRAM_CHANNEL  6.0
set EAST_MARGIN        10.0           ;# east pins' buffers and the AXI logic
set MACRO_HALO         2.0

# ----------------------------------------------------------------------------
# Pass-through bus
# ----------------------------------------------------------------------------
# Stage 0 flops in the channel below u_chain0, its inverters in the channel
# below u_chain1, stage 1 flops and inverters in the channel below u_chain2.
# 513 flops of 1.35 um fill 5.3 rows of the 131.8 um column; seven leave room
# for taps and keep each bit within a pin pitch or two of its column.
set BUS_STAGE_CHANNELS {{u_chain0 u_chain1} {u_chain2 u_chain3}}
set BUS_MIDDLE_CHANNEL {u_chain1 u_chain2}
set BUS_FLOP_ROWS      7
set BUS_INVERTER_ROWS  2

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set IO_PLACER_H        M4
set IO_PLACER_V        M5

# ----------------------------------------------------------------------------
# Scan swap
# ----------------------------------------------------------------------------
# Reset synchronizers and the clock divider stay functional flops
set SCAN_EXCLUDE       {*_sync.meta$* *_sync.q$* u_clkrst.axi_div$*}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
set TAP_CELL_NAME      TAPCELL_ASAP7_75t_R
set TAPCELL_DISTANCE   25

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The mix follows the synthesized netlist's most used cells, with a buffer,
# NAND, NOR and AO22 (a mux with an inverter) added. Clusters of ten with one
# flop keep the routed utilization within a point of 53%: OR, XNOR and a
# second flop are left to the gates that stay. The change of release 1.2
# needed seven AND2 gates and found none: AO21, AO22 and OA21 spares served
# with tied inputs, and the tie wire beside an AO22's driven B pins left it
# unroutable while every other wire was held (run e12). An AND2 takes the
# place of the second inverter. With it, the same change ran short of NAND2
# gates by the register file (three 26 to 29 um from their spares, run e24),
# so the OR-AND gate is an OAI21, which serves as a NAND2, NOR2 or inverter
# with tied inputs, where the OA21 had served as an AND2.
set SPARE_PITCH        22.0           ;# um; every point within one pitch of a cluster
set SPARE_REACH        18.0           ;# um from every row sample to a cluster's first cell
set SPARE_CLOCK_NET    core_clk
set SPARE_TIE_LOW      TIELOx1_ASAP7_75t_R
set SPARE_TIE_HIGH     TIEHIx1_ASAP7_75t_R
set SPARE_MIX          {DFFHQNx1_ASAP7_75t_R 1  INVx1_ASAP7_75t_R 1  BUFx2_ASAP7_75t_R 1
                        AND2x2_ASAP7_75t_R 1   NAND2x1_ASAP7_75t_R 1  NOR2x1_ASAP7_75t_R 1  AO21x1_ASAP7_75t_R 1
                        AO22x1_ASAP7_75t_R 1  OAI21x1_ASAP7_75t_R 1  XOR2x2_ASAP7_75t_R 1}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# M1/M2 rails and M5 straps as in the partitions, M5 straps over each SRAM,
# M8/M9 straps over the die with via stacks down to the M5 straps and the
# partitions' M5 pins. M6 and M7 carry no straps.
set PDN_M5_WIDTH       0.12
set PDN_M5_SPACING     0.072
set PDN_M5_PITCH       2.976
set PDN_M5_OFFSET      1.5
# M8 and M9 straps 5 um apart, VDD and VSS alternating, so that every 16 um
# pad of the chip's grid lands on M9 straps of its net whatever the outline.
# The M8 offset keeps the regular straps off the north and south bus strips,
# where pdngen then adds narrow straps of both nets. With a strap of one net
# over a strip, the other net's cells there hang on the rails alone.
set PDN_M8_WIDTH       1.6
set PDN_M8_PITCH       10.0
set PDN_M8_OFFSET      3.75
set PDN_M9_WIDTH       1.6            ;# the width that has passed the deck
set PDN_M9_PITCH       10.0
set PDN_M9_OFFSET      2.5
set PDN_STACK_CUT_PITCH 0.078         ;# V6 spacing in the M5 to M8 stacks
set PDN_STACK_MAX_ROWS  7             ;# keeps the M6 landing of each stack under 0.64 um tall
set PDN_TOP_CUT_PITCH  0.114          ;# M8 to M9

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set MIN_ROUTING_LAYER  M2
set MAX_ROUTING_LAYER  M7
set SETUP_MARGIN       0              ;# ps kept in hand by setup repair before the tree
set UTILIZATION_MAX    70             ;# own area, placed, taps in, before the tree
set PLACE_DENSITY      0.62
set PLACE_KEEP_REPAIR  0              ;# timing-driven placement leaves the netlist as it is
set DONT_BUFFER_PORTS  0
