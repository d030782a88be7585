Unconstrained endpoints in the flat check
=========================================

The flat check times bme_top with its four bme_chain partitions read flat, in
func and shift mode at SS and FF. It judged slack and the clock figures only,
so an endpoint that a mode's constraints or views left untimed had no slack to
fail on, and the session passed on the paths that were timed. The case is
real. The kit's sequential Liberty gives the clock gates' CLK to GCLK fall arc
a ``when`` condition, which sign-off removes in its own copies. With the kit's
files, stock OpenSTA left 2,912 endpoints of the partition unconstrained in
shift mode at SS, and none with sign-off's copies. The layout tool, which runs
the flat check, times those arcs with the kit's files.

1 Change
--------

Each session now makes the two counts in the table below, before the clock
figures, and judges both in its targets. A count above zero fails the session,
and both counts stand in the verdict line that ``checks-flat`` prints.

=============================  ================================================  ==========
count                          taken from                                        limit
=============================  ================================================  ==========
unconstrained endpoints        the pins that ``check_setup -verbose               0
                               -unconstrained_endpoints`` lists
clock sinks without a clock    register and latch clock pins, clock gate CLK     0
                               and SRAM clk pins that no clock reaches, with
                               those that ``check_setup -no_clock`` lists
=============================  ================================================  ==========

A count that cannot be read stops the session, which then fails: a line of the
setup check's output that is neither a count, a listed pin nor a tool message,
a count that differs from the number of pins listed, or a silent check that
does not report itself clean. Each of these was tried on the partition alone
with a stand-in for the setup check, and each stopped the count. A port on
which a clock is defined is named in the report and not counted. That is
axi_clk_out in func mode, whose port budgets count from it, and which the
hand-off check exempts as well.

The flat sessions now pass the partition's SDC by name, so a bad copy of the
top's SDC can be run without a copy of the partition's beside it. The
placed-parasitics step read the top's placed database with the partition's
placed views, which the build no longer writes, and now takes the views the
top was built with (CHAIN_VIEWS).

2 Runs on the placed layouts
----------------------------

All runs read the placed release-1.0 layouts of both levels (CHECK_STAGE=placed),
with netlists and estimated parasitics written by ``checks-placed-parasitics``
(placed.v sha256 36876b3c for the partition and 6f76a50e for the top):

::

   make checks-placed-parasitics checks-flat CHECK_STAGE=placed BUILD=build/flow CHECKS_BUILD=build/checks
   make checks-flat-bad CHECK_STAGE=placed BUILD=build/flow CHECKS_BUILD=build/checks

The table gives both counts for each mode and corner. Every session fails
before the clock tree on "clock insertion and skew", and at FF also on hold,
which is repaired only after the clock tree. Neither failure comes from the
counts.

=========  =============  ================  ===============  =========  =========
session    unconstrained  listed by the     clock sinks      setup WNS  hold WNS
           endpoints      setup check       without a clock
=========  =============  ================  ===============  =========  =========
func SS    0              1 (axi_clk_out)   0 of 30,731      +27.2 ps   +27.1 ps
func FF    0              1 (axi_clk_out)   0 of 30,731      +183.5 ps  -11.1 ps
shift SS   0              0                 0 of 30,731      +488.2 ps  +26.6 ps
shift FF   0              0                 0 of 30,731      +706.9 ps  -11.1 ps
=========  =============  ================  ===============  =========  =========

The 30,731 sinks are 30,467 register, latch and SRAM clock pins and the CLK
pins of 264 clock gates. The verdict lines read:

::

   flat timing func SS: FAIL (clock insertion and skew), 0 unconstrained endpoints, 0 of 30731 clock sinks without a clock
   flat timing func FF: FAIL (hold WNS, clock insertion and skew), 0 unconstrained endpoints, 0 of 30731 clock sinks without a clock
   flat timing shift SS: FAIL (clock insertion and skew), 0 unconstrained endpoints, 0 of 30731 clock sinks without a clock
   flat timing shift FF: FAIL (hold WNS, clock insertion and skew), 0 unconstrained endpoints, 0 of 30731 clock sinks without a clock

3 Bad input
-----------

``tests/flat/bme_top.shift.gates_cut.sdc`` is the top's shift SDC with the
CLK to GCLK arcs of every clock gate disabled, which leaves the registers
behind the gates without a clock. ``make checks-flat-bad`` runs the shift
session at SS on it and passes only when the session fails on both counts.
The table compares the flat check before the change (the scripts of fe9c98f,
run by hand on the same inputs) with the check after it.

==================  ==============================  ==========================================
shift SS            before                          after
==================  ==============================  ==========================================
mode's own SDC      FAIL (clock insertion and       FAIL (clock insertion and skew), 0
                    skew)                           unconstrained endpoints, 0 of 30,731 sinks
                                                    without a clock
clock gates cut     FAIL (clock insertion and       FAIL (unconstrained endpoints, clock sinks
                    skew), setup +488.2 ps,         without a clock, clock insertion and
                    hold +26.6 ps                   skew), 25,748 unconstrained endpoints,
                                                    11,656 of 30,731 sinks without a clock
==================  ==============================  ==========================================

Before the change the cut gates gave the same verdict and the same slack as
the mode's own SDC. After it, the report reads:

::

   unconstrained endpoints (check_setup)             25748
     u_bus_stage0.out_data[132]$_DFF_P_/SI
     ...
   clock sinks without a clock                       11656
     u_chain0/u_corr.g_lag[0].sum_imag[0]$_DFF_P_/CLK
     ...
   unconstrained endpoints                           25748  ==        0  FAIL
   clock sinks without a clock                       11656  ==        0  FAIL
   flat timing test: passed (the bad constraints failed both counts)

The 11,656 sinks are 2,912 in each partition and 8 at the top. The target was
also run with the mode's own SDC in place of the bad one, and it failed with
"unconstrained endpoints did not fail".

The same counts, run in OpenSTA 3.1.0 on the partition's placed netlist alone
with the kit's Liberty (shift mode, SS, with the capture of report text
adapted to that timer), gave 2,912 unconstrained endpoints and no sink without
a clock. The endpoints are the scan inputs of 2,910 flops and the two scan_out
ports. This matches the figure of the finding, and there only the
unconstrained count catches it.

4 Routed layouts
----------------

Run f08 read sign-off's netlists and SPEF of s20 (partition, layout r16) and
s21 (top, layout r24). In shift mode the check first failed both sessions on
four unconstrained endpoints, the ports s_axi_araddr[1:0] and
s_axi_awaddr[1:0]. These are the byte address bits below the word, which the
logic never reads and sign-off allows as unread inputs; each is a port with no
load, so it ends no path. An input port that drives nothing is now named in
the report and not counted, as the clock source axi_clk_out is. The four
sessions then passed, and ``make checks-flat-bad`` on the routed netlists
still failed both counts on the bad constraints.

=========  =======================  ===========================  =============================
session    unconstrained endpoints  clock sinks without a clock  named, not counted
=========  =======================  ===========================  =============================
func SS    0                        0 of 30,731                  axi_clk_out
func FF    0                        0 of 30,731                  axi_clk_out
shift SS   0                        0 of 30,731                  four unread address inputs
shift FF   0                        0 of 30,731                  four unread address inputs
=========  =======================  ===========================  =============================

5 Not checked
-------------

- The kit's ``when`` arc in the flat check itself. The layout tool times it, so
  the check sees that case only through the bad SDC above.
- The lane report, which reads the same flat design, makes neither count.
- Inputs without an input delay are not judged. On the placed layouts the
  setup check lists none in either mode, and only axi_clk_out as an output
  without an output delay in func mode.
