========================
Urubamba-BME Integration
========================

1 Design
========

Urubamba-BME is the multi-beam receive measurement engine of the modem, in ASAP7 at 1228.8 MHz
(813.8 ps). The top ``bme_top`` holds four placements of the chain partition ``bme_chain``
(``u_chain0`` to ``u_chain3``, lane k in ``u_chaink``) and eight SRAMs. It is closed at SS
(0.63 V, 100 C) with hold also at FF. The top is delivered as a hardened block, and its
functions, registers and port behaviour are given in the Interface.

The delivered design is the repaired top with the unchanged partition. The RTL holds release
1.2's change of function (ID version 2 and a clearable OVERRUN_COUNT, commit dcd25c4) and five
repairs of the top (commit 0a8ffdd), and the top is laid out again from it with the flow of
commit d29d1e1. Both levels were built by ``make signoff`` from an empty build folder in a clean
clone at d29d1e1 (run z07). The partition is layout r54, whose final DEF equals release 1.2's r46
byte for byte, and the top is layout r57. The whole sign-off runs s53 (partition) and s54 (top)
gave SIGNOFF PASS, every own check passed (f20), and the hand-off h11 passed its check at all
twelve modes and corners. The release runs s55 (partition) and s56 (top) gave SIGNOFF PASS
with their recorded figures compared. The figures of these notes come from z07's runs unless a sentence
names an earlier run, and a figure of an earlier run was not counted again on r57.

Release 1.1 (commit 9b92a35, run z02) and release 1.2 (commit 2dabdfa, base commit 45c2405, run
z05) are history for their receivers. Release 1.2's top was its base r47, with spare cells in
both levels (section 10.3), changed in metal alone by the change of function (section 10.2). That
change is now part of the RTL, and the repaired top has had no metal-only change. Section 1.4
lists the changes from release 1.0 to 1.1, and section 1.5 those from release 1.2 to the
repaired top.

1.1 Hand-off views
------------------

``make handoff`` writes one folder for each level, ``build/handoff/bme_chain`` and
``build/handoff/bme_top``, from the final layout and the parasitics of its sign-off run. ``make
signoff`` builds and checks both folders after the whole sign-off runs and the own checks. The
files are listed below.

==================================  =========  ================================================
file                                level      contents
==================================  =========  ================================================
``<level>.gds``                     both       layout, the top's with the four partitions
                                               merged in. The kit has no SRAM layout, so
                                               ``fakeram_256x128`` and ``fakeram7_256x32`` are
                                               empty cells for the owner to fill.
``<level>.lef``                     both       abstract
``<level>.v``                       both       netlist without fill, taps or supply pins
``<level>.spef``                    both       parasitics extracted by sign-off
``<level>.<mode>.<corner>.sdc``     both       constraints of one mode (``func``, ``shift``)
                                               at one corner (``SS``, ``FF``, ``TT``) as
                                               numbers, six files
``<level>_{SS,FF,TT}_func.lib``     both       timing views of functional mode
``<level>_{SS,FF,TT}_shift.lib``    both       timing views of shift mode
``bme_chain_{SS,FF,TT}.lib``        bme_chain  functional view with the shift view's scan port
                                               arcs added
``clock_gate_views.py``             both       derives the kit's sequential Liberty with timed
                                               clock gates (section 1.2)
``<level>_spares.csv``              both       spare cells, one row a spare (section 10.3)
``lanes_SS.rpt``, ``lanes_FF.rpt``  bme_top    lane reports, per-lane clock and capture figures
                                               of the flat design
``MANIFEST.txt``                    bme_top    every file of both folders with its size,
                                               SHA-256, make stage, layout run and commit
==================================  =========  ================================================

The folders hold no file of the ASAP7 kit, changed or not. The netlist of the top instantiates
``bme_chain`` and the two SRAMs, whose LEF and Liberty come from the ASAP7 platform of the open
flow. One SPEF serves every corner, since the kit has one set of extraction rules, and ``make
handoff`` fails if sign-off's parasitics differ between corners. It is sign-off's own extraction,
so the receiver's timer reads the same delays as sign-off. It carries less wire capacitance than
the router's, 14.8 pF against 16.6 pF on the partition in run h01 on layout r11. The router's
figure was not counted again on r54, whose sign-off extraction carries 15.4 pF (s53).

Each SDC is written by OpenSTA, the receiver's timer, from the routed DEF and sign-off's
parasitics, in a session that loads the libraries of its own corner only. Every budget,
uncertainty, derate, driver and load stands in it as a number (ps and fF), and it reads no other
file. The port budgets name their reference register themselves, and it is the register that
sign-off picks at the same corner (section 4.3). The Liberty views were written without input
drivers, so a driver must be given at the next level.

At the top, functional mode is timed with the partition's ``bme_chain_<corner>.lib`` and shift
mode with ``bme_chain_<corner>_shift.lib``. The first checks the lane pins against lane_clk,
which carries no clock in shift mode, so it would leave the partitions' lane pins untimed there.

``make handoff`` fails on a missing or empty file, on an SDC that sources a file or names a path
outside its folder, on sign-off parasitics of another layout than the current ``final.def``, on
lane reports older than the top's sign-off run, and on a file whose name the platform also holds,
plain or compressed.

The hand-off of the repaired top (h11) was written from the top's own layout r57 in
``build/flow/bme_top`` and sign-off run s54, with the lane reports of the own checks f20, and its
folders hold only the files above. Its manifest names commit d29d1e1 with uncommitted changes, because
the whole runs with ``--record`` had rewritten ``runs/signoff.csv`` in the clone before the
hand-off, and leaves the layout run unrecorded, because the run was made without
``HANDOFF_RUN``. No other file of the clone differed from d29d1e1. From commit 9732b8e the
manifest does not count ``runs/signoff.csv`` as a change. The hand-off written again from z07's
build in a clone of that commit with ``runs/signoff.csv`` changed (h12) holds the same files with
the same hashes as h11, and its manifest names 9732b8e alone and the run h12. With
``doc/spec.rst`` changed as well, it names the commit with uncommitted changes.
The hand-off of run z08 (h13), from the same two layouts and a clean clone at f0108b0, holds the
same files as h11, and its manifest names f0108b0 and the run z08 in every row. Of its files only
the GDS, the SPEF and the lane reports differ from h11's in bytes: both GDS compare equal in
content (KLayout's layout compare), the SPEF differ in their date line alone, and the lane reports
in the build folder that they name.

Release 1.2 handed off the top changed by the metal-only ECO of section 10.2 instead (``make
handoff checks-handoff HANDOFF_TOP=eco``), which applies only at the commits where the ECO stage
runs. The partition still came from its base. The top's folder was then written from
``build/flow/bme_top_eco`` and sign-off run ``build/signoff/bme_top.eco``, its lane reports came
from the own checks on the changed top (``build/checks/eco``), and its views were written from
the changed database into ``build/flow/bme_top_eco/routed``, beside the base's. ``make
checks-handoff`` with the same setting compares the top against the changed top's run. That
folder also held the files listed below, which the repaired top's folder does not.

========================  ====================================================================
file                      contents
========================  ====================================================================
``bme_chain_spares.csv``  the partition's spare inventory, beside the top's, which marks the
                          spares that the ECO uses
``eco_change_list.rpt``   the ECO's change list: differing points, spares used, each new
                          connection and the nets routed again
``eco_changes.json``      the same change in machine-readable form
``eco_slacks.txt``        worst setup and hold slack before and after the ECO in each mode and
                          corner, from the figures of the base's and the changed top's sign-off
                          runs
``BASE_COMMIT``           the commit of the base layers, from ``eco/BASE_COMMIT``
========================  ====================================================================

With ``HANDOFF_TOP=eco`` the hand-off also fails if a slack figure is missing from either run,
if the two runs did not read the same base DEF, if ``eco/BASE_COMMIT`` is missing or not
committed, and if the base's layout sources (``rtl``, ``constraints``, the level and common
folders of ``flow`` and the synthesis and layout scripts) differ from that commit. Its manifest
names the layout folder, final DEF and sign-off run of each level, and the base of the top with
its commit.

