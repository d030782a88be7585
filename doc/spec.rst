==========================
Urubamba-BME Specification
==========================

1 Design
========

Urubamba-BME is the multi-beam receive measurement engine of the modem. It serves the four
digitally sampled sub-arrays. Each sub-array chain takes one front-end lane, removes its DC
offset and IQ imbalance, decimates it by four and correlates it against a register-seeded QPSK
reference (SSB or CSI-RS) over a window of ``LAGS`` lags. The top builds two 4x4 Hermitian
matrices for every resource and slot, the signal covariance ``R_s`` over the lags and the sample
covariance ``R_x`` of the four decimated streams. It stores both, scores a 256-entry codebook of
per-chain phase weights against them and reports the best four codewords of each resource on a
64-bit valid/ready stream.

The design has two levels. The chain partition ``bme_chain`` is hardened once and placed four
times in the top ``bme_top``, as ``u_chain0`` to ``u_chain3``, and lane k enters ``u_chaink``.
All eight SRAMs are in the top. The kit is ASAP7, and every level closes at 1228.8 MHz at SS
(0.63 V, 100 C), with hold also at FF. The RTL is SystemVerilog, one module per file, and the
sizes shared by both levels are in the package ``bme_pkg``.

The main figures of the design are listed below.

====================================  ====================  ==============================
figure                                value                 note
====================================  ====================  ==============================
core clock                            1228.8 MHz            813.8 ps, ten times 122.88 MHz
lane sample rate                      983.04 Msps           4 samples per 5 core cycles
lags per chain (``LAGS``)             24                    set from the first
                                                            placement, 24 to 48
                                                            accepted
window length N                       64 to 2048            decimated samples
resources and slots                   64 and 4              256 covariance entries
codebook                              256 words             four 8-bit phases each
sustained rate                        1 resource per 1,100  220 decimated samples
                                      core cycles
scoring pass                          about 800 core        section 3.4
                                      cycles
cells, each partition                 23,900                as placed at 24 lags,
                                                            planned 24,000
cells, top                            61,500                as placed with 16,600
                                                            repair buffers, planned
                                                            17,000
cells, whole as placed                about 157,000         with 8 SRAMs, planned
                                                            113,000 (section 10)
====================================  ====================  ==============================

2 Chain partition
=================

2.1 Units
---------

A lane carries one 25-bit sample (24 data bits and the frame marker) on each edge of its
491.52 MHz clock. The read side of the elastic buffer gives the DSP at most one sample a core
cycle, so decimated samples come at most one per 4 cycles and one per 5 on average. The units
are listed in pipeline order.

=================  ===========  ====================================================  =======
unit               clock        function                                              cells
=================  ===========  ====================================================  =======
``chain_capture``  lane_clk     DDR capture in rising- and falling-edge flops fenced  300
                                at the west edge. The falling sample is retimed to
                                the rising edge, so one 50-bit word is written each
                                lane cycle.
``chain_elastic``  lane_clk,    Dual-clock FIFO of 16 words with Gray pointers        2,900
                   core_clk     through two-stage synchronizers. The read side
                                unpacks words into samples, drops samples while
                                aligning and pops only on the top's common read.
                                Overflow and underflow are signalled to core_clk.
``chain_dc``       core_clk     DC removal by a first-order mean tracker              600
``chain_iq``       core_clk     IQ correction of Q from Q and I                       1,500
``chain_decim``    core_clk     two half-band decimate-by-two FIR stages with fixed   3,500
                                coefficients
``chain_refgen``   core_clk     Gold sequence mapped to QPSK, one symbol per          700
                                decimated sample, and the delay window of LAGS
                                symbols
``chain_corr``     core_clk     LAGS complex 28-bit accumulators, each updated in     11,000
                                the single core cycle in which its decimated sample
                                arrives, and the tap read port
control            core_clk     configuration, tap port and repair buffers            3,500
=================  ===========  ====================================================  =======

The QPSK product in ``chain_corr`` is a select and negate of the sum and difference of I and Q,
so the accumulate is one 28-bit add in one cycle. The sum and difference are registered and
replicated so that their fan-out does not land on the add. Every multiplier elsewhere has two
pipeline stages, and the tap read mux, the cosine lookup and the best-four compare are
pipelined, which leaves about 650 ps of logic between flops after uncertainty and OCV.

2.2 Windows and markers
-----------------------

The frame marker marks the first input sample of a reference window and sets the decimation
phase. A window is N decimated samples (register WINDOW). The correlation runs over
N + LAGS - 1 decimated samples, and the taps then hold until the top has read them. The next
marker must come no sooner than N + 2 LAGS + 16 decimated samples (4 input samples each) after
the last. The spacing is the sum of the items in the following table.

==========================================================================  ==================
item                                                                        decimated samples
==========================================================================  ==================
correlation over the window and the lag spread                              N + LAGS - 1
tap readout in 4 LAGS core cycles, at one decimated sample per 4 cycles     LAGS
tap-ready, tap read, multipliers, entry write, filter delay (68 cycles)     17
total                                                                       N + 2 LAGS + 16
==========================================================================  ==================

At N = 64 and 24 lags the spacing is 128 decimated samples, which is 512 input samples or 640
core cycles. A window that starts before the last resource's entry is stored aborts that
resource (Interface, section 10.3).

2.3 Elastic buffer depth
------------------------

The buffer must hold every sample that arrives while a read decision goes round its loop. The
round trip is made of the items below, in core cycles.

============================================================================  ===========
step                                                                          core cycles
============================================================================  ===========
write of a word and its Gray pointer, one lane cycle                          2.5
write pointer into core_clk, two-stage synchronizer and first-edge phase      3
level through the partition's output flop and the top's input flop            2
read decision through the top's and the partition's flops to the pointer      3
read pointer into lane_clk, two-stage synchronizer and first-edge phase       6
total, about                                                                  16
============================================================================  ===========

