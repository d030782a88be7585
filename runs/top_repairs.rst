Repairs of five faults of the top's RTL (bench runs b01 to b03, layouts r54 and r55, sign-off s47 and s48)
============================================================================================================

Release 1.2's function (its base with ``eco/01-overrun-clear.patch``) had five faults of the top,
each seen at its ports: bit 62 of a report missed a loss while its own pass was scoring, a
register write could split the settings of one window between the partitions and the top, lanes
overflowed while the engine aligned with one enabled lane showing no marker, the AXI readies
accepted accesses for an edge or two after the core logic had entered reset, and an AXI reset
that met a stopped axi_clk_out left bvalid or rvalid high at the master's first edge. The RTL now
holds the change of function of release 1.2 (commit dcd25c4), the repairs follow in 0a8ffdd, and
the top is laid out again from that RTL. The partition's RTL is unchanged.

1 Cause and repair
------------------

==========================  ======================================================  =======================================================
fault                       cause                                                   repair
==========================  ======================================================  =======================================================
report bit 62               taken from the pending flag when the pass started,      the report unit takes the flag when it loads the first
                            and the flag cleared on the queue pop, so a loss        beat, and the queue clears it in that cycle; a loss in
                            during the ~780 cycles of scoring went to the next      that very cycle goes to the next report
                            report
window settings             N, SEED and TAP_SHIFT latched at the partitions' first  one copy of WINDOW, SEED and SHIFTS in the register
                            decimated sample, N, RX_SHIFT and RS_SHIFT at the       file, loaded when an enabled lane's marker is read
                            top's window start one input flop later                 from its buffer; both levels latch from it, 12 or 13
                                                                                    cycles before the partitions' own latch
stale markers               the decision at 24 entries, on a level that lags the    decision at 16 entries; the forced read in RUN stays
                            write side, and the drop reaches the write side some    at 24
                            13 samples later, past the 32 entries
AXI readies at reset entry  ``allowed`` follows ``core_up``, which falls with the   the first stage of the core reset pipeline also takes
                            rest of the core logic, one axi_clk edge late           ``allowed`` down
AXI valids at a stopped     the core reset stops axi_clk, so a later AXI reset      the AXI reset gates bvalid, rvalid and the readies at
axi_clk_out                 reaches the valid flops only at the restart, which is   the pins; the path from core_clk to those pins is
                            the master's first edge too                             false, and ``tb/bme_axi_gate_check.sv`` checks why
==========================  ======================================================  =======================================================

The false path rests on two facts, which the checker bound into the top tests at every core
edge: the gate closes only while axi_rst_n is low, and it opens only when the gated flops are
clear, so the master never samples a pin that the gate moves. ``make bench-gate-check`` runs it
in axi_reset and all_resets (both pass), and ``make bench-gate-bad`` runs it on RTL whose AXI
reset ends before the flops have seen an axi_clk edge, where all_resets fails it, as it must.

2 Bench
-------

Each case is in the top bench (``doc/verification.rst``, section 2). ``make bench-before``
builds the bench on the RTL before the repairs (dcd25c4) and requires the runs that hold the new
cases to fail from the default start and every run to fail the power-up check from all ones.

=====  =====================  ===============================================================
run    RTL                    result
=====  =====================  ===============================================================
b01    dcd25c4, default       backpressure, iq, skew, pause, core_reset and all_resets fail,
       start                  the other five pass
b02    dcd25c4, all ones      every run fails the power-up check
b03    0a8ffdd, default,      every run passes (21.5 s together at the default start); iq
       ones, three random     prints latest 16 and first 17 for both SHIFTS and WINDOW
       starts, four states
=====  =====================  ===============================================================

Lines from b01::

   ERROR backpressure: bit 62: W2's report has bit 62 = 0, expected 1
   ERROR backpressure: bit 62: W4's report has bit 62 = 1, expected 0
   ERROR iq: settings sweep of SHIFTS: window 14, answered 28 cycles after its marker, is neither value, not all 000d0f02 or all 000c0e01
   ERROR iq: settings sweep of WINDOW: window 7, answered 30 cycles after its marker, is neither value, not all 00000040 or all 00000060
   ERROR skew: stale markers, group 1: STATUS 0000000b, no overflow or underflow expected
   ERROR pause: 10 ns pause of lane 2: STATUS 0000010b after the next marker, REALIGN alone expected
   ERROR core_reset: AXI transfer at core edge 6 after core_rst_n fell, the edge that withdrew the held beat
   ERROR all_resets: bvalid 1 rvalid 0 at axi_clk_out edge 1 after both resets, before a new access (held write response, AXI reset 10 and release 18 cycles after the core reset)

