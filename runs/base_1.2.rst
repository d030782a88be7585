Base of release 1.2: spare cells and crosstalk cures (runs r27 to r45)
=======================================================================

Both levels of release 1.1 were laid out again with clusters of spare cells in their base
layers (integration notes, section 10.3). The partition took one layout, r27. The top took
eighteen, r28 to r45, because the spares moved its clock tree, its utilization and, once
measured, its crosstalk. The base of release 1.2 is r27 with r45, built at commit 45c2405. Each layout below was built by ``make`` from the commit named, and the
figures of the flow are those of its ECO stage (setup and hold on wires extracted as sign-off
extracts them) unless a sign-off run is named.

1 Partition
-----------

Layout r27 (commit 732f6bc) holds 18 clusters of 16 spares, 288 in all with 36 flops, on an 18 um
lattice. Its worst cell lies 16.9 um from a cluster. The flow read +27.6 ps of setup and +7.9 ps
of hold, and the ECO stage changed nothing. Whole run s26 gave SIGNOFF PASS. A build in another
folder streamed the partition's GDS again from the same DEF, which gave a new file, so the top's
levels check of s27 failed, and the partition was signed off again on that GDS in whole run s28
(SIGNOFF PASS, setup +32.0 ps, hold +7.6 ps, IR 0.12%). Every later layout of the flow gave a
final DEF identical to r27's.

2 Top
-----

The table below lists the top's layouts in order, with the cause that each one answered.

=====  ==============================================  ==========  ============  ===========  ========
run    change                                          spares      setup, hold   utilization  reach
=====  ==============================================  ==========  ============  ===========  ========
r28    lattice of 22 um, clusters of 15                1,080       +35.9, +0.8                24.0 um
r29    lattice of 20 um                                1,245       +22.6, -3.8                23.3 um
r30    row space out of reach gets clusters, ECO       1,350       +13.5, +2.3                23.6 um
       hold margin 5 ps
r31    spare flops hung on leaves after the tree,      1,560       +35.3, +0.2                17.3 um
       reach samples in every piece of a row
r32    a second hold round under 2 ps                  1,560       +37.8, +4.6
r33    bus nets at double spacing, crosstalk round     1,560       +36.7, +4.9
r34    scan flops free to size, two crosstalk rounds   1,560       +36.7, +4.4
r35    rounds logged                                   1,560       +36.7, +4.4   54.0%
r36    no AND or OR in the mix                         1,352       +27.3, +4.8   53.8%        16.5 um
r37    far spare flops on the tree, slew repair at     1,352       +40.0, +2.6   54.1%
       20% in every round
r38    slew repair at 10%                              1,352       +29.0, +2.8   54.1%
r39    clusters of ten with one flop                   1,040       +39.9, +4.7   53.8%        16.9 um
r40    bus leaves lead by 35 ps at most                1,040       +41.4, +4.2   54.2%
r41    bus leaves lead by 42 ps at most                1,040       +40.2, +4.9   53.8%        16.9 um
r42    stage 0 leaves trimmed on extracted wires       1,040       +26.4, -20.5 
r43    crosstalk rounds without slew repair, last      1,040       +46.9, +5.1   54.3%
       plain round
r44    crosstalk rounds by sizing alone                1,040       +42.0, +5.2   53.9%        16.9 um
r45    far spare flops moved, partition leaves at      1,040       +45.2, +4.1   53.9%        16.9 um
       full drive, SRAM and divider taps trimmed
=====  ==============================================  ==========  ============  ===========  ========

The figures of r28 and r29 are the flow's final report on the router's extraction; r29's hold
miss was on a bus stage 0 input, and the ECO stage's margin went from 2 to 5 ps.

Whole run s27 on r30 failed two checks. The top's core_clk tree, built with every spare flop as a
sink, was one level deeper (11) and 45 ps later at SS than release 1.1's. Stage 0 of the bus, led
by one buffer of the tree, then stood 47.3 ps ahead of the mean, over the 40.7 ps that port
registers may stand from it (62 of 1,223 port registers). The levels check failed on the
partition's GDS written again (section 1). From r31 the spare flops leave the net while the tree
is built. In r36, hung on leaves up to 145 um away, they broke the clock slew limit at TT
(99.5 ps against 60 ps, 62 pins) in whole run s29, and the same run read 394 ps of data slew on
one net that the ECO stage's timer had passed. s29 was stopped once those two checks had failed.
From r37 a spare flop more than 15 um from every register stays a sink of the tree (31 of 104 in
r39), and each ECO round repairs slew to a 10% margin.

