Release 1.2, run z05
====================

Run z05 is one ``make -j3 signoff HANDOFF_RUN=z05`` at commit 2dabdfa from an empty build folder,
in a worktree of its own beside the lock of the specification's limits, on 15 cores with the layout stages
pinned to 4 and 8 threads and sign-off to ``-j 14``. The commit already carried
``runs/signoff.csv`` from the whole runs s28 (partition), s34 (base top) and s36 (changed top)
of the same layouts. Its base commit is 45c2405 (``eco/BASE_COMMIT``). The run started at 22:37
and made, in this order, the runs in the table below.

======  ==========================================================  ===========  ===================
run     step                                                        time         result
======  ==========================================================  ===========  ===================
r46     bme_chain from RTL to GDS and routed views, with the ECO    2 min        final DEF equal to
        stage                                                                    z03's and z04's
r47     bme_top's base from RTL to GDS, with the ECO stage          9 min        final DEF equal to
                                                                                 z03's and z04's
e21     ``make eco-tree`` and ``make eco-metal-bme_top`` on r47     5 min        19 points, 39 spare
                                                                                 gates, 87 nets
                                                                                 routed again, one
                                                                                 finding; proof
                                                                                 EQUIVALENT
s38     ``signoff run signoff/bme_chain.toml --record``             16 min        SIGNOFF PASS
s39     ``signoff run signoff/bme_top.toml --record``               23 min        SIGNOFF PASS
s40     ``signoff run signoff/bme_top.eco.toml --record``           31 min        SIGNOFF PASS
f14     own checks on the base top r47 with the partition r46       1 min        all pass
f15     own checks on the changed top e21 with the partition r46    1 min        all pass
h09     ``make handoff HANDOFF_TOP=eco``, then                      7 min        12 of 12 pass
        ``make checks-handoff HANDOFF_TOP=eco``
s41     ``signoff run signoff/bme_chain.toml --release``            17 min        SIGNOFF PASS
s42     ``signoff run signoff/bme_top.eco.toml --release``          31 min        SIGNOFF PASS
======  ==========================================================  ===========  ===================

``make signoff`` exited 0 after 141 minutes ("signoff: every step passed"); no step was written
to its list of failed steps. Every whole run gave SIGNOFF PASS, and the three record runs left
``runs/signoff.csv`` unchanged, so the tree stayed clean. Both release runs gave SIGNOFF PASS with
every release bar, the lock compared (PASS) and their record checks finding every main figure
within 2% of ``runs/signoff.csv`` (17 of 17 each). The layout times are short because the
synthesis and layout stages finished in seconds to minutes on this machine; the sign-off runs
take most of the run. The clean-clone CI run (``.ci/run`` with an empty HOME) gave 14 passed,
0 failed at c42dfff, before z04, and at b5ce547, the commit of this record, after z05.

Layouts
-------

The final DEF files of the three layouts are equal, byte for byte, in z03, z04 and z05 (sha256
below). No earlier build's DEF was kept to compare with r27, r45 and e20, but every figure that
the whole runs s38, s39 and s40 wrote equals the figure that s28, s34 and s36 had written on those
layouts, so ``runs/signoff.csv`` stayed unchanged. The merged GDS files differ in their bytes
between builds, as they did in release 1.1 (the dates of their headers).

==========  ==================  =========================================
layout      final DEF           sha256, first 16 digits
==========  ==================  =========================================
r46         partition           a7119cb68ab7f7d3
r47         base top            d2c9ee4cd9afcf6d
e21         changed top         241a06859419512e
==========  ==================  =========================================

Sign-off
--------

Excerpts of s38 to s42 (``runs/signoff_excerpts_1.2.txt`` has every check line):

::

   == s38, signoff run signoff/bme_chain.toml -j 14 --record
   PASS  lock         3 of 3 items passed, 0 s
   SIGNOFF PASS bme_chain: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   == s39, signoff run signoff/bme_top.toml -j 14 --record
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS bme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   == s40, signoff run signoff/bme_top.eco.toml -j 14 --record
   PASS  equiv        6 of 6 items passed, 131 s
   PASS  frozen       10 of 10 items passed, 178 s
   SIGNOFF PASS bme_top.eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   == s41, signoff run signoff/bme_chain.toml -j 14 --release
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bme_chain: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   == s42, signoff run signoff/bme_top.eco.toml -j 14 --release
   PASS  frozen       10 of 10 items passed, 196 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bme_top.eco: 31 passed; not applicable: antenna, rebuilt, faults

=============  ==============  ==============  ==============  ==================
figure         s38 partition   s39 base top    s40 changed     release 1.1
                                               top             (s22, s23)
