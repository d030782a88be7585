==========================
Functional ECO patches
==========================

A functional change after release is made here, never in ``rtl/``, ``constraints/`` or
``flow/``. Each change is one patch for ``patch -p1`` against the released commit, named
``NN-short-name.patch`` so that the patches apply in order.

``make eco-tree`` copies the committed tree to ``build/eco/tree`` and applies every patch in
this folder to the copy. It fails on a patch that does not apply. The changed top is then made
from the released base in metal and vias alone, and signed off with its own configuration,
``signoff/bme_top.eco.toml``, as the integration notes describe in section 10.2.

The RTL, model, bench and interface of the tree hold patch 01 from commit dcd25c4 on, and the
top is laid out again from that RTL, so the patch no longer applies and neither ``make signoff``
nor CI runs this stage. The stage and its scripts run at release 1.2 (commit 2dabdfa, base
45c2405) and at commit fa51959, the last commit whose tree keeps release 1.1's function.

The patches are listed below.

=============================  ===========================================================
patch                          change
=============================  ===========================================================
``01-overrun-clear.patch``     ID reads 0x424D4502, and a write with any strobe clears
                               OVERRUN_COUNT; RTL, interface text, bench, model and a
                               checker of the clear against a loss in the same cycle
=============================  ===========================================================

The stage is run from the repository root as below, on a base whose routed DEF, partition
views and partition GDS exist. It only reads the base.

::

   make eco-tree
   make eco-synth-bme_top
   make eco-metal-bme_top            # ECO_BASE=FOLDER reads a base built elsewhere
   signoff run signoff/bme_top.eco.toml --record --out build/signoff/bme_top.eco
   signoff run signoff/bme_top.eco.toml --release --out build/signoff/release-bme_top.eco

``make eco-metal-bme_top`` fails when the route of the changed nets leaves a violation. It then
runs the stage again, with the nets of two symmetric inputs of the spare beside the violation
traded, then with one of them tied, then with that spare left out (``avoid_spares.txt``,
``swap_pins.txt`` and ``remap_pins.txt`` in the stage's folder), up to four times.

The own checks and the hand-off of the changed top read its layout and sign-off run as below.
``BASE_COMMIT`` names the commit of the base layers, which the hand-off writes into the top's
folder. It must be changed with the base.

::

   make -k checks-flat checks-lanes checks-slvt checks-scan-bme_chain checks-scan-bme_top \
     checks-floorplan checks-spares CHECK_STAGE=routed CHECK_CHAIN_DEF=build/flow/bme_chain/final.def \
     CHECK_TOP_RUN=bme_top.eco CHECK_TOP_DEF=build/flow/bme_top_eco/final.def CHECKS_BUILD=build/checks/eco
   make handoff checks-handoff HANDOFF_TOP=eco

At those commits ``make signoff`` runs all of it for the release, after both bases and the ECO.
