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

The picture shows the routed top of the base of release 1.2 (layout r41), drawn from its GDS: the four partitions in a column on the west in lane order, the pass-through bus crossing
them straight down on M6 and M7, the covariance SRAMs in rows of three on the north and south
edges, the codebook and score SRAMs in the middle band, and the top's own logic between and east
of them. Supply wiring is drawn dark grey. `doc/images/bme_chain_routed.png` shows the routed
partition with its spares (layout r27).

## Status

Release 1.1 (commit 9b92a35) is the release that is signed off. The work toward release 1.2,
which adds spare cells to the base layers of both levels and makes one change of function in
the top on metal alone, is in progress and is described first. Release 1.2 has not been made:
its run of `make signoff` from an empty build folder has not been run.

* The change of function (ID version 2 and a clearable OVERRUN_COUNT) is the patch
  `eco/01-overrun-clear.patch`, with its bench, model and interface text, so the committed tree
  keeps release 1.1's function. `make eco-bench-base` runs the changed bench on the committed RTL,
  where all eleven runs fail, as they must (they read ID), and `make eco-bound-check` runs the
  checker of a clear in the cycle of a loss on the changed top (both pass).
* Both levels carry planned spare cells (`runs/base_1.2.rst`, integration notes section 10.3):
  288 in the partition (36 flops) and 1,040 in the top (104 flops), every logic cell within
  16.9 um of a cluster. `make checks-spares` passes on both.
* The partition with spares (layout r27) gave SIGNOFF PASS in whole run s28.
* The top's base (layout r41, commit 75fe599) failed one check in whole run s31: the port skew of
  core_clk in func mode at SS is 43.8 ps on bus stage 0 against 40.7 ps (62 of 1,223 port
  registers over), because the spares made the top's tree deeper and one buffer of lead is now
  worth 27 to 58 ps. Every other check passed. The base is therefore not signed off.
* Crosstalk by the layout tool's estimate was measured on release 1.1 (run x01) and on the base
  (run x02). Bus nets at double spacing and ECO rounds under the estimate cure most of it; the
  base misses the estimate by 11.4 ps of setup at SS on eight endpoints (`runs/base_1.2.rst`).
* The change was made on the base's spares in metal and vias alone by `make eco-metal-bme_top`
  (run e02, `runs/eco_metal.rst`): 19 compare points, 25 spare gates, 65 nets routed again,
  every other wire held, and the changed top's netlist proved equal to the changed design. A
  partial sign-off of the changed top with `signoff/bme_top.eco.toml` (`--only
  frozen,equiv,slack`) passed all three (SIGNOFF PARTIAL, run s32): frozen counts 0 cells added, removed, resized
  and moved and 65 nets routed again, and setup is +3.0 ps at SS and hold +4.9 ps at FF. Its whole run and release run were not made.
* On s32 the own checks of the changed top (f10) pass but for the flat check's core_clk spread,
  which the base fails alike, and the spare check counts 1,015 free spares once the 25 in use
  are taken as logic. Its hand-off (h06), with both spare inventories, the change list, the
  slacks before and after and the base commit, matched sign-off in 11 of 12 modes and corners
  (`runs/eco_checks.rst`).

Release 1.1 is commit 9b92a35. One `make signoff` from an empty build folder at that commit (run
z02, `runs/release_1.1.rst`) rebuilt both levels to GDS (layouts r25 and r26, whose final DEF
files are identical to r16's and r24's), ran the whole sign-off of `bme_chain` and then
`bme_top` with `--record` (runs s22 and s23, both **SIGNOFF PASS**, leaving `runs/signoff.csv`
unchanged), ran every own check (f09, all pass), built the hand-off views and checked them at
every mode and corner (h05, 12 of 12), and ended with the release runs of both levels on the
same layout (s24 and s25), which both gave **SIGNOFF PASS** with every release bar met. Release
1.1 is therefore signed off, and its hand-off manifest names the clean commit 9b92a35. The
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

