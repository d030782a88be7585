Own checks and hand-off of the changed top (runs f10 to f13, h06 and h07)
=========================================================================

Run f10 ran every own check on the changed top of run e02 (``make -k`` of the seven own check
targets with ``CHECK_STAGE=routed CHECK_TOP_RUN=bme_top.eco``, the changed top's final DEF and
``CHECKS_BUILD=build/checks/eco``). The top's netlist and SPEF came from the partial sign-off run
s32 and the partition's from s28 (layout r27). The flat check and the lane report were repeated
on the base r41 with the netlist and SPEF of s31. Run h06 then built the hand-off of the
partition and the changed top with ``make handoff HANDOFF_TOP=eco`` and checked it against s28
and s32. Both runs were made on a copy of the build folder. No layout, synthesis or sign-off run
was made in them, so the top's views of h06 are the only layout tool output.

Verdicts
--------

The verdict of each own check on the changed top is listed below.

===================  =======  ==============================================================
check                verdict  figures
===================  =======  ==============================================================
flat, func SS        FAIL     setup +2.8, hold +18.4 ps; core_clk spread 265.1 ps
flat, func FF        FAIL     setup +220.2, hold +4.9 ps; core_clk spread 165.0 ps
flat, shift SS       FAIL     setup +559.2, hold +18.4 ps; core_clk spread 278.6 ps
flat, shift FF       FAIL     setup +768.6, hold +4.9 ps; core_clk spread 167.2 ps
lanes, SS and FF     pass     insertion 255.2 to 256.2 ps, skew 23.9 to 24.0 ps, spread
                              25.6 to 27.5 ps at SS
SLVT                 pass     chain 11.6%, top 8.2%, whole 10.6%
scan, bme_chain      pass     2 chains of 2,696 and 2,699 flops
scan, bme_top        pass     8 chains of 3,792 and 3,793 flops; 248 spare flops kept out
floorplan            pass     chain 58.8%, top 53.8% of its own area against 53%
spares               pass     top 1,015 free spares against 442, 104 free flops against 102
===================  =======  ==============================================================

Every flat session found 0 unconstrained endpoints and 0 of 30,979 clock sinks without a clock,
and listed the 248 tied D inputs of the free spare flops apart. The flat check fails in every
mode and corner on the core_clk spread alone, and the base fails it in the same way, as the
table below shows.

==========  ==============  ==============  ==============  ==============
session     r41 setup (ps)  e02 setup (ps)  r41 spread      e02 spread
==========  ==============  ==============  ==============  ==============
func SS     +32.0           +2.8            264.8 ps        265.1 ps
func FF     +220.5          +220.2          164.8 ps        165.0 ps
shift SS    +560.1          +559.2          278.7 ps        278.6 ps
shift FF    +768.9          +768.6          167.2 ps        167.2 ps
==========  ==============  ==============  ==============  ==============

The earliest sinks are three of the top's spare flops, which hang near the root of the tree:

::

   group               sinks        min       mean        max
   spare_c74_ff0           1      109.7      109.7      109.7
   spare_c88_ff0           1      121.2      121.2      121.2
   spare_c46_ff0           1      123.6      123.6      123.6
   SRAM clk pins           8      266.6      285.0      296.7

Without the spare flops the earliest sink is in ``u_clkrst`` at 270.1 ps and the latest at
374.7 ps (func SS), so the spread would still be 104.6 ps against 100 ps. The change therefore
comes from the base's tree with spares, not from the ECO, and it was not mended here.

Spare check
-----------