The routed utilization of r35 was 54.02% of the top's own area against 53% plus or minus one
point. The slew repair took r37 and r38 to 54.1%. Clusters of ten with one flop, without AND, OR,
XNOR and a second flop, took r39 to 53.8%.

Whole run s30 on r39 passed every check but the port skew of core_clk in func mode at SS: 42.1 ps
on ``u_bus_stage0.out_data[446]`` (clocked at 263.1 ps against a mean of 305.3 ps, 31 of 1,223
port registers over). The deeper tree made one buffer of lead worth 27 to 58 ps at the leaves. In
r40 a leaf that would lead by more than 35 ps stays where it was. Only one of the 30 leaves then
moved, and the hold cells that the other bus inputs needed, with the crosstalk rounds, took the
top to 54.2%. At a cap of 42 ps (r41) 20 leaves move, with 377 of the 513 stage 0 registers, and
the top routes at 53.8% with +40.2 ps of setup and +4.9 ps of hold on the ECO stage's timer.
Under the crosstalk estimate r41 reads -19.8 ps of setup and 0.0 ps of hold after its rounds.
Whole run s31 on r41 failed the same check by less: 43.8 ps on ``u_bus_stage0.out_data[110]``
(clocked at 260.2 ps against a mean of 304.0 ps, 62 of 1,223 port registers over), since the cap
acts on the estimated tree and the routed leads came out larger. Every other check of s31 passed,
so the base is not signed off by 3.1 ps of port skew.

