Release 1.0, run z01
====================

Run z01 is one ``make signoff`` at commit 64253a2 from an empty build folder, on 15 cores with
the layout stages pinned to 4 and 8 threads and sign-off to ``-j 12``. It started at 18:23 and
made, in this order, the runs in the table below.

======  ==========================================================  ===========  ===================
run     step                                                        time         result
======  ==========================================================  ===========  ===================
r16     bme_chain from RTL to GDS and views, with the ECO stage     14 min with  no ECO change;
                                                                    r17          final DEF = r11's
r17     bme_top from RTL to GDS, with the ECO stage                              4 cells resized by
                                                                                 the ECO stage;
                                                                                 final DEF = r15's
s12     ``signoff run signoff/bme_chain.toml --record``             31 min       SIGNOFF PASS
s13     ``signoff run signoff/bme_top.toml --record``               59 min       SIGNOFF PASS
f07     own checks: flat timing in both modes at SS and FF, lane    8 min        all pass
        report at SS and FF, SLVT share, scan shift of all ten
        chains, floorplan and utilization targets
h02     hand-off views of both levels and their check               7 min        8 of 8 pass
s14     ``signoff run signoff/bme_chain.toml --release``            41 min       SIGNOFF PASS
s15     ``signoff run signoff/bme_top.toml --release``              55 min       SIGNOFF PASS
======  ==========================================================  ===========  ===================

The ECO stage of r17 found setup at -19.1 ps on the extracted wires of the routed top and
brought it to +17.4 ps by four cell swaps to a faster threshold, with seven nets routed again,
exactly as in r15. s13 recorded the moved figures of the top in ``runs/signoff.csv`` (setup
+23.5 ps, hold +5.5 ps, power 98.4 mW, IR 1.65%); s12's figures equal s08's.

Sign-off
--------

Excerpts of s12 and s13 (``runs/signoff_excerpts.txt`` has every check line):

::

   PASS  slack        30 of 30 items passed, 144 s
   PASS  goals        1 of 1 items passed, 0 s            7260.3 (at most 7300)
   SIGNOFF PASS bme_chain: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  ir           2 of 2 items passed, 2796 s         1.5434 % and 1.6536 % (at most 2.25)
   PASS  goals        3 of 3 items passed, 0 s            794, 800, 62406 (at most 62700)
   SIGNOFF PASS bme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both outline goals pass: the partition's die is 7,260.3 um2 against 7,300 and the top's
62,406 um2 against 62,700.

Own checks
----------

=====================================  =================================  ========
check                                  figure                             verdict
=====================================  =================================  ========
flat, func SS                          setup +23.1 ps, spread 85.6 ps,    pass
                                       core_clk 413.7 ps, axi_clk
                                       550.7 ps
flat, func FF                          hold +5.5 ps, spread 55.1 ps       pass
flat, shift SS                         setup +554.8 ps, spread 85.6 ps    pass
flat, shift FF                         hold +5.5 ps, spread 56.5 ps       pass
lanes, SS                              insertion 263.1 to 263.5 ps, skew  pass
                                       22.2 ps, spread 30.6 to 32.0 ps
lanes, FF                              spread 14.1 to 14.7 ps             pass
SLVT share                             10.2% (chain 13.0%, top 5.7%)      pass
scan shift                             2 + 8 chains, 0 bits wrong         pass
floorplan and utilization              chain 57.7%, top 53.1%, aspect     pass
                                       1.039
=====================================  =================================  ========

Hand-off
--------

The check loaded each hand-off SDC alone with the hand-off netlist, SPEF and Liberty in a fresh
timer session:

::

   check handoff: bme_chain func SS, 0 unconstrained, setup 27.865 ps (sign-off 27.865): pass
   check handoff: bme_chain shift FF, 0 unconstrained, hold 6.796 ps (sign-off 6.306): pass
   check handoff: bme_top func SS, 0 unconstrained, setup 23.527 ps (sign-off 23.527): pass
   check handoff: bme_top func FF, 0 unconstrained, hold 5.456 ps (sign-off 5.456): pass
   check handoff: bme_top shift SS, 0 unconstrained, setup 550.085 ps (sign-off 549.165): pass

The manifest names commit 64253a2 "+ uncommitted changes". The only change in the tree at that
point was ``runs/signoff.csv``, which s13 had just recorded; it is committed after the run.

Release runs
------------

Both release runs passed every release bar on the layouts of s12 and s13, and their record check
compared the measured figures with those that s12 and s13 wrote into ``runs/signoff.csv``:

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bme_chain: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make signoff`` ended with exit status 0 after 211 minutes. Nothing in the run failed, and
nothing was skipped but the checks that sign-off calls not applicable (no antenna rules in the
kit, no frozen or rebuilt views and no project faults listed, and at the partition no macro).

Not checked in z01: the TT corner in the hand-off check, and the survivors' proofs, which are not
part of ``make signoff`` (``tools/mutant_proofs.mk``).
