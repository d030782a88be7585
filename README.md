# Urubamba-BME

Urubamba-BME is the multi-beam receive measurement engine of the modem. Each of its four
sub-array chains takes one front-end lane (983.04 Msps, 12-bit I and Q), removes DC offset and
IQ imbalance, decimates by four and correlates against a register-seeded QPSK reference over
LAGS lags. The top accumulates the signal and sample covariance matrices of the four decimated
streams per resource and slot, stores them in six SRAMs, scores a 256-entry phase codebook
against them and reports the best four codewords of every resource on a 64-bit valid/ready
stream. The chain partition `bme_chain` is hardened once and placed four times in the top
`bme_top`, in ASAP7 at 1228.8 MHz (813.8 ps), closed at SS (0.63 V, 100 C) with hold also at FF.

![bme_top after routing](doc/images/bme_top_routed.png)

The picture shows the routed changed top of release 1.2 (run e20 on the base r45, whose DEF the release run's e21 on r47 repeats in every figure), drawn from its GDS: the four partitions in a column on the west in lane order, the pass-through bus crossing
them straight down on M6 and M7, the covariance SRAMs in rows of three on the north and south
edges, the codebook and score SRAMs in the middle band, and the top's own logic between and east
of them. Supply wiring is drawn dark grey. `doc/images/bme_chain_routed.png` shows the routed
partition with its spares (layout r27).

## Status

Release 1.2 is commit 2dabdfa, and its base commit is 45c2405 (`eco/BASE_COMMIT`). One
`make signoff` from an empty build folder at that commit (run z05, `runs/release_1.2.rst`)
rebuilt the partition (layout r46) and the top's base (layout r47) to GDS from committed files,
made the change of function on the base's spares in metal and vias alone (e21), and ran, one after
the other, the whole sign-off runs with `--record` of the partition (s38), the base top (s39) and
the changed top (s40), all three **SIGNOFF PASS** and leaving `runs/signoff.csv` unchanged; every
own check on the base top (f14) and on the changed top (f15), all passing; the hand-off of the
partition and the changed top and its check (h09, 12 of 12); and the release runs of the
partition (s41) and the changed top (s42), both **SIGNOFF PASS** with every release bar met. The
top's hand-off manifest names run z05 and the clean commit 2dabdfa for every file. `make ci` gave
14 passed and 0 failed in a clean clone with an empty HOME at c42dfff, whose tree differs from
2dabdfa only in the order of two calls in the release recipe, and again at b5ce547, the commit
that records z05. The figures of this section and of
the table come from z05's runs unless they name another; `runs/signoff_excerpts_1.2.txt` holds
lines of their reports. The commits after 2dabdfa add only run records and documents.

* The change of function (ID version 2 and a clearable OVERRUN_COUNT) is the patch
  `eco/01-overrun-clear.patch`, with its bench, model and interface text, so the committed tree
  keeps release 1.1's function. `make eco-bench-base` runs the changed bench on the committed RTL,
  where all eleven runs fail, as they must (they read ID), and `make eco-bound-check` runs the
  checker of a clear in the cycle of a loss on the changed top (both pass).
* Both levels carry planned spare cells (`runs/base_1.2.rst`, integration notes section 10.3):
  288 in the partition (36 flops) and 1,040 in the top (104 flops), every logic cell within
  16.9 um of a cluster. `make checks-spares` passes on both.
* The base of release 1.2 is commit 45c2405. Built at the release commit, its partition gave
  SIGNOFF PASS in s38 (setup +32.0 ps at SS, hold +7.6 ps at FF) and its top in s39 (setup
  +46.0 ps at SS, hold +4.1 ps at FF, port skew 32.7 ps against 40.7 ps), the same figures as the
  earlier whole runs s28 and s34.
* The changed top was made from the base's spares by `make eco-metal-bme_top` (e21, the same
  change as e20 of `runs/eco_metal.rst`): 19 compare points, 39 spare gates, 87 nets routed
  again, every other wire held, and the changed top's netlist proved equal to the changed design.
  Whole run s40 of `signoff/bme_top.eco.toml` gave SIGNOFF PASS with frozen counting 0 cells
  added, removed, resized and moved and 87 nets routed again, setup +10.7 ps at SS and hold
  +4.1 ps at FF, and release run s42 passed every release bar.