From r42 the ECO stage measures the port registers on the extracted wires before its rounds, as
sign-off does (each register's arrival midway between early and late, against the mean of every
core_clk register that the constraints' helper gives). A leaf buffer whose port registers lead
that mean by more than 37 ps takes the next smaller drive, with its clock slew held under 60 ps.
On r41's tree eight leaves of stage 0 went from BUFx6f to BUFx4, and the worst lead fell from
44.6 to 35.0 ps at once. In r42 the second crosstalk round then added 1,110 cells, among them
1,104 buffers of a slew repair that read the coupled wires as load, and ended with hold at
-20.5 ps. The crosstalk rounds therefore leave slews to the plain rounds, and a last plain round
mends hold left under the floor (r43). Setup repair under crosstalk still buffered (1,370
buffers) and took r43 to 54.3%, so from r44 it sizes only. r42 and r43 were built from the
working tree between commits, and r44 from commit 43dc22d. Whole run s33 on r44 gave SIGNOFF PASS, with
a port skew of 34.6 ps.

The flat check of the base r41, run on sign-off's netlists and parasitics, read a core_clk spread
of 265.1 ps over every sink at SS against 100 ps (``runs/eco_checks.rst``), which r44 shares. The
tree builder had clustered three far spare flops with the partitions' clock pins, about 200 ps
ahead of the registers, and left others 30 to 50 ps late; without them the spread was still
104.6 ps, between the SRAM clock pins and the divider, led on purpose through taps whose arrival
the tree stage only estimates (266.6 to 270.6 ps), and the partitions' registers (373.9 ps). In
r45, after the tree, a spare flop more than 25 ps from the registers' mean moves to the leaf
within 80 um that brings it nearest (11 of 31 far flops moved, 5 leaves emptied and removed), and
the partitions' leaves, freed of them, take BUFx12f. On the extracted wires the ECO stage then
gives a tap of an SRAM clock gate or of the divider the next smaller drive while its sinks lead
the latest partition register by more than 94 ps. Three taps went from BUFx6f to BUFx4 and moved
their sinks 11 to 14 ps later, the earliest sink standing at 285.7 ps against about 368.6 ps for
the latest partition register. r45 routed at 53.9% with +45.2 ps of setup and +4.1 ps of hold on
the ECO stage's timer, and whole run s34 with ``--record`` gave SIGNOFF PASS. A second build of
r45 in another folder gave an identical final DEF.

The figures of the two sign-off runs are compared with r41's below.

=========================  ==============  ==============  ==============
figure                     s31 (r41)       s33 (r44)       s34 (r45)
=========================  ==============  ==============  ==============
verdict                    FAIL            PASS            PASS
setup, SS                  +40.9 ps        +42.5 ps        +46.0 ps
hold, FF                   +4.9 ps         +4.7 ps         +4.1 ps
port skew, func SS         43.8 ps         34.6 ps         32.7 ps
cell area                  6,837.8 um2     6,871.8 um2     6,874.4 um2
power                      86.8 mW         87.0 mW         87.0 mW
=========================  ==============  ==============  ==============

3 Crosstalk
-----------

Run x01 measured release 1.1 by the layout tool's estimate (``runs/crosstalk.rst``). The same
target on r39 (run x02) gave the figures below, with the tool's own cures counted by class.

=========  ================  =====================  =====================
scene      plain setup/hold  crosstalk setup/hold   endpoints that fail
=========  ================  =====================  =====================
func SS    +39.92 / +16.64   -11.37 / +5.32         8 setup
func FF    +226.65 / +4.67   +209.78 / +0.06        none
shift SS   +581.65 / +16.64  +463.36 / +5.32        none
shift FF   +784.08 / +4.67   +728.38 / +0.06        none
=========  ================  =====================  =====================

Two cures are part of the base. The bus nets route at twice the spacing on M6 and M7, and the
ECO stage repairs what fails under the crosstalk estimate in up to two more rounds. On r39 the
rounds took the estimate from -177.2 to -11.4 ps of setup and from -16.7 to +0.1 ps of hold, with
303 added and 634 resized cells (the plain rounds added 1,510). The eight endpoints left fail
setup by up to 11.4 ps. Scan flops free to size up (r34) changed nothing, and that was taken back.
The tool's noise cures would have buffered 4,877 nets and resized 966 drivers, with 5,318 new
cells, of which 1,627 on bus spans, 656 on SRAM buses, 69 over partitions and 2,966 others. They
were left off, since the misses that crosstalk causes are repaired path by path instead.

Run x03 on r44 stopped in the measurement's first cure trial: the layout tool refuses a cure
whose driver is kept from repair (RSZ-3003), and the base's clock taps and bus cells now are. The
measurement releases such cells, spares aside, for its trials alone and keeps them again after
each, and run x04 on r45 then gave the figures below.

=========  ================  =====================  =====================
scene      plain setup/hold  crosstalk setup/hold   endpoints that fail
=========  ================  =====================  =====================
func SS    +45.25 / +17.61   -61.17 / -0.45         121 setup, 1 hold
func FF    +244.18 / +1.87   +219.89 / -4.37        197 hold
shift SS   +582.69 / +17.61  +474.06 / -0.45        1 hold
shift FF   +790.60 / +1.87   +738.69 / -4.37        197 hold
=========  ================  =====================  =====================

The estimate on r45 is worse than on r39 or r41, because its crosstalk rounds size cells but add
no buffer: with buffering, a second round had added 1,370 buffers and taken the top to 54.3%, over
its utilization (r42, r43). On r45 the rounds took setup under the estimate from -127.5 to
-61.2 ps and hold from -11.2 to +0.1 ps with 369 added and 118 resized cells, by the stage's
own reading, and x04 read the finished layout as above. The setup misses are on the bus outputs and bus
stage 1 (25), the covariance unit's operand and partial-product registers (73), the register
file (9), the score lookup (6) and the partitions' seed and lag pins (8). The hold misses are 195
bits of bus stage 0 at FF by up to 4.4 ps. The tool's noise cures would buffer 4,821 nets and
resize 923 drivers with 5,254 new cells (1,636 on bus spans, 641 on SRAM buses, 47 over
partitions and 2,930 others). The trials on the eight worst nets show that a cure exists for each
at its cause: on the worst, ``_08487_`` of bus stage 1, double spacing takes the path from
-61.2 ps to +90.3 ps, and a repeater at its middle to +23.0 ps. None of these cures is part of the
base, since the area left under the utilization limit (15 um2) holds no repeater for every
failing net.

Run x05 read the top's base r47 of the release run z05 (in the build of z04, whose final DEF is
z05's) with the same target, and every figure of its report equals x04's: setup -61.17 ps at SS
on 121 endpoints, hold -0.45 ps at SS and -4.37 ps at FF on 197 endpoints, and the same counts of
the tool's noise cures by class.

4 Not checked
-------------

* Sign-off times no crosstalk. The estimate is the layout tool's alone, and its misses on r45 of
  up to 61.2 ps of setup at SS and 4.4 ps of hold at FF are not cured.
* The flow's figures of r28 to r30 come from two extractors (section 2), so only the sign-off
  runs compare across layouts.
* The partition was not signed off again at commit 45c2405. Its whole run s28 was made at an
  older commit; at the release commit 2dabdfa the rebuilt partition r46 passed whole run s38 and
  release run s41 (z05, ``runs/release_1.2.rst``) with the same figures.
* Two goals of release 1.1's area recovery are missed on r45 (run i01): 399 hold cells are spare
  at every corner (goal 200) and the bus group holds 2,627 cells (goal 2,052), while the layout
  adds 6,402 cells (goal 12,000). The port skew repair's smaller lead on bus stage 0 costs hold
  cells at its inputs.
* s33 on r44 is superseded by s34 on r45 and its record was overwritten by s34's.
