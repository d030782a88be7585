==========================
Urubamba-BME Verification
==========================

1 Approach
==========

The engine is verified at its ports against the Specification and the Interface. A bit-exact
reference model (``model/bme_model.py``) follows the arithmetic of the Specification, section 4,
and a seeded generator writes the test inputs and the expected outputs of each case. The
self-checking top testbench (``tb/bme_tb.sv``) is written from these documents by an author
other than the RTL's. It drives and observes the ports only, reaching no signal inside the
design, and reads its cases with ``$readmemh``. The AXI master runs on axi_clk_out, and each
lane clock runs at 2,034.5 ps with its own phase.

Every run checks the following in every cycle:

- bus_out equals bus_in two core cycles earlier
- the AXI and report handshakes keep their rules (valid held until taken, data stable)
- no port accepts a transfer while the logic behind it is in reset

Every run starts with both resets asserted together from power-up and released together. The
AXI slave's valid and ready outputs must be low from the 6th core_clk edge of that reset, where
it has acted, until the release, and at the master's first axi_clk_out edge after it. An
unknown value is accepted until the 9th edge, because in four states the axi_clk divider starts
unknown until the core reset holds it.

The bench has at most twelve runs, selected by ``+test=NAME``, and they take under 40 s together
in the simulator. One of them is the sustained workload, which measures the two figures of
section 4 and gives the activity for power. Sign-off runs the bench on the RTL and the netlists
with coverage and mutants.

2 Bench runs
============

The runs and what each checks are listed below.

================  ============================================================================
run               checks
================  ============================================================================
workload          All four lanes at their nominal rate, at least eight resources and
                  back-to-back passes. Reports, the COV window and the SCORES window against
                  the model, with BETA not zero. Prints both figures.
iq                A lane with Q weaker than I and a phase error, and a DC offset. The
                  corrected image power and every value against the model. A second case
                  (phase) then runs with DC_SHIFT 0 and a marker spacing of 882 input samples,
                  which restarts the decimation phase off its period. A third (runt) opens
                  after a core reset with a window of two input samples, so the next window
                  starts with the stage-2 history one output off its phase. The lane clocks
                  are held once the runt is in the buffers, and a strobe in the hold arms
                  the engine far from both markers. A fourth (settings) writes SHIFTS, and
                  then WINDOW, so that the response comes a set number of core cycles after
                  the last lane's marker at the pins, one offset a window, and writes the old
                  value back within the window. Offsets 0 to 40 in steps of 5 come first, then
                  every offset between the latest that applied to its window and the first
                  that did not. All four lane clocks are delayed by one core period where the
                  offset's parity against axi_clk_out needs it. Every report must equal the
                  model's with the old value or with the new one, and the two offsets must
                  be adjacent. They are printed as NOTE lines.
core_reset        The core reset alone at its minimum length in mid-traffic, started in each
                  core cycle of an AXI access from its start to its response. An access in
                  flight when axi_clk_out stops is answered with SLVERR, one answered before
                  is kept, axi_clk_out has no runt pulse, and an access and a slot strobe in
                  the first cycle after the reset are taken. Twelve more core resets fall at
                  six phases of a core period while a report beat is held and reads and
                  writes run back to back. From the edge that withdraws the beat until
                  axi_clk_out restarts, no address channel may show its ready with its
                  valid, and every access is answered as the Interface, section 11.2, gives.
axi_reset         The AXI reset alone at its minimum length during an access, started in
                  each of 12 core cycles from its acceptance, and with a response held. The
                  slave's outputs fall, nothing else changes, and an access in the first
                  cycle after completes.
lane_reset        Each lane reset alone at its minimum length in mid-traffic, started at
                  stepped phases over two lane periods. The engine realigns, clears ARMED and
                  stores again after the next strobe.