At 0.8 samples a core cycle, about 13 samples arrive during one round trip. A word brings two
samples at once. The 16 words hold 32 samples, or 40 core cycles of words, against the 16-cycle
round trip, so aligned operation with no skew keeps the buffer under half full.

Reads are common to the enabled lanes, so they follow the lane whose marker came last. That
lane holds at most the samples of one round trip, about 13, and the lane whose marker came first
holds s more, where s is the lane-to-lane marker skew in samples. With a word of two samples on
top, the early lane peaks at about s + 15. In RUN the top forces a read when one lane is empty
while another holds 24 samples or more, which makes the empty lane underflow, so the peak must
stay at 23. That gives s = 8 samples, which is the specification's skew limit between the markers
of any two enabled lanes at the lane pins. The 8 entries above the threshold of 24 leave
10 core cycles of arrivals before an overflow.

While aligning, a lane whose head marker has waited until it holds 16 samples, while another
enabled lane shows no marker, drops that marker as stale. The drop reaches the write side only a
round trip later, so a lane waiting at its marker peaks at about 26 samples, 6 below the 32
entries. The last lane's marker reaches the top through the same pointer synchronizer and
level flops as the first lane's level, and a lane without a marker at its head drops its older
samples in the core domain, one a cycle, faster than they arrive. That lane therefore shows its
marker when the first one holds about s + 1.5 samples: the s samples of the skew and the
marker's word, less what the lanes' phases take off. A skew of up to about 14.5 samples can
still align, and the Interface, section 3, takes 16 samples, with a margin for the lanes'
phases, as the point from which alignment never happens.

3 Top
=====

3.1 Units
---------

The top's units are listed in data-flow order.

+--------------------------+----------------------------------------------------+---------+
| unit                     | function                                           | cells   |
+==========================+====================================================+=========+
| ``top_clkrst``           | axi_clk divider and its forwarded copy, scan clock | 150     |
|                          | muxes, core and AXI reset synchronizers, AXI reset |         |
|                          | stretch, core reset pipeline to the partitions     |         |
+--------------------------+----------------------------------------------------+---------+
| ``top_align``            | common read of the four elastic buffers, lane      | 400     |
|                          | enable mask, alignment and realignment             |         |
+--------------------------+----------------------------------------------------+---------+
| ``top_seq``              | slot and resource indexes, ARMED flag, queue of    | 400     |
|                          | stored resources waiting to be scored              |         |
+--------------------------+----------------------------------------------------+---------+
| ``top_cov``              | eight 16x16 multipliers, 44-bit accumulators,      | 7,200   |
|                          | scaling to 24 bits, one 768-bit write per resource |         |
+--------------------------+----------------------------------------------------+---------+
| ``top_score``            | eight 24x10 multipliers, a quarter-wave cosine     | 4,500   |
|                          | table and a ninth 32x8 multiplier for BETA, best   |         |
|                          | four, score writes                                 |         |
+--------------------------+----------------------------------------------------+---------+
| ``top_report``           | four 64-bit beats per resource, best first         | 300     |
+--------------------------+----------------------------------------------------+---------+
| ``top_axi``,             | AXI4-Lite protocol on axi_clk, registers and       | 2,200   |
| ``top_regs``             | memory windows on core_clk                         |         |
+--------------------------+----------------------------------------------------+---------+
| ``top_bus_stage``        | one stage of the pass-through bus, 513 flops,      | 1,100   |
|                          | instanced as ``u_bus_stage0`` and ``u_bus_stage1`` |         |
+--------------------------+----------------------------------------------------+---------+

3.2 Alignment and sequencing
----------------------------

``top_align`` has two states, ALIGN and RUN. Lanes outside LANE_MASK are drained continuously
and their status is ignored. In ALIGN every enabled lane drops samples until a marker is at its
head. When every enabled lane shows a marker at its head, and no drop was sent to it in the
last 5 cycles, the state goes to RUN. A marker at the head of a lane holding 16 samples or more,
while another enabled lane shows no marker, is stale and is dropped.

In RUN one common read is sent when every enabled lane has a sample, counting the reads still in
flight (the top sees the effect of its own read 5 cycles later). When an enabled lane has none
while another holds 24 samples or more, the read is sent anyway, so the empty lane underflows.
RUN is left for ALIGN, which is a realignment, on any of the following events:

- an overflow, underflow or read-side reset of an enabled lane
- a common read in which the enabled lanes' markers differ
- a change of LANE_MASK, or ENABLE cleared

An enabled LANE_MASK that is empty keeps the state in ALIGN.

``top_seq`` keeps the slot (modulo 4) and the resource index. An ARMED flag is cleared by the
core reset and by every realignment, and it is set by a slot strobe while ``top_align`` is in
RUN. Nothing is stored or reported while ARMED is clear, so the resource numbering after a loss
of alignment starts again at a slot boundary. Every slot strobe advances the slot and clears the
resource index. Each window start while ARMED begins a resource at {slot, resource}, and the
resource index then counts up, holding at RES_COUNT. A window start with the index at RES_COUNT
begins nothing.

3.3 Covariance
--------------

``top_cov`` has eight 16x16 multipliers, giving 8 real products a cycle. A sample vector needs
32 products (four squared magnitudes at 2 products and six cross products at 4), so ``R_x``
takes 4 cycles a vector, which is the peak decimated rate. After the window, ``top_cov`` waits
for tap-ready from every enabled chain and reads the lags, 4 cycles a lag, so ``R_s`` takes
4 LAGS cycles (96 at 24 lags). It then releases the taps and writes the entry in one 768-bit
write across the six covariance SRAMs, after which the entry joins the score queue. A window
start that comes before the write aborts the entry, and so does a realignment.

