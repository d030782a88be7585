Cells inserted into the top by the layout
=========================================

bme_top of run r12 (the routed top, rebuilt from the RTL frozen at commit
b8bf007) holds 38,010 logic cells from synthesis and 62,481 in its final
database, the one that sign-off run s09 passed. This record explains the
difference by cause and by net group, and asks of each cause whether a
setting or constraint added cells that the design does not need.

The figures come from ``scripts/inserted_cells.tcl``, run as
``make record-inserted-cells`` on a read-only copy of r12's layout folder,
once at FF and once at SS. A cell counts as inserted when its name is not
in synth.v. Its cause is read from the name that the step gave it and, for
the repair buffers whose names do not tell the step, from the stage database
in which it first appears.

1 Cells by cause
----------------

The layout added 25,464 cells and removed 993 synthesis cells (110.5 um2,
buffers taken out and cones of logic rebuilt), a net gain of 24,471. The
following table gives the inserted cells by cause.

=================================================  ======  ========  ==============================
Cause                                              Cells   um2       First stage
=================================================  ======  ========  ==============================
Port buffers, inputs                                  175      13.2  placement repair
Port buffers, outputs                                 620      45.3  placement repair
Clock tree buffers                                  1,052     173.0  clock tree
Lane clock buffers (flow)                               4       0.6  clock tree
SRAM clock gate taps and divider tap (flow)             9       1.3  clock tree
Timing-driven global placement, rebuffering        11,692   1,009.5  global placement
Setup repair, rebuffering                           2,068     179.7  placement repair, clock tree
Setup repair, rebuilt logic                         1,070     129.1  placement repair to global route
Setup repair, split loads and cloned gates              0       0.0
Slew, capacitance and fanout repair                 3,755     335.9  global route (3,738)
Wire length repair                                  1,141     117.8  global route (1,109)
Hold cells                                          3,861     330.7  clock tree (1,795), global route (2,066)
Lane balance delays                                     0       0.0  (in the partitions only)
Scan out gates and buffers (flow)                      16       1.3  scan stitch
Tie cell copy (limit repair)                            1       0.0  placement repair
All inserted                                       25,464   2,337.3
=================================================  ======  ========  ==============================

Another 17,473 cells were resized but not added (+667.2 um2), among them the
eight SRAM clock gates (ICGx1 to ICGx4) and the divider flop (DFFHQNx1 to
DFFHQNx3). Counted apart are 947 taps (27.6 um2), 6,870 end caps (200.3 um2)
and 316,551 fillers (8,997.9 um2). The layout holds no decaps.

Nearly half of the inserted cells come from the timing-driven global
placement, which keeps the buffers of its own repair. Its log gives that
repair 1,084 um2, 18.8% of the cell area.

2 Cells by net group
--------------------

Each inserted cell is joined with the nets it touches, and through them with
the other inserted cells. The group is the first that the joined nets reach
in the order bus, SRAM, partition, other. The bus group holds u_bus_stage0
and u_bus_stage1, the bus ports and the nets from the partitions to them. The
SRAM group holds the nets at the pins of u_cov_ram0 to u_cov_ram5, u_score_ram
and u_codebook_ram, and the partition group the nets at the pins of u_chain0
to u_chain3. The following table gives the cells and area of each group and
its cells by cause (placement is the timing-driven global placement, rebuilt
is the logic that setup repair rebuilt).

=========  ======  ======  =====  ===========  =========  =======  ========  =====  ====
Group      Cells   um2     Port   Placement    Setup      Rebuilt  Limits    Hold   Scan
=========  ======  ======  =====  ===========  =========  =======  ========  =====  ====
bus         9,382   884.7    513        3,760        746        0     2,737  1,626     0
SRAM        2,897   282.9      0        1,161        243      547       867     79     0
partition   1,170    95.2    104          377         87        0       169    417    16
other      10,950   899.6    178        6,394        992      523     1,123  1,739     0
clock       1,065   174.9      0            0          0        0         0      0     0
=========  ======  ======  =====  ===========  =========  =======  ========  =====  ====

The limits column adds the slew, capacitance, fanout and wire length repair.
The tie cell copy is in the other group.

3 What comes from the wires and what from settings
--------------------------------------------------

3.1 Hold cells
~~~~~~~~~~~~~~