* Crosstalk by the layout tool's estimate was measured on release 1.1 (x01) and on the bases
  (x02 on r39, x04 on r45, x05 on r47). The base keeps the bus nets at double spacing and repairs
  under the estimate by sizing. On r47 the estimate still misses setup by 61.2 ps at SS and hold by
  4.4 ps at FF, the same figures as on r45, and those misses are not cured (`runs/base_1.2.rst`, section 3).

Releases 1.1 and 1.0 are rebuilt from their own commits: checking out 9b92a35 and running `make
signoff` repeats z02, and checking out 64253a2 repeats z01.

Release 1.1 is commit 9b92a35. One `make signoff` from an empty build folder at that commit (run
z02, `runs/release_1.1.rst`) rebuilt both levels to GDS (layouts r25 and r26, whose final DEF
files are identical to r16's and r24's), ran the whole sign-off of `bme_chain` and then
`bme_top` with `--record` (runs s22 and s23, both **SIGNOFF PASS**, leaving `runs/signoff.csv`
unchanged), ran every own check (f09, all pass), built the hand-off views and checked them at
every mode and corner (h05, 12 of 12), and ended with the release runs of both levels on the
same layout (s24 and s25), which both gave **SIGNOFF PASS** with every release bar met. Release
1.1 is therefore signed off, and its hand-off manifest names the clean commit 9b92a35. It is
rebuilt from its own commit: checking out 9b92a35 and running `make signoff` repeats z02. The
commits after 9b92a35 add only run records and documents. `make ci` gave 11 passed and 0 failed
at 9b92a35 in a clean clone with an empty HOME. `runs/signoff_excerpts_1.1.txt` holds the lines
of z02's reports.

Release 1.1 recovers the area and power of the top (`runs/area_recovery.rst`). The partition's
RTL, layout and views are those of release 1.0. The top's die shrinks from 245.1 x 254.6 um to
232.1 x 254.6 um, which changes its outline, its east pins and SRAMs, its bus pins and its grid,
as the integration notes list in section 1.4.

Release 1.0 is commit 64253a2, signed off in run z01 (`runs/release_1.0.rst`), and it is rebuilt
from its own commit: checking out 64253a2 and running `make signoff` repeats z01. Its layouts,
rebuilt in this work, gave the same final DEF files.

The RTL is frozen at commit b8bf007. From then on an RTL change needs a reason from a report, a
review or a failing test, and coverage runs in CI beside the bench and mutant checks.

The following table gives each target with its figure for release 1.2, from the runs of z05 on
the partition r46 (s38, s41), the top's base r47 (s39, f14) and the changed top e21 (s40, s42,
f15, h09), and, where it moved, release 1.1's figure from the runs on r24 (s20, s21, f08, h04).
The inserted cells (i01) were counted on r45, whose sign-off figures r47 repeats.