3.4 Scoring pass and sustained rate
-----------------------------------

``top_score`` takes the oldest entry of the queue and scores it. Each codeword needs 24 products
(12 for each matrix), which fill the eight 24x10 multipliers over 3 cycles. The product with
BETA has its own 32x8 multiplier. The pass is timed in the following table.

======================================================================  ============
step                                                                    core cycles
======================================================================  ============
read and load the entry                                                 2
256 codewords at 3 cycles                                               768
pipeline drain, multipliers to best-four compare (estimate)             about 20
four report beats with rpt_ready high                                   4
total                                                                   about 800
======================================================================  ============

The figure ``score_cycles`` must stay below 1,100, which leaves about 300 cycles. The sustained
rate is one resource per 1,100 core cycles, which is 880 input samples or 220 decimated samples
a resource. Resources that come faster wait in the four-entry queue. A resource lost from the
queue sets the overrun flag. The next pass starts only after the fourth beat of the last one is
accepted, so backpressure on the report stream slows scoring and fills the queue.

3.5 Pass-through bus
--------------------

The demodulator's 512-bit symbol bus and its valid cross the block from north to south through
exactly two stages, ``u_bus_stage0`` and ``u_bus_stage1``. The bus flops have no reset, valid
included, because the bus belongs to its owner. ``bus_out`` equals ``bus_in`` two core cycles
later in every cycle, through every reset of this block.

4 Arithmetic
============

The model, the RTL and this section agree bit for bit. Signed values are two's complement,
``>>>`` is an arithmetic shift (floor), ``<<<`` a left shift, and ``satW(x)`` clips x to the
range of a W-bit signed value.

4.1 Capture and unpacking
-------------------------

A sample is 25 bits, {frame, Q[11:0], I[11:0]} = {lane_frame, lane_data[23:12],
lane_data[11:0]}. The sample taken on the rising edge of lane_clk comes first in time and the
one on the following falling edge second. A word is {falling sample, rising sample} (50 bits),
retimed to the rising edge. The read side unpacks each word in time order, the rising sample
first.

4.2 DC removal
--------------

Each component (I and Q alike) has a signed 29-bit state M, the mean scaled by 2^16, which is 0
after reset. For each 12-bit input x, with s = DC_SHIFT (0 to 15)::

    y = x - (M >>> 16)                       13-bit signed, from M before the update
    M <= M + (((x <<< 16) - M) >>> s)

4.3 IQ correction
-----------------

With g the gain and p the phase of the lane's IQ register, both 12-bit signed::

    I' = I                                         13-bit
    Q' = sat13(Q + ((g * Q + p * I) >>> 11))

The gain of Q therefore spans 0 to 2.

4.4 Decimation
--------------

Samples are indexed n = 0, 1, 2 ... from the marker sample (n = 0) of each window, and the index
restarts at every marker sample that enters the DSP. The filter history runs on across windows
(it is not cleared at a marker) and is zero after reset. I and Q are filtered alike.

Stage 1 is a half-band filter, h1 = [-1, 0, 9, 16, 9, 0, -1]. After each input sample with odd
n, with x[t] the sample just taken and t in stream order::

    a1 = sum over k = 0..6 of h1[k] * x[t-k]
    y1 = a1 >>> 4                                  15-bit signed

Stage-1 outputs are indexed m = 0, 1, 2 ... from the first output after a marker. Stage 2 is a
half-band filter, h2 = [3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3]. After each stage-1 output
with odd m, with u the stage-1 output just made, in stream order::

    a2  = sum over k = 0..10 of h2[k] * y1[u-k]
    dec = sat16(a2 >>> 8)                          16-bit signed

The saturation never clips for 13-bit inputs and is kept. Decimated sample j of a window is made
after input sample n = 4j + 3, and ``dec_first`` marks j = 0.

4.5 Reference
-------------

The reference is a Gold sequence with no offset::

    x1(0) = 1,  x1(1..30) = 0,         x1(n+31) = x1(n+3) xor x1(n)
    x2(i) = SEED[i] for i = 0..30,     x2(n+31) = x2(n+3) xor x2(n+2) xor x2(n+1) xor x2(n)
    c(n)  = x1(n) xor x2(n)

Both registers restart from these values at every window start. SEED and N = WINDOW, like
TAP_SHIFT, RX_SHIFT and RS_SHIFT, are taken once for each window, when its marker is read from
the lane buffers, and the partitions and the top all use that copy. Reference symbol
t = 0 ... N-1 takes a = c(2t) and b = c(2t+1). Its real part is +1 when a = 0 and -1 when a = 1,
and its imaginary part is +1 when b = 0 and -1 when b = 1.

4.6 Correlation
---------------

The decimated samples of a window are y[t], t = 0, 1 ... (t = 0 is ``dec_first``). For lag
l = 0 ... LAGS-1::

    acc[l] = sum over t with 0 <= t-l <= N-1 of y[t] * conj(r[t-l])

The product is formed from S = yI + yQ and D = yI - yQ (17-bit). For r = (ar, ai) with
ar, ai = +1 or -1, re = ar*yI + ai*yQ and im = ar*yQ - ai*yI, which gives the following
selections.

==========  ======  ======
(ar, ai)    re      im
==========  ======  ======
(+1, +1)    S       -D
(+1, -1)    D       S
(-1, +1)    -D      -S
(-1, -1)    -S      D
==========  ======  ======

