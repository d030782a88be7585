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

The picture shows the routed top of release 1.0 (run r17), drawn from its GDS: the four
partitions in a column on the west in lane order, the pass-through bus crossing them on M7, the
covariance SRAMs in rows of three on the north and south edges, the codebook and score SRAMs in
the middle band, and the top's own logic between and east of them. Supply wiring is drawn dark
grey. `doc/images/bme_chain_routed.png` shows the routed partition (run r16).

## Status

Release 1.0 is commit 64253a2. One `make signoff` from an empty build folder at that commit
(run z01, `runs/release_1.0.rst`) rebuilt both levels to GDS with the ECO stage (layouts r16 and
r17), ran the whole sign-off of `bme_chain` and then `bme_top` with `--record` (runs s12 and
s13, both **SIGNOFF PASS**), ran every own check (f07, all pass), built the hand-off views and
checked them (h02), and ended with the release runs of both levels on the same layout (s14 and
s15), which both gave **SIGNOFF PASS** with every release bar met. Release 1.0 is therefore
signed off. The layouts repeat exactly: r16's and r17's final DEF files are identical to those of
r11 and r15. `signoff/pending` holds no open item. The commits after 64253a2 add only the run
records, documents and pictures. The test command, `make ci`, gave 10 passed and 0 failed at
64253a2 in a clean clone with an empty HOME. `runs/signoff_excerpts.txt` holds the lines of the
reports.

The RTL is frozen at commit b8bf007. From then on an RTL change needs a reason from a report, a
review or a failing test, and coverage runs in CI beside the bench and mutant checks.

The following table gives each target with its figure from run z01.

| target | required | measured | run |
|---|---|---|---|
| setup, SS, 5% OCV | >= 0 | chain +27.9 ps, top +23.5 ps (each level alone) | s12, s13 |
| hold, FF | >= 0 | chain +6.3 ps, top +5.5 ps (each level alone) | s12, s13 |
| flat timing across the hierarchy | >= 0 | func SS setup +23.1, hold +21.3 ps; func FF hold +5.5 ps; shift setup +554.8 ps at SS, hold +5.5 ps at FF | f07 |
| core_clk insertion, every sink | <= 595 ps | 413.7 ps at SS in both modes (flat) | f07 |
| core_clk skew | <= 100 ps | spread over every sink 85.6 ps at SS and 55.1 ps at FF in func, 85.6 and 56.5 ps in shift (flat) | f07 |
| port registers against their level's mean | <= 35 ps | top 20.8 ps, chain 6.2 ps at SS in func | s12, s13 |
| axi_clk insertion | <= 700 ps | 550.7 ps at SS (flat) | f07 |
| lane clock insertion, per lane | <= 350 ps | 263.1 to 263.5 ps at SS | f07 |
| lane capture skew | <= 30 ps | 22.2 ps at SS | f07 |
| lane data-arrival spread | <= 60 ps | 30.6 to 32.0 ps at SS, 14.1 to 14.7 ps at FF | f07 |
| lane capture setup and hold against the valid window | >= 0 | setup +220.4 ps, hold +159.1 ps at SS; FF passes | f07 |
| static IR drop, top | <= 2.25% per rail | VDD 1.54%, VSS 1.65% at the 16 um pads of the feed points | s13 |
| static IR drop, partition | <= 0.75% per rail | 0.12% | s12 |
| SLVT share | <= 32% of cells | 10.2% of the whole as routed (chain 13.0%, top 5.7%) | f07 |
| utilization | partitions 58%, top 53% | chain 57.7%, top 53.1% of its own area as routed | f07 |
| outline | chain <= 7,300 um2, top <= 62,700 um2 | 7,260.3 and 62,406 um2 | s12, s13 |
| outline aspect, channels | <= 1.15, <= 12 um | die 245.1 x 254.6 um, aspect 1.04; channels 8 um | f07 |
| cells | about 113,000 as placed | 163,939 logic cells in sign-off's netlists (4 x 25,559 + 61,703), at LAGS = 24, the nearest in 24 to 48 (`runs/sizing.rst`) | f07 |
| score_cycles | <= 1,099 | 794 | s13 |
| lane_samples_per_kcycle | >= 799 | 800 | s13 |
| bus latency | exactly two core cycles | checked in every cycle of every bench run | s13 |
| scan shift through every chain | every chain | 2 partition chains and 8 top chains of 3,792 to 3,793 flops shift a flush and a random pattern | f07 |
| mutants | 26 of 30, 14 of 20 | chain 30 of 30 and 17 of 20, top 30 of 30 and 18 of 20 | s12, s13 |
| coverage | 90% of lines and branches | chain 98.9% of lines and 97.2% of branches, top 97.9% and 97.2% | s12, s13 |
| hand-off views | stand alone | every SDC of each mode and corner loaded alone: 0 unconstrained endpoints, worst setup and hold at SS, FF and TT equal to sign-off's (largest gap 0.0005 ps) | h03 |