=============  ==============  ==============  ==============  ==================
setup, SS      +32.0 ps        +46.0 ps        +10.7 ps        +27.9, +30.4 ps
hold, FF       +7.6 ps         +4.1 ps         +4.1 ps         +6.3, +0.8 ps
cell area      4,239.3 um2     6,874.4 um2     6,874.4 um2     4,161, 6,604.4 um2
power          8.51 mW         87.0 mW         87.0 mW         85.7 mW (top)
=============  ==============  ==============  ==============  ==================

The frozen check of s40 and s42 kept the base layers, clock tree, pins, pin order, outline,
ports and the layers M8, M9, V7 and V8 of r47's final DEF with 0 changes, and counted 0 cells
added, removed, resized and moved and 87 nets routed again. Sign-off writes those counts to its
report (``report.json``) and not to ``runs/signoff.csv``; ``runs/runs.csv`` holds them in row
s40. The mutant check of s40 and s42 gave 30 of 30 and 18 of 20 (90%), as in s36, with control
mutant 95 proved equivalent; the partition's s38 and s41 gave 30 of 30 and 17 of 20 (85%), one set
aside. The surviving mutants are those that the README lists as open.

Own checks
----------

Both tops were checked on sign-off's netlists and parasitics of s38 with s39 (f14) and s40 (f15).
Figures in ps.

=====================================  =====================================  =====================================
check                                  f14, base top r47                      f15, changed top e21
=====================================  =====================================  =====================================
flat, func SS                          setup +32.0, hold +17.6; spread 77.0;  setup +10.6, hold +17.6; spread 76.9;
                                       core_clk 363.4, axi_clk 485.7          core_clk 363.5, axi_clk 486.0
flat, func FF                          hold +4.1; spread 65.9                 hold +4.1; spread 65.8
flat, shift SS                         setup +563.7; spread 93.1;             setup +563.6; spread 93.0;
                                       core_clk 379.5                         core_clk 379.6
flat, shift FF                         hold +4.1; spread 69.7                 hold +4.1; spread 69.7
flat, every session                    0 unconstrained endpoints, 0 of        the same
                                       30,979 clock sinks without a clock,
                                       248 tied spare flop inputs apart
lanes, SS                              insertion 255.2 to 256.1, skew 23.9    the same
                                       to 24.0, spread 25.5 to 27.1
lanes, FF                              spread 11.4 to 12.1                    the same
SLVT share                             11.5% (chain 11.6%, top 11.4%)         the same
scan shift                             2 + 8 chains, 0 bits wrong             the same
floorplan and utilization              chain 58.8%, top 53.9%, aspect 1.097   the same
spares                                 288 and 1,040 free, worst 16.87 um     39 in use, 1,001 free in the top,
                                                                              worst 16.87 um
=====================================  =====================================  =====================================

Every figure equals f11 (base r45) and f13 (change e20).

Hand-off
--------

``make handoff HANDOFF_TOP=eco`` built the folders of the partition and the changed top from
s38 and s40, with both spare inventories, the ECO's change list, the slacks before and after at
every mode and corner and the base commit 45c2405, and a manifest that names run z05 and commit
2dabdfa for every file. ``make checks-handoff HANDOFF_TOP=eco`` then loaded every hand-off SDC of
each level, mode and corner alone with the folder's netlist, SPEF and derived cells: 0
unconstrained endpoints and sign-off's worst setup and hold in all 12 (h09), and no kit file in
either folder.

Attempts before z05
-------------------

* z03, at commit c42dfff, ran in a worktree under ``/var/cache`` with no lock beside it, so that
  sign-off's lock check of the partition's whole run read N/A ("there is no lock, so nothing was
  compared"). The run was stopped after that whole run (SIGNOFF PASS), since a release must
  compare the lock.
* z04, at commit c42dfff beside the lock, rebuilt the same three layouts and gave SIGNOFF PASS
  in the three whole runs with ``--record`` (figures equal to s28, s34 and s36, the tree left
  clean) and passed every own check on both tops. Its hand-off step failed: the recipe called
  ``make handoff checks-handoff`` as one call, and under ``make -j3`` the check started beside
  the build and found no hand-off folder ("build/handoff/bme_chain is missing"). The run was
  stopped in the partition's release run. Commit 2dabdfa makes the hand-off and its check two
  calls. On z04's build the two calls were then run by hand (run h08): both folders were built
  and 12 of 12 hand-off SDCs gave sign-off's worst setup and hold. h08 was made outside
  ``make signoff`` and is not part of the release.

Not checked
-----------

* The release runs compare the main figures with ``runs/signoff.csv``, which s28, s34 and s36
  wrote on the layouts r27, r45 and e20. Those layouts were not kept, so their sameness with
  r46, r47 and e21 rests on the equal figures and on three builds on this machine giving equal
  DEF files, not on a compare of the files themselves.
* The crosstalk estimate (``make crosstalk-bme_top``) is not part of ``make signoff`` and was not
  run on r47. Run x04 measured it on r45.
