core_clk spread in scan shift
=============================

The specification gives core_clk one skew target of 100 ps, and scan shift is driven on the
core_clk pin, so the target holds in both modes. Run f03 measured the spread of late arrivals
over every register and SRAM clock pin of both levels at 109.1 ps at SS in shift mode and only
reported it.

Cause
-----

The sinks that set the spread were not the lane capture flops. The earliest were the SRAM clock
pins (328.9 ps), which are hung 40 ps ahead of the registers' mean by design. The latest were the
96 AXI registers (437.9 ps). In shift mode core_clk reaches them through the axi_clk select, whose
core input shared the divider's tap of the tree. That tap is 40 ps ahead of the core mean, and
the select and the two buffers of the axi_clk tree below it add about 90 ps (s09, flat):

::

   312.7 ^ clkbuf_8_10_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
   347.7 ^ divider_tap22406/Y (BUFx6f_ASAP7_75t_L)
   385.3 ^ u_clkrst.u_axi_clk_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
   409.7 ^ clkbuf_0__09920_/Y (BUFx12f_ASAP7_75t_L)
   436.5 ^ clkbuf_leaf_2__09920_/Y (BUFx12f_ASAP7_75t_L)
   437.5 ^ u_axi.allowed$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

Fix
---

The select's core input now taps the tree on its own, after the tree is built and with the
shift mode loaded. The tap is the branch whose arrival, with the select and the axi_clk tree below
it, puts the AXI registers at the core registers' mean. The divider keeps its own tap, so the
functional clocks are unchanged. This was the first attempt, and it met the target.

Result
------

Layout run r14 is the top rebuilt with the new tap (and the ECO stage, which changed nothing).
Sign-off's timing groups (slack, clocks, electrical, constrained, sdc and exceptions) passed on it
in the partial run s10, and the flat check f05 read s10's netlist and parasitics of the top with
those of s08 for the partition, whose final DEF r13 left identical to r11's. The table gives the
flat figures at SS.

==============================  ============  ============
figure                          f03 (r12)     f05 (r14)
==============================  ============  ============
AXI registers, shift mode       437.9 ps      404.8 to 406.6 ps
SRAM clock pins                 328.9 ps      327.2 to 346.9 ps
spread, shift SS                109.1 ps      86.4 ps
spread, shift FF                not judged    56.2 ps
spread, func SS                 84.5 ps       86.4 ps
spread, func FF                 56.5 ps       56.0 ps
core_clk insertion, SS          413.4 ps      413.6 ps
axi_clk insertion, SS           552.1 ps      551.5 ps
flat setup, func SS             +23.8 ps      +25.1 ps
flat hold, func FF              +6.5 ps       +6.6 ps
==============================  ============  ============

The flat check now judges the core_clk insertion (595 ps) and the spread (100 ps) in both modes
at SS and FF. Run f04 is that check on the netlists of s08 and s09, from before the fix. It
failed as it should:

::

   core_clk insertion, latest sink                   437.9  <=    595.0  pass
   core_clk skew, spread over every sink             109.1  <=    100.0  FAIL
   flat timing shift SS: FAIL

The whole runs of the closing run repeat these figures on the layout that make builds from an
empty folder.
