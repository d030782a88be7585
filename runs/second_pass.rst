Second pass: fixed outlines, feed pads and flat timing
======================================================

Runs r09 and r10 of ``runs.csv`` rebuilt both levels from synthesis with the
outlines fixed from the routed areas of r07 and r08. Runs r11 and r12 rebuilt
them again from an empty build folder on a replaced machine, with the same
slack, area and instance counts, and runs s08 and s09 are their whole sign-off
runs. Runs f02 and f03 are the project's own checks on the
netlists and parasitics of sign-off. Before these, runs s04 and s05 were whole runs on
the same layout with the earlier bench, and s06 a whole run of the partition
with the present bench, whose build was lost with the machine. Run s07 of the
top on the rebuilt layout passed every check but levels, which found no run of
the partition on its GDS until s08.

1 Causes and fixes
------------------

Utilization. The outlines had been sized from the synthesized area before the
scan swap, taps, tree and repair, which add about a fifth. The partition core is
now fixed at 130.734 x 54.0 um from its routed 4,210 um2 at 58%, and the top's
own area is sized from 8,550 um2 of routed cells and the SRAMs at 53%. The die
grew from 222.8 x 239.5 um to 245.1 x 254.6 um.

Static drop. The top was fed at single points on M9 straps 20 um apart (VDD
2.51%, VSS 4.78% in s02). The chip's feed points are 16 um pads, so sign-off now
takes the points every 2 um along the M9 straps under each pad, and M8 and M9
carry straps every 5 um, VDD and VSS alternating. The drop is 1.70%.

Scan arcs of the partition. Its views were written in functional mode, where
scan_out is held low, so the top's SI pins behind the partitions were
unconstrained. The views are now written for each mode, one corner a session,
and the shift view's scan port arcs are added to the functional one.

Scan input bounds. At both levels, scan_in reaches only the SI of the
falling-edge capture flops, and the bound of one core period ignored the clock
latency that the input delay counts from the mean register arrival. In the
resized outline this left about 100 ps for 130 um (-15.5 ps after the tree in
the partition, -13.9 ps at the top's global route). The bound is now one lane
period, which func mode never uses.

Lane data spread. Shift mode times the lane inputs with -min 0 at the mean
core_clk arrival while the capture flops see core_clk later through the lane
clock mux, so hold repair put about 115 ps on every rising-edge capture flop's D
and none on the falling-edge ones. A step after the global-route repair now adds
delay cells on the early D pins (77 BUFx2), and the partition's own spread is
24.7 ps.

Flat skew. The axi_clk divider had been clocked early by the whole lag of
axi_clk, 239 ps against 378 to 427 ps for every other sink. It now taps the tree
40 ps ahead of the core registers' mean, with a faster flop.

Flat timing. The flat session read only the top's SDC, so the partitions'
crossings had hold checks between unrelated clocks and scan_in no bound. Each
partition's exceptions are now carried into the flat design.

Scan shift. The tracer stopped at ten or more repeater cells between two chain
steps, which the top's three longest scan_out routes have. It now follows
buffers and inverters without a limit.

2 Figures
---------

The table below gives each target before (runs s02, s03, f01) and after (s08,
s09, f03).

================================  ==================  =========================
figure                            before              after
================================  ==================  =========================
partition setup / hold            +39.6 / +7.0 ps     +27.9 / +6.3 ps
top setup / hold                  +7.1 / +5.8 ps      +25.1 / +6.5 ps
top IR drop, worst rail           4.78%               1.70%
flat setup / hold, func SS        -553.6 / -119.7 ps  +23.8 / +21.8 ps
core_clk spread, func SS          184.2 ps            84.5 ps
lane data-arrival spread, SS      116 ps              30.7 to 31.9 ps
utilization, partition / top      70.0% / 61.6%       57.7% / 53.3%
top chains shifted                0 of 8              8 of 8
================================  ==================  =========================

Lines of the reports::

    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 288 points of power.sources; VSS at the 576 points of power.sources
    flat timing func SS: PASS
    core_clk skew, spread over every sink              84.5  <=    100.0  pass
    lane 1 data arrival spread                    31.9  <=     60.0  pass
    scan shift passed: 8 chains, 64 flush and 256 random bits compared on each

3 What was not checked
----------------------

Sign-off times the partition by its merged views. At the top in shift mode the
partitions' lane pins have no clock (the top's shift SDC times the lane ports as
data), so those pins are left unconstrained there by the views; the flat run
times the same paths inside the partitions and passes. The core_clk spread is
judged in func mode only. The shift mode's spread (109.1 ps at SS) is reported.
The partition's survivors 94, 104 and 107 and the top's two control survivors
are argued equivalent at the ports in the test plan; none was proved.
