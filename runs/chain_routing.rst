Chain partition from placement to GDS
=====================================

Run r07 of ``runs.csv`` took bme_chain from detailed placement through scan
stitching, the clock tree, routing and the GDS merge, and run s01 is its first
whole sign-off run (``signoff run signoff/bme_chain.toml``), followed by runs of
the failing groups alone.

Stages
------

The stages in the table below each saved a database. WNS and hold are the worst
over SS and FF, in func and, from the tree on, in shift mode.

==============  =========  =========  ===========  ================================
stage           setup WNS  hold WNS   utilization  note
==============  =========  =========  ===========  ================================
global          +3.5       -9.9       66%          before any hold repair
placed          +32.9      +17.2      66%          23,282 cells without taps
clock tree      +11.1      +8.0       70%          720 hold buffers
global route    +20.8      +8.2       70%          no overflow, M4 busiest at 32%
final           +34.2      +7.0       70.0%        25,714 cells, 0 router violations
==============  =========  =========  ===========  ================================

The core_clk tree reaches its 4,491 sinks at 214 to 271 ps at SS (mean 240 ps),
and the lane_clk branch of the 50 capture flops at 182 to 220 ps. The two scan
chains hold 2,696 and 2,699 flops, with the falling-edge capture flops at their
heads, so no lockup latch is needed.

Sign-off
--------

The first whole run failed these items::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]
    fail unlisted/func: 1230 crossings with no [[crossing]] entry
    error run: the bench does not build: %Error-MODMISSING: ... 'fakeram7_256x32'

A buffer now follows each scan_out AND gate, the crossings are listed by scheme
(Gray pointers and the overflow toggle as synchronizers, the lane and core resets,
the FIFO words as qualified data), and the chain's configuration names the SRAM
models that its bench needs at the top. The groups were then run again alone:
every layout and timing group, crossings, electrical, power (8.47 mW) and IR drop
pass. Final slack from sign-off's own extraction:

=====  ========  ========  =======  =======
mode   SS setup  FF setup  SS hold  FF hold
=====  ========  ========  =======  =======
func   +39.6     +199.6    +16.1    +7.0
shift  +848      +896      +16.1    +7.0
=====  ========  ========  =======  =======

The bench failed three runs at that time (core_reset, axi_reset, pause), which
were fixed afterwards in the top's RTL and the bench. The record row of the run
table was not yet written, so the ``record`` item failed.