The core_clk skew is judged as the spread of the late arrivals over every register and SRAM
clock pin of both levels, in both modes, since scan shift is driven on the core_clk pin. The
timer's own report_clock_skew reads 179.5 ps at SS in func. Its worst pair is a register against
the clock pin of an SRAM clock gate, which taps the tree early by design and is not a sink.

## Open items and weaknesses

Nothing is pending in sign-off. The following remain, each described where it is named.

* Four surviving control mutants (chain 94, 104 and 107, and the top's 90) are neither killed nor
  proved. The top's 95 is proved equivalent. Reasons and proof runs are in `doc/verification.rst`,
  section 7.
* Sign-off's rtl check rests 30 of the partition's and 894 of the top's register compare points on
  random cycles rather than a proof.
* The SRAMs' timing views are typical only, so sign-off calls paths touching them estimates.
* The design is 163,939 logic cells against the plan's 113,000. At least 1,864 of the top's 3,286
  hold cells stand before endpoints that meet hold without them, and are left for area and power
  recovery after release 1.0 (`runs/top_inserted_cells.rst`).
* The hand-off manifest of z01 reads "uncommitted changes", because the whole runs record their
  figures into `runs/signoff.csv` before the hand-off step. That file was committed after the run.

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
| `eco/` | functional ECO patches after release, applied by `make eco-tree` (none at release 1.0) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The tools needed are the machine's synthesis, layout, simulation and equivalence tools (named
in `tools/README.rst`), the open tools OpenROAD, Verilator and KLayout with the ASAP7 platform
under `$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`, which is the project's
sign-off: only SIGNOFF PASS is signed off.

    make ci                # the checks of every landing; this is the test command
    make gds-bme_chain     # the partition from RTL to GDS
    make gds-bme_top       # the top, on the routed partition's views
    make handoff           # hand-off views of both levels in build/handoff (after sign-off)
    make checks-handoff    # each hand-off SDC alone in a fresh timer session, against sign-off
                           # at every corner that sign-off timed
    make signoff           # both levels to GDS, whole sign-off runs with --record, own checks,
                           # hand-off views and their check, then the release runs
    make eco-tree          # the patches in eco/ applied to a copy of the tree in build/eco/tree
    make record-inserted-cells   # the top's inserted cells by cause and net group
    make images            # pictures of both routed levels from their GDS
    make -f tools/mutant_proofs.mk proof-top95   # one of the surviving mutants' equivalence runs

`make ci` runs the model's tests, the lock, design, bench, coverage and mutant checks of both
levels, the chain through its scan stitch with its flow, floorplan and equivalence checks, the
early sign-off runs of both levels, the four-state reset simulation and the scan harness's own
test, and ends with a line `N passed, N failed`. Builds go to `build/`, which is not committed.

The hand-off folder of each level holds its GDS, LEF abstract, Liberty views at SS, FF and TT for
each mode, netlist, sign-off's SPEF and one SDC per mode and corner written from the routed
design with numeric delays, which reads no file outside the folder. It holds no file of the kit:
its script `clock_gate_views.py` derives the kit's sequential Liberty with timed clock gates from
the receiver's own kit. The top's folder adds the lane reports
and a manifest of every file with the stage, run and commit that made it. The partition also has,
for the top and sign-off, one view per corner that adds the shift view's scan port arcs to the
functional one (`scripts/merge_views.py`). The integration notes (`doc/integration.rst`) give the
outline, pins, supply, clocks, budgets, resets, scan and the ECO procedure for the next level. A sign-off run can read another layout build with
`-D flow=FOLDER`. The layout repeats exactly: a rebuild from an empty build folder gave a
final DEF of the top identical to the one before, and on a replaced machine runs r11 and r12
gave the slack, area and instance counts of r09 and r10.