all_resets        Every reset asserted at once at a random point of a core period, each
                  released at its own minimum length, from a random state (configuration,
                  traffic and queue). The ports during and after each, then clean results
                  against the model. A response held by bready or rready low, then the core
                  reset, the AXI reset 10 to 13 cycles later with axi_clk_out stopped, and
                  both released together 18 to 34 cycles after the first. No axi_clk_out
                  edge may find bvalid or rvalid high until a new access is accepted.
skew              Lane skew of 8 samples, the specification's limit, aligns, and the full
                  buffer drains at one sample a cycle with R_x still right. A skew of 28
                  samples, past the 16 from which the Interface says the engine never aligns,
                  does not align. One lane's marker moved by a sample realigns. A lane clock
                  faster than 1,627.6 ps overflows, and a lane disabled by LANE_MASK is
                  ignored. Lane 2 without markers while the others show one every 700 samples
                  never aligns, and the waiting markers go stale without an overflow. With
                  ENABLE clear, a lane stopped at a marker keeps the 16 words from the
                  marker's word without overflow and a 17th word overflows, with the marker's
                  word at both parities of the read pointer.
pause             One lane clock paused for 10 ns at a lag of 12.0 samples, within the 16
                  that set no lane flag, sets none, and the slip is found at the next marker,
                  which sets REALIGN alone. A pause of 20 ns at a lag of 22.3 samples, past
                  the 20 from which OVERFLOW of another enabled lane comes at once, must set
                  REALIGN and that OVERFLOW, and one of 30 ns at a lag of 30.0 samples, past
                  the 26 from which UNDERFLOW comes too, must also set UNDERFLOW of the paused
                  lane. The lags are those of the run's own lanes (run m01). No other lane
                  flag may be set. Each realigns, and numbering restarts at the next strobe.
backpressure      rpt_ready held low and toggled. Back-to-back short windows fill the queue
                  and give OVERRUN, OVERRUN_COUNT and bit 62. A store onto a waiting entry,
                  and a marker too early for OVERLAP. With RES_COUNT 1, a loss while a pass
                  is scoring sets bit 62 of that pass's report, and not of the one held at
                  its first beat before the loss.
axi_windows       Every register, reset value, clamp, wstrb case and SLVERR case. A codebook
                  write and SCORES and COV reads during a pass and during a store. A codebook
                  entry rewritten between two passes in a row, then the SCORES window read
                  back.
lanes_strobe      Slot strobes during a window, in consecutive cycles, while not aligned and
                  beyond RES_COUNT windows (EXTRA). LANE_MASK changes and ENABLE cleared while
                  running.
================  ============================================================================

3 Test vectors
==============

Each case is a folder ``tests/cases/CASE/`` written by ``tests/cases/generate.py``, except the
settings case, which ``tests/cases/generate_settings.py`` writes with the same code and its own
variants. Both are seeded so that they give the same files on every run. Every file is text
that ``$readmemh`` reads, one value a line, with a first line that names its generator (``//
generated by tests/cases/generate.py``). The files are listed below.

======================  ==========================  ============================================
file                    one line per                format
======================  ==========================  ============================================
lane0.hex to lane3.hex  sample, in time order       25-bit hex {frame, Q[11:0], I[11:0]}, 7
                                                    digits
regs.hex                register write, in order    48-bit hex {address[15:0], data[31:0]}, 12
                                                    digits
codebook.hex            codeword 0 to 255           32-bit hex
strobes.hex             slot strobe                 16-bit hex window index w (w >= 1)
report.hex              expected beat, in order     64-bit hex
report_NAME.hex         expected beat, in order     64-bit hex, with the register writes of
                                                    variant NAME made for every window
cov.hex                 expected COV window word    48-bit hex {address[15:0], data[31:0]}, by
                                                    entry then value
scores.hex              codeword 0 to 255           32-bit hex score of the last scored resource
info.txt                key and value               N, LAGS, windows and spacing, for reading
                                                    only
======================  ==========================  ============================================

