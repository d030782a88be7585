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

The picture shows the routed top (run r10), drawn from its GDS: the four partitions in a column
on the west in lane order, the pass-through bus crossing them on M7, the covariance SRAMs in rows
of three on the north and south edges, the codebook and score SRAMs in the middle band, and the
top's own logic between and east of them. Supply wiring is drawn dark grey.
`doc/images/bme_chain_routed.png` shows the routed partition (run r09).

## Status

Both levels are routed to GDS at 813.8 ps and each gives **SIGNOFF PASS** in a whole sign-off
run in both modes at every corner, recorded in `runs/signoff.csv`: the partition `bme_chain` in
run s08 and the top `bme_top` in run s09. The project's own checks (run f03, with the same
figures as f02 before it) pass on the sign-off netlists and parasitics: flat timing across the
hierarchy in both modes at SS and FF, the clock figures, the lane report, the scan shift through
all ten chains, the SLVT share and the utilization targets. `signoff/pending` holds no open
item. The figures below come from commit e4b203a and the runs named in `runs/runs.csv`, and
`runs/signoff_excerpts.txt` holds the lines of their reports.

The RTL is frozen at commit b8bf007. From then on an RTL change needs a reason from a report, a
review or a failing test, and coverage runs in CI beside the bench and mutant checks.

| target | required | measured | run |
|---|---|---|---|
| setup, SS, 5% OCV | >= 0 | chain +27.9 ps, top +25.1 ps (each level alone) | s08, s09 |
| hold, FF | >= 0 | chain +6.3 ps, top +6.5 ps (each level alone) | s08, s09 |
| flat timing across the hierarchy | >= 0 | func SS setup +23.8, hold +21.8 ps; func FF hold +6.5 ps; shift setup +524.1 ps at SS, hold +6.5 ps at FF | f03 |
| core_clk insertion, every sink | <= 595 ps | 413.4 ps at SS (flat) | f03 |
| core_clk skew | <= 100 ps | 84.5 ps spread over every sink at SS, 56.5 ps at FF (flat, func) | f03 |
| port registers against their level's mean | <= 35 ps | top 20.6 ps, chain 6.2 ps at SS in func | s08, s09 |
| axi_clk insertion | <= 700 ps | 552.1 ps at SS (flat) | f03 |
| lane clock insertion, per lane | <= 350 ps | 262.8 to 263.8 ps at SS | f03 |
| lane capture skew | <= 30 ps | 22.1 to 22.3 ps at SS | f03 |
| lane data-arrival spread | <= 60 ps | 30.7 to 31.9 ps at SS, 14.1 to 14.7 ps at FF | f03 |
| lane capture setup and hold against the valid window | >= 0 | setup +219.8 ps, hold +159.2 ps at SS; FF passes | f03 |
| static IR drop, top | <= 2.25% per rail | 1.70% at the 16 um pads of the feed points | s09 |
| static IR drop, partition | <= 0.75% per rail | 0.12% | s08 |
| SLVT share | <= 32% of cells | 13.1% of the whole as routed (chain 13.0%, top 13.2%) | f03 |
| utilization | partitions 58%, top 53% | chain 57.7%, top 53.3% of its own area as routed | r11, r12 |
| outline aspect, channels | <= 1.15, <= 12 um | die 245.1 x 254.6 um, aspect 1.04; channels 8 um | r12 |
| cells | about 113,000 as placed | 164,717 logic cells in sign-off's netlists (4 x 25,559 + 62,481), 176,166 placed instances with taps, at LAGS = 24, the nearest in 24 to 48 (`runs/sizing.rst`) | f03, r11, r12 |
| score_cycles | <= 1,099 | 794 | bench |
| lane_samples_per_kcycle | >= 799 | 800 | bench |
| bus latency | exactly two core cycles | checked in every cycle of every bench run | bench |
| scan shift through every chain | every chain | 2 partition chains and 8 top chains of 3,792 to 3,793 flops shift a flush and a random pattern | f03 |
| mutants | 26 of 30, 14 of 20 | chain 30 of 30 and 17 of 20, top 30 of 30 and 18 of 20 | s08, s09 |
| coverage | 90% of lines and branches | chain 98.9% of lines and 97.2% of branches, top 97.9% and 97.2% | s08, s09 |

The core_clk skew is judged as the spread of the late arrivals over every register and SRAM
clock pin of both levels. The timer's own report_clock_skew reads 173.5 ps at SS in func; its
worst pair is a register against the clock pin of an SRAM clock gate, which taps the tree early
by design and is not a sink. What is measured by reasoning only, or not at all, is listed in
`doc/verification.rst` (sections 6 and 7) and in `runs/second_pass.rst` (section 3).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file; `rtl/sim/` holds the SRAM overwrite models |
| `tb/` | the self-checking top testbench |
| `model/` | the bit-exact reference model and its tests |
| `tests/` | generated cases with their generator, the reset and scan harnesses |
| `doc/` | the specification, the interface, the review table and the test plan |
| `constraints/` | SDC of each level and mode |
| `flow/` | the layout stages and their settings, by level |
| `signoff/` | sign-off configurations, the specification's limits and the list of open items |
| `designs/` | each level's design description for sign-off |
| `scripts/` | the project's own checks and the generators of the feed points, merged views and pictures |
| `runs/` | the run table and the records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The tools needed are the machine's synthesis, layout, simulation and equivalence tools (named
in `tools/README.rst`), the open tools OpenROAD, Verilator and KLayout with the ASAP7 platform
under `$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`, which is the project's
sign-off: only SIGNOFF PASS is signed off.

    make ci                # the checks of every landing; this is the test command
    make gds-bme_chain     # the partition from RTL to GDS
    make gds-bme_top       # the top, on the routed partition's views
    make handoff           # hand-off views of both levels in build/handoff
    make signoff           # both levels to GDS, hand-off views, sign-off runs and own checks
    make images            # pictures of both routed levels from their GDS

`make ci` runs the model's tests, the lock, design, bench, coverage and mutant checks of both
levels, the chain through its scan stitch with its flow, floorplan and equivalence checks, the
early sign-off runs of both levels, the four-state reset simulation and the scan harness's own
test, and ends with a line `N passed, N failed`. Builds go to `build/`, which is not committed.

The hand-off folder of each level holds its GDS, LEF abstract, Liberty views, netlist, SPEF and
SDC. The partition has a view per mode and corner (`routed/func/`, `routed/shift/`) and, for the
top and sign-off, one view per corner that adds the shift view's scan port arcs to the functional
one (`scripts/merge_views.py`). A sign-off run can read another layout build with
`-D flow=FOLDER`. The layout repeats exactly: a rebuild from an empty build folder gave a
final DEF of the top identical to the one before, and on a replaced machine runs r11 and r12
gave the slack, area and instance counts of r09 and r10.