1.2 Clock gates of the kit
--------------------------

In the kit's sequential Liberty the CLK to GCLK fall arc of every clock gate (``ICGx*``) carries
the condition ``when : "(ENA) + (!ENA * SE)"``. With it, OpenSTA passes no rising edge through a
gate whose SE or ENA is held at 1 and leaves the registers behind that gate untimed, which
happens in shift mode, where the gates' SE is held at 1. The receiver must therefore time both
levels with corrected copies of the kit's nine sequential files (R, L and SL cells at SS, FF and
TT), which the script in either folder derives from the installed kit::

    python3 clock_gate_views.py $FLOW_HOME/platforms/asap7/lib/NLDM cells

The first argument is the kit's NLDM Liberty folder and the second the folder to write. The
corrected files keep the kit's names and are read in place of its sequential files, and every
other kit file is read as installed. The script removes that one condition from the ten clock
gates of each file and changes nothing else. It reads plain or compressed files and needs only
Python 3. It writes nothing and exits 1 when a file is missing, when a file holds no clock gate,
when a gate's CLK to GCLK fall arcs are not the two that the kit gives (under the condition above
and under ``(!ENA * !SE)``), or when the output folder is the kit's own. The SDCs were written,
and the hand-off check was run, with files that the script derived.

The endpoints that stock OpenSTA leaves unconstrained on the hand-off netlists, SDCs and SPEF
are listed below, from one session for each mode and corner on release 1.0's layouts (run h03).
The count was the same at SS, FF and TT. These counts were not taken again on r54 and r57, whose
hand-off check ran with the derived files only (h11).

=========  =====  ================  ================
level      mode   kit's files       derived files
=========  =====  ================  ================
bme_chain  func   0                 0
bme_chain  shift  3,050             0
bme_top    func   0                 0
bme_top    shift  0                 0
=========  =====  ================  ================

In the partition's shift mode at SS, 2,912 of the 3,050 endpoints are SI pins of scan flops, 136
are D pins and two are the scan_out ports. The top's only clock gates are the eight at the SRAMs'
clocks, and the partitions' gates lie inside their timing views.

1.3 Hand-off check
------------------

``make checks-handoff`` times each level, mode and corner that sign-off timed, that is every
folder ``timing/<mode>/<corner>`` of the level's sign-off run, from the hand-off folders alone.
Each runs in a fresh OpenSTA session with the libraries of its corner, the clock gate files that
the folder's own script derives into a scratch folder of the build, and the SDC of its mode and
corner. The check fails on any unconstrained endpoint, on a port without a delay (except the
forwarded clock axi_clk_out), on a loaded net that the SPEF does not annotate, on a file of the
kit in either folder, or on a worst setup or hold slack more than 0.002 ps from sign-off's. The
hand-off carries sign-off's parasitics, and each SDC names the reference register that sign-off
picks at its corner, so the only gap left is the rounding of sign-off's figures to 1 fs. ``HANDOFF_CHECK_CELLS=kit`` runs the same sessions
with the kit's own sequential files, which gave the counts of section 1.2.

On the partition r54 and the repaired top r57, all twelve checks passed with no unconstrained
endpoint (run h11, on the whole runs s53 and s54). The worst slacks are listed below in ps.
Hand-off and sign-off agree to the last digit that sign-off gives, so each value stands for both.

=========  =====  ========  ========  ========  ========  ========  ========
level      mode   setup SS  setup FF  setup TT  hold SS   hold FF   hold TT
=========  =====  ========  ========  ========  ========  ========  ========
bme_chain  func   32.033    240.537   203.485   18.392    7.628     13.343
bme_chain  shift  732.696   846.975   805.353   18.392    7.628     13.343
bme_top    func   33.082    228.276   178.433   17.923    4.864     11.375
bme_top    shift  463.557   734.054   635.816   17.923    4.988     11.375
=========  =====  ========  ========  ========  ========  ========  ========

The same twelve checks had passed on release 1.1's layouts (h04) and on the release 1.0 layouts,
rebuilt (h03), where the largest gap was 0.0005 ps. With one SDC for each mode, written with all
three corners loaded, the largest gap had been 0.920 ps (run h02).

1.4 Changes from release 1.0
----------------------------

Release 1.1 keeps the partition, its pins, views and layout as they were at release 1.0, and
changes the top's outline and the pins and cells of the bus. A receiver of release 1.0 must take
the following changes.

* The die is 232.146 x 254.610 um (59,106.7 um2) in place of 245.106 x 254.610 um
  (62,406.4 um2). The top's own logic cells were cut from 61,703 to 42,267, and the outline
  follows the recovered cell area at 53% (section 2.1). The west edge, the partition column and
  the north and south SRAM rows keep their places. The east edge moves 12.96 um west, and with it
  the east pins, the codebook and score SRAMs and the feed point lattice (section 3.3).
* The bus pins are spread evenly over the partition column, 0.257 um apart, with each bit's
  bus_out pin at the x of its bus_in pin (section 2.2).
* The top has 23 M9 straps of each net in place of 25 and 24 (section 3.2).

The tables of sections 2 and 3 give the new figures. The hand-off views of release 1.1 hold
them.

1.5 Changes from release 1.2
----------------------------

The repaired top keeps the partition of release 1.2 and changes the top's function and its
layout. A receiver of release 1.2 must take the following changes.

* The top's function changes by five repairs, and release 1.2's change of function is now in
  the RTL itself. The Interface states the repaired behaviour, and section 6 gives the new reset
  lengths at the pins.
* The top is laid out again from that RTL (r57), so its netlist, timing views, SDCs, SPEF, LEF
  and GDS are all new and must not be mixed with release 1.2's. It is not a metal-only change of
  release 1.2's base, and every spare of the top is free again (section 10.3).
* The east pins are placed by the layout from the netlist. Their positions in r57 are given in
  section 2.2 and differ from those these notes gave for release 1.1's r24. Release 1.2's east
  pins were not compared.
* The die, the core, the lane and bus pins, the macro placement and the M8 and M9 straps of r57's
  DEF are as sections 2 and 3 give them for release 1.1, and the feed points of the IR figures
  are unchanged.
* The partition's layout r54 equals release 1.2's r46 byte for byte. Its hand-off views were
  written again by h11 from sign-off run s53.

2 Outlines and pins
===================

2.1 Outlines and placement
--------------------------

The outlines below are taken from the routed DEF files.

=========  ===============================  ===============================  =================
level      die (um)                         core (um)                        run
=========  ===============================  ===============================  =================
bme_chain  131.814 x 55.080, 7,260.3 um2    130.734 x 54.000, 0.54 margin    r54
bme_top    232.146 x 254.610, 59,106.7 um2  229.986 x 252.450, 1.08 margin   r57
=========  ===============================  ===============================  =================

The blocks inside the top are placed as in the table below, by their lower left corners (run
r57). The partitions stand in a column on the west with channels of 8.09 um. The covariance SRAMs
stand in rows on the north and south core edges, and the codebook and score SRAMs in the middle
band.

==================  ===============  ==================  ===========
instance            cell             origin (um)         orientation
==================  ===============  ==================  ===========
``u_chain0``        bme_chain        (5.130, 194.400)    R0
``u_chain1``        bme_chain        (5.130, 131.232)    R0
``u_chain2``        bme_chain        (5.130, 68.064)     MX
``u_chain3``        bme_chain        (5.130, 4.896)      MX
``u_cov_ram0``      fakeram_256x128  (154.980, 169.536)  R0
``u_cov_ram1``      fakeram_256x128  (172.746, 169.536)  MY
``u_cov_ram2``      fakeram_256x128  (199.476, 169.536)  R0
``u_cov_ram3``      fakeram_256x128  (154.980, 1.104)    R0
``u_cov_ram4``      fakeram_256x128  (172.746, 1.104)    MY
``u_cov_ram5``      fakeram_256x128  (199.476, 1.104)    R0
``u_codebook_ram``  fakeram7_256x32  (198.342, 106.128)  R0
``u_score_ram``     fakeram7_256x32  (212.706, 106.128)  R0
==================  ===============  ==================  ===========