The first run of the spare check on the changed top passed while it counted the 25 spares that
the ECO uses among the spares and left them out of the logic cells. The check now counts only
free spares and treats a spare in use as logic (commit "Spare plan: spares that an ECO took into
use count as logic"), and its test has two new cases that the old script passes and the new one
fails. The flat check needed no change: a spare flop in use has its D off the tie nets, so it is
no longer listed among the tied inputs, and its clock pin stays a sink as before. The scan
trace still counts a spare flop in use among the plain spare flops. No spare flop was used by
e02.

Hand-off
--------

Run h06 wrote both folders. The top's folder carries the changed top's GDS, netlist, s32's SPEF,
SDCs and the views written from ``build/flow/bme_top_eco/final.odb`` into
``build/flow/bme_top_eco/routed``, and beside them both spare inventories (25 spares of the top
marked as used), the change list, the base commit 75fe599 and the slack table below, read from
s31 and s32.

======  ======  ============  ===========  ===========  ==========
mode    corner  setup before  setup after  hold before  hold after
======  ======  ============  ===========  ===========  ==========
func    SS      +40.859       +3.017       +19.938      +19.938
func    FF      +241.106      +241.082     +4.879       +4.879
func    TT      +185.895      +185.143     +11.866      +11.145
shift   SS      +584.733      +583.832     +19.938      +19.938
shift   FF      +789.754      +789.519     +4.879       +4.879
shift   TT      +715.034      +714.117     +12.048      +11.210
======  ======  ============  ===========  ===========  ==========

``make checks-handoff HANDOFF_TOP=eco`` compared each level, mode and corner with s28 and s32.
Eleven of twelve were equal to sign-off with 0 unconstrained endpoints. The top in shift mode at
FF failed on hold:

::

   check handoff: bme_top shift FF, 0 unconstrained, setup 789.519 ps (sign-off 789.519),
     hold 1.349 ps (sign-off 4.879): FAIL: hold slack 1.3487822024309548 ps against sign-off's 4.879 ps

The path runs from ``lane_data0[6]`` through ``input13459`` to ``u_chain0/lane_data[6]``. The
check reads the partition's shift view in shift mode, which times the lane pins against
core_clk, while sign-off reads the merged view and leaves them unconstrained there (the hand-off
check record, section 3). Sign-off's shift FF hold report of s31 and of s32 holds no lane_data
path. Neither the port, the buffer nor its nets are among the ECO's connections or nets routed
again, and the reference register of the input delays (``u_cov.run_window[5]``) is the one that
sign-off names, so the same path is expected on the base r41. The hand-off of the base was not
built to confirm it, because the base's routed views in the build folder predate r41. The path
meets hold by 1.3 ps, and the check fails because its figure is not sign-off's.

Not checked
-----------

* s32 is a partial run (frozen, equivalence and slack), so the hand-off was checked against its
  timing folders and figures only. The whole and release runs of the changed top, and the base
  commit's claim that the layouts of ``make signoff`` at this commit equal r27 and r41, wait for
  the release's ``make signoff``, which was not run then (it was run later as z05,
  ``runs/release_1.2.rst``).
* The top's flat check fails on the core_clk spread on both r41 and e02, and the base is not
  changed here.
* The base top's hand-off and its check were not run on r41, so the shift FF hold gap above is
  not shown on the base.

Runs f11, f13 and h07 on the base r45 and the change e20
--------------------------------------------------------

Run f11 ran every own check on the base r27 and r45 with the netlists and parasitics of s28 and
s34, and run f13 on the changed top e20 with those of s36. Both passed every check, the flat
check's core_clk spread included, since the far spare flops of r45 no longer stand on the
partitions' clock leaves and the SRAM and divider taps were trimmed (``runs/base_1.2.rst``).

==================  ==========================================  ==========================================
check               f11, base r45                               f13, changed top e20
==================  ==========================================  ==========================================
flat, func SS       setup +32.0, hold +17.6 ps; spread 77.0 ps  setup +10.6, hold +17.6 ps; spread 76.9 ps
flat, func FF       hold +4.1 ps; spread 65.9 ps                hold +4.1 ps; spread 65.8 ps
flat, shift SS      setup +563.7 ps; spread 93.1 ps             setup +563.6 ps; spread 93.0 ps
flat, shift FF      hold +4.1 ps; spread 69.7 ps                hold +4.1 ps; spread 69.7 ps
lanes, SS and FF    insertion 255.2 to 256.1 ps, skew 24.0 ps   insertion 255.2 to 256.1 ps, skew 24.0 ps
SLVT                11.5% of the whole                          11.5% of the whole
scan                ten chains shift                            ten chains shift
floorplan           58.8% and 53.9%                             58.8% and 53.9%
spares              288 and 1,040 free                          288 free, and 1,001 free with 39 in use
==================  ==========================================  ==========================================

Run h07 (``make handoff checks-handoff HANDOFF_TOP=eco`` at commit 554a467, with the documents
of this record not yet committed, so its manifest reads "+ uncommitted changes") built the
partition's and the changed top's folders from s28 and s36 and checked every mode and corner. All
12 checks equal sign-off, with 0 unconstrained endpoints. The shift FF hold of the top reads
+4.095 ps, equal to sign-off's, so the lane path that h06 found worst on e02 is not the worst on
e20. The lanes' reports had to be written again after s36 ended, since the hand-off refuses
reports older than the sign-off run.