| target | required | release 1.2 | release 1.1 | run |
|---|---|---|---|---|
| setup, SS, 5% OCV | >= 0 | chain +32.0 ps, changed top +10.7 ps, base top +46.0 ps (each level alone) | chain +27.9 ps, top +30.4 ps | s38, s40, s39 |
| hold, FF | >= 0 | chain +7.6 ps, changed top +4.1 ps, base top +4.1 ps (each level alone) | chain +6.3 ps, top +0.8 ps | s38, s40, s39 |
| flat timing across the hierarchy | >= 0 | changed top: func SS setup +10.6, hold +17.6 ps; func FF hold +4.1 ps; shift setup +563.6 ps at SS, hold +4.1 ps at FF; 0 unconstrained endpoints and 0 clock sinks without a clock in every mode and corner; the 248 tied inputs of free spare flops listed apart | func SS setup +27.8, hold +10.6 ps; func FF hold +1.9 ps; shift setup +660.4 ps | f15 |
| core_clk insertion, every sink | <= 595 ps | 363.5 ps at SS in func, 379.6 ps in shift (flat) | 382.2 and 386.6 ps | f15 |
| core_clk skew | <= 100 ps | spread over every sink, spare flops included, 76.9 ps at SS and 65.8 ps at FF in func, 93.0 and 69.7 ps in shift (flat) | 67.9, 51.5, 72.3 and 52.3 ps | f15 |
| port registers against their level's mean | <= 35 ps | top 32.7 ps (bus stage 0, led on purpose, against sign-off's 40.7 ps window), chain 16.1 ps at SS in func | top 21.8 ps, chain 6.2 ps | s39, s38 |
| axi_clk insertion | <= 700 ps | 486.0 ps at SS (flat) | 535.3 ps | f15 |
| lane clock insertion, per lane | <= 350 ps | 255.2 to 256.1 ps at SS | 263.0 to 263.8 ps | f15 |
| lane capture skew | <= 30 ps | 23.9 to 24.0 ps at SS | 22.1 to 22.3 ps | f15 |
| lane data-arrival spread | <= 60 ps | 25.5 to 27.1 ps at SS, 11.4 to 12.1 ps at FF | 25.6 to 26.0, 11.5 to 11.9 ps | f15 |
| lane capture setup and hold against the valid window | >= 0 | setup +221.1 ps, hold +166.0 ps at SS; FF passes | setup +258.1, hold +134.3 ps | f15 |
| static IR drop, top | <= 2.25% per rail | VDD 0.66%, VSS 0.77% at the 16 um pads of the feed points (base) | VDD 0.66%, VSS 1.02% | s39 |
| static IR drop, partition | <= 0.75% per rail | 0.10% | 0.12% | s38 |
| SLVT share | <= 32% of cells | 11.5% of the whole as routed (chain 11.6%, top 11.4%) | 11.4% (13.0%, 7.6%) | f15 |
| utilization | partitions 58%, top 53%, within one point | chain 58.8% of the outline, top 53.9% of its own area as routed, spares included | 57.7%, 53.1% | f14, f15 |
| outline | chain <= 7,300 um2, top <= 62,700 um2 | 7,260.3 and 59,107 um2 | | s38, s39 |
| outline aspect, channels | <= 1.15, <= 12 um | die 232.1 x 254.6 um, aspect 1.10; channels 8 um | | f14 |
| spare cells | 1% of logic cells (256 and 423 at least), one in ten a flop, every logic cell within 25 um of a cluster | chain 288 (36 flops), top 1,040 (104 flops), 39 of them in use in the changed top; worst distance 16.9 um in both | none | f15 |
| top cell area (goal) | <= 7,500 um2 | 6,874.4 um2 (base 6,874.4 um2) | 6,604.4 um2 | s40, s39 |
| top power (goal) | <= 94 mW | 87.0 mW with the partitions and SRAMs, bench workload at TT (base 87.0 mW) | 85.7 mW | s40, s39 |
| cells added by the top's layout (goal) | <= 12,000 | 6,402 (spares counted apart) | 4,517 | i01 |
| hold cells spare at every corner (goal) | <= 200 | **399, missed** | 60 | i01 |
| bus group (goal) | <= 2,052, 4 a bit | **2,627, missed** (1,042 of them hold cells) | 1,837 | i01 |
| cells | about 113,000 as placed | 148,864 logic cells as the spare check counts them (4 x 26,135 + 44,324), spares and tie cells apart, at LAGS = 24 | 144,503 counted in sign-off's netlists | f15 |
| score_cycles | <= 1,099 | 794 | | s40 |
| lane_samples_per_kcycle | >= 799 | 800 | | s40 |
| bus latency | exactly two core cycles | checked in every cycle of every bench run | | s40 |
| scan shift through every chain | every chain | 2 partition chains and 8 top chains of 3,792 to 3,793 flops shift a flush and a random pattern; spare flops outside the chains | | f15 |
| mutants | 26 of 30, 14 of 20 | chain 30 of 30 and 17 of 20, changed top 30 of 30 and 18 of 20 | | s38, s40 |
| coverage | 90% of lines and branches | chain 98.9% of lines and 97.2% of branches, changed top 97.9% and 97.2% | top 97.9% and 97.2% | s38, s40 |
| hand-off views | stand alone, no kit file | partition and changed top: every SDC of each mode and corner loaded alone gives 0 unconstrained endpoints and the worst setup and hold of sign-off at SS, FF and TT (12 of 12); the top's folder adds both spare inventories, the change list, the slacks before and after and the base commit | every SDC equal to sign-off (12 of 12) | h09 |

