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

The picture shows the routed top (run r08): the four partitions in a column on the west in
lane order, with the pass-through bus crossing them on M6 and M7, the covariance SRAMs in rows
on the north and south edges, and the codebook and score SRAMs in the middle band.
`doc/images/bme_top_placed.png` shows the same floorplan before routing.

## Status

The design is **not signed off**. Both levels are routed to GDS at 813.8 ps. The partition
`bme_chain` gives **SIGNOFF PASS** in a whole run (s03). The top's groups pass timing, clocks,
DRC, LVS, routing, crossings, equivalence and gate-level simulation, and fail static IR drop and
eight unconstrained scan endpoints; its last whole run (s02) came before some of those fixes. The project's own flat timing across the hierarchy fails. Every
open item, with its figure and cause, stands in `signoff/pending`. The RTL is not frozen yet.

The figures below come from commit 0f46af4 and the runs named in `runs/runs.csv`: r05 to r08
are layout runs, s01 to s03 sign-off runs, and f01 the project's own checks on the sign-off
netlists and parasitics of s02 and s03.

| target | required | measured | run |
|---|---|---|---|
| setup, SS, 5% OCV | >= 0 | chain +39.6 ps, top +7.1 ps (each level alone) | s03, s02 |
| hold, FF | >= 0 | chain +7.0 ps, top +5.8 ps (each level alone) | s03, s02 |
| flat timing across the hierarchy, func SS | >= 0 | setup -553.6 ps (scan_in to the partitions' falling-edge capture flops), hold -119.7 ps: open | f01 |
| core_clk insertion, every sink | <= 595 ps | 426.6 ps at SS (flat) | f01 |
| core_clk skew | <= 100 ps | 184.2 ps spread over every sink at SS (flat): open | f01 |
| axi_clk insertion | <= 700 ps | 468.8 ps at SS (flat) | f01 |
| lane clock insertion, per lane | <= 350 ps | 256.5 to 257.1 ps at SS | f01 |
| lane capture skew | <= 30 ps | 13.0 to 13.1 ps at SS | f01 |
| lane data-arrival spread | <= 60 ps | 115.7 to 116.4 ps at SS: open | f01 |
| lane capture setup and hold against the valid window | >= 0 | setup +238 ps, hold +92 ps at SS; FF passes | f01 |
| static IR drop, top | <= 2.25% per rail | VDD 2.51%, VSS 4.78%: open | s02 |
| static IR drop, partition | <= 0.75% per rail | 0.12% | s03 |
| SLVT share | <= 32% of cells | 12.7% of the whole as routed (chain 15.8%, top 7.5%) | f01 |
| utilization | partitions 58%, top 53% | chain 70.0%, top about 64% of its own area as routed: open | s03, r08 |
| outline aspect, channels | <= 1.15, <= 12 um | 1.075, 8 um | r06 |
| cells | about 113,000 as placed | about 157,000 at LAGS = 24, the nearest in 24 to 48 (`runs/sizing.rst`) | r05, r06 |
| score_cycles | <= 1,099 | 794 | bench |
| lane_samples_per_kcycle | >= 799 | 800 | bench |
| bus latency | exactly two core cycles | checked in every cycle of every bench run | bench |
| scan shift through every chain | every chain | partition's 2 chains pass; the top's 8 are not yet traced through the partitions: open | f01 |
| mutants | 26 of 30, 14 of 20 | top 30 and 18, chain 28 and 17 | bench |
| coverage | 90% of lines and branches | 97.5% and 96.8% | bench |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file; `rtl/sim/` holds the SRAM overwrite models |
| `tb/` | the self-checking top testbench, eleven runs |
| `model/` | the bit-exact reference model and its tests |
| `tests/` | generated cases with their generator, the reset and scan harnesses |
| `doc/` | the specification, the interface, the review table and the test plan |
| `constraints/` | SDC of each level and mode |
| `flow/` | the layout stages and their settings, by level |
| `signoff/` | sign-off configurations, the specification's limits and the list of open items |
| `designs/` | each level's design description for sign-off |
| `scripts/` | the project's own checks |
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
    make signoff           # both levels to GDS, their sign-off runs and the own checks

`make ci` runs the model's tests, the lock, design, bench and mutant checks of both levels,
the chain through global placement with its flow, floorplan and equivalence checks, the early
sign-off runs of both levels and the four-state reset simulation, and ends with a line
`N passed, N failed`. Builds go to `build/`, which is not committed.