The bench pulses slot_strobe once for each line of ``strobes.hex``, when lane 0 has sent half of
the samples between the markers of windows w-1 and w. Window 0 is the first marker in the lane
files. It is the alignment marker and is never stored, because the first strobe, which sets
ARMED, comes before window 1. Each lane file begins with 0 to 8 samples without a marker, which
set the lane skew of the case, and every lane file has the same number of samples after its
first marker.

4 Figures
=========

The workload run prints two figures as ``FIGURE NAME VALUE`` lines. Their definitions and bounds
are listed below.

==========================  ==================================================  ==============
figure                      definition                                          bound
==========================  ==================================================  ==============
score_cycles                core cycles from the start of a scoring pass to     at most 1,099
                            the acceptance of its fourth beat, with rpt_ready
                            high
lane_samples_per_kcycle     the smallest, over the four lanes, of the samples   at least 799
                            that reach the decimator per 1,000 core cycles,
                            with the lanes at their nominal period
==========================  ==================================================  ==============

The start of a pass is not seen at the ports. While a stored resource is waiting, a pass starts
once the previous one has had its fourth beat accepted, so the bench measures score_cycles as
the interval between the acceptances of two consecutive fourth beats. Any cycle between passes
is counted too, so the figure is an upper bound. The samples that reach the decimator are those
presented at the lane pins while the engine stays aligned, with STATUS showing no overflow,
underflow or realignment, less the change of buffer level (at most 32 samples). The nominal rate
is 800 a lane.

5 Reset tests
=============

Each reset is tested at its minimum length (Specification, section 6.5), which is 16 core_clk
periods for the core reset, 4 axi_clk_out periods (8 core_clk periods) for the AXI reset and 3
lane_clk periods for a lane reset. The tests are the following.

- Each reset alone in mid-traffic, with an access or input in the first cycle after the reset
  ends (``core_reset``, ``axi_reset``, ``lane_reset``).
- Every reset together, from a random start state, with all three kinds asserted at once at a
  random point of a core period and each released at its own minimum length, the lane resets
  first, then the AXI reset, then the core reset (``all_resets``).
- The core reset at six phases of a core period while a report beat is held and accesses run
  back to back (``core_reset``), and the AXI reset after axi_clk_out has stopped for a core
  reset, with a response held (``all_resets``).
- Each reset started in each cycle of a transfer between clocks. For the AXI crossing this is
  every core cycle from the acceptance of an access to its response. For a lane crossing it is a
  sweep of the reset's start over two lane periods in steps of a quarter core period, which
  covers every phase of a word write and of its pointer update.

After each reset the bench checks the ports as the Interface, section 11, gives them, and then
checks a full resource against the model after the next slot strobe.

6 The project's own checks
==========================

The project's own scripts cover what sign-off does not measure. Each must be seen to fail once
on a bad input, and one that cannot run fails. They are listed below with their state.

