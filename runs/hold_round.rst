Hold round of the crosstalk cure stage on plain timing (layouts r57 and r58, run z07)
====================================================================================

The repaired top r56 read 54.0003% of its own area against the floorplan's 53% within one point,
and its hold at FF was +1.8 ps in sign-off (s50). Both came from the hold round at the end of the
crosstalk cure stage. That round padded hold under the layout tool's crosstalk estimate to 1 ps.

1 Cause
-------

The cure stage first takes seven bus leaves down in drive for port skew, which slows the clocks
of their bus stage 0 registers and leaves plain hold at -3.65 ps at FF on the bus inputs. Its
hold round then padded every endpoint that missed 1 ps under the estimate, which reads up to
6 ps worse than plain timing there. The cure report of r56 gives the outcome:

::

    plain before FF         setup   226.11 ps   hold    -3.65 ps
    xt after     FF         setup   213.34 ps   hold    -9.57 ps
    plain after  FF         setup   226.23 ps   hold     2.68 ps
    changes  88 added, 359 resized, +13.06 um2 of cells, 192 nets spaced, 1224 nets routed again

The round added 88 buffers and took 81 of the ECO stage's hold buffers from BUFx2 to BUFx4, about
8.9 um2 of the stage's 13.06 um2 (counted from the ECO and cure DEF files). Once the new cells
were routed the estimate still missed by 9.6 ps at FF, so the round bought no cure of the
estimate, while plain hold, which sign-off times, ended at +2.7 ps.

2 Change
--------

The hold round now pads plain hold to 5 ps, the ECO stage's own hold margin (commit d29d1e1), and
the setting ``CROSSTALK_HOLD_TIMING`` keeps the old behaviour as ``estimate``. Two trials ran the
cure stage alone on r56's ECO database, one at each margin.

=====  ===========  =================  ===========  =============  ===============  ==============
run    hold round   cells added,       stage's      plain hold FF  estimate hold    utilization of
                    taken to x4        cells        after          FF after         own area
=====  ===========  =================  ===========  =============  ===============  ==============
r56    estimate, 1  88, 81             +13.06 um2   +2.68 ps       -9.57 ps         54.0003%
r57    plain, 5     7, 2               +4.68 um2    +5.44 ps       -7.92 ps         53.97%
r58    plain, 8     49, 6              +7.96 um2    +5.91 ps       -7.2 ps          not measured
=====  ===========  =================  ===========  =============  ===============  ==============

Setup at SS (+33.1 ps plain, -52.7 ps under the estimate) and the port registers' lead on the
stage's reading (32.8 ps) are the same in all three. r57 was kept. r58 was not carried past the
cure stage.

3 Release procedure z07
-----------------------

``make signoff`` ran from an empty build folder in a clean clone at d29d1e1. Its partition DEF
equals r54's and its top DEF equals r57's, byte for byte.

=====  ======  ==============================================================================
run    layout  result
=====  ======  ==============================================================================
s53    r54     whole run with ``--record``: SIGNOFF PASS, setup +32.0 ps at SS, hold +7.6 ps at
               FF, as s49
s54    r57     whole run with ``--record``: SIGNOFF PASS, setup +33.1 ps at SS, hold +4.9 ps at
               FF (bus_in_data[415] into bus stage 0), port skew 32.8 ps against 40.7 ps, cell
               area 6,881.4 um2, power 86.9 mW, IR drop 0.66% VDD and 0.84% VSS; coverage 97.9%
               of lines and 97.2% of branches; mutants 30 of 30 and 17 of 20
f20    r54,    own checks: flat timing func SS setup +32.0 and hold +12.1 ps, func FF hold
       r57     +5.4 ps, shift FF hold +4.6 ps, 0 unconstrained endpoints; core_clk spread 87.1 ps,
               insertion 386.8 ps, axi_clk 506.7 ps; lanes; SLVT 10.1%; scan shift of all ten
               chains; floorplan 58.8% and 53.97% (16,227.0 um2 in 30,065.4 um2); spares 16.87
               and 16.33 um: all pass
h11    both    hand-off and its check: 12 of 12, each SDC alone gives sign-off's worst setup
               and hold at SS, FF and TT
s55    r54     release run: SIGNOFF PASS, recorded figures compared (17 of 17)
s56    r57     release run: SIGNOFF PASS, recorded figures compared (17 of 17)
=====  ======  ==============================================================================

``make signoff`` passed every step, in 2 h 48 min (20:40 to 23:28 on this machine).

4 Not done
----------

- Crosstalk by the layout tool's estimate is still not cured: r57 misses setup at SS by 52.7 ps
  and hold at FF by 7.9 ps. Neither is a sign-off check.
- r58's layout was not finished or signed off, and its utilization was not measured.
- The lock check is not applicable in the clean clone of z07.
