Release 1.1, run z02
====================

Run z02 is one ``make signoff HANDOFF_RUN=z02`` at commit 9b92a35 from an empty build folder,
on 15 cores with the layout stages pinned to 4 and 8 threads and sign-off to ``-j 14``. The
commit already carried ``runs/signoff.csv`` from the whole runs s20 and s21 of the same layout.
The run started at 03:10 and made, in this order, the runs in the table below. The clean-clone
CI run at the same commit (``.ci/run`` with an empty HOME) shared the machine for its first
17 minutes and gave 11 passed, 0 failed.

======  ==========================================================  ===========  ===================
run     step                                                        time         result
======  ==========================================================  ===========  ===================
r25     bme_chain from RTL to GDS and views, with the ECO stage     5 min with   no ECO change;
                                                                    r26          final DEF = r16's
r26     bme_top from RTL to GDS, with the ECO stage                              1,061 hold cells by
                                                                                 the ECO stage;
                                                                                 final DEF = r24's
s22     ``signoff run signoff/bme_chain.toml --record``             15 min       SIGNOFF PASS
s23     ``signoff run signoff/bme_top.toml --record``               23 min       SIGNOFF PASS
f09     own checks: flat timing in both modes at SS and FF with     1 min        all pass
        the endpoint and clock sink counts, lane report at SS and
        FF, SLVT share, scan shift of all ten chains, floorplan
        and utilization targets
h05     hand-off views of both levels and their check at every      6 min        12 of 12 pass
        mode and corner
s24     ``signoff run signoff/bme_chain.toml --release``            19 min       SIGNOFF PASS
s25     ``signoff run signoff/bme_top.toml --release``              27 min       SIGNOFF PASS
======  ==========================================================  ===========  ===================

``make signoff`` exited 0 after 98 minutes. Both release runs gave SIGNOFF PASS with every
release bar, and their record checks found every main figure within 2% of
``runs/signoff.csv`` (17 of 17). The record runs left that file unchanged, so the tree stayed
clean, and the top's hand-off manifest names run z02 and commit 9b92a35 for every file.

Sign-off
--------

Excerpts of s22, s23, s24 and s25 (``runs/signoff_excerpts_1.1.txt`` has every check line):

::

   == s22, signoff run signoff/bme_chain.toml -j 14 --record
   PASS  ir           2 of 2 items passed, 839 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS bme_chain: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   == s23, signoff run signoff/bme_top.toml -j 14 --record
   PASS  ir           2 of 2 items passed, 1098 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS bme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   == s24, signoff run signoff/bme_chain.toml -j 14 --release
   PASS  ir           2 of 2 items passed, 856 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bme_chain: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   == s25, signoff run signoff/bme_top.toml -j 14 --release
   PASS  ir           2 of 2 items passed, 1393 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The goals of the top pass: die 59,107 um2 against 62,700, cell area 6,604.4 um2 against 7,500
and power 85.7 mW against 94.

Own checks
----------

=====================================  =================================  ========
check                                  figure                             verdict
=====================================  =================================  ========
flat, func SS                          setup +27.8 ps, spread 67.9 ps,    pass
                                       core_clk 382.2 ps, axi_clk
                                       535.3 ps
flat, func FF                          hold +1.9 ps, spread 51.5 ps       pass
flat, shift SS                         setup +660.4 ps, spread 72.3 ps    pass
flat, shift FF                         hold +1.9 ps, spread 52.3 ps       pass
flat, every session                    0 unconstrained endpoints, 0 of    pass
                                       30,731 clock sinks without a
                                       clock
lanes, SS                              insertion 263.0 to 263.8 ps, skew  pass
                                       22.1 to 22.3 ps, spread 25.6 to
                                       26.0 ps
lanes, FF                              spread 11.5 to 11.9 ps             pass
SLVT share                             11.4% (chain 13.0%, top 7.6%)      pass
scan shift                             2 + 8 chains, 0 bits wrong         pass
floorplan and utilization              chain 57.7%, top 53.1%, aspect     pass
                                       1.097
=====================================  =================================  ========

Hand-off
--------

Every hand-off SDC of each level, mode and corner was loaded alone with the hand-off netlist and
SPEF, the cells derived by the folder's own script and the libraries of its corner, and every
worst setup and hold slack equals sign-off's to the last digit given, as in h04
(``runs/handoff_check.rst``, section 7).

Not checked
-----------

* The merged GDS files of z02 differ in their bytes from those of the earlier builds. Read
  record by record, the top's GDS equals r24's once the dates of its library and cell headers
  are set aside, and so does the partition's GDS against r16's rebuild.