+--------------------------+--------------------------------------------------------+--------------+
| script                   | checks                                                 | state        |
+==========================+========================================================+==============+
| scan shift simulation    | shifts patterns through each chain in shift mode and   | passes, both |
|                          | compares them at scan_out. A plain flop other than a   | levels       |
|                          | synchronizer stage, the axi_clk divider or a spare     |              |
|                          | fails the trace.                                       |              |
+--------------------------+--------------------------------------------------------+--------------+
| four-state reset         | from an unknown state, no control output (AXI valid    | passes (CI)  |
| simulation               | and ready, rpt_valid, axi_clk_out, scan_out) is        |              |
|                          | unknown after each reset. bus_out_valid is known two   |              |
|                          | cycles after bus_in_valid.                             |              |
+--------------------------+--------------------------------------------------------+--------------+
| flat timing              | setup and hold across the hierarchy in both modes at   | passes;      |
|                          | SS and FF, with parasitics and 5% OCV, and the clock   | counts only  |
|                          | figures: core_clk insertion (595 ps) and skew (100     | run placed   |
|                          | ps), axi_clk insertion (700 ps). No endpoint may be    |              |
|                          | unconstrained and no clock sink without a clock.       |              |
+--------------------------+--------------------------------------------------------+--------------+
| lane report              | per lane at SS and FF with OCV, clock insertion (350   | passes       |
|                          | ps), skew at the capture flops (30 ps), data-arrival   |              |
|                          | spread (60 ps), and capture setup and hold against the |              |
|                          | 330 ps valid window                                    |              |
+--------------------------+--------------------------------------------------------+--------------+
| floorplan and scan check | keep-outs, channels of at most 12 um, pin sides,       | passes (CI); |
| (CI)                     | macro orientation, scan chains, routing layers, and    | utilization  |
|                          | on request utilization at 58% and 53%                  | passes       |
+--------------------------+--------------------------------------------------------+--------------+
| SLVT share               | at most 32% of cells, per level and for the whole      | passes       |
+--------------------------+--------------------------------------------------------+--------------+
| AXI reset gate proof     | the gate on the AXI valid and ready pins closes only   | proved (CI)  |
| (CI)                     | while axi_rst_n is low, and opens only with the gated  |              |
|                          | flops clear, on top_clkrst and top_axi by PDR and      |              |
|                          | k-induction                                            |              |
+--------------------------+--------------------------------------------------------+--------------+
| spare plan               | count, flop share, distance of every logic cell to a   | passes on    |
|                          | cluster and tied inputs of the spares (Integration,    | the first    |
|                          | section 10.3)                                          | layouts with |
|                          |                                                        | spares       |
+--------------------------+--------------------------------------------------------+--------------+

The figures of the last run of these scripts (run f03) are in the README, and each one that
fails stands in the pending list of sign-off with its cause. The flat run carries each
partition's own exceptions into the flat design. The core_clk insertion and the spread over
every sink are judged in both modes at SS and FF, since scan shift is driven on the core_clk
pin. The check failed the shift mode at SS on the layout from before the scan clock's own tap
(109.1 ps in run f04).

Each flat session also counts the endpoints that the timer's setup check finds unconstrained,
and the clock sinks (register, latch, clock gate and SRAM clock pins) that no clock reaches.
Either count above zero fails the session, and a count that cannot be read stops it. The
forwarded clock output axi_clk_out carries a clock of its own and is not counted. Both counts
are zero in each mode and corner on the placed layouts of release 1.0, and the shift mode with
the clock gates' CLK to GCLK arcs disabled fails both (``make checks-flat-bad``). The data
inputs of unused spare flops are held by tie cells, and the timer lists no such input as
unconstrained, so each session names and counts them apart.

The AXI reset gate proof (``make -f tests/axi_gate/axi_gate.mk formal-axi-gate``) connects the
two units as the top does, which a script compares with the top's RTL. core_clk is the only
clock, axi_clk comes from the divider, and the reset pins, core_up, the handshake and the
master's inputs are free, with an arbitrary power-up state. A synchronizer's first stage may
lose an edge of a reset. The proof assumes scan_mode at 0 and axi_rst_n low for at least
8 core_clk edges (Specification, sections 6.1 and 6.5), and the rules apply from the first AXI
reset that the synchronizer passes on. It fails when the gate's stretch is removed and when the
synchronizer takes core_rst_n (``formal-axi-gate-bad``). The checker bound into the top in two
bench runs checks the same rules in simulation (``make bench-gate-check``).

The spare check fails on a copy of the partition's DEF without the cluster whose loss leaves a
cell farthest from the others, and on a copy with one spare input cut from its tie net
(``make checks-spares-bad``, in CI). The scan harness's own test fails a netlist with a plain
functional flop outside the chains (``make checks-scan-test``).

7 Surviving mutants
===================