The following table gives each target with its figure from the runs on layout r24 (s20, s21, f08,
h04, whose figures z02 repeated) and, where it moved, release 1.0's figure from run z01.

| target | required | measured on r24 | release 1.0 | run |
|---|---|---|---|---|
| setup, SS, 5% OCV | >= 0 | chain +27.9 ps, top +30.4 ps (each level alone) | top +23.5 ps | s20, s21 |
| hold, FF | >= 0 | chain +6.3 ps, top +0.8 ps (each level alone) | top +5.5 ps | s20, s21 |
| flat timing across the hierarchy | >= 0 | func SS setup +27.8, hold +10.6 ps; func FF hold +1.9 ps; shift setup +660.4 ps at SS, hold +1.9 ps at FF; 0 unconstrained endpoints and 0 clock sinks without a clock in every mode and corner | setup +23.1, func FF hold +5.5 ps | f08 |
| core_clk insertion, every sink | <= 595 ps | 382.2 ps at SS in func, 386.6 ps in shift (flat) | 413.7 ps | f08 |
| core_clk skew | <= 100 ps | spread over every sink 67.9 ps at SS and 51.5 ps at FF in func, 72.3 and 52.3 ps in shift (flat) | 85.6 ps at SS | f08 |
| port registers against their level's mean | <= 35 ps | top 21.8 ps (bus stage 0, led on purpose), chain 6.2 ps at SS in func | top 20.8 ps | s20, s21 |
| axi_clk insertion | <= 700 ps | 535.3 ps at SS (flat) | 550.7 ps | f08 |
| lane clock insertion, per lane | <= 350 ps | 263.0 to 263.8 ps at SS | 263.1 to 263.5 ps | f08 |
| lane capture skew | <= 30 ps | 22.1 to 22.3 ps at SS | 22.2 ps | f08 |
| lane data-arrival spread | <= 60 ps | 25.6 to 26.0 ps at SS, 11.5 to 11.9 ps at FF | 30.6 to 32.0 ps at SS | f08 |
| lane capture setup and hold against the valid window | >= 0 | setup +258.1 ps, hold +134.3 ps at SS; FF passes | setup +220.4, hold +159.1 ps | f08 |
| static IR drop, top | <= 2.25% per rail | VDD 0.66%, VSS 1.02% at the 16 um pads of the feed points | VDD 1.54%, VSS 1.65% | s21 |
| static IR drop, partition | <= 0.75% per rail | 0.12% | | s20 |
| SLVT share | <= 32% of cells | 11.4% of the whole as routed (chain 13.0%, top 7.6%) | 10.2% | f08 |
| utilization | partitions 58%, top 53% | chain 57.7%, top 53.1% of its own area as routed | | f08 |
| outline | chain <= 7,300 um2, top <= 62,700 um2 | 7,260.3 and 59,107 um2 | top 62,406 um2 | s20, s21 |
| outline aspect, channels | <= 1.15, <= 12 um | die 232.1 x 254.6 um, aspect 1.10; channels 8 um | 245.1 x 254.6 um, 1.04 | f08 |
| top cell area (goal of this work) | <= 7,500 um2 | 6,604.4 um2 | 8,375.0 um2 | s21 |
| top power (goal of this work) | <= 94 mW | 85.7 mW with the partitions and SRAMs, bench workload at TT | 98.4 mW | s21 |
| cells added by the top's layout (goal) | <= 12,000 | 4,517 | 24,367 | r24 |
| hold cells spare at every corner (goal) | <= 200 | 60 | 1,864 | r24 |
| bus group (goal) | <= 2,052, 4 a bit | 1,837 | 8,820 | r24 |
| cells | about 113,000 as placed | 144,503 logic cells in sign-off's netlists (4 x 25,559 + 42,267), at LAGS = 24 (`runs/sizing.rst`) | 163,939 | f08 |
| score_cycles | <= 1,099 | 794 | | s21 |
| lane_samples_per_kcycle | >= 799 | 800 | | s21 |
| bus latency | exactly two core cycles | checked in every cycle of every bench run | | s21 |
| scan shift through every chain | every chain | 2 partition chains and 8 top chains of 3,792 to 3,793 flops shift a flush and a random pattern | | f08 |
| mutants | 26 of 30, 14 of 20 | chain 30 of 30 and 17 of 20, top 30 of 30 and 18 of 20 | | s20, s21 |
| coverage | 90% of lines and branches | chain 98.9% of lines and 97.2% of branches, top 97.9% and 97.2% | | s20, s21 |
| hand-off views | stand alone, no kit file | every SDC of each mode and corner loaded alone: 0 unconstrained endpoints, worst setup and hold at SS, FF and TT equal to sign-off's | | h04 |

