Top placement at 813.8 ps
=========================

Runs r03 to r06 of ``runs.csv`` took the top from -364.6 ps to +42.7 ps of setup
slack at detailed placement (SS, 5% derates on cells and nets, 10% on the SRAMs,
ideal clocks, 25 ps of uncertainty on core_clk and 40 ps on the others). The
chain stood at +28.5 ps throughout (run r05).

AXI ready outputs
-----------------

The first runs failed on three outputs only::

    s_axi_awready (output)   773.8  921.5  -147.7 (VIOLATED)
    s_axi_wready (output)    773.8  921.5  -147.7 (VIOLATED)
    s_axi_arready (output)   773.8  915.8  -142.0 (VIOLATED)

The ready flops were ANDed with ``core_up``, a core_clk flop. The timer lets that
flop launch on the core edge between two axi_clk_out edges, which leaves the path
no time against a budget of half the axi_clk_out period. The gate is now sampled
on axi_clk first, and the divider stops three core cycles after the core logic
enters reset, so the AXI logic still samples ``core_up`` low before its clock
stops and the readies are low when it restarts (commit 7d71964).

Pass-through bus
----------------

With the AXI paths met, up to -68.7 ps remained on ``bus_out_data``. The report of
one bit read::

    u_bus_stage1.out_data[195]  ( 51.1, 116.6)   fence: y 54.0 to 62.1
    output19424 BUFx2           (127.9,  10.8)   pin:   (73.9, 0.0)

The stage flop was twice outside its fence, and its port buffer 54 um east of its
pin. Three causes were found and fixed together (commit f7a2cf3):

- The scan swap recreates each flop, and a new instance joins no group, so every
  bus flop had left its fence. The swap now adds the new flop to the old group.
- The inverters from each flop's QN to the bus bit were free to go anywhere. They
  now join their stage's fence.
- The halo of the partitions took every row out of the 2 um strips on the north
  and south edges, so the port buffers found no room near their pins. Each strip
  is now 4 um, which leaves 2 um of rows beside the halo.

The bus pins were also put in bit order on both edges, the same x for each bit on
the north and the south, so every bit runs straight down the column through its
two stage flops. The bus nets are held to M6 and M7 by a hook of the router.

=====  ===============  =========  =========  ================================
run    stage            WNS (ps)   TNS (ps)   change
=====  ===============  =========  =========  ================================
r03    placed           -364.6     -28,220    first pass
r04    placed           -149.6     -1,011     setup repair at placement
r06    global           +9.5       0          AXI readies, fences, strips, pins
r06    placed           +42.7      0
=====  ===============  =========  =========  ================================

Not checked at this stage: hold (no clock tree yet), the FF corner, and routed
parasitics. The top's placement repair still adds about 16,600 buffers, most of
them on the wide SRAM and bus nets; the count is the next item of the top's
layout work.