and from b02, in every run: ``power-up: AXI outputs at core edge 6 of the reset: aw 1 w 1 ar 1
b 1 r 1``.

The pause run changed with the stale repair. Its 10 ns pause had counted an overflow that came
from the stale fault; it now expects REALIGN alone at the next marker, and a new 20 ns pause the
overflow. The bench's AXI reset is now 8 core periods long, the new minimum. In a four-state
simulation the divider starts unknown and holds the AXI synchronizer unknown until the 8th core
edge, so there the power-up check fails an X only from the 9th edge; two-state starts are judged
from the 6th.

3 Figures for the documents
---------------------------

Three sweeps on the repaired RTL gave the figures that the Interface now states. They were run on
copies of the bench with one value made a plusarg, which are not kept.

- Marker skew (skew run, lane 0's markers k = 0 to 29 samples after those of the latest other
  lane): aligned up to k = 8, never from 9 to 29 (seeds 1 to 4). The same sweep on the RTL
  before the repairs aligned up to k = 16 and never from 20. The case's own markers stand 0, 5,
  8 and 2 samples into lanes 0 to 3, so lane 3's came 6 samples before the latest, and the
  largest skew was k + 6: the repaired RTL aligned up to 14 samples and never from 15. This
  was first read as a skew of k, and the Interface took 12 samples as the point from which
  alignment never happens; it now takes 16.
- Peak occupancy of a lane waiting at a stale marker in that sweep: 13 words (26 samples) at
  16 entries, 15 words at 18.
- Lane pause (pause run, 6 to 30 ns at six phases): REALIGN alone up to 16 ns, OVERFLOW of lane 0
  at 17 ns, of lanes 0 and 1 at 18 and 19 ns, of some or all of the others at 20 ns, of all of
  them at 22 ns, and UNDERFLOW of the paused lane as well at 25 and 30 ns. The lanes' marker
  skew was not measured in this sweep, and the Interface first gave its pause points in ns
  (no lane flag up to 12 ns, OVERFLOW at once from 23 ns, UNDERFLOW from 30 ns) as if they held
  at any phase. They hold only with the markers within about a sample of each other: the
  outcome follows the paused lane's lag, its marker skew plus the samples it missed, and the
  Interface now gives its points in lag (runs m01 and m02 below).

Two further runs, on commit 958d6cf, whose RTL is that of the repaired top, measured the lag. They
ran on a copy of the bench, which is not kept, that printed each lane's marker edges with their
times, took the lane phases as plusargs, and had one more run: all four lanes enabled, one lane's
stream led by -8 to 8 samples against the others (so its markers came that much later or
earlier), one pause of P ns 160 to 560 samples into window 3 of the workload case, once aligned,
and STATUS read 150 core cycles after the pause ended and 120 samples after lane 0's next marker.
The lag is the paused lane's marker time at the pins less the earliest other lane's, in sample
periods of 1.01725 ns, plus P / 1.01725 ns, with the markers of the window of the pause.

- m01, the pause run itself: its three pauses came at lags of 11.95 (lane 2, 10 ns, marker
  skew +2.12 samples), 22.31 (lane 3, 20 ns, +2.65) and 30.04 samples (lane 1, 30 ns, +0.55);
  the widest skew between any two lanes was 2.65 samples.
- m02, 3,000 pauses with random lanes, phases, leads, pause points and P from 4.2 to 38.5 ns
  (lags 10.5 to 33.3 samples), seed 1; all 3,000 completed, aligned before the pause with no
  flag set. No lane flag up to a lag of 16.65 (453 runs at 16 or less, each with REALIGN alone
  at the next marker); from 16.65 OVERFLOW of another lane at the next marker; OVERFLOW of
  another lane at once from 18.75 and every time above 19.11 (1,856 runs at 20 or more);
  UNDERFLOW of the paused lane at once from 23.35 and every time above 25.32 (842 runs at 26
  or more, each with OVERFLOW too). Never OVERFLOW of the paused lane nor UNDERFLOW of another,
  and REALIGN every time. Of the 2,389 runs with every two lanes' markers within 8 samples, the
  50 pauses of 8 ns or less set no lane flag, the 326 of 29 ns or more OVERFLOW at once, and the
  24 of 35 ns or more UNDERFLOW too; pauses of up to 25.8 ns set no flag at some skews.

4 Layout and sign-off
---------------------