The accumulators are 28-bit signed per component and cannot overflow (17 + 11 bits). Each is
updated in the core cycle in which its decimated sample arrives. The correlation ends after
t = N + LAGS - 2, and tap-ready then rises. The taps hold until they are released or the next
window starts. At a window start every accumulator restarts from its first product. A tap read
returns::

    tap_data = {sat16(accQ[l] >>> TAP_SHIFT), sat16(accI[l] >>> TAP_SHIFT)}

TAP_SHIFT is the window's own (section 4.5), and a lag of LAGS or more reads zero.

4.7 Covariance
--------------

Chains are k = 0 ... 3, and a disabled lane contributes 0 in every sample and tap. Vector element
k is x_k = xI_k + j xQ_k. For 0 <= i <= j <= 3::

    R_ii    = sum (xI_i^2 + xQ_i^2)
    Re R_ij = sum (xI_i*xI_j + xQ_i*xQ_j)
    Im R_ij = sum (xQ_i*xI_j - xI_i*xQ_j)

``R_x`` sums over the decimated samples t = 0 ... N-1 of the window (the 16-bit decimated
values), and ``R_s`` over the lags l = 0 ... LAGS-1 of the tap vectors (the 16-bit tap values).
The accumulators are 44-bit signed. The stored value is sat24(acc >>> RX_SHIFT) for ``R_x`` and
sat24(acc >>> RS_SHIFT) for ``R_s``, with both shifts the window's own (section 4.5).

The sixteen values of a matrix are stored in the order given below.

======  ============  ======  ============  ======  ============  ======  ============
v       value         v       value         v       value         v       value
======  ============  ======  ============  ======  ============  ======  ============
0       R_00          4       Re R_01       8       Re R_03       12      Re R_13
1       R_11          5       Im R_01       9       Im R_03       13      Im R_13
2       R_22          6       Re R_02       10      Re R_12       14      Re R_23
3       R_33          7       Im R_02       11      Im R_12       15      Im R_23
======  ============  ======  ============  ======  ============  ======  ============

A matrix is a 384-bit vector with value v in bits [24v+23:24v]. SRAM k of the matrix (k = 0 to
2) holds bits [128k+127:128k]. ``R_s`` is in ``u_cov_ram0`` to ``u_cov_ram2`` and ``R_x`` in
``u_cov_ram3`` to ``u_cov_ram5``. The entry address is {slot[1:0], resource[5:0]}.

4.8 Scoring
-----------

Codebook word c (0 to 255) holds the phases p0 = [7:0], p1 = [15:8], p2 = [23:16] and
p3 = [31:24]. The cosine table has 65 entries, C(k) = round(511 cos(2 pi k / 256)) for
k = 0 ... 64, rounded half away from zero (C(0) = 511, C(64) = 0). For d = 0 ... 255, with
q = d[7:6] and r = d[5:0]::

    COS(d) = C(r)       if q = 0
             -C(64-r)   if q = 1
             -C(r)      if q = 2
             C(64-r)    if q = 3
    SIN(d) = COS((d - 64) mod 256)

For a stored matrix R of 24-bit values and codeword c::

    T(R)  = 512 * (R_00 + R_11 + R_22 + R_33)
          + 2 * sum over i < j of (Re R_ij * COS(d_ij) - Im R_ij * SIN(d_ij)),
            d_ij = (p_j - p_i) mod 256
    A     = sat32(T(R_s) >>> 6)
    B     = sat32(T(R_x) >>> 6)
    score = sat32(A - ((BETA * B) >>> 6))

BETA is an 8-bit unsigned register latched at the start of the pass. The best four are the four
largest scores, best first. A later codeword displaces an earlier one only with a strictly
greater score, so ties go to the lower codeword index. Every score is written to the score SRAM
at address c. A pass in which any of the three saturations above clips sets the saturation flag
of its report (Interface, section 7).

5 Memories
==========

Every SRAM is single-port and sits behind a wrapper (``bme_sram_256x128`` or
``bme_sram_256x32``). The wrapper gates the macro's clock with its enable and loads its read
register only in the cycle after a read, so read data holds until the next read. The kit's
behavioral models OR a write into the old word and give X while the enable is low. The project
therefore has its own model of each macro, with the kit's module name and ports, in which a
write replaces the word, a read returns the old word and a low enable keeps the output. The
SRAMs and their users, highest priority first, are listed below.

+--------------------+-----------------+-------------------+--------------------------------+
| instance           | macro           | contents          | users, highest first           |
+====================+=================+===================+================================+
| ``u_cov_ram0`` to  | fakeram_256x128 | ``R_s`` entries   | covariance write, score read,  |
| ``u_cov_ram2``     |                 |                   | AXI read                       |
+--------------------+-----------------+-------------------+--------------------------------+
| ``u_cov_ram3`` to  | fakeram_256x128 | ``R_x`` entries   | covariance write, score read,  |
| ``u_cov_ram5``     |                 |                   | AXI read                       |
+--------------------+-----------------+-------------------+--------------------------------+
| ``u_codebook_ram`` | fakeram7_256x32 | four phases per   | score read (one cycle in       |
|                    |                 | codeword          | three), AXI                    |
+--------------------+-----------------+-------------------+--------------------------------+
| ``u_score_ram``    | fakeram7_256x32 | scores of the     | score write, AXI read          |
|                    |                 | last pass         |                                |
+--------------------+-----------------+-------------------+--------------------------------+

The outcome wherever two users meet on one address is given in the Interface, section 10. The
kit gives these macros typical timing only. Every figure on an SRAM path is therefore an
estimate and is timed with the 10% derate for a typical-only view. The SRAM power used for IR
is 3.5 mW per 256x128 and 1.2 mW per 256x32, 23.4 mW in all. Clock gating keeps the Liberty's
own clock energy to access cycles.

