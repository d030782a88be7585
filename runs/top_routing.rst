Top from placement to GDS
=========================

Run r08 of ``runs.csv`` took bme_top from detailed placement through its scan
stitch, clock trees, routing and the GDS merge, on the routed partition views of
run r07, and sign-off's layout and timing groups were then run on the final
database (s02).

Stages
------

Each figure is the worst over SS and FF, func and shift.

==================  ===============  =========  ================================
stage               setup WNS / TNS  hold WNS   note
==================  ===============  =========  ================================
global              -8.6 / -41.7     +29.4      ideal clocks
placed              +40.8 / 0        +28.0      41,764 um2
clock tree          +18.4 / 0        +7.9
global route        -9.1 / -9.1      +6.2       overflow 0 after reroute
final, extracted    +9.1 / 0         +5.9       router DRC 0
==================  ===============  =========  ================================

At global route one path stayed at -9.1 ps, from u_bus_stage0 to u_bus_stage1,
through a string of 14 BUFx2 and 75 ps of skew between the two stages. A repair
on the extracted wires after detailed routing brought the final to +9.1 ps.

Clocks at SS: the top's registers at 327 to 416 ps (mean 373 ps), the partition
clock pins at 145 to 172 ps and their sinks up to about 443 ps, the SRAM clock
pins 33 to 47 ps ahead of the mean, the bus registers within 30.5 ps of each
other's means, axi_clk at 433 ps on average, and the lane clocks at most about
269 ps from pin to capture flop. These are the layout's own reports, not yet the
flat measurement of the project's script.

The placed partition views gave the partition clock pins about 1.18 pF, which
broke slack and slew. The top now reads the routed views.

Sign-off
--------

With the routed views, these groups pass on the final database: slack, clocks,
electrical, sdc, constrained in func aside, exceptions, equivalence, crossings,
placement, macros, grid, routing, power, DRC and LVS. The M5 to M8 via stacks had
broken the M6 width rule in 197 places with their 1.6 um landings, and are now
cut to seven rows. Still failing::

    drop/VDD: 2.51 % (at most 2.25), 17.6 mV at clkbuf_leaf_536_core_clk (182.844, 234.63)
    drop/VSS: 4.7837 % (at most 2.25), 33.5 mV at clkbuf_10_2__f_core_clk (1.674, 178.2)
    8 endpoints are unconstrained: u_bus_stage0.out_data[19]$_DFF_P_/SI, u_cov.op_b[122]$_DFF_P_/SI, ...
    fails from seed2, seed3: ... report sequence number 54, expected 0

The VSS hot spot is on the west edge, 30 um from the nearest source, where each
feed point is a single strap box and not the plan's 16 um pad. The unconstrained
endpoints follow each partition's scan_out, which has no arc in the partition's
views, since they are written in functional mode. The gate-level failures come
from the bench judging the report stream before reset has acted from a random
start.
