Hand-off check of both routed levels
====================================

In run h01 the hand-off folders of bme_chain and bme_top were made by ``make handoff``
from layout runs r11 (chain) and r12 (top), with the parasitics of sign-off
runs s08 (chain) and s09 (top). ``make checks-handoff`` then timed each level
from its folder alone and compared the result with those sign-off runs.

1 What was loaded
-----------------

Each mode and corner is timed in a fresh OpenSTA session. The session reads
the platform's cell Liberty of the corner (with the sequential cells taken
from the folder's ``cells/``), the two SRAM views, the hand-off netlist, the
mode's hand-off SDC and the hand-off SPEF. At the top it also reads the
partition's hand-off view of the corner: the merged view in func mode and
the shift view in shift mode. Setup is compared at SS and hold at FF,
against ``setup_slack_<mode>_SS_ns`` and ``hold_slack_<mode>_FF_ns`` of
sign-off's ``report.json``, whose value must also agree with the worst path
in ``timing/<mode>/<corner>/setup.rpt`` or ``hold.rpt``.

The check fails on any unconstrained endpoint, input without delay, output
without delay (the forwarded clock output axi_clk_out is exempt), net with a
load that the SPEF does not annotate, or a worst slack more than 1 ps from
sign-off's. The tolerance is 1 ps because the hand-off carries sign-off's
netlist and parasitics, so the only gap left is the reference register of
the port budgets. Sign-off picks one at each corner, while the hand-off SDC
names one for all three corners.

2 Results
---------

The table below lists the final run, with slacks in ps.

=========  =====  ======  =============  ========  ========  ======  ======
level      mode   corner  unconstrained  hand-off  sign-off  gap     result
=========  =====  ======  =============  ========  ========  ======  ======
bme_chain  func   SS      0              27.865    27.865    0.000   pass
bme_chain  func   FF      0              6.796     6.796     0.000   pass
bme_chain  shift  SS      0              750.110   749.576   +0.534  pass
bme_chain  shift  FF      0              6.796     6.306     +0.490  pass
bme_top    func   SS      0              25.062    25.062    0.000   pass
bme_top    func   FF      0              6.527     6.527     0.000   pass
bme_top    shift  SS      0              527.792   527.953   -0.161  pass
bme_top    shift  FF      0              6.527     6.527     0.000   pass
=========  =====  ======  =============  ========  ========  ======  ======

SS rows give setup slack and FF rows hold slack. Every net with a load was
annotated. The 47 (chain) and 96 (top) unannotated drivers drive no load,
for example the unused carry outputs of the chain's adders.

3 Cause and fix of the first runs
---------------------------------

The first runs failed for four reasons, each fixed in the hand-off itself.

The hand-off SPEF was the layout tool's own extraction, which carries 16.6 pF
of wire capacitance on the chain against 14.8 pF in sign-off's. With it the
chain's func setup at SS read 24.177 ps against 27.865. The hand-off now
carries sign-off's SPEF, and ``make handoff`` fails when sign-off's
``report.json`` does not list the current ``final.def``.

With the platform's sequential Liberty, shift mode left 3,050 endpoints of
the chain unconstrained. OpenSTA passes no edge through a clock gate whose SE
is held at 1 while the gate's CLK to GCLK fall arc keeps its ``when``.
Each folder now holds the nine sequential libraries with that one ``when``
removed, and the SDCs are written and checked with them.

The SDC written by the layout tool named another reference register than
sign-off's timer picks (bme_chain shift SS setup 750.662 against 749.576),
and the layout tool times a port path against its reference pin 15.6 ps
apart from OpenSTA (bme_chain func FF setup). The SDC is now written in
OpenROAD from the routed DEF and sign-off's SPEF. Written at SS alone, the
register missed sign-off's FF hold in shift by 1.48 ps, so it is chosen
over all three corners.

At the top, the partition's merged view left 112 input pins of the four
partitions unconstrained in shift mode, among them every lane_data and
lane_frame pin, because it checks the lane pins against lane_clk, which
carries no clock there. Sign-off's run s09, which read the merged view,
reports no slack on the lane_data and lane_frame pins either. The check
reads the shift view in shift mode.

4 Failing demonstration
-----------------------

A copy of the chain's folder with the input delays of ``cfg_dc_shift[0]``
removed from ``bme_chain.func.sdc`` (both lines, min and max) failed::

    make checks-handoff-bme_chain-func-SS HANDOFF_CHECK_DIR=/tmp/h2demo/bad_sdc ...
    check handoff: bme_chain func SS, 1 unconstrained, setup 27.865 ps (sign-off 27.865): FAIL: 1 unconstrained endpoints; 1 inputs without delay