6 Clocks and resets
===================

6.1 Clocks
----------

The clocks and their targets are listed below. The project's own scripts measure insertion and
skew on the flat routed design.

+---------------+----------------------+------------+------------------+------------------------+
| clock         | source               | period     | insertion        | skew                   |
|               |                      | (ps)       |                  |                        |
+===============+======================+============+==================+========================+
| core_clk      | pin, east mid-edge   | 813.8      | 595 ps to every  | 100 ps flat, port      |
|               |                      |            | sink of every    | registers within 35 ps |
|               |                      |            | level            | of their level's mean  |
+---------------+----------------------+------------+------------------+------------------------+
| axi_clk       | divide-by-two flop   | 1,627.6    | 700 ps           |                        |
|               | next to the core_clk |            |                  |                        |
|               | root                 |            |                  |                        |
+---------------+----------------------+------------+------------------+------------------------+
| axi_clk_out   | the divider's        | 1,627.6    |                  |                        |
|               | output, forwarded on |            |                  |                        |
|               | its own port         |            |                  |                        |
+---------------+----------------------+------------+------------------+------------------------+
| lane_clkk     | pin, west edge at    | 2,034.5,   | 350 ps to the    | 30 ps at the capture   |
|               | the centre of lane   | duty 47 to | capture flops    | flops                  |
|               | k's pins             | 53%        |                  |                        |
+---------------+----------------------+------------+------------------+------------------------+
| core_clk in   | pin                  | 10,000     |                  |                        |
| shift         |                      |            |                  |                        |
+---------------+----------------------+------------+------------------+------------------------+

Setup uncertainty is 25 ps on core_clk and 40 ps on the lane and AXI clocks, and hold
uncertainty is 10 ps. The modes are ``func`` (scan_mode = 0, scan_en = 0) and ``shift``
(scan_mode = 1, scan_en = 1, core_clk at 10 ns). In scan mode lane_clk (in each partition) and
axi_clk (at the root) are replaced by core_clk through clock mux wrappers, and axi_clk_out is
held low. Clock gates (``bme_clock_gate``, with their test enable on scan_en) gate the
correlator, covariance and elastic buffer banks and each SRAM.

6.2 Crossings
-------------

The AXI protocol logic runs on axi_clk, and the registers and windows behind it run on core_clk.
Because axi_clk is core_clk divided by two with a fixed phase, the four-phase request and
acknowledge between them is synchronous and timed, with no synchronizer. Each lane crosses into
core_clk at its elastic buffer. The FIFO words are qualified by the pointers, and the Gray
pointers, status events and resets pass through two-stage synchronizers (``bme_sync``). Each
crossing is constrained with a maximum delay that ignores clock latency, and hold is not checked
on it. No multicycle path is used.

6.3 Reset structure
-------------------

Each domain has its own reset input, ``core_rst_n``, ``axi_rst_n`` and ``lane_rst_n0`` to
``lane_rst_n3``. Every reset is synchronized on both edges by a two-stage synchronizer in its
own domain, with the raw reset as data and no asynchronous clear. Every functional flop resets
synchronously from the synchronized reset, so every one of them can be a scan flop (ASAP7 has no
scan flop with an asynchronous reset). The reset synchronizers and the divider are not scanned.

``core_rst_n`` is synchronized once at the root and carried to the top's logic and to the
partitions by a pipeline of plain flops, three stages deep for all, so every core-domain flop
enters and leaves reset on the same edge. With the two synchronizer stages, that is the 6th
core_clk rising edge after ``core_rst_n`` moves, or the 7th when an edge is lost to
metastability. The AXI protocol logic takes its ready outputs down from the pipeline's first
stage, so they are low from the edge at which the core logic enters reset. The synchronized core
reset also holds the axi_clk divider at 0, three core cycles after the core logic, so axi_clk and
axi_clk_out stop low after a complete high phase and restart on the 9th core edge after the
release, or the 10th when an edge is lost. The delay lets the AXI protocol logic sample the core
logic's reset on an axi_clk edge, so its ready outputs are low when the clock restarts.

``axi_rst_n`` is synchronized on core_clk and stretched in the core domain, so that the AXI
reset seen by the axi_clk flops lasts at least two axi_clk rising edges. The second stage of its
synchronizer loads only on core edges where axi_clk falls, so the reset reaches the AXI logic on
the next axi_clk rising edge, ahead of any access presented after a reset of minimum length. The stretch counts only
while the divider runs. The AXI reset resets the AXI protocol logic (``top_axi``) only. It also
holds the slave's ready and valid outputs low at the pins, because a core reset may have stopped
axi_clk when it arrives, and the AXI flops would then see it only at the restart, which is the
master's first edge too.

Each lane reset is synchronized on its lane_clk inside the chain. The write side of an elastic
buffer is reset by the lane reset or by the core reset synchronized into lane_clk. The read side
is reset by the core reset or by the write-side reset synchronized into core_clk. The read side
therefore leaves reset last, and the buffer reads as empty until both sides are out of reset.

6.4 A reset of one domain alone
-------------------------------

What each reset clears and keeps when it is asserted alone is listed below. The ports' view is in
the Interface, section 11.

==============  ====================================  ==============================
reset           clears                                keeps
==============  ====================================  ==============================
core_rst_n      every core-domain flop of the top     SRAM contents, the AXI
                and the partitions (registers,        protocol logic with any
                status, sequence number, queue,       response it holds, the bus
                alignment, DSP state, correlators,    stages
                accumulators), both sides of every
                elastic buffer, the axi_clk divider