2.2 Pins of the top
-------------------

Every signal pin of the top is a shape on the die edge, 0.084 x 0.024 um on M4 or
0.024 x 0.084 um on M5, at a pitch of 0.096 um within a group, except the bus pins, which are
spread over the partition column. The groups are listed below by edge (coordinates of pin
centres in um, run r57).

==========  =====  ============================  ==================================================
edge        layer  pins                          position
==========  =====  ============================  ==================================================
west        M4     lane 0, 27 pins               y 216.828 to 219.324, lane_clk0 at 218.076
west        M4     lane 1, 27 pins               y 153.660 to 156.156, lane_clk1 at 154.908
west        M4     lane 2, 27 pins               y 98.268 to 100.764, lane_clk2 at 99.516
west        M4     lane 3, 27 pins               y 35.100 to 37.596, lane_clk3 at 36.348
north       M5     bus_in_valid, bus_in_data     x 5.244 (valid), data bits 0 to 511 in order
                                                 at x 5.532 to 136.812, 0.240 or 0.288 um
                                                 apart (0.257 um on average)
south       M5     bus_out_valid, bus_out_data   at the same x as bus_in on the north edge
east        M4     203 pins                      y 85.116 to 169.500, listed below
==========  =====  ============================  ==================================================

In each lane group the order from south to north is lane_rst_nk, lane_datak[0] to [11],
lane_clkk, lane_datak[12] to [23] and lane_framek. Each lane group lies opposite the lane pins
of its partition. The east pins lie along the middle band between the SRAM rows, with core_clk
at its centre. The layout places them from the netlist, so they moved with the repaired RTL.
Their positions are listed below.

==================================  ==========================
east pins                           y (um)
==================================  ==========================
core_clk, axi_clk_out               127.308, 110.460
core_rst_n, axi_rst_n               109.020, 109.788
slot_strobe, rpt_valid, rpt_ready   122.748, 155.292, 155.004
rpt_data[63:0]                      125.340 to 160.188
s_axi_* (114 pins)                  85.308 to 125.820
scan_en, scan_mode                  151.068, 122.364
scan_in[7:0], scan_out[7:0]         85.116 to 169.500, 153.276 to 153.948
==================================  ==========================

2.3 Pins of the partition
-------------------------

In its own frame the partition has its 27 lane pins on the west edge on M4 at y 22.428 to
24.924 (lane_clk at 23.676), in the same order as the top's lane groups. Its 171 core-side pins
lie on the east edge on M4 at y 2.844 to 32.988 (run r54). Its supply pins are its M5 straps
(section 3.2).

3 Layers and supply
===================

3.1 Layers
----------

The layers each level uses, and what its abstract leaves free, are given below. Both abstracts
obstruct their whole outline on every layer they use (hand-off views of h11, on r54 and r57).

=========  ==============  ========================  ==============  ===========================
level      signal routing  supply                    obstructed      may run over the level
=========  ==============  ========================  ==============  ===========================
bme_chain  M2 to M5        M1 and M2 rails, M5       M1 to M5        M6 and above, which the top
                           straps                                    uses for its bus and nets
bme_top    M2 to M7        M1 and M2 rails, M5, M8   M1 to M9        nothing on M1 to M9. The
                           and M9 straps                             chip's grid lands on the M9
                                                                     straps through V9 and Pad.
=========  ==============  ========================  ==============  ===========================

M6 and M7 of the top carry no straps, only the landings of the M5 to M8 via stacks, so their
tracks stay free for the bus and the wide buses of the covariance array.

3.2 Supply grid
---------------

The straps of both levels are listed below, as drawn in the DEF files of runs r54 and r57. VDD
and VSS are the only supplies.

=========  =====  ===========  ===========  ==================================================
level      layer  width (um)   pitch (um)   placement
=========  =====  ===========  ===========  ==================================================
both       M1     0.018        0.54         rails along the cell rows, VDD and VSS alternating
both       M2     0.018        0.54         over the M1 rails
bme_chain  M5     0.120        2.976        44 vertical straps a net, VDD at x 2.232 + 2.976k,
                                            VSS 0.192 um to its west. They are the supply pins.
bme_top    M5     0.120        2.976        over the top's own rows, and a macro grid over each
                                            SRAM joined to its M4 pins
bme_top    M8     1.6          10 a net     horizontal, VDD at y 4.83 + 10k, VSS at
                                            y 9.83 + 10k, 25 straps each
bme_top    M9     1.6          10 a net     vertical, VDD at x 3.58 + 10k, VSS at x 8.58 + 10k,
                                            23 straps each. They are the supply pins.
=========  =====  ===========  ===========  ==================================================

Via stacks join M8 to the M5 straps of the top, of the SRAM grids and of the partitions, with
cuts at a 0.078 um pitch and at most seven rows. M8 joins M9 with cuts at a 0.114 um pitch.

3.3 Feed points and static drop
-------------------------------

The IR figures assume that the chip's grid above M9 feeds each rail through 16 um pads on a
square lattice with a 40 um pitch, VSS offset 20 um from VDD in x and y, and the lattice centred
on the die (``signoff/bme_top.power.toml``). On the 232.1 x 254.6 um die VDD has 36 pads and VSS
30, at the centres given below.

=====  ========================  ========================  ==============================
rail   pad centre x (um)         pad centre y (um)         source points
=====  ========================  ========================  ==============================
VDD    16.07 + 40i, i = 0 to 5   17.31 + 40j, j = 0 to 5   576, on two M9 straps a pad
VSS    36.07 + 40i, i = 0 to 4   37.31 + 40j, j = 0 to 5   480, on two M9 straps a pad
=====  ========================  ========================  ==============================

Sign-off takes a source point every 2 um along each M9 strap of the pad's net under the pad,
with ideal supplies there. The M9 straps of each net are 10 um apart, so any 16 um pad covers
at least one of them. A chip grid with other pad positions needs new feed points and the drop
judged again. The static drop of
the two levels adds, and the 3% budget per rail of the 0.7 V typical supply is shared as in the
table below.

=========  ===================  ==================================  ==================================
level      limit per rail       VDD, worst point                    VSS, worst point
=========  ===================  ==================================  ==================================
bme_chain  0.75% (5.25 mV)      0.105%, 0.73 mV (s53)               0.103%, 0.72 mV (s53)
bme_top    2.25% (15.75 mV)     0.662%, 4.63 mV at (71.3, 158.8)    0.844%, 5.91 mV at (223.5, 110.2)
                                (s54)                               (s54)
=========  ===================  ==================================  ==================================

The partition's figure is taken with ideal supplies on its 44 M5 pin straps of each net. Both
figures are static and use the power of the workload run at TT, 8.51 mW for a partition (s53)
and 86.9 mW for the whole top with its partitions and SRAMs (s54). The top's worst VDD point lies
over u_chain1. Release 1.0's top drew 98.4 mW and dropped 1.54% and 1.65% (s13).

4 Clocks
========

4.1 Sources and targets
-----------------------

The clocks, where each comes from and its targets are listed below. The targets are those of
the Specification, section 6.1 and section 8.

==============  ================================  ==========  ==========================================
clock           expected source                   period      targets
==============  ================================  ==========  ==========================================
core_clk        modem clock at the east pin       813.8 ps    insertion 595 ps to every sink of every
                (100 MHz in shift mode)                       level, spread 100 ps flat, port registers
                                                              within 35 ps of their level's mean