A copy with the layout tool's SPEF in place of sign-off's failed on slack::

    check handoff: bme_chain func SS, 0 unconstrained, setup 24.177 ps (sign-off 27.865): FAIL: setup slack 24.176549747749522 ps against sign-off's 27.865000000000002 ps

5 Not checked
-------------

Setup at FF, hold at SS and the TT corner are not compared. During the
work, setup at FF in the chain's shift mode read 856.593 ps against
sign-off's 857.742, a gap of 1.15 ps that comes from the shared reference
register. Removing only one of the two lines of an input delay (min or
max) is not caught unless that path sets the worst slack.

6 Derived clock gate cells and one SDC per corner (run h03)
-----------------------------------------------------------

Run h03 remade and checked both folders after two changes. The folders no longer carry changed
copies of the kit's sequential Liberty, but the script ``clock_gate_views.py``, which derives
them from the installed kit. ``make handoff`` runs the folder's copy into
``build/handoff_work/<level>/cells`` for the SDC sessions, and ``make checks-handoff`` runs it
again into ``build/checks/handoff/cells_<level>``. Its output is byte for byte the same as the
former ``cells/`` files. Each mode now has one SDC for each corner, written in a session with
only that corner's libraries, and the check compares setup and hold at every corner under
sign-off's ``timing/<mode>/`` (SS, FF and TT at both levels), within 0.002 ps.

The layouts were the release 1.0 layouts rebuilt in the main build folder (final DEF SHA-256
``0c58bf93...`` for the partition and ``4a9e6bb6...`` for the top). Partial sign-off runs of the
timing group (``--only timing -j 4``) gave their parasitics and figures. They passed all eight
timing checks at both levels, with the slacks of s12 and s13 (setup +27.865 and +23.527 ps, hold
+6.306 and +5.456 ps). The lane reports were made with ``make checks-lanes CHECK_STAGE=routed``
on those runs (both PASS).

The results are listed below in ps. Each hand-off figure is the worst slack of its session, and
the gap is hand-off minus sign-off.

=========  =====  ======  =====  ========  ========  =======
level      mode   corner  side   hand-off  sign-off  gap
=========  =====  ======  =====  ========  ========  =======
bme_chain  func   SS      setup  27.865    27.865    -0.0001
bme_chain  func   SS      hold   23.288    23.288    +0.0002
bme_chain  func   FF      setup  256.093   256.093   -0.0002
bme_chain  func   FF      hold   6.796     6.796     -0.0005
bme_chain  func   TT      setup  215.189   215.189   +0.0002
bme_chain  func   TT      hold   13.028    13.028    +0.0005
bme_chain  shift  SS      setup  749.576   749.576   -0.0000
bme_chain  shift  SS      hold   23.288    23.288    +0.0002
bme_chain  shift  FF      setup  857.742   857.742   -0.0001
bme_chain  shift  FF      hold   6.306     6.306     -0.0001
bme_chain  shift  TT      setup  818.472   818.472   -0.0000
bme_chain  shift  TT      hold   13.028    13.028    +0.0005
bme_top    func   SS      setup  23.527    23.527    -0.0004
bme_top    func   SS      hold   21.274    21.274    +0.0001
bme_top    func   FF      setup  215.675   215.675   +0.0001
bme_top    func   FF      hold   5.456     5.456     -0.0004
bme_top    func   TT      setup  154.353   154.353   -0.0002
bme_top    func   TT      hold   13.444    13.444    -0.0003
bme_top    shift  SS      setup  549.165   549.165   -0.0003
bme_top    shift  SS      hold   21.274    21.274    +0.0001
bme_top    shift  FF      setup  762.510   762.510   +0.0001
bme_top    shift  FF      hold   5.456     5.456     -0.0004
bme_top    shift  TT      setup  685.758   685.758   -0.0003
bme_top    shift  TT      hold   13.444    13.444    -0.0003
=========  =====  ======  =====  ========  ========  =======

All twelve sessions found no unconstrained endpoint, input or output without a delay, or loaded
net without parasitics. The largest gap is 0.0005 ps, the rounding of sign-off's figures to
1 fs. Each SDC names the same reference register as sign-off's effective SDC of that mode and
corner. The chain's shift mode at FF, which read 1.15 ps apart with one SDC per mode, now agrees::

    check handoff: bme_chain shift FF, 0 unconstrained, setup 857.742 ps (sign-off 857.742), hold 6.306 ps (sign-off 6.306): pass
    check handoff: bme_top shift SS, 0 unconstrained, setup 549.165 ps (sign-off 549.165), hold 21.274 ps (sign-off 21.274): pass