The 3,861 hold cells stand in front of 2,099 endpoints. Their hold slack was
measured on the final database with extracted wires (the kit's rcx rules),
both modes, at FF and at SS. Without the hold cells, slack is the extracted
slack less what the cells add under the placement estimate. This session
agrees with sign-off: its worst hold slack is 6.7 ps at FF and 22.7 ps at SS,
where s09 found 6.5 ps and 21.8 ps.

The following table gives the endpoints behind the hold cells.

=========================================  ========  ========
Endpoints behind hold cells                FF        SS
=========================================  ========  ========
Meet hold in both modes without them       1,717     1,920
Fail without them, func only               37        49
Fail without them, shift only              2         3
Fail without them, both modes              343       127
Hold cells whose endpoints all meet        2,145     2,843
Median hold slack with them                46.1 ps   123.5 ps
Smallest hold slack with them              11.8 ps   41.8 ps
=========================================  ========  ========

The 1,717 endpoints that meet at FF also meet at SS, so FF decides, and at
least 2,145 hold cells (179.9 um2) were not needed by the final layout. Of
the endpoints that do need them, the median is 11.3 ps short without them
and 45.4 ps over with them. All 197 SRAM inputs behind hold cells meet
without them, as do the 88 lane data pins of the partitions, which keep 224
to 236 ps at FF.

The hold margins (``CTS_HOLD_MARGIN`` and ``GRT_HOLD_MARGIN`` of 8 ps, and
``ROUTED_HOLD_MARGIN`` of 5 ps) are added to the SDC's hold uncertainty of
10 ps, which is what sign-off also applies. They alone explain little,
because 1,060 endpoints keep 18 ps or more without any hold cell. Most of the
surplus comes from hold repair run on estimates that the later layout did not
keep. The repair at the clock tree stage ran on placement wires, with core_clk
at a mean of 397 ps at SS where the final tree has 366 ps. At global route,
the stage log shows 2,000 hold cells (and 820 resized cells) going to 242
endpoints that missed the margin by at most 14.2 ps, which ended with a worst
hold slack of 8.7 ps.

The settings behind the surplus are the hold repair in ``flow/bme_top/cts.tcl``
ahead of any routing, and the 8 ps margins, which are paid on top of
sign-off's own uncertainty. Section 5 gives the fix of the first.

3.2 Port buffers
~~~~~~~~~~~~~~~~

``DONT_BUFFER_PORTS`` is 0, so ``buffer_ports`` put a buffer on every
non-clock port (175 inputs, 620 outputs). With all port buffers removed and
the design timed on the placement estimate, 794 of the 795 ports keep over
81.4 ps of setup slack at FF (a tenth of the period) and 788 at SS. The one
port that has no timed data path is axi_clk_out, the forwarded clock. The
port buffers are therefore not needed for setup, but sign-off's electrical
check asks for a buffer or pad at every digital port, so they stay. The
floorplan reserves the bus strips (``BUS_STRIP``) and the lane strip
(``LANE_STRIP``) for them.

3.3 Limit repair
~~~~~~~~~~~~~~~~

The settings give no slew or capacitance margin and no wire length limit,
yet the repair after global route added 4,847 cells. Its stage log counts
3,085 nets that run into or over the blocks and are given sharper edges,
1,945 long wires and 1,378 nets that meet their limits with too little room
for routing, and 4,870 buffers inserted in 4,103 nets.

These cells follow the design's wires, above all the 2,052 bus nets held to
M6 and M7 over the partition column (2,737 of the limit cells are in the bus
group). Without all 4,896 limit buffers, the placement estimate finds no
slew, capacitance or fanout violation at FF and 6 at SS. Worst setup slack
at SS then falls from 14.3 to 3.2 ps (hold, port and limit cells all
removed), so part of them carries timing.

3.4 Other causes
~~~~~~~~~~~~~~~~

The clock tree cells, lane clock buffers, clock taps and scan out gates
follow the clock and scan plan and were not questioned. Setup repair at
placement and at the clock tree stage added 3,138 cells and took out 993
synthesis cells.

4 Not checked
-------------

* The TT corner was not timed.
* Slack without a kind of cell comes from removing all cells of that kind at
  once and timing on the placement estimate, corrected by the estimate's
  difference from extraction. No layout was routed again without them.
* Whether the 11,692 cells of the timing-driven global placement are needed
  was not measured.
* No hold path in shift mode is timed to the partitions' lane data pins in
  this session. Why the flow put hold cells in front of them was not traced.
* Stage of first appearance is read from the stage DEFs of r12. A cell named
  ``rebuffer`` is counted as setup repair when it first appears at placement
  repair or the clock tree stage, because global route's setup repair added
  no buffers in this run.

5 Fix and starting point of area recovery
-----------------------------------------

The top's clock tree stage no longer repairs hold. Hold is repaired first on
the global route's parasitics, and what extraction still finds is repaired
by the ECO stage. Layout run r15 is the top rebuilt so. Its global route
left 1.3 ps of hold at FF, and its ECO stage found setup at -19.1 ps on the
extracted wires and mended it with four resized cells. The count was made
again on r15 with the same script. The table compares the two layouts.

=========================================  ========  ========
figure                                     r12       r15
=========================================  ========  ========
Cells added by the layout                  25,464    24,367
Hold cells                                 3,861     3,286
Hold cells whose endpoints all meet (FF)   2,145     1,864
Worst setup, top alone, SS                 +25.1 ps  +23.5 ps
Worst hold, top alone, FF                  +6.5 ps   +5.5 ps
=========================================  ========  ========

The sign-off figures of r15 come from its partial run s11 (slack and
electrical), and flat timing (f06) passes in both modes at both corners.
The hold cells that still stand before endpoints meeting without them are
placed by the repair at global route, whose estimate misses the extracted
hold by a few picoseconds, and by the 8 ps margin there. Trading them needs
a routed trial per change and was left for area and power recovery after
release 1.0, together with the limit buffers on the bus nets and the
rebuffering of the timing-driven global placement.