axi_clk         divide-by-two flop next to the    1,627.6 ps  insertion 700 ps from the core_clk pin
                core_clk root, inside the top
axi_clk_out     axi_clk forwarded on its own      1,627.6 ps  near the axi_clk sinks at its pin. It
                east pin to the AXI master                    clocks the AXI master.
lane_clk0 to 3  front end, forwarded with the     2,034.5 ps  insertion 350 ps from the top's lane pin
                lane's data to the west pin       duty 47 to  to the capture flops, skew 30 ps, data
                                                  53%         arrival spread 60 ps
==============  ================================  ==========  ==========================================

Setup uncertainty is 25 ps on core_clk and 40 ps on the AXI and lane clocks, and hold
uncertainty is 10 ps. On half-cycle lane paths a duty-cycle error of 61 ps is added. In shift
mode the lane clocks and axi_clk are replaced by core_clk through clock muxes, and axi_clk_out
is held low. It is also held low during a core reset. The core input of the axi_clk select taps
the core_clk tree on its own branch, apart from the divider (section 4.2).

4.2 Insertion as built
----------------------

The measured insertion at each level is listed below. The f20 figures come from the flat design
of the top's layout r57 and the partition's layout r54 with sign-off's parasitics (s54, s53),
and the r54 and r57 figures from the final clock reports of the layout.

=============================================  ===========================  ===========================
figure                                         SS                           FF
=============================================  ===========================  ===========================
core_clk, top's sinks from the pin             299.8 to 386.8 ps (f20)      171.2 to 226.0 ps (f20)
core_clk, partition sinks from the top's pin   335.0 to 363.0 ps (f20)      200.7 to 225.0 ps (f20)
core_clk, spread over every sink, func         87.1 ps (f20)                54.8 ps (f20)
core_clk, spread over every sink, shift        87.1 ps (f20)                57.7 ps (f20)
core_clk at the partition pins                 87.3 to 111.1 ps (r57)       53.1 to 68.7 ps (r57)
core_clk, partition sinks from its own pin     213.6 to 268.6 ps (r54)      127.2 to 161.6 ps (r54)
core_clk, SRAM clock pins                      299.8 to 352.8 ps (f20)      171.2 to 206.7 ps (f20)
core_clk, bus stage 0, led                     324.7 to 368.4 ps (f20)      191.8 to 213.2 ps (f20)
core_clk, AXI registers in shift mode          373.1 to 380.1 ps (f20)      217.6 to 222.1 ps (f20)
top port registers against the top's mean      32.8 ps (s54)                16.6 ps (s54)
chain port registers against the chain's mean  6.9 ps (s53)                 5.2 ps (s53)
axi_clk sinks from the core_clk pin            499.7 to 506.7 ps (f20)      281.6 to 286.1 ps (f20)
axi_clk_out at its pin, early and late         484.1 and 557.0 ps (s09)     268.2 ps early (s09)
lane clocks, capture flops from the lane pin   231.2 to 256.2 ps (f20)      132.3 to 139.2 ps (f20)
lane capture skew, per lane                    23.9 to 24.0 ps (f20)        6.3 ps (f20)
lane data-arrival spread, per lane             26.0 to 27.5 ps (f20)        11.6 to 12.2 ps (f20)
lane capture slack, setup and hold             +221.1 and +165.3 ps (f20)   +244.5 and +232.0 ps (f20)
=============================================  ===========================  ===========================

The axi_clk_out figures are those of release 1.0's run s09 and were not measured again on r57.
Bus stage 0 is clocked ahead of the top's mean on purpose (section 8). In r57 the clock tree
stage moved 14 of the 25 leaves of the bus ports, with 324 of their 513 registers, up one level,
and kept a leaf where the move would have put it more than 42 ps ahead. The registers on the kept
leaves have the tree's arrival, which gives the upper end of the range.

The SRAM clock pins hang on the register tree ahead of the registers to ease hold on their
inputs. The timer's own ``report_clock_skew`` reads 161.7 ps at SS in func (f20). In f08 its worst
pair ended on the clock pin of an SRAM clock gate, which taps the tree early and is not a sink.
The pair behind the f20 figure was not looked at.

In shift mode core_clk reaches the 96 AXI registers through the axi_clk select. Its core input
taps the branch that puts these registers at the core registers' mean, chosen with the shift
mode loaded after the tree is built. The flat check judges the core_clk insertion and spread in
both modes at SS and FF against the targets of section 4.1. The spread in shift mode at SS is
listed below for the layouts that were checked.

==========  ======  ==================================================  ===============
layout      run     scan clock of the AXI registers                     shift spread SS
==========  ======  ==================================================  ===============
r12         f03     shares the divider's tap, 40 ps ahead of the mean   109.1 ps
r14         f05     own tap                                             86.4 ps
r15         f06     own tap                                             85.6 ps
r17         f07     own tap                                             85.6 ps
r24         f08     own tap                                             72.3 ps
r57         f20     own tap                                             87.1 ps
==========  ======  ==================================================  ===============

4.3 Reference of the port budgets
---------------------------------

The core-side budgets of both levels count from the arrival of core_clk at one reference
register of the level, the one nearest the mean arrival over the level's registers, not from
the pin. Each hand-off SDC names that register with ``-reference_pin`` on its clock pin. The
receiver's timer then takes its propagated arrival from the hand-off netlist and SPEF, which is
the latency that sign-off resolved, and needs no other file or procedure. Every reference is the
CLK pin of a rising-edge flop, and the budgets count from the rising edge of core_clk, with the
budget as the maximum and 0 as the minimum. Sign-off picks the register nearest the mean at each
corner, and the SDC of each corner names the register that sign-off picks there. The registers
of the h11 folders are listed below. All are scan flops except the top's reference in func at
SS, which is the spare flop ``spare_c66_ff0``, a plain flop on the core_clk tree (section 10.3).

=========  =====  ======  =============================================
level      mode   corner  reference pin
=========  =====  ======  =============================================
bme_top    func   SS      ``spare_c66_ff0/CLK``
bme_top    func   FF      ``u_cov.result_rs[248]$_DFFE_PP_/CLK``
bme_top    func   TT      ``u_regs.ack_rdata[7]$_DFFE_PP_/CLK``
bme_top    shift  SS      ``u_bus_stage0.out_data[190]$_DFF_P_/CLK``
bme_top    shift  FF      ``u_cov.result_rs[374]$_DFFE_PP_/CLK``
bme_top    shift  TT      ``u_regs.wdata_q[29]$_DFFE_PP_/CLK``
bme_chain  func   SS      ``u_refgen.x1[19]$_DFFE_PP_/CLK``
bme_chain  func   FF      ``u_corr.plus_diff[0][5]$_DFF_P_/CLK``
bme_chain  func   TT      ``u_corr.g_lag[15].sum_real[0]$_DFF_P_/CLK``
bme_chain  shift  SS      ``iq_gain[8]$_DFF_P_/CLK``
bme_chain  shift  FF      ``u_corr.g_lag[18].sum_real[27]$_DFF_P_/CLK``
bme_chain  shift  TT      ``u_corr.g_tap[3].stored[17]$_DFF_P_/CLK``
=========  =====  ======  =============================================

The mean arrivals in func mode at sign-off are listed below.

=========  =========  ====================  ====================  ====================
level      clock      SS                    TT                    FF
=========  =========  ====================  ====================  ====================
bme_top    core_clk   335.3 ps (s54)        246.2 ps (s54)        195.9 ps (s54)
bme_top    axi_clk    471.7 ps (s54)        339.9 ps (s54)        266.8 ps (s54)
bme_chain  core_clk   239.3 ps (s53)        177.7 ps (s53)        142.8 ps (s53)
bme_chain  lane_clk   190.6 ps (s53)        136.8 ps (s53)        106.8 ps (s53)
=========  =========  ====================  ====================  ====================