axi_rst_n       the AXI protocol logic, the access    configuration, status, every
                in flight and any response not yet    core-domain and lane-domain
                accepted                              flop, axi_clk and axi_clk_out
lane_rst_nk     the write side of lane k's buffer,    the chain's DSP state,
                then its read side. An enabled lane   configuration, the other
                causes a realignment, which clears    lanes, the score queue and a
                ARMED and aborts the resource being   pass in progress
                measured.
==============  ====================================  ==============================

6.5 Minimum reset lengths
-------------------------

Each reset must be held at its pin for its minimum length, with its clocks running at their
nominal periods. The length covers every clock, pipeline and handshake that the reset must
clear. The reset pipeline delays both edges of the core reset alike, so it adds to the latency
and not to the length.

The core reset must stay asserted until the read side of every elastic buffer has seen the
write side's reset come back, or the read side could leave reset once before the write side has
been reset. The round trip is made of the items below.

+--------------------------------------------------------------------+------------+------------+
| item                                                               | periods    | ps         |
+====================================================================+============+============+
| pin sampled on core_clk, one edge lost to metastability            | 1 core     | 813.8      |
+--------------------------------------------------------------------+------------+------------+
| core reset into lane_clk, two-stage synchronizer and first-edge    | 3 lane     | 6,103.5    |
| phase                                                              |            |            |
+--------------------------------------------------------------------+------------+------------+
| write-side reset register                                          | 1 lane     | 2,034.5    |
+--------------------------------------------------------------------+------------+------------+
| write-side reset into core_clk, two-stage synchronizer and phase   | 3 core     | 2,441.4    |
+--------------------------------------------------------------------+------------+------------+
| read-side reset register                                           | 1 core     | 813.8      |
+--------------------------------------------------------------------+------------+------------+
| total                                                              |            | 12,207.0   |
+--------------------------------------------------------------------+------------+------------+

The total is 15.0 core periods, so the minimum length of ``core_rst_n`` is 16 core_clk periods
(13.02 ns). The divider, the request and acknowledge flops and the rest of the core domain need
one core period of it.

The AXI reset must reach the AXI protocol logic before the release, because the master may
present an access from the first axi_clk_out edge after it and a held response must be dropped
by then. The synchronizer's first stage samples the pin on core_clk, with one edge allowed to go
metastable, and its second stage loads only on core edges where axi_clk falls. The reset
therefore reaches the AXI flops on the 2nd axi_clk rising edge after the fall, or the 3rd when an
edge is lost, and the pin must stay low past that edge, which is 3 axi_clk_out periods. The
stretch then holds the AXI protocol logic in reset for two axi_clk rising edges after the
release. The request falls at the first, the core side drops its acknowledge within 2 core
cycles, and the second edge sees it low, so the handshake is clear. The minimum length of
``axi_rst_n`` is 4 axi_clk_out periods, which is 8 core_clk periods (3,255.2 ps).

A lane reset must be sampled by the lane_clk synchronizer, with one edge allowed to go
metastable (1 lane period). The write-side reset must then last until the read side has seen it
through its synchronizer and register (3 core periods and 1 more, 3,255 ps), which takes 2 lane
periods. The minimum length of ``lane_rst_nk`` is 3 lane_clk periods (6.10 ns).

The minimum lengths are summarized below.

==============  ========================  ==============
reset           minimum at the pin        ns
==============  ========================  ==============
core_rst_n      16 core_clk periods       13.02
axi_rst_n       4 axi_clk_out periods     3.26
lane_rst_nk     3 lane_clk periods        6.10
==============  ========================  ==============

A lane whose clock is stopped during a core reset misses the write-side reset and must be given
its own lane reset once its clock runs again.

7 Floorplan
===========

7.1 Sizes
---------

The outline is near square, with an aspect ratio of at most 1.15. A partition outline is its
standard-cell area over 0.58. The top's own area is the die less the four partition outlines,
channels and strips included, and the top's standard cells and SRAMs fill 53% of it. Utilization
counts taps and excludes fill and decap. The sizes before the first synthesis are derived below
at an estimated 0.15 um2 a cell. The first synthesis and the LEF sizes replace these figures, and
the floorplan is redrawn to scale from them before the outline is fixed.

==============================================  ======================================  ============
item                                            derivation                              value
==============================================  ======================================  ============
partition cell area                             24,000 x 0.15 um2                       3,600 um2
partition outline                               3,600 / 0.58 = 6,207 um2                122 x 51 um
top cell area with hold cells (estimate)        (17,000 + 3,600) x 0.15 um2             3,090 um2
covariance SRAMs                                6 x 16.72 x 84.0 um                     8,427 um2
codebook and score SRAMs                        2 x 8.36 x 42.0 um                      702 um2
top area needed at 53%                          (3,090 + 9,129) / 0.53                  23,055 um2
partition column height                         4 x 51 + 3 x 8 (channels) + 2 x 2       232 um
                                                (strips)
covariance SRAM row                             3 x 16.72 + 2 channels of about 11      72 um
middle band                                     232 - 2 x 84.0                          64 um
die width needed                                (4 x 6,222 + 23,055) / 232              207 um
die width drawn                                 4 (strip) + 122 + 86 (east region)      212 um
die                                             aspect 232 / 212 = 1.09                 212 x 232 um
top area drawn                                  49,184 - 4 x 6,222                      24,296 um2
top utilization at the estimate                 12,219 / 24,296                         50.3%
==============================================  ======================================  ============

The drawn die leaves 1,241 um2 over the 53% target at the estimate, room for about 4,400 more
top cells. The partition outline is fixed from its routed cell area, scan flops, taps, clock tree
and repair included (run r09). The top's outline follows the routed cell area of the layout that
recovered the cells its layout had added (run r24), as the table below gives them.