The partition was built again on this machine from unchanged sources (r54), and the top from the
repaired RTL (r55), each with ``make``. r56 is r55 with only the crosstalk cure stage run again,
after that stage's port skew target went from 37 to 33 ps (commit e0b9f41). The table gives the
whole sign-off runs and the checks on each.

=====  ======  ==============================================================================
run    layout  result
=====  ======  ==============================================================================
s47    r54     whole run with ``--record``: SIGNOFF PASS, setup +32.0 ps at SS, hold +7.6 ps at
               FF, the same as release 1.2's s38; mutants 30 of 30 and 17 of 20 (survivors 94,
               104 and 107, as before)
s48    r55     whole run with ``--record``: SIGNOFF PASS, setup +33.1 ps at SS, hold +0.9 ps at
               FF (bus_in_data[458] into bus stage 0), port skew 35.1 ps against 40.7 ps, cell
               area 6,888.3 um2, power 87.0 mW, IR drop 0.66% VDD and 0.84% VSS; coverage 97.9%
               of lines and 97.2% of branches; mutants 30 of 30 and 17 of 20
f18    r55     own checks on s48 and s47: flat timing func SS setup +32.0 and hold +13.0 ps,
               func FF hold +0.5 ps, shift SS and FF pass with 0 unconstrained endpoints; core_clk
               spread 90.3 ps over every sink (func and shift, SS), insertion 390.2 ps, axi_clk
               506.8 ps; lanes, SLVT, scan shift of all ten chains, floorplan (58.8% and 54.0%)
               and spares (worst distance 16.33 um): all pass
q01    r56     ``--only slack,clocks,electrical``: all pass, port skew 32.9 ps, setup +33.1 ps,
               hold +1.8 ps at FF
z06    r54,    ``make signoff`` from an empty build folder in a clean clone at e0b9f41; the final
       r56     DEF files equal r54's and r56's byte for byte. Whole runs s49 (SIGNOFF PASS,
               partition, as s47) and s50 (SIGNOFF PASS, setup +33.1 ps, hold +1.8 ps, port
               skew 32.9 ps, 6,889.8 um2, 87.0 mW, IR 0.66% and 0.84%, mutants 30 of 30 and 17
               of 20, coverage 97.9% and 97.2%); own checks f19, all passing but the floorplan
               check (below); hand-off h10, 12 of 12; release runs s51 and s52,
               both SIGNOFF PASS with their recorded figures compared; ``make
               signoff`` exit 1, failed step: own checks
=====  ======  ==============================================================================

Sign-off's report lists three survivors of the top's draw, all in the partitions' logic as the
top sees it: 90 (``chain_corr.sv`` line 142) and 95 (``chain_decim.sv`` line 163), the same
mutants as in release 1.2's draw (95 proved equivalent by ``proof-top95``, 90 not proved), and
94, which is new with the repair (``chain_ctrl.sv`` line 60, the condition of the window
settings' latch inverted in u_chain2). The partition's own latch now takes the top's copy, which
changes only when the next marker is read, after the window's count and tap readout have ended,
so a latch that follows the copy in the other samples gives the same results. No test or proof
was added for it (Verification plan, section 7).

Crosstalk by the layout tool's estimate, from the cure stage's report: r55 missed setup at SS by
72.8 ps after the cure (59.1 ps before it) and hold at FF by 10.4 ps, and r56 by 52.9 ps and
9.6 ps. Neither is a sign-off check.


5 Not done
----------

- The floorplan check failed in f19: the top's utilization reads 54.0003% of its own area
  (16,235.4 um2 in 30,065.4 um2) against 53% within one point. r55 read 53.995% and passed in
  f18. Running the cure stage again with a 33 ps port skew target took 7 bus leaves down in
  drive, which slowed their inputs' hold to -3.65 ps before its hold round padded them, and the
  stage added 1.5 um2. ``make signoff`` in z06 therefore failed one step, and the item stands in
  ``signoff/pending``. A trial with a 34 ps target reached the same lead on the stage's reading
  (32.8 ps) and was stopped before it finished.
- The top's hold at FF is +1.8 ps (s50) and +1.2 ps flat (f19).
- Crosstalk by the layout tool's estimate is not cured: r56 misses setup at SS by 52.9 ps and
  hold at FF by 9.6 ps after the cure stage.
- Sign-off's lock check found no lock in the clean clone of z06 and in CI, where it is not
  applicable; s47 and s48 in the working tree passed it.
- The inserted cells, the spare hold cells and the bus group were not counted on r56.
- Mutant 94 of the top's draw has no test or proof.
- The sweeps of section 3 ran at one set of lane phases.
