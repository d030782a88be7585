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