The owner's registers that face the report, strobe and bus ports should therefore see core_clk
near the top's mean arrival. The AXI budgets count from axi_clk_out as it arrives, propagated,
at its pin, with no reference register. The AXI master must be clocked from that pin, and any
delay from the pin to its flops counts within its half period. A difference between the arrival at the pin and at the
axi_clk sinks moves margin from one side of the boundary to the other one for one.

5 Port budgets
==============

The budgets of the top's ports, as the constraints set them, are listed below. Every input is
driven by a BUFx2_ASAP7_75t_R and every output loaded with 4 fF. The SDC counts in picoseconds
and femtofarads. A budget is the delay outside the block, and the minimum is 0 unless given.

================================  ========================  =========================  =====================
ports                             reference in func         func                       shift (10 ns)
================================  ========================  =========================  =====================
``s_axi_*``                       axi_clk_out at its pin    813.8 ps (50%)             4,000 ps (40%)
``rpt_*``, ``slot_strobe``        core_clk, reference pin   366.2 ps (45%)             4,000 ps (40%)
``bus_*``                         core_clk, reference pin   325.5 ps (40%)             4,000 ps (40%)
``scan_*``                        core_clk, reference pin   325.5 ps (40%)             4,000 ps (40%)
``lane_datak``, ``lane_framek``   lane_clkk pin, both       687 ps max, 330 ps min     4,000 ps (40%), as
                                  edges                                                ``lane_clkk``
``axi_clk_out``                                             generated clock            4,000 ps (40%), low
``core_rst_n``, ``axi_rst_n``     none                      813.8 ps bound, no hold    10 ns bound, no hold
``lane_rst_nk``                   none                      2,034.5 ps bound, no hold  10 ns bound, no hold
================================  ========================  =========================  =====================

In shift mode every clocked budget counts from core_clk at the reference pin of the shift SDC
(section 4.3), and the lane and AXI ports are timed as data against core_clk. In func mode the
paths from core_clk to s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready and
s_axi_rvalid are declared false. The AXI reset, which is timed on core_clk, also holds these
outputs low at the pins, and it moves them only while the master does not sample them
(section 6). The gate's rules are proved on the AXI and clock units (Verification plan,
section 6).
The lane window is the pin's valid window of 330 ps either side of each edge, so the owner must
bring each lane's clock and data to the top's pins with matched delays. The partition takes the
same window at its own lane pins, because the top's port buffers delay clock and data alike.
The partition's core-side ports get half the period (406.9 ps) on each side in func and 40% of
10 ns in shift, counted from its own reference pin, and they are registered on both sides of its
edge.

6 Resets
========

Every reset is active low, asserted asynchronously and released through a two-stage
synchronizer in its own domain, with its clocks running at their nominal periods. The minimum
lengths at the pin are those of the Specification, section 6.5, and are listed below.

==============  ========================  ========  =============================================
reset           minimum at the pin        ns        after the release
==============  ========================  ========  =============================================
core_rst_n      16 core_clk periods       13.02     core logic leaves reset on the 6th core_clk
                                                    edge (7th with a lost edge). axi_clk_out
                                                    restarts at the 9th edge with a full low
                                                    phase.
axi_rst_n       4 axi_clk_out periods     3.26      an access from the first axi_clk_out edge is
                (8 core_clk periods)                accepted within 8 axi_clk_out cycles
lane_rst_nk     3 lane_clkk periods       6.10      lane k's samples are kept from the 4th
                                                    lane_clkk edge
==============  ========================  ========  =============================================

No order is required between the three kinds, and all of them at once behave as each alone.
At power-up they are asserted together, and the AXI protocol logic then leaves reset at least
two axi_clk_out edges after axi_clk_out restarts. The AXI reset holds the slave's ready and
valid outputs low at the pins from the 4th core_clk edge, and the master may leave its own reset
from the 8th core_clk edge after core_rst_n rises. A lane whose clock is stopped during a core
reset misses the write-side reset of its buffer and must be given its own lane reset once its
clock runs again. The pass-through bus has no reset. What each reset does at the ports is given
in the Interface, section 11.

7 Scan
======

Every functional flop is a scan flop except the synchronizer stages and the axi_clk divider.
The spare flops (section 10.3) are plain flops outside the chains as well.
Scan is used with scan_mode and scan_en both high and core_clk at 100 MHz, which is the shift
rate. scan_out is gated by scan_mode, so it is low in functional mode. Top chain k enters at
scan_in[k], runs through chain (k mod 2) of partition k/2 and then through a segment of the
top's own flops, and leaves at scan_out[k]. The chains are listed below.

==============  =========================================  ============================
chain           flops                                      end to end
==============  =========================================  ============================
top 0, 4        3,799, of which 2,696 in the partition     inverting (f20)
top 2, 6        3,800, of which 2,696 in the partition     not inverting (f20)
top 1, 3, 5, 7  3,800, of which 2,699 in the partition     not inverting (f20)
partition 0     2,696, the first 12 falling-edge (r54)     not inverting (f20)
partition 1     2,699, the first 13 falling-edge (r54)     inverting (f20)
==============  =========================================  ============================

The top's chain lengths are those of run r57. Each partition chain starts on the falling-edge
lane capture flops (SDFL), which the lane clock mux clocks from core_clk in shift mode. Data on
scan_in must therefore settle within the first half of the shift cycle, which the 40% budget
gives, and no lockup latch is needed. Each partition keeps 28 flops out of its chains and the
top 5 (r54, r57). Every chain shifted a flush and a random pattern through the routed netlists
(f20). The flat shift timing has +471.1 ps of setup at SS and +4.6 ps of hold at FF (f20).
In functional mode scan_in reaches only the SI pins of the falling-edge flops, so its path into
a partition is bounded by one lane period without hold. Sign-off times the top in shift mode
with the partition's merged view, whose lane pins have no clock in that mode, so it leaves
them unconstrained. The partition's shift view times them, and the hand-off check that reads it
finds no unconstrained endpoint at any corner (h11).

8 Pass-through bus
==================

The 512-bit symbol bus and its valid cross the top from the north pins to the south pins
through exactly two core_clk stages, so bus_out equals bus_in two core cycles later in every
functional cycle. The stages have no reset, valid included, and bus_out is unknown for the first
two cycles after power-up. Each stage is 513 flops, each followed by the inverter that
synthesis put behind its QN output. The floorplan fixes them under their bits: ``u_bus_stage0``
in the channel between u_chain0 and u_chain1, its inverters in the channel between u_chain1 and
u_chain2, and ``u_bus_stage1`` with its inverters in the channel between u_chain2 and u_chain3.
Each bit runs straight down the partition column on M6 and M7 in four spans of about 60 um, and
the bus never enters the east region. Stage 0 is clocked ahead of the other stage, by leaf
buffers that skip one level of the tree, so that its port paths meet hold without delay cells.
With the spares the tree is one level deeper and one level of lead is 27 to 58 ps. The ECO stage
therefore gives a leaf whose port registers lead the mean by more than 37 ps at SS on the
extracted wires the next smaller drive, and the crosstalk cure stage does the same to 33 ps on
its own reading (section 10.4). In r57 the ECO stage resized three leaves and the cure stage took
seven more down to BUFx4, from a lead of 35.4 to 32.8 ps, and sign-off reads a worst lead of
32.8 ps at SS on ``u_bus_stage0.out_data[426]`` (s54). The bus ports have 325.5 ps outside on
each side. The worst output setup slack is +177.5 ps at SS on bus_out_data[465] and the worst
input setup slack +171.1 ps on bus_in_data[303] (s54). The thinnest hold of the top is on this
input, +4.9 ps at FF from bus_in_data[415] into stage 0 (s54). In shift mode the stage flops are
part of the scan chains, so bus_out carries scan data.

9 Estimates and open items
==========================