Sign-off draws the same mutants in every run of the same RTL. The bench catches all but the six
in the table below. Each of the first five was applied by hand to a copy of the RTL
(``tests/equiv/mutants.py``, with a top mutant in its own chain only), and every bench run
passed on each copy in the simulator (seed 1, two-state random start), as on the original RTL.
The sixth, the top's 94, came with the top's repaired RTL, and every bench run passes on its copy
too (``make bench-survivor SURVIVOR=top94``). By the arguments in the table, no stimulus within
the Specification shows any of them at the top's ports, so no bench run was added.

Each mutated unit was then compared with the original RTL by the equivalence checker, from a
reset held for 20 cycles and with every input free after it. The commands are in
``tools/mutant_proofs.mk``. Where the unit's ports differ, a wrapper in ``tests/equiv/`` limits
the comparison to what the top can see, and such a result narrows the difference but is not a
proof. A check that gave no answer is counted as not proved.

Where the checker gave no answer, the same claim with the same wrapper was proved by k-induction
with open tools (``make -f tests/equiv/formal/formal.mk formal-mutants``, runs p04 to p08). The
original and the mutated RTL are joined in one miter with shared inputs, the reset held for 20
cycles and free after, and every output compared from then on. Each claim has a file of lemmas
that names the registers allowed to differ, asserts every other register pair equal and adds
invariants over the differing ones. The lemmas are proved with the claim, never assumed.
Registers of the same name power up alike in both copies, and each clock gate is read as an
enable with scan_en at 0. With WINDOW free, the same script finds the top's mutant 94 at
tap_data (p09).