==============================================  ======================================  ============
item                                            derivation                              value
==============================================  ======================================  ============
partition cell area, routed                     taps in, fill out                       4,187 um2
partition outline                               4,210 / 0.58 = 7,259 um2                131.8 x 55.1 um
top cell area, routed                           logic 6,604 and taps 217, fill out      6,821 um2
top SRAM area                                   8 macros                                9,129 um2
top own area needed at 53%                      (6,800 + 9,129) / 0.53                  30,055 um2
partition column height                         4 x 55.1 + 3 x 8 + 2 x 4 (strips)       252.3 um
die                                             (4 x 7,260 + 30,055) / 254.6            232.1 x 254.6 um
outline aspect                                  254.6 / 232.1                           1.10
==============================================  ======================================  ============

The partition is sized at 4,210 um2 and the top at 6,800 um2, so the outlines come out at 57.7%
and 53.1% as routed. Release 1.0 sized the top at 8,550 um2 of cells, for a die of 245.1 x
254.6 um (62,406 um2), before the top's added cells were cut from 24,367 to 4,517. A square of
the partition's area would be 85.2 um; the partition keeps the long outline of the column,
131.8 um wide with its lane pins on the 55.1 um west edge.

7.2 Placement
-------------

The floorplan follows the data from west to east. The sketch below gives the planned
coordinates in um and is not drawn to scale.

::

                         north: bus_in over the partition column
      x = 0  4                          126                                      212
   y = 232 +--+--------------------------+----------------------------------------+
           |  | u_chain0 (R0)   179-230  | ch  A (R0) | B (MY)  ch  C (R0)          |
           |  | u_bus_stage0    171-179  |     north covariance row, 148-232      |
           |  | u_chain1 (R0)   120-171  |----------------------------------------|
           |  | channel         112-120  | top_align  top_cov     codebook and    |  east: AXI,
           |  | u_chain2 (MX)    61-112  | top_seq    top_score   score SRAMs     |  rpt, strobe,
           |  | u_bus_stage1     53-61   | middle band, 84-148    top_report      |  core_clk, scan
           |  | u_chain3 (MX)     2-53   |----------------------------------------|
           |  |                          | ch  D (R0) | E (MY)  ch  F (R0)          |
           |  |                          |     south covariance row, 0-84         |
       0   +--+--------------------------+----------------------------------------+
               lane ports (west strip)   south: bus_out

- A strip 4 um wide on the west holds the top's lane port buffers. The partitions stand in a
  column, north to south in lane order, with channels of 8 um (at most 12 um). ``u_chain0`` and
  ``u_chain1`` are placed R0 and ``u_chain2`` and ``u_chain3`` MX, so that the core pins of every
  partition, at one end of its east edge, face the middle band.
- The bus runs on M6 and M7 over the partition column, each bit straight down under its pins,
  which are spread evenly over the column on both edges. Stage 0 stands in the channel between
  ``u_chain0`` and ``u_chain1``, the inverter behind each stage 0 flop in the channel between
  ``u_chain1`` and ``u_chain2``, and stage 1 with its inverters in the channel between
  ``u_chain2`` and ``u_chain3``. These cells are fixed in rows under their bits, so that four
  spans of about 60 um join them, and the bus port buffers stand in strips on the north and
  south. The bus never enters the east region.
- The six covariance SRAMs (A to F) stand in two rows of three, flush with the north and south
  core edges. In each row the first is R0 with its pins on its
  own west channel, and the other two are placed MY and R0 with their pins on one shared channel.
  Each channel holds its SRAMs' address, data and read registers.
- The codebook and score SRAMs (42 um tall) sit by ``top_score`` at the east end of the 64 um
  middle band. The east-edge pins lie along the middle band.

The pin counts fit their edges. A partition has 27 lane pins on its 51 um west edge and 171
core-side pins in about 33 um of its east edge at four M4 tracks (0.192 um) each. The top's east
edge carries 203 pins along the 64 um middle band, about 6.5 M4 tracks a pin. The north and
south edges carry 513 bus pins each over the 126 um of the partition column, about 3.8 M7
tracks a pin.

7.3 Layers, power grid and IR
-----------------------------

Partitions route signals and supply on M1 to M5. The top routes signals up to M7, and M8 and M9
carry only power. A partition's grid is M1 and M2 rails with M5 straps, and its M5 straps are its
supply pins. The top has the same rails and M5 straps in its own area, a macro grid of M5 straps
over each SRAM, and M8 and M9 straps over the whole die with via stacks down to the partitions'
and SRAMs' M5 straps. M6 and M7 carry no straps, so their tracks stay free for the bus and the
tap and sample buses that converge on the covariance array.

The static drop of the two levels adds, so the 3% limit per rail is shared out as in the table
below (millivolts of the 0.7 V typical supply at which the drop is computed).

============  ========  ========  ============================================
level         share     mV        fed at
============  ========  ========  ============================================
partition     0.75%     5.25      its M5 supply pins
top           2.25%     15.75     points 40 um apart on the M9 straps
total         3.00%     21.00
============  ========  ========  ============================================

The chip's grid above M9 feeds each rail of the top at points 40 um apart in both directions,
VSS offset 20 um from VDD, each a 16 um pad on the M9 straps. These points are the top's power
sources. The M8 and M9 straps are 1.6 um wide with VDD and VSS alternating every 5 um, so that
every pad lands on M9 straps of its own net wherever the lattice falls on the die. The lattice is
centred on the die. Sign-off takes as sources the points every 2 um on the M9 straps under each
pad (576 for VDD and 480 for VSS on the 232.1 x 254.6 um die).

8 Clock trees and boundaries
============================