The same sessions with the kit's own sequential files (``HANDOFF_CHECK_CELLS=kit``) counted the
unconstrained endpoints below. The count was the same at SS, FF and TT. Apart from the chain's
shift mode, every slack was the same as with the derived files.

=========  =====  ===========  =============
level      mode   kit's files  derived files
=========  =====  ===========  =============
bme_chain  func   0            0
bme_chain  shift  3,050        0
bme_top    func   0            0
bme_top    shift  0            0
=========  =====  ===========  =============

The 3,050 are the figure of section 3. A session at SS that listed them by pin gave 2,912 SI
pins of scan flops, 136 D pins and the two scan_out ports, so the earlier figure of 2,912
counted the SI pins alone. With the kit's files the chain's shift setup at SS read 4,768.506 ps,
because the untimed scan paths no longer set the worst slack::

    check handoff: bme_chain shift SS, 3050 unconstrained, setup 4768.506 ps (sign-off 749.576), hold 23.700 ps (sign-off 23.288): FAIL: ...

6.1 Failing demonstrations
--------------------------

A kit folder whose ``asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib`` was the kit's INVBUF library
(which holds no clock gate) made the script exit 1 and write no file::

    python3 clock_gate_views.py /tmp/h2cg/badkit /tmp/h2cg/badout
    clock_gate_views: error: asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib.gz: no clock gate cell (clock_gating_integrated_cell)

``make handoff-script-test`` runs the script on small kits of its own and expects it to refuse
a file without a clock gate, an arc already corrected, an arc under another condition, a
missing file, unbalanced braces, a group on one line and an output folder equal to the kit's.
It runs in ``make ci``.

A copy of the chain's folder with the kit's ``asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib`` added
failed ``make checks-handoff-kit-free``::

    handoff: /tmp/h2demo/kit_file/bme_chain/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib is a file of the kit

A copy of the chain's folder whose ``bme_chain.shift.FF.sdc`` was the SS one failed the check at
FF, on both sides::

    check handoff: bme_chain shift FF, 0 unconstrained, setup 859.445 ps (sign-off 857.742), hold 4.826 ps (sign-off 6.306): FAIL: ...

With a sign-off folder that holds no timing run, each level and mode failed instead of passing
with nothing compared::

    check handoff: /tmp/h2demo/empty/bme_chain/timing/func holds no corner

6.2 Not checked
---------------

``make handoff`` did not finish the top's folder. The top's routed LEF and its six Liberty views
(``build/flow/bme_top/routed``) were not in the layout build, and making them starts the layout
tool's view stage in that build, which this run did not do. Each SDC was written and the top's
folder holds its netlist, SPEF, SDCs, GDS, script and lane reports, but not its LEF and Liberty
views, and ``MANIFEST.txt`` was not written. The check reads neither, so the twelve comparisons
above stand, but the manifest and the completeness test of the top's folder were not run. The
hand-off's Liberty views themselves are not compared with sign-off by the check, and the check
reads the kit's other libraries as installed.

7 Run h04 on the layouts of release 1.1
---------------------------------------

``make handoff checks-handoff`` ran on the partition's layout r16 and the top's layout r24 after
the whole runs s20 and s21, at commit a3a2c68 with a clean tree. It built both folders in full,
the top's LEF, its six Liberty views and ``MANIFEST.txt`` included, in 10 minutes, and the check
that no folder holds a file of the kit passed. All twelve comparisons passed with no
unconstrained endpoint, and each hand-off figure equals sign-off's to the last digit given.

=========  =====  ========  ========  ========  ========  ========  ========
level      mode   setup SS  setup FF  setup TT  hold SS   hold FF   hold TT
=========  =====  ========  ========  ========  ========  ========  ========
bme_chain  func   27.865    256.093   215.189   23.288    6.796     13.028
bme_chain  shift  749.576   857.742   818.472   23.288    6.306     13.028
bme_top    func   30.350    224.171   183.845   16.177    0.799     7.940
bme_top    shift  662.898   817.729   762.649   16.394    0.901     7.855
=========  =====  ========  ========  ========  ========  ========  ========

The manifest names commit a3a2c68 and reads "unrecorded" in its layout column, since the run
was started outside ``make signoff``, which sets the run. As in h03, the hand-off's own Liberty
views are not compared with sign-off.