+-------+-----------------------------+-----------------+-------------------------------------------------+
| level | mutant                      | result          | evidence                                        |
+=======+=============================+=================+=================================================+
| top   | pair_b loaded in cycles     | proved          | The mutated decimator equals the original at    |
|       | without a compute           | equivalent      | every port (``proof-top95``). Stage-1 outputs   |
|       | (u_chain2, chain_decim.sv,  |                 | are never in consecutive cycles, so the history |
|       | line 163)                   |                 | read one cycle early is the same.               |
+-------+-----------------------------+-----------------+-------------------------------------------------+
| chain | valid_2 without reset       | survivor, not   | The decimator differs at dec_valid after a      |
|       | (chain_decim.sv, line 70)   | proved          | reset shorter than three cycles                 |
|       |                             |                 | (``proof-chain94``). With every reset held for  |
|       |                             |                 | 16 cycles and the data compared only under its  |
|       |                             |                 | valid, it equals the original                   |
|       |                             |                 | (``proof-chain94-valid-data``). What is left is |
|       |                             |                 | dec_i and dec_q while dec_valid is low, after a |
|       |                             |                 | reset that meets a pending sample. The top      |
|       |                             |                 | reads an enabled lane's dec_i only when an      |
|       |                             |                 | enabled lane has dec_valid, and all enabled     |
|       |                             |                 | chains give dec_valid in the same cycle         |
|       |                             |                 | (Interface, section 2).                         |
+-------+-----------------------------+-----------------+-------------------------------------------------+
| chain | out_valid reset to 1        | proved          | The decimator with the window control,          |
|       | (chain_decim.sv, line 208)  | equivalent      | reference and correlator                        |
|       |                             |                 | (``tests/equiv/chain_core.sv``), with every     |
|       |                             |                 | input free, equals the original by k-induction  |
|       |                             |                 | (``formal-chain104``, p07). The checker gave no |
|       |                             |                 | answer in 1,679 s (``proof-chain104``). The     |
|       |                             |                 | extra sample comes in the first cycle after     |
|       |                             |                 | reset, while window control is idle. It steps   |
|       |                             |                 | only the reference's x1, which the next window  |
|       |                             |                 | start reloads, and the correlator's product     |
|       |                             |                 | registers, which every accumulated sample       |
|       |                             |                 | reloads first.                                  |
+-------+-----------------------------+-----------------+-------------------------------------------------+
| chain | accumulate stuck at 1       | proved within   | With WINDOW held in 64 to 2048, which the top's |
|       | (chain_ctrl.sv, line 27)    | the top's limit | register gives, it equals the original by       |
|       |                             |                 | k-induction (``formal-chain107``, p06). The     |
|       |                             |                 | checker gave no answer in 3,600 s               |
|       |                             |                 | (``proof-chain107``), nor with registers that   |
|       |                             |                 | no reset sets chosen after the reset            |
|       |                             |                 | (``proof-chain107-chosen-after-reset``, 2,986   |
|       |                             |                 | s). The extra accumulator updates fall after    |
|       |                             |                 | the correlation ends or before a window, where  |
|       |                             |                 | every lag symbol is zero. At N = 0 the first    |
|       |                             |                 | symbol is still in lag 23 after the end, so     |
|       |                             |                 | this needs a window of at least one sample.     |
+-------+-----------------------------+-----------------+-------------------------------------------------+
| top   | picked_valid stuck at 1     | proved within   | The correlator differs at tap_data when tap 0   |
|       | (u_chain1, chain_corr.sv,   | the top's limit | is read between a window start and its          |
|       | line 142)                   |                 | conversion (``proof-top90``). With reads passed |
|       |                             |                 | only while tap_ready is high, it equals the     |
|       |                             |                 | original by k-induction                         |
|       |                             |                 | (``formal-top90-ready-read``, p08), where the   |
|       |                             |                 | checker gave no answer in 556 s. The top reads  |
|       |                             |                 | taps only once tap_ready is high on every       |
|       |                             |                 | enabled lane, and a window start aborts the     |
|       |                             |                 | entry in the cycle after dec_first, before the  |
|       |                             |                 | first rewrite of tap 0.                         |
+-------+-----------------------------+-----------------+-------------------------------------------------+
| top   | window settings latched in  | proved within   | With WINDOW free, the checker and k-induction   |
|       | every sample but the first  | the top's limit | both find the mutant                            |
|       | (u_chain2, chain_ctrl.sv,   |                 | (``proof-top94-any-window``, p09). In the top,  |
|       | line 60)                    |                 | the partition sees its copy of WINDOW change    |
|       |                             |                 | three cycles after a marker is read, one cycle  |
|       |                             |                 | before the marker enters the decimator, and     |
|       |                             |                 | markers keep the spacing rule. With WINDOW      |
|       |                             |                 | limited so                                      |
|       |                             |                 | (``tests/equiv/chain_core_window_copy.sv``), it |
|       |                             |                 | equals the original by k-induction on the       |
|       |                             |                 | partition core (``formal-top94``, p05) and on   |
|       |                             |                 | the decimator and window control alone          |
|       |                             |                 | (``formal-top94-ctrl``, p04). The checker gave  |
|       |                             |                 | no answer in 1,387 s and 1,126 s. A marker read |
|       |                             |                 | early, or on another lane alone, aborts the     |
|       |                             |                 | entry, and the lane's next marker restarts the  |
|       |                             |                 | count and the accumulators.                     |
+-------+-----------------------------+-----------------+-------------------------------------------------+

The checker's two runs on mutant 107 had ``PROOF_WALL_S=3600``, twice the default budget, on
four threads. A result within the top's limit holds under its wrapper, whose limit is taken from
the top's RTL and the Interface and is not itself proved of the top. Sign-off's mutation test
does not read these proofs, so its counts of caught mutants are unchanged.

The read-pointer synchronizer bit and the stage-2 history write address, which survived the
earlier bench, are caught by the skew run's buffer-depth check and by the iq run's runt case.

8 State
=======

This plan was written ahead of the testbench, the model and the scripts. Each run and its
outcome is recorded in the run records, and each target not yet met stands in the pending list
of sign-off with its figure.