8.1 Core and AXI clocks
-----------------------

The core_clk tree runs from the east pin to the top's flops, the SRAM clock pins and the four
partition clock pins. Each partition builds its own tree, and the top balances to the insertion
that the partition's timing views give, 595 ps to every sink. Port registers must sit within
35 ps of their level's mean arrival at every corner, against 40.7 ps (5% of the period) allowed
at sign-off, which leaves 5.7 ps. The bus stage channels therefore get their own balanced
branches.

The 912 SRAM inputs (6 x 138 and 2 x 42) need about 50 ps of hold at every corner (estimate).
The SRAM clock pins are taken off the macro tree, hung on the register tree and brought up to
60 ps early, inside the 100 ps skew, or delay cells are added, about 3,600 of them, which the
top's count then includes.

axi_clk comes from the divider flop next to the core_clk root, with 700 ps insertion to its
sinks. The AXI port budgets (half the axi_clk period, 813.8 ps) count from the axi_clk_out pin.
The forwarded copy is balanced to arrive at its pin near the axi_clk sinks' 700 ps, so that each
side of the boundary keeps its half period. Any difference between them moves margin from one
side to the other one for one.

8.2 Lane capture
----------------

Each lane carries one sample per edge, center-aligned, with the data valid from 330 ps before
to 330 ps after each edge at the pin. A capture on one edge takes data that began to change
330 ps after the opposite edge and lasts until 330 ps after the capture edge. Against the
opposite edge half a period (1,017 ps) earlier, the input delay is therefore

- maximum 1,017 - 330 = 687 ps,
- minimum 330 ps,

on both edges of lane_clk, counted from the pin. The duty cycle of 47 to 53% moves an edge by up
to 3% of the period, 61 ps, which is added as uncertainty on these half-cycle paths. The lane
clock passes the top's port buffer, the partition pin opposite it and the scan mux, and then a
short balanced tree to the 50 capture flops, with a separate branch to the FIFO write side. A
lane's 25 data pins get matched routes, with delay where needed, so that capture sits
mid-window. The capture budget at the flop is derived below, with the clock and data insertions
matched so that skew and spread count half each.

============================================================  ========  ========
item (ps)                                                     setup     hold
============================================================  ========  ========
valid window either side of the edge                          330       330
duty cycle                                                    -61       -61
clock uncertainty                                             -40       -10
half of the 30 ps skew and of the 60 ps spread                -45       -45
5% OCV on 350 ps of clock and of data                         -35       -35
left for the capture flop's own setup or hold                 149       179
============================================================  ========  ========

The lane budgets (insertion 350 ps, skew 30 ps, spread 60 ps) hold from the lane pin of the top.
A partition's lane budget is the top's less the top's buffer and wire delay to the partition pin.
The per-lane report is made on the routed flat design at SS and FF with OCV.

8.3 Partition boundary
----------------------

Every core-side port of the partition is registered at the partition edge, on the inside and
again in the top. The partition's timing constraints give half the period (406.9 ps) to the
outside on each side.

9 Scan
======

Every functional flop is a scan flop, SDFH, and SDFL for the falling-edge capture flops, which
head their chain. Each partition has two chains. Top chain k runs through chain (k mod 2) of
partition (k / 2), then through a segment of the top's own flops, so the eight chains are of
about equal length. ``scan_out`` is gated by scan_mode. Scan is stitched after a first placement,
by location, and the RTL ties the scan outputs low until then.

10 Size
=======

The plan's cell counts were estimates of the design as placed. LAGS is set within 24 to 48
from the first synthesis and placement, to bring the whole nearest 113,000 cells. The counts
at the first placement are listed below, in placed instances with taps and repair buffers and
before the clock tree. They come from runs r01, r05 and r06 of the project's run table.

=========  ====  ============  =================
level      LAGS  synthesized   placed instances
=========  ====  ============  =================
bme_chain  32    26,383        28,701
bme_chain  24    22,395        23,924
bme_top    24    37,603        61,453
=========  ====  ============  =================

Each lag costs about 500 synthesized cells of a partition, against the 300 planned, and the
whole is about 177,000 instances at 32 lags and 157,000 at 24. No value in the accepted range
reaches 113,000, so LAGS is 24, the nearest, and the planned size is corrected to about
157,000. The design is neither padded nor cut. The top carries most of the difference. Its
pipelined multipliers (eight 16x16 and nine for scoring) and their registers, the 768-bit
covariance results and the 1,026 bus flops give 37,603 synthesized cells against 17,000, and
placement repair adds about 16,600 buffers, mostly on the wide SRAM and bus nets. Each level's
cell ceiling is twice its estimate, since synthesis settings alone move a count by half, and
both synthesized netlists stay within 1.5 times it.

11 Decisions of the second review
=================================

A second review of the plan worked four further cases. The decisions are part of this
specification and are listed below. The cases themselves are in the Design Review, section 2.

====  ==============================  ==============================================
id    case                            decision
====  ==============================  ==============================================
S1    resource numbering after a      ARMED flag, cleared by the core reset and by
      loss of alignment               every realignment, set by a slot strobe in RUN
                                      (section 3.2)
S2    runt pulse on axi_clk           divider cleared synchronously from the core
                                      reset synchronized on both edges, so the clock
                                      stops low after a full high phase (section
                                      6.3)
S3    core reset alone and AXI        the AXI protocol logic is reset by the AXI
                                      reset only. An access in flight across a core
                                      reset is answered with SLVERR, and a pending
                                      response is kept.
S4    asynchronous assertion into     every reset synchronized on both edges, and
      synchronous-reset flops         the AXI reset made on core_clk and held for
                                      two axi_clk edges (section 6.3)
====  ==============================  ==============================================
