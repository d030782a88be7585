Area and power recovery of the top
==================================

Release 1.0 held 24,367 cells that the top's layout added to the 38,010 of
synthesis. The count in ``runs/top_inserted_cells.rst`` traced them to the
buffers that timing-driven global placement kept (11,692), limit repair
(about 4,900, 2,737 of them on the bus), hold cells placed on estimates
(3,286, of which 1,864 stood before endpoints that meet hold without them)
and a bus group of 18 cells a bit. This record follows the trials that took
each cause back to what the design needs, on the outline that ships. The
partition is that of release 1.0 throughout: its final DEF and GDS, rebuilt
in this session, are identical to r16's.

The counts come from ``scripts/inserted_cells.tcl`` as in the earlier
record. A hold cell counts as spare when every endpoint behind it meets hold
without any hold cell, in both modes, and the spare count below is of the
cells that both the FF and the SS run list (``make
record-spare-hold-cells``). From r24 on, and for release 1.0 as rebuilt
(column "1.0"), the count reads the wires as sign-off extracts them (the ECO
stage's SPEF, or OpenROAD's extraction of the final DEF).

1 Trials
--------

Each trial was a whole layout of the top from the floorplan, 3 to 5 minutes
each. The table gives what each changed and what it gave.

=====  ==========================================================  ======  ======  ======  ========
run    change                                                      added   bus     hold    spare
=====  ==========================================================  ======  ======  ======  ========
1.0    release 1.0 rebuilt (r17's layout)                          24,367  8,820   3,286   1,864
r18    outline from 7,500 um2; bus cells fixed in the channels;    15,998  2,996   2,753   839 (FF)
       no buffers kept by global placement; no hold repair before
       the ECO stage, which repairs hold to 5 ps
r19    port buffers on the bus outputs again; setup repair         15,188  3,008   1,853   5 (FF)
       after placement without buffering; hold padding only
       where the margin is missed, at 1 ps
r20    limit repair without crosstalk buffering                    5,035   2,234   1,381   15 (FF)
r21    stage 0 clocked early by taps; 10% slew margin at global    4,934   1,937   1,213   251
       route; hold margin 5 ps
r22    ECO stage on sign-off's extraction, margin 1 ps; not        --      --      --      --
       counted (ECO hold +0.9 ps)
r23    outline from the recovered area; margin 2 ps; not counted   --      --      --      --
       (the taps lost their lead)
r24    stage 0 leaves moved up one level of the tree               4,517   1,837   1,120   60
=====  ==========================================================  ======  ======  ======  ========

The spare counts of r18 to r21 read the layout tool's own extraction, and
those marked FF are of the FF run alone.

2 Causes and fixes
------------------

2.1 Placement rebuffering
~~~~~~~~~~~~~~~~~~~~~~~~~

With ``-keep_resize_below_overflow 0`` global placement left the netlist as
it was, at -722.7 ps of setup on the placement estimate. Repair after
placement then closed it with sizing alone (-skip_buffering), after buffering
for setup there had added 6,797 buffers in r18 for a design that left global
route with 50.8 ps to spare. In r24 setup repair added 72 buffers and rebuilt
cones of logic in its place. No cell of the top is now kept from the
placer's own repair.

2.2 Limit repair
~~~~~~~~~~~~~~~~

In r19 the repair after global route added 6,642 buffers (RSZ-9972: 6,624
nets into or over blocks that need sharper edges). These are the layout
tool's cures against crosstalk, which no limit of sign-off asks for: with
them turned off (``tools/hooks/bme_top.noise_cures.tcl``) the same repair
found no slew, capacitance or fanout violation and added nothing. Sign-off
run s17 on r20 then found six slew violations of up to 332.2 ps against
320 ps on the scan enable tree at SS, where the router's estimate had read
them under the limit, so limit repair after global route keeps 10% of the
slew limit in hand (``GRT_SLEW_MARGIN``). Runs s18 and s19 found no
electrical violation.

2.3 Hold cells
~~~~~~~~~~~~~~

Hold is repaired only at the ECO stage, on the extracted wires. The layout
tool's hold repair pads endpoints that already meet the margin unless told
not to: on the routed r18 it added 2,753 buffers where 950 closed a 1 ps
margin (``tools/hooks/bme_top.hold_repair.tcl``).

The margin is set from the gap between the repair's timer and sign-off's.
On r20, sign-off found hold of -0.05 ps at u_cov_ram2 wd_in[59] (s17), where
the ECO stage had read +4.3 ps. The gap came from extraction: the layout
tool's extractor gave 9% more capacitance on the median net than the
OpenROAD extraction that sign-off runs (5th to 95th percentile 1.00 to
1.23), and its timer read hold up to 4.7 ps better than sign-off at the SRAM
write-data pins. On sign-off's own SPEF the same timer read every endpoint
within 0.9 ps of sign-off. The ECO stage therefore extracts with OpenROAD
(``flow/common/extract.tcl``), and its margin is 2 ps: the 0.9 ps timer gap
and what rerouting the new cells moves. In r24 the ECO stage repaired
-124.6 ps to +1.3 ps with 1,061 buffers.

2.4 The bus
~~~~~~~~~~~

The bus pins are spread over the column, and each bit's stage 0 flop, the
inverter behind it, the stage 1 flop and its inverter are found from the
ports and fixed in three channels (``flow/bme_top/bus.tcl``), splitting the
bit into four spans of about 60 um on M6 and M7. On M7 (12.5 ohm and
0.147 fF a um) such a span adds about 9 fF and 4 ps, and the worst stage to
stage hold slack was +76.5 ps at FF, so the spans need no repeater and no
wider rule. They are kept from repair until the ECO stage.

Without hold cells, every stage 0 flop missed hold from its port by 10 to
18 ps at FF (r20): the budget counts from the reference register's early
arrival, and the flop's late clock carries the derates. Stage 0's leaf clock
buffers therefore tap the tree earlier. In r21 taps by buffers moved its
mean arrival by 30.6 ps at SS, but in r23 the 27 taps on one branch slowed
that branch until the lead was gone. In r24 the leaves skip one buffer of
the tree instead, which moved stage 0 from 379.7 to 361.6 ps at SS, 14.5 ps
ahead of the core mean, and left 556 hold cells on the bus.

The bus group holds the port buffers of both edges (1,026), the hold cells
of the stage 0 inputs and the scan enable tree that reaches the stage
flops, which the count joins to the bus. In r24 it is 1,837 cells, 3.6 a
bit.

3 Results
---------

The top of r24 was signed off in the whole run s21 with ``--record``, after
the partition's whole run s20, and both gave SIGNOFF PASS. The table compares
release 1.0, rebuilt, with r24. Cell area, power, drop and the slacks are
sign-off's; release 1.0's are those of s13.

==========================================  ==============  ==============  =====
figure                                      release 1.0     r24             run
==========================================  ==============  ==============  =====
cells added by the top's layout             24,367          4,517           count
logic cells of the top                      61,703          42,267          count
hold cells                                  3,286           1,120           count
hold cells spare at every corner            1,864           60              count
bus group                                   8,820           1,837           count
die (um)                                    245.1 x 254.6   232.1 x 254.6   s21
cell_area_um2                               8,375.0         6,604.4         s21
power_mw, bench workload at TT              98.4            85.7            s21
static drop, VDD and VSS                    1.54%, 1.65%    0.66%, 1.02%    s21
setup slack, SS                             +23.5 ps        +30.4 ps        s21
hold slack, FF                              +5.5 ps         +0.8 ps         s21
port registers against the mean, SS         20.8 ps         21.8 ps         s21
wire length                                 567,573 um      450,310 um      s21
==========================================  ==============  ==============  =====

Every goal of this work is met on r24: at most 12,000 added cells, at most
200 spare hold cells, at most 2,052 cells in the bus group, a cell area of at
most 7,500 um2 and at most 94 mW. The last two stand as ``[[goal]]`` entries
of ``signoff/bme_top.toml`` and passed in s21. A rebuild of the top from an
empty build folder gave r24's final DEF again.

The hold slack of +0.8 ps is smaller than release 1.0's, since the ECO stage
now pads only what misses its 2 ps margin. The flat check (f08) reads +1.9 ps
at FF across the hierarchy.

4 Not checked
-------------

* The trials were judged on whole layouts, since each took only minutes.
  On r24 setup read -0.1 ps after placement repair on the placement
  estimate, +15.2 ps after detailed placement and +17.9 ps after global
  route, before any routing.
* r22 and r23 were not counted, and r22 had no sign-off run.
* The layout tool's crosstalk cures were turned off because no sign-off
  check asks for them. No crosstalk or noise analysis was run on the
  result.