The core_clk skew is judged as the spread of the late arrivals over every register and SRAM
clock pin of both levels, in both modes, since scan shift is driven on the core_clk pin. The
cells added by the top's layout, the spare hold cells and the bus group are counted by
`scripts/inserted_cells.tcl` on r24 and on release 1.0 rebuilt, as `runs/area_recovery.rst`
describes.

## Open items and weaknesses

Nothing is pending in sign-off. The following remain, each described where it is named.

* The base commit 45c2405 names the layouts r27 and r45, on which s28, s34 and s36 wrote
  `runs/signoff.csv`. Those layouts were not kept. That the release's r46, r47 and e21 equal them
  rests on every recorded figure being equal (the release runs' record check), on x05 repeating
  x04's crosstalk report to the last digit, and on three builds on this machine (z03, z04, z05)
  giving the same final DEF files, not on a compare of the files themselves.
* The integration notes' sections 1 to 9 still give release 1.1's figures unless they name a run
  of the base; release 1.2's figures are in the table above and in section 10.
* `make signoff` ran the hand-off and its check as one call until commit 2dabdfa; under
  `make -j3` the check then read a folder still being written, and attempt z04 failed there
  (`runs/release_1.2.rst`).
* The metal-only change left one gate 25.1 um from its spare, 0.1 um over the plan's 25 um reach,
  because the AO22 spare beside the register file's read data (`spare_c84_6`) cannot be reached
  by the held route at its B pins (`runs/eco_metal.rst`). That is a finding about the spare plan,
  and the plan was not changed.
* By the layout tool's crosstalk estimate the base r45 misses setup at SS by 61.2 ps on 121
  endpoints and hold at FF by 4.4 ps on 197 bits of bus stage 0 (run x04), and the release's
  r47 gives the same figures (x05). Release 1.2 calls for failing paths to be cured at their cause
  and made part of the base; that is not done. Cures exist at the nets' cause (double spacing
  cured the worst net in trial), but none is part of the base, since the top is 15 um2 under its
  utilization limit. No other tool here times crosstalk, and noise is not analysed.
* Two goals of release 1.1's area recovery are missed on the base r45 (run i01,
  `make record-spare-hold-cells`): 399 hold cells are spare at every corner against at most 200,
  and the bus group holds 2,627 cells against at most 2,052, 1,042 of them hold cells. The port
  skew repair took bus stage 0's leaves from 44.6 to 32.7 ps of lead, so its inputs need hold
  cells that the lead had spared, and the ECO stage's 5 ps hold margin pads endpoints that meet
  hold without them. Neither goal is a sign-off limit, and the layout was not changed for them.
