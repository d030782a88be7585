Release procedure z08 at f0108b0
================================

Run z08 is one ``make signoff HANDOFF_RUN=z08`` from an empty build folder in a clean clone at
commit f0108b0. It repeats z07 (commit d29d1e1) at a commit that holds the hand-off manifest's new
test of the commit (9732b8e), the documents of the lane pause and the proofs of the surviving
mutants, none of which is an input of the layouts or of sign-off. Its purpose is a hand-off
manifest of record that names its commit and run.

1 Results
---------

Both final DEFs equal z07's byte for byte (partition a7119cb6, top 7412bec7, the same as r54 and
r57), and every step of the procedure passed.

=====  ======  ==============================================================================
run    layout  result
=====  ======  ==============================================================================
s57    r54     whole run with ``--record``: SIGNOFF PASS, 26 checks passed; excerpts equal s53's
s58    r57     whole run with ``--record``: SIGNOFF PASS, 28 checks passed; setup +33.1 ps at SS,
               hold +4.9 ps at FF, port skew 32.8 ps, 86.95 mW, IR drop 0.66% and 0.84%;
               excerpts equal s54's
f21    r54,    own checks: flat timing in both modes at SS and FF, lanes, SLVT 10.1%, scan shift
       r57     of all ten chains, floorplan, spares: all pass; flat and lane reports equal f20's
               but for the build folder that they name
h13    both    hand-off and its check: 12 of 12, each SDC alone gives sign-off's worst setup
               and hold at SS, FF and TT
s59    r54     release run: SIGNOFF PASS, 27 checks passed, recorded figures compared (17 of 17)
s60    r57     release run: SIGNOFF PASS, 29 checks passed, recorded figures compared (17 of 17)
=====  ======  ==============================================================================

The whole runs recorded the same figures as z07, so ``runs/signoff.csv`` stayed unchanged in the
clone, and its manifest names f0108b0 alone with the run z08 in each file's row:

::

   bme_chain/bme_chain.func.FF.sdc   90107  9671f846...  handoff-bme_chain  z08  f0108b060cded5f215b108ce643746c0a45dfa15

That the test now leaves a rewritten ``runs/signoff.csv`` out is shown by h12
(Integration notes, section 1.1), not by z08. The hand-off's files equal h11's but for dates in
the GDS and SPEF and the build folder named in the lane reports, and both GDS compare equal in
content. The procedure took 2 h 37 min (03:29 to 06:06 on this machine).

2 Not done
----------

- The lock check is not applicable in the clean clone, as in z07.
- The commits after f0108b0 add the AXI reset gate's proof and its CI step, and documents.
  z08 did not run on them.
