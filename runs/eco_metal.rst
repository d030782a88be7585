Metal-only change of the top on the base with spares (runs e02 to e20)
======================================================================

Run e02 made the change of ``eco/01-overrun-clear.patch`` (ID version 2 and a clearable
OVERRUN_COUNT) on the routed base r41 with ``make eco-tree eco-metal-bme_top`` at commit
75fe599. The stage is described in the integration notes, section 10.2. Earlier runs of the same stage on older bases with spares served to develop it, and their
figures are not carried here.

The compare of the changed design's netlist with the base's found 19 points that differ:
``u_regs.done_rdata[0]`` and ``[1]`` (ID), ``u_regs.done_resp[1]`` (the write to OVERRUN_COUNT
answered OKAY) and the 16 bits of ``u_seq.overrun_count``. The patch took 25 spare gates, 8 of
them as another type with tied inputs (an AO21, AO22 or OA21 as an AND2 or OR2), in clusters 32,
38, 81, 84, 87, 92, 93 and 95 around the register file. It created 25 nets and routed 65 nets
again, 48,603 nets being held as in the base. The proof of the changed top's netlist against the
changed design's gave EQUIVALENT, register by register, with scan_en and scan_mode at 0.

The stage's timer, on wires extracted as sign-off extracts them, read the figures below.

==========  =====================  =====================
scene       before, setup / hold   after, setup / hold
==========  =====================  =====================
func SS     +40.2 / +19.9 ps       +2.8 / +19.9 ps
func FF     +235.4 / +4.9 ps       +235.4 / +4.9 ps
shift SS    +580.9 / +19.9 ps      +580.9 / +19.9 ps
shift FF    +786.9 / +4.9 ps       +786.8 / +4.9 ps
==========  =====================  =====================

Slew, capacitance and fanout limits had no violation before or after.

One finding concerns the spare plan. The NAND2 of the patch's first condition found no free
NAND2 within 25 um of where it was needed, and the stage took ``spare_c32_3``, 25.6 um away. The
setup slack at SS falls from +40.2 to +2.8 ps on the paths through the patch, so the plan needs
spare gates nearer the register file's write decode. The plan was not changed in this work.

Runs e03 to e20 on the base r44 and r45
---------------------------------------

The same change on the base r45 (runs e04 and e07, commit 45c2405) took 30 spare gates with no
finding and routed 81 nets again, and the proof gave EQUIVALENT, but the changed top missed setup
at SS by 38.0 ps on the stage's timer (r44 gave the same patch in e03). The worst path read an
INVx1 repair buffer of the base (``rebuffer15174``) whose net the patch had taken 20 um away, so
that the inverter drove 10.3 fF at a slew of 158 ps, then two NOR2 spares far from their aims.
The causes were found in the patch script's choices, and each fix below was judged on the
stage's timer.

=====  ================================================================  ===========  =======
run    change to the patch script                                        setup, SS    kept
=====  ================================================================  ===========  =======
e05    base nets ranked by their arrival                                 -172.7 ps    no
e06    a net that an inverter or buffer copies from another candidate     -172.7 ps    no
       ranked after it
e08    a weak base inverter or buffer far from the patch's loads copied   -26.8 ps     yes
       on a spare among them, from its own input
e09    an XOR spare serves as an inverter only 20 um nearer than one,     -26.6 ps     partly
       and wires weigh more up to 400 ps of base slack (250 before)
e10    heavily loaded base inverters and buffers (8 loads) copied too     -9.9 ps      yes
e11    gates of three loads take double-drive spares                      -10.5 ps     no
e12    gates ranked by the patch's own slack, the weight's reference      +11.7 ps     yes
       back at 250 ps
=====  ================================================================  ===========  =======

Ranking the candidate nets of the base by arrival (e05, e06) changed the conditions that the
patch derives, moved them onto nets far from the points and gave six findings, so it was taken
back. Copying the weak inverter on a spare beside the patch, fed from the OR2x6 ahead of it,
mends the first path. Until e12 the gates were ranked and their wires weighted by the base
slack of the points they drive, which rated a register with 140.7 ps of base slack as slack to
spare, though the base net that feeds its patch settles only 166 ps before its required time.
The script now carries the points' required times back through the patch and the arrival of
the base nets that feed it forward, 40 ps a level, and ranks and weights each gate by the
difference.

Run e12 (commit a24f64f) took 39 spare gates and met setup by +11.7 ps on the stage's timer, with
the proof EQUIVALENT, and whole run s35 of ``signoff/bme_top.eco.toml`` then failed its routing
check: three end-of-line violations on M2 between two changed nets at the B1 and B2 pins of the
AO22 spare ``spare_c84_6``. The router had reported them, and the stage had not stopped on them.
s35 was stopped once that check had failed, with every check before it passed. The stage now
passes the route only with no violation left, and otherwise has the next patch trade the nets
of the two symmetric inputs, then tie one of them, then leave the spare out, and runs again (up
to four times). On r45 the swap and the tie both left the same violations, the second between
the changed net and the cluster's tie net, so the AO22's B pins cannot be reached while every
other wire is held, and the fourth attempt left the spare out. Without it the change missed setup
again (e13 to e18, from -27.4 to -15.3 ps): the patch read ``u_regs.write_q``'s x1 output from
an AO21 spare 20 um away, which took 27 ps more on every path from that flop. A weak flop read far
away now gets a buffer on a spare beside it, and a copy of a base inverter needs a strong gate
ahead of it (buffering the x1 gates' outputs as well cost up to 40 ps, e18).

Run e20 (commit e09010c) is the change of release 1.2. It took 39 spare gates in clusters 32,
38, 75, 81, 84, 87, 93 and 95, 10 of them as another type with tied inputs. Among them are six
copies of base inverters and buffers and buffers for four flops. It created 39 nets and routed 87 nets again, and the proof gave EQUIVALENT. One gate
(an AO21) lies 25.1 um from its spare, 0.1 um over the reach, because the unroutable AO22 was
left out; that is a finding about the spare plan, and the plan was not changed. The stage's
timer read the figures below.

==========  =====================  =====================
scene       before, setup / hold   after, setup / hold
==========  =====================  =====================
func SS     +45.2 / +17.6 ps       +10.6 / +17.6 ps
func FF     +244.2 / +1.9 ps       +244.2 / +1.8 ps
shift SS    +582.7 / +17.6 ps      +582.4 / +17.6 ps
shift FF    +790.6 / +1.9 ps       +790.4 / +1.8 ps
==========  =====================  =====================

The worst paths after the change end at ``u_regs.done_rdata[1]`` (+10.6 ps), ``done_rdata[0]``
(+16.1 ps), ``done_resp[1]`` (+41.7 ps) and ``u_seq.overrun_count[5]`` (+57.8 ps).

Not checked
-----------

* The whole sign-off run of the changed top with ``signoff/bme_top.eco.toml`` and its release
  run were not made on e02. A partial run of the same configuration (run s32, ``--only
  frozen,equiv,slack``) passed all three: frozen read 0 cells added, removed, resized and moved
  and 65 nets routed again on the base layers, clock tree, pins, pin order, outline, ports and
  M8, M9, V7 and V8; equivalence with the changed design passed; setup is +3.0 ps at SS and hold
  +4.9 ps at FF (SIGNOFF PARTIAL, since the other checks were not run).
* The own checks (flat, lanes, SLVT, scan, floorplan) were not run on the changed top, and its
  hand-off views were not built.