The core_clk skew is judged as the spread of the late arrivals over every register and SRAM
clock pin of both levels, in both modes, since scan shift is driven on the core_clk pin. The
cells added by the top's layout, the spare hold cells and the bus group are counted by
`scripts/inserted_cells.tcl` on r24 and on release 1.0 rebuilt, as `runs/area_recovery.rst`
describes.

## Open items and weaknesses

Nothing is pending in sign-off. The following remain, each described where it is named.

* The top's base misses the port skew limit by 3.1 ps on bus stage 0 (run s31), so it is not
  signed off. A lead cap of 35 ps at the leaves moved only one leaf and took utilization over
  (r40); 42 ps was not enough (r41).
* Release 1.2 is not made. Its `make signoff` from an empty build folder, the whole and release
  runs of the changed top and the record of `runs/signoff.csv` from runs of all three designs on
  the same layouts were not run. The own checks and the hand-off of the changed top were run
  only on the partial run s32 (f10, h06, `runs/eco_checks.rst`). The `make signoff` target now
  holds release 1.2's steps (`eco/README.rst`), and only its dry run (`make -n signoff`) was made.
* The flat check fails on the core_clk spread over every sink, on the base r41 as on the changed
  top (265.1 ps at SS in func against 100 ps, f10). Three of the top's spare flops hang near the
  tree's root at 109.7 to 123.6 ps, and without them the spread is still 104.6 ps.
* The hand-off check of the changed top fails in shift mode at FF on hold (+1.3 ps against
  sign-off's +4.9 ps, h06), on a lane_data input of a partition that only the check times in
  shift mode. The path is untouched by the ECO, and the base's hand-off was not checked.
* The metal-only change took one NAND2 spare 25.6 um from where it was needed, over the 25 um
  reach, and the changed top keeps +2.8 ps of setup at SS on the stage's timer (run e02). The
  spare plan near the register file's write decode was not changed.
* By the layout tool's crosstalk estimate the base misses setup at SS by up to 19.8 ps after its
  crosstalk rounds (r41; 11.4 ps on eight endpoints of r39, run x02). No other tool here times
  crosstalk, and noise is not analysed.
* Four surviving control mutants (chain 94, 104 and 107, and the top's 90) are neither killed nor
  proved. The top's 95 is proved equivalent. Mutant 107's proof gave no answer in 3,600 s, also
  with registers that no reset sets chosen after the reset (`doc/verification.rst`, section 7).
* Sign-off's rtl check rests 30 of the partition's and 894 of the top's register compare points on
  random cycles rather than a proof.
* The SRAMs' timing views are typical only, so sign-off calls paths touching them estimates.
* The design is 144,503 logic cells against the plan's 113,000, most of them in the synthesized
  logic of both levels (`runs/sizing.rst`).
* The top's hold slack is +0.8 ps at FF. The ECO stage repairs hold to a 2 ps margin on its own
  timer, which reads up to 0.9 ps above sign-off on sign-off's parasitics.
* The layout tool's buffering against crosstalk is turned off in the top, since no sign-off check
  asks for it. By the tool's own crosstalk estimate the routed top of release 1.1 misses setup by
  71.5 ps at SS and hold by 17.6 ps at SS and 13.5 ps at FF, mostly on long nets of x1 scan flops
  and on the bus stage 0 inputs (run x01, `runs/crosstalk.rst`). No other tool here times
  crosstalk, and noise is not analysed.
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