* The hand-off check times the lane_data inputs of the partitions in shift mode through the
  partition's shift view, which sign-off's merged view leaves unconstrained. On the changed top
  of e02 that path was the worst hold at FF (+1.3 ps against sign-off's +4.9 ps, h06), so the
  check failed there. On e20 and e21 it is not the worst, and the check passes (h07, h09), but a path that
  only the check times can still make it fail.
* Four surviving control mutants (chain 94, 104 and 107, and the top's 90) are neither killed nor
  proved. The top's 95 is proved equivalent. Mutant 107's proof gave no answer in 3,600 s, also
  with registers that no reset sets chosen after the reset (`doc/verification.rst`, section 7).
* Sign-off's rtl check rests 30 of the partition's and 894 of the top's register compare points on
  random cycles rather than a proof.
* The SRAMs' timing views are typical only, so sign-off calls paths touching them estimates.
* The design is 148,864 logic cells against the plan's 113,000, most of them in the synthesized
  logic of both levels (`runs/sizing.rst`).
* The top's hold slack is +4.1 ps at FF on the base. The ECO stage repairs hold to a 5 ps margin
  on its own timer, which reads up to 0.9 ps above sign-off on sign-off's parasitics.
* The ECO stage extracts the routed top with OpenROAD, as sign-off does, because the layout
  tool's own extraction read hold up to 4.7 ps better than sign-off (`tools/README.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file; `rtl/sim/` holds the SRAM overwrite models |
| `tb/` | the self-checking top testbench |
| `model/` | the bit-exact reference model and its tests |
| `tests/` | generated cases with their generator, the reset and scan harnesses, and the wrappers and mutator of the mutant proofs (`tests/equiv/`) |
| `doc/` | the specification, the interface, the integration notes, the review table and the test plan |
| `constraints/` | SDC of each level and mode |
| `flow/` | the layout stages and their settings, by level |
| `signoff/` | sign-off configurations, the specification's limits and the list of open items |
| `designs/` | each level's design description for sign-off |
| `scripts/` | the project's own checks and the generators of the feed points, merged views and pictures |
| `runs/` | the run table and the records of the runs that decided something |
| `eco/` | functional ECO patches after release, applied by `make eco-tree` (`eco/README.rst`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The tools needed are the machine's synthesis, layout, simulation and equivalence tools (named
in `tools/README.rst`), the open tools OpenROAD, Verilator and KLayout with the ASAP7 platform
under `$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`, which is the project's
sign-off: only SIGNOFF PASS is signed off.

    make ci                # the checks of every landing; this is the test command
    make gds-bme_chain     # the partition from RTL to GDS
    make gds-bme_top       # the top, on the routed partition's views
    make handoff           # hand-off views of both levels in build/handoff (after sign-off);
                           # HANDOFF_TOP=eco hands off the changed top with the ECO's files
    make checks-handoff    # each hand-off SDC alone in a fresh timer session, against sign-off
                           # at every corner that sign-off timed
    make signoff           # release 1.2: both bases to GDS and the ECO, whole runs with --record
                           # of the partition, base top and changed top, own checks on both tops,
                           # hand-off of the changed top and its check, then the release runs
    make eco-tree          # the patches in eco/ applied to a copy of the tree in build/eco/tree
    make eco-synth-bme_top # the changed top synthesized as the base was, in build/flow/bme_top_eco
    make eco-metal-bme_top # the change made on the routed base's spares in metal and vias alone,
                           # with its change list, timing before and after, proof and GDS
    make record-inserted-cells   # the top's inserted cells by cause and net group
    make checks-spares     # the spare cells of both levels against their plan, with inventories
    make crosstalk-bme_top # the layout tool's crosstalk estimate of the routed top
    make images            # pictures of both routed levels from their GDS
    make -f tools/mutant_proofs.mk proof-top95   # one of the surviving mutants' equivalence runs

`make ci` runs the model's tests, the lock, design, bench, coverage and mutant checks of both
levels, the chain through its scan stitch with its flow, floorplan and equivalence checks, the
early sign-off runs of both levels, the four-state reset simulation and the scan harness's own
test, and ends with a line `N passed, N failed`. Builds go to `build/`, which is not committed.

The hand-off folder of each level holds its GDS, LEF abstract, Liberty views at SS, FF and TT for
each mode, netlist, sign-off's SPEF, one SDC per mode and corner written from the routed
design with numeric delays, which reads no file outside the folder, and the inventory of its
spare cells. It holds no file of the kit:
its script `clock_gate_views.py` derives the kit's sequential Liberty with timed clock gates from
the receiver's own kit. The top's folder adds the lane reports
and a manifest of every file with the stage, run and commit that made it. The partition also has,
for the top and sign-off, one view per corner that adds the shift view's scan port arcs to the
functional one (`scripts/merge_views.py`). The integration notes (`doc/integration.rst`) give the
outline, pins, supply, clocks, budgets, resets, scan and the ECO procedure for the next level. A sign-off run can read another layout build with
`-D flow=FOLDER`. The layout repeats exactly: a rebuild from an empty build folder gave a
final DEF of the top identical to the one before, and on a replaced machine runs r11 and r12
gave the slack, area and instance counts of r09 and r10.
