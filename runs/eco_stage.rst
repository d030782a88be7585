ECO stage, first runs
=====================

The ECO stage runs on each level's routed database, between detailed routing and finishing. It
extracts the routed wires, times every mode at SS and FF on them, and repairs slew,
capacitance, fanout, setup and hold in place only where a figure misses the stage's margin
(partition 0 ps, top 5 ps for setup and hold). New and resized cells are legalized with every
other cell locked, the touched nets and any net left without wires are routed again, and the
timing is extracted once more. ``reports/eco_changes.rpt`` lists each added, resized and removed
cell and each net routed again, with the worst slack of every scene before and after. The stage
stops the flow if a miss gets worse or a limit gains violations.

The repair on extracted wires that the top's detailed-route stage made up to run r12 moved into
this stage, written with the timer's and the repair's own commands. A repair pass takes the
wires off every net it tries, even one it then leaves as it was (188 nets of the partition in
the first trial), so the stage calls a repair only where its figure misses.

First runs
----------

Runs r13 (partition) and r14 (top) are the first builds with the stage. Neither needed a
change, so each final database equals its routed one.

=========  =================  ================  =========
run        setup WNS          hold WNS          changes
=========  =================  ================  =========
r13        +24.1 ps (SS)      +5.8 ps (FF)      none
r14        +17.5 ps (SS)      +7.1 ps (FF)      none
=========  =================  ================  =========

::

   eco: 0 added, 0 resized, 0 removed, 0 nets routed again; setup 24.1 to 24.1 ps, hold 5.8 to 5.8 ps
   eco: 0 added, 0 resized, 0 removed, 0 nets routed again; setup 17.5 to 17.5 ps, hold 7.1 to 7.1 ps

Trial with a repair to make
---------------------------

To see the repair and the incremental route work, the stage was run once on a copy of the
partition's settings with a hold margin of 12 ps, on r13's routed database, outside the build
(run e01). It added 979 hold buffers and resized 28 cells, routed 2,025 nets again with no
violation left by the router, and raised hold at FF from +5.8 to +11.9 ps with setup unchanged:

::

   before   FF         setup    236.9 ps   hold      5.8 ps
   after    FF         setup    236.6 ps   hold     11.9 ps
   changes  979 added, 28 resized, 0 removed, 2025 nets routed again

The trial's database went no further: sign-off was not run on it. It also shows the cost of
hold margin in the partition, about 160 buffers for each picosecond at FF.