The list of open items (``signoff/pending``) is empty. The top's utilization is 53.97% of its
own area (16,227.0 um2 of cells and SRAM in 30,065.4 um2, f20), and both levels passed whole
sign-off runs (s53, s54). The figures below
rest on estimates or are checked by reasoning only.

- The kit gives the SRAMs typical timing views only. Every path that touches an SRAM is an
  estimate, timed with a 10% derate on the macros at every corner (s54).
- SRAM power is taken as 3.5 mW for each 256x128 and 1.2 mW for each 256x32, so the top's power
  and IR drop are estimates (s54). The activity comes from a simulation without cell delays,
  so glitch power is left out (s53, s54).
- The top's GDS holds empty SRAM cells, so DRC and LVS of the top cover everything but the
  SRAMs' inside.
- The kit has no antenna rules, so no antenna check was run (s53, s54).
- Sign-off times the top with the partition's Liberty views, not flat. The flat run covers the
  paths across the hierarchy and the clock figures in both modes at SS and FF (f20). In shift
  mode the partitions' lane pins are timed only by the flat run and by the hand-off check
  (section 7).
- Sign-off times no crosstalk. By the layout tool's estimate r57 misses setup at SS by 52.7 ps
  and hold at FF by 7.9 ps after the cure stage (section 10.4).
- Six mutants survive the bench in the sign-off runs s53 and s54, three in the partition's draw
  and three in the top's. The equivalence checker proved the top's mutant in the decimator of
  u_chain2 (pair_b loaded in cycles without a compute) equal to the original at every port. The
  other five are argued to leave every port of the top unchanged, as listed below. K-induction
  with open tools proves the partition's out_valid mutant equal on the partition core, and three
  more within the limits that the top sets on the unit's inputs, which are not themselves proved
  of the top (Verification plan, section 7).
- The top places hold cells before endpoints that meet hold without them, at global route on the
  router's estimate and in the ECO and cure stages with a margin of 5 ps. Layout r57 holds 1,630
  hold cells, of which 66 were placed at global route and 1,564 first appear in the final layout,
  after the ECO and cure stages. 201 of them (16.1 um2) stand only before endpoints that meet
  hold at FF without them, and all of these also meet hold at SS without them (``make
  record-spare-hold-cells`` on r57). Trading them needs a routed trial for each change. They are
  left for area and power recovery, together with the limit buffers on the bus nets.

The five other surviving mutants are listed below.

=====  ===============================  =============================  ===========================================
level  mutant                           equivalence check              why the top's ports are unchanged
=====  ===============================  =============================  ===========================================
chain  valid_2 without reset            differs at dec_valid after a   The top reads an enabled lane's dec_i only
       (decimator)                      reset shorter than three       when an enabled lane has dec_valid, and
                                        cycles. Equal with resets of   all enabled chains give dec_valid in the
                                        16 cycles and data compared    same cycle (Interface, section 2). Not
                                        under its valid.               proved.
chain  out_valid reset to 1             proved equal on the partition  The extra sample after reset steps only the
       (decimator)                      core by k-induction (p07).     reference's x1 and the correlator's product
                                                                       registers, which are reloaded before use.
chain  accumulate stuck at 1            proved by k-induction with     The extra updates fall where every lag
       (chain control)                  WINDOW in 64 to 2048 (p06).    symbol is zero, which needs a window of at
                                                                       least one sample. The top clamps WINDOW to
                                                                       64 or more.
top    picked_valid stuck at 1          differs at tap_data when tap   The top reads taps only once tap_ready is
       (correlator of u_chain1)         0 is read between a window     high on every enabled lane, and a window
                                        start and its conversion.      start aborts the entry before the first
                                        Proved by k-induction with     rewrite of tap 0.
                                        reads only under tap_ready
                                        (p08).
top    window settings latched in       differs with WINDOW free.      The partition's copy of WINDOW changes
       every sample but the first       Proved by k-induction with     three cycles after a marker is read, one
       (window control of u_chain2)     WINDOW changing as the top     cycle before the marker enters the
                                        changes it (p05).              decimator. A marker read early, or on one
                                                                       lane alone, aborts the entry, and the
                                                                       next marker restarts the count.
=====  ===============================  =============================  ===========================================

10 Engineering changes
======================

10.1 ECO stage of the flow
--------------------------

Each level's flow has a scripted ECO stage on the routed database, which make runs between
detailed routing and finishing (``make eco-bme_chain``, ``make eco-bme_top``). It reads
``routed.odb``, runs ``flow/<level>/eco.tcl`` and writes ``eco.odb``, from which the same finish
then runs. The stage extracts the routed wires, times both modes at SS and FF on them and
repairs slew, capacitance, fanout, setup and hold by sizing and buffering in place. Each repair
runs only where its figure misses the stage's margin (0 ps in the partition, 5 ps for setup and
hold in the top), because a repair pass takes the wires off every net it tries. New and resized
cells are legalized with every other cell locked, and the touched nets and any net left without
wires are routed again. ``reports/eco_changes.rpt`` lists every added, resized and removed cell
and every net routed again, with the worst slack of each mode and corner before and after. The
stage stops the flow if a miss gets worse or a limit gains violations.

The top's clock tree stage repairs setup only. Its hold is repaired first on the global route's
parasitics and then by the ECO stage on the extracted wires (from layout r15). The first runs
of the stage are listed below.

=========  =========  =================  ================  =========================================
run        level      setup WNS          hold WNS          changes
=========  =========  =================  ================  =========================================
r13        bme_chain  +24.1 ps (SS)      +5.8 ps (FF)      none, final DEF identical to r11's
r14        bme_top    +17.5 ps (SS)      +7.1 ps (FF)      none
r15        bme_top    -19.1 to +17.4 ps  +5.6 ps (FF)      four resized cells
                      (SS)
=========  =========  =================  ================  =========================================

On r15 the hold repair at global route left +1.3 ps of hold at FF on its own estimate, and the
ECO stage mended the setup miss that extraction then found. Sign-off read +23.5 ps of setup and
+5.5 ps of hold on the result (s11), and the same on the release layout r17 (s13). The
repair and the incremental route were also tried once outside the build, on the partition's
routed database of r13 with a hold margin of 12 ps (run e01). The stage added 979 hold buffers,
resized 28 cells and routed 2,025 nets again without a violation left by the router. Hold at FF
rose from +5.8 to +11.9 ps with setup unchanged. The trial's database went no further, and
sign-off was not run on it.

On the repaired top r57 the stage resized three clock leaves for port skew, then added 1,593 cells,
resized 71 and routed 2,607 nets again. On its own timing the worst hold rose from -98.0 ps (at SS)
to +5.1 ps (at FF), with setup at SS unchanged at +33.1 ps. On the partition r54 it changed
nothing, and setup stayed at +32.0 ps and hold at +7.6 ps.

10.2 Functional ECO
-------------------

The repaired top had no functional ECO. Release 1.2's change of function is part of its RTL,
``make signoff`` does not run the metal-only stage, and ``eco/BASE_COMMIT`` still names 9084492,
the candidate base after release 1.2, not a base of the repaired top. The procedure below and its
figures belong to release 1.2's changed top and to that candidate.

A functional change after release leaves the frozen RTL, the constraints and the flow as they
are. It is a patch in ``eco/`` for ``patch -p1`` against the released commit, named
``NN-short-name.patch`` so that the patches apply in order (``eco/README.rst``). ``make
eco-tree`` copies the committed tree to ``build/eco/tree``, applies every patch to the copy
and fails on a patch that does not apply.

The change is then made on the routed top in metal and vias alone. No cell is added, removed,
moved or resized, the fill stays, and the new logic is built from the spare cells of section
10.3. ``make eco-metal-bme_top`` runs the stage on the base in ``ECO_BASE`` (by default
``build/flow/bme_top``), which it only reads, and writes its results to
``build/flow/bme_top_eco``. Its steps are listed below.

=========================  ====================================================================
step                       result
=========================  ====================================================================
synthesis                  ``synth.v``: the tree's top synthesized with the base's script and
                           settings on the base partition's routed views
                           (``make eco-synth-bme_top``), its registers named as the base's
compare                    ``compare/report.json``: the base's netlist and the new one compared
                           register by register, each differing register input, clock-gate
                           enable, macro input or output port listed with a witness
base timing                ``reports/eco_metal_timing.tsv``: arrival and slack of every net of
                           the base, extracted as sign-off extracts it
patch                      ``change_list.rpt``, ``changes.json``, ``changes.tcl``: the new logic,
                           the spares it takes and each connection, and the nets routed again
held route                 ``eco_routed.def``: the router's session on the base DEF, every net
                           but the changed ones held as special wiring of its own shapes
splice                     ``final.def``: the base DEF with the changed nets' entries from the
                           router's DEF, and nothing else changed
check and proof            ``final.odb``, ``final.v``, ``reports/eco_metal_after.rpt``, and
                           ``proof/report.json``: the changed top's netlist proved equal to the
                           changed design register by register
GDS                        ``final.gds``, merged as the release's GDS is
=========================  ====================================================================

The patch is derived from the two netlists, not from the patch text. Both netlists are
simulated bit-parallel over common cut points (ports, registers, clock-gate and macro outputs),
with the compare's witnesses and patterns drawn around them, because a change such as a
register write reaches its points in one pattern of a million at random. Each differing point
first takes its new value from its old one under a condition over a few nets of the base
(a mux of a constant or a base net), the condition shared by the points it serves. Where
several points reach the condition through shared nets of their old logic, such as the
enables of a counter's bits, the condition is applied to those nets instead, which takes fewer
gates. The new netlist's cone back to nets of the base is the other form. Every point is
proved with a solver against the new netlist, and a counterexample goes back into the
patterns until all are proved.

The new logic is mapped by synthesis onto the spare types that are free, and each gate takes a
free spare near its loads and drivers. Gates are placed from the points back, those with the
least slack first, where a gate's slack is the required time of the base pins it drives carried
back through the patch, less the arrival of the base nets that feed it carried forward at 40 ps
a level. The same slack weights each gate's wires. A spare of another type serves where tied
inputs give it the gate's function (an AO21 with B tied low as an AND2), and an XOR serves as an
inverter or buffer only where it lies 20 um nearer than one, since it is about 40 ps slower.
Gates of many loads take double-drive spares, and buffers on spares split loads that one spare
could not drive. A base net driven by an inverter or buffer of the base that is weak (x1) or
heavily loaded (eight loads), and read by the patch at least 8 um away, is copied on a free
spare of the same kind among the patch's loads, fed from the driver's own input where a strong
gate drives that, so that the patch's wire does not load the weak cell. A weak flop read that far
away gets a buffer on a spare within 12 um of it instead. The held route must leave no violation
on the changed nets. Where it does, the next patch trades the nets of the two symmetric inputs
of the spare beside the violation, then ties one of them, then leaves that spare out, and the
stage runs again, up to four times (``scripts/eco_route_check.py``). The spares so left out are
named in the change list. A constant comes from
the nearest cluster's tie net. A gate whose nearest usable spare lies more than 25 um from its
aim (``ECO_REACH_UM``) is reported as a finding about the spare plan, and a gate with no free
spare at all stops the stage.

Only the changed nets are routed again. The plain incremental route moves neighbours and clock
trunks, and wire type FIXED and dont_touch do not stop it. The router's session therefore reads
the base DEF, applies the connections, turns every other net into special wiring of its own
shapes and routes the changed nets, whose entries are then spliced into the base DEF. The
splice fails if the two DEFs differ in any cell or in any other net's connections. A net counts
as routed again when a pin joins or leaves it, so the old nets of rewired pins and the tie nets
of used spares count too.

The change is signed off with ``signoff/bme_top.eco.toml``, which includes the top's locked
limits and power files and reads the changed design's sources in ``build/eco/tree`` through
``designs/bme_top.eco.json``. Its ``files.synth`` is the changed design's netlist, so that the
equivalence check proves the changed top against it. Its ``[frozen]`` table takes the base's
final DEF as ``start`` and keeps the base layers, clock tree, pins, pin order, outline and ports,
and the supply layers M8 and M9 with the vias V7 and V8, so that sign-off counts the added,
removed, resized and moved cells (all 0) and the nets routed again. Only SIGNOFF PASS on that
configuration releases the ECO. Its GDS, netlists, SPEF and constraints are then handed off as
in section 1.1.

The first change, ``01-overrun-clear.patch``, was made on the base r45 of release 1.2 (run e20
in ``runs/eco_metal.rst``) and signed off by whole run s36. Its figures are listed below.

=============================  ====================================================
figure                         value
=============================  ====================================================
differing points               19: done_rdata[0] and [1] (ID), done_resp[1] (the
                               write to OVERRUN_COUNT answered OKAY), and the 16
                               bits of overrun_count
spare cells taken              39, of which 10 serve as another type with tied
                               inputs, six copy base inverters and buffers and
                               four buffer flops of the base
spares left out                spare_c84_6, whose B pins the held route could not
                               reach
cells added, removed, resized  0 (s36, frozen)
or moved
nets routed again              87 (s36, frozen)
setup, SS, func                +46.0 ps before (s34), +10.7 ps after (s36)
hold, FF, func                 +4.1 ps before (s34), +4.1 ps after (s36)
=============================  ====================================================

One AO21 of the patch found its nearest free spare 25.1 um away, over the 25 um reach, once the
AO22 beside the register file's read data was left out. That is a finding about the spare plan
that this work leaves open. A receiver of the base layers who plans a later metal change must
keep them exactly as the base DEF of ``eco/BASE_COMMIT`` holds them (section 10.4 lists what).

After release 1.2 the top's spare mix changed (section 10.3) and a crosstalk cure stage joined
the flow (section 10.4). On the resulting candidate base r53 (commit 9084492, not released) the
same patch ran as e30: 34 spare gates, 81 nets routed again, the route clean, the proof
EQUIVALENT. Whole run s46 of ``signoff/bme_top.eco.toml`` gave SIGNOFF PASS with frozen counting
0 cells added, removed, resized and moved and 81 nets routed again, setup +21.2 ps at SS (base
s45: +27.5 ps) and hold +4.8 ps at FF (base: +4.8 ps). One AO21 lies 25.0 um from its spare,
over the reach by less than 0.05 um (``runs/crosstalk_cure.rst``).

10.3 Spare cells
----------------

The base layers of both levels carry clusters of spare gates and flops, placed at the floorplan
on a lattice over the standard-cell area, fixed and kept from repair. Cluster k holds gates
``spare_c<k>_<n>``, flops ``spare_c<k>_ff<n>`` (DFFHQNx1, clocked from the core_clk tree) and
the tie cells ``spare_c<k>_tielo`` and ``spare_c<k>_tiehi``, which drive the nets
``spare_c<k>_lo`` and ``spare_c<k>_hi``. Every data input of a spare is tied to one of these
two nets, and its output is left open. A metal-only ECO takes a spare into use by moving an
input off the tie nets or by loading its output. A spare flop taken into use is a functional
flop outside the scan chains.

The plan of each level is given below (layouts r54 and r57, own checks f20). The lattice points lie
one pitch apart on alternate rows, so that every point of the core is within one pitch (Manhattan)
of a point. A point that falls on a macro moves to the nearest free row space, and one that then
lands on a cluster already there is dropped. Row space farther than the reach from every cluster
then gets clusters of its own, farthest first, in every fourth row and in each piece of a row
between macros. The mix follows the cell types that the synthesized netlist uses most, with a
buffer, NAND, NOR and AO22 added, since the kit has no mux cell.

==========================  ===================================  ===================================
figure                      bme_chain                            bme_top
==========================  ===================================  ===================================
lattice pitch, reach        18 um, 20 um                         22 um, 18 um
clusters                    18 on the lattice                    72 on the lattice, 32 for reach
cluster                     DFFHQNx1 x2, INVx1 x2, BUFx2,        DFFHQNx1, INVx1, BUFx2, AND2x2,
                            NAND2x1, NOR2x1, AND2x2, OR2x2,      NAND2x1, NOR2x1, AO21x1, AO22x1,
                            AO21x1, AO22x1, AO221x1, OA21x2,     OAI21x1, XOR2x2, with TIELOx1 and
                            AO32x1, XOR2x2, XNOR2x2, with        TIEHIx1
                            TIELOx1 and TIEHIx1
spares, flops               288, 36 (12.5%)                      1,040, 104 (10.0%)
worst distance              16.87 um                             16.33 um
area of the spares          about 36 um2                         about 121 um2
routed utilization          58.8% of the outline                 53.97% of the own area
==========================  ===================================  ===================================

Release 1.2's top carried two inverters and an OA21 in each cluster. Its change of function
needed seven AND2 gates and found none, so AO21, AO22 and OA21 spares served with tied inputs,
and the tie wire beside an AO22's two driven inputs left that spare unroutable while every other
wire was held (run e12). With an AND2 in place of the second inverter, the same change ran short
of NAND2 gates by the register file, because the copies of base inverters then took NAND2 and
NOR2 spares (run e24, ``runs/crosstalk_cure.rst``). The OR-AND gate of the top's mix is
therefore an OAI21, which serves as a NAND2, a NOR2 or an inverter with tied inputs, where the
OA21 had mostly served as an AND2. The partition's mix is that of release 1.2.

The partition's spare flops are sinks of its core_clk tree. In the top, the spare flops within 15
um of a core_clk register (72 in r57) are taken off the net while the tree is built and then each
joins its nearest leaf outside the bus, and the others (32) are sinks of the tree. A far spare flop
that the tree leaves more than 25 ps from the registers' mean at SS then moves to the leaf within
80 um that brings it nearest (2 of 32 in r57). The tree builder had put three of the far spare
flops on the partitions' clock leaves, about 200 ps ahead of the registers. Built with every spare
flop as a sink, the top's tree was one level deeper and about 45 ps later at SS, and bus stage 0,
clocked one buffer ahead, then stood 47 ps before the mean, over the port registers' limit (run
s27). Hung on leaves up to 145 um away, the far spare flops broke the clock slew limit at TT (run
s29). In r57 the worst clock slew at TT is 49.0 ps, on the far spare flop ``spare_c51_ff0`` (s54).

The spare plan of each level is held to the rules below by ``make checks-spares``, which runs
with the other own checks. Logic cells are the standard cells other than spares, taps, fill,
decap and tie cells, and the tie cells are not counted as spares. A spare that an ECO took into
use is a logic cell, and only the free spares count toward the rules. On r54 and r57 every spare
is free (f20). On release 1.2's changed top (run e20), 1,001 of the 1,040 spares remained free.

=============================  ==============================================================
rule                           limit
=============================  ==============================================================
spare gates and flops          at least 1% of the level's logic cells, and at least 256 in the
                               partition and 423 in the top
spare flops                    at least one in ten spares
distance                       every logic cell's centre within 25 um (Manhattan) of the
                               bounding box of a cluster's free gates and flops
ties                           every data input of an unused spare on its own cluster's tie
                               nets, driven by that cluster's tie cells, and no input on no
                               net
=============================  ==============================================================

The spare flops' clock pins count among the core_clk sinks of the flat check, and their tied
data inputs are listed apart from its unconstrained endpoints.

The hand-off folder of each level holds its inventory, ``<level>_spares.csv``, written from the
final DEF. The top's file lists the top's own spares, and the partition's file holds those of
every partition instance in the partition's frame. Its columns are listed below.

==========  ====================================================================
column      contents
==========  ====================================================================
instance    instance name in the level
cell        master
kind        ``gate``, ``flop`` or ``tie``
cluster     cluster number k
x_um, y_um  placement of the cell's lower left corner in the level's frame (um)
status      DEF placement status, ``FIXED`` for a spare
used        ``yes`` once an ECO has taken the spare into use
drives      the net that a used spare's output loads, if any
==========  ====================================================================

10.4 Crosstalk
--------------

Sign-off times no crosstalk, and the layout tool's own crosstalk buffering, which takes every net
that neighbours could disturb, stays off in the top. Crosstalk is instead measured by the layout
tool's estimate of switching neighbours on wires extracted as sign-off extracts them (``make
crosstalk-bme_top``, ``tools/README.rst`` section 6), and three cures are part of the top's flow.
The bus nets route at twice the spacing on M6 and M7, because the bits side by side switch
together. The top's ECO stage repairs setup and hold that fail under the estimate in up to two more
rounds. Since the candidate base after release 1.2 a cure stage follows the ECO stage (``make
xtalk-bme_top``, ``flow/bme_top/crosstalk_cure.tcl``, settings in
``flow/bme_top/settings_crosstalk.tcl``). It runs in a session of its own, because within the ECO
stage the estimate read hold 4.5 ps better than a fresh session on the same wires. Each of its
rounds takes the paths that fail setup under the estimate, times the same pins plain, and cures
each net that adds 5 ps or more at its cause:
the driver takes the next drive of its own function (up to x4), or, where the wire carries most
of the push or no stronger drive exists, the net is routed again at twice the spacing. The worst
nets were driven by x1 scan flops and inverters with slews of 140 to 280 ps at SS. The rounds
stop once setup is met or plain timing runs short. The stage also gives the bus leaves whose
port registers lead the mean by more than 33 ps the next smaller drive (section 8). Its last
round pads plain hold, which sign-off times, to 5 ps.

On the base of release 1.2 (r45, r47) the estimate left 121 endpoints short of setup at SS by up
to 61.2 ps and 197 bits of bus stage 0 short of hold at FF by up to 4.4 ps (run x04). On the
candidate base r51 the cure took setup under the estimate from -66.6 to +0.05 ps with 341
drivers one step up, 318 nets spaced and 24 hold cells (9.1 um2 in all), and run x08 measured
+0.05 ps of setup at SS and +1.10 ps of hold at FF, with no endpoint failing in any mode or
corner (``runs/crosstalk_cure.rst``). Whether the estimate's misses were real has not been
checked against a timer with crosstalk, since none is on the machine, and glitch noise is not
measured. With all of its own sign-off terms the tool still read -166 ps of setup on r51 (x08),
which no cure here aims at. That figure was not measured on r57.

The cure stage's figures on the repaired top r57 are listed below, from its own report. It ran one
round, with 269 drivers one step up and 192 nets spaced, and stopped because plain hold at FF fell
from -3.65 to -3.71 ps in it. Its hold round then added or resized nine cells. In all it added 7
cells, resized 278 (+4.68 um2) and routed 902 nets again. The misses that remain under the estimate
are not cured, and no separate crosstalk measurement was run on r57.

=========================  ==================  ==================
figure                     before the cure     after the cure
=========================  ==================  ==================
setup at SS, estimate      -59.06 ps           -52.70 ps
hold at FF, estimate       -9.84 ps            -7.92 ps
setup at SS, plain         +33.09 ps           +33.10 ps
hold at FF, plain          -3.65 ps            +5.44 ps
port registers' worst      35.4 ps             32.8 ps
lead at SS
=========================  ==================  ==================

A receiver of the base layers must keep the following for a later metal change: every cell in
place (spares and fill included), the spares' tie cells and tie nets, the clock tree with the
spare flops on it, the supply layers M8 and M9 with their vias, and, on the candidate base after
release 1.2 and on r57, the nets that the cure stage routed at twice the spacing (DEF rule
``crosstalk_spacing``). A spare taken into use is listed in the level's spare inventory as used,
and a spare flop taken into use is a functional flop outside the scan chains.
