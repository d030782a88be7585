======================
Urubamba-BME Interface
======================

1 Top ports
===========

``bme_top`` is the whole engine. It takes four front-end lanes on the west edge, passes the
demodulator's symbol bus from north to south, and on the east edge takes its clock, resets,
slot strobe and register accesses and gives its report stream. Every signal is active high
except the three kinds of reset. The top's ports are listed by interface below.

========================  ====  =====  ==========  =====  ======================================
port                      dir   width  clock       edge   description
========================  ====  =====  ==========  =====  ======================================
core_clk                  in    1                  east   core clock, 1228.8 MHz (100 MHz in
                                                          shift mode)
core_rst_n                in    1      async       east   core reset, active low
axi_rst_n                 in    1      async       east   AXI reset, active low
axi_clk_out               out   1                  east   core_clk divided by two, the AXI
                                                          master's clock. Low in shift mode and
                                                          during a core reset.
s_axi_awaddr              in    16     axi         east   write byte address
s_axi_awvalid             in    1      axi         east
s_axi_awready             out   1      axi         east
s_axi_wdata               in    32     axi         east
s_axi_wstrb               in    4      axi         east   byte strobes
s_axi_wvalid              in    1      axi         east
s_axi_wready              out   1      axi         east
s_axi_bresp               out   2      axi         east   00 OKAY, 10 SLVERR
s_axi_bvalid              out   1      axi         east
s_axi_bready              in    1      axi         east
s_axi_araddr              in    16     axi         east   read byte address
s_axi_arvalid             in    1      axi         east
s_axi_arready             out   1      axi         east
s_axi_rdata               out   32     axi         east
s_axi_rresp               out   2      axi         east   00 OKAY, 10 SLVERR
s_axi_rvalid              out   1      axi         east
s_axi_rready              in    1      axi         east
rpt_valid                 out   1      core        east   report beat offered
rpt_ready                 in    1      core        east   report beat taken
rpt_data                  out   64     core        east   report beat (section 7)
slot_strobe               in    1      core        east   slot boundary, one cycle per strobe
lane_clk0 to 3            in    1                  west   491.52 MHz forwarded lane clock, both
                                                          edges used
lane_data0 to 3           in    24     lane k      west   I in [11:0], Q in [23:12], two's
                                                          complement
lane_frame0 to 3          in    1      lane k      west   frame marker
lane_rst_n0 to 3          in    1      async       west   lane reset, active low
bus_in_data               in    512    core        north  symbol bus in
bus_in_valid              in    1      core        north
bus_out_data              out   512    core        south  symbol bus out, two cycles later
bus_out_valid             out   1      core        south
scan_en                   in    1                  east   scan shift enable
scan_mode                 in    1                  east   scan mode
scan_in                   in    8                  east   scan chain inputs
scan_out                  out   8                  east   scan chain outputs, low in functional
                                                          mode
========================  ====  =====  ==========  =====  ======================================

Lane k's pins lie on the west edge in lane order, lane 0 northmost, with lane_clkk at the centre
of its group. The clock named axi in the table is axi_clk_out at its pin. The AXI interface has
no protection ports.

1.1 Timing at the ports
-----------------------

The port budgets are given below as a share of the reference clock's period. Every port is
driven by a BUFx2_ASAP7_75t_R and loaded with 4 fF, and the three resets are asynchronous.

+----------------+------------------------+------------------+----------------+----------------+
| interface      | ports                  | reference        | input delay    | output delay   |
+================+========================+==================+================+================+
| AXI4-Lite      | ``s_axi_*``            | axi_clk_out at   | 0 to 50%       | 0 to 50%       |
|                |                        | its pin          | (813.8 ps)     | (813.8 ps)     |
+----------------+------------------------+------------------+----------------+----------------+
| report, strobe | ``rpt_*``, slot_strobe | core_clk         | 0 to 45%       | 0 to 45%       |
|                |                        |                  | (366.2 ps)     | (366.2 ps)     |
+----------------+------------------------+------------------+----------------+----------------+
| bus            | ``bus_*``              | core_clk         | 0 to 40%       | 0 to 40%       |
|                |                        |                  | (325.5 ps)     | (325.5 ps)     |
+----------------+------------------------+------------------+----------------+----------------+
| lanes          | ``lane_data*``,        | lane_clkk pin,   | 330 to 687 ps  |                |
|                | ``lane_frame*``        | both edges       |                |                |
+----------------+------------------------+------------------+----------------+----------------+
| scan,          | ``scan_*``             | core_clk         | 0 to 40%       | 0 to 40%       |
| functional     |                        |                  |                |                |
| mode           |                        |                  |                |                |
+----------------+------------------------+------------------+----------------+----------------+
| every port,    | all                    | core_clk at 10   | 0 to 40% (4    | 0 to 40% (4    |
| shift mode     |                        | ns               | ns)            | ns)            |
+----------------+------------------------+------------------+----------------+----------------+

2 Partition ports
=================

``bme_chain`` has no parameter. Its lane pins lie on its west edge and every other pin on its
east edge. Every core-side input is captured in a flop at the partition edge and every core-side
output leaves from a flop, and the top registers both sides again. The ports are listed below.

================  ====  ======  ============================================================
port              dir   width   description
================  ====  ======  ============================================================
lane_clk          in    1       lane clock
lane_data         in    24      lane samples, I in [11:0], Q in [23:12]
lane_frame        in    1       frame marker
lane_rst_n        in    1       lane reset, active low, asynchronous
core_clk          in    1       core clock
core_rst_n        in    1       core reset, active low, already synchronized at the top's
                                root, used synchronously
scan_en           in    1       scan shift enable
scan_mode         in    1       scan mode
scan_in           in    2       scan chain inputs
scan_out          out   2       scan chain outputs, tied low until scan is stitched
cfg_dc_shift      in    4       DC_SHIFT
cfg_iq_gain       in    12      g of the lane's IQ register, signed
cfg_iq_phase      in    12      p of the lane's IQ register, signed
cfg_seed          in    31      SEED
cfg_window        in    12      N, 64 to 2048 (the top's register clamps it)
cfg_tap_shift     in    4       TAP_SHIFT
eb_align          in    1       drop head samples that are not markers, one a cycle
eb_read           in    1       pop the head sample into the DSP (with eb_align, drop it
                                whatever it is)
eb_level          out   6       samples in the buffer, net of every read already taken (0 to
                                32)
eb_marker         out   1       the head sample carries the marker (meaningful when eb_level
                                > 0)
eb_read_marker    out   1       one-cycle pulse, the sample just popped into the DSP carried
                                the marker
eb_overflow       out   1       one-cycle pulse per overflow event
eb_underflow      out   1       one-cycle pulse per read of an empty buffer
eb_reset          out   1       read side in reset (the buffer reads as empty, eb_level = 0)
dec_valid         out   1       one-cycle pulse per decimated sample
dec_first         out   1       with dec_valid, the first decimated sample of a window
dec_i             out   16      decimated I
dec_q             out   16      decimated Q
tap_ready         out   1       the correlation of the current window has ended and the taps
                                hold
tap_read          in    1       read the tap of lag tap_lag
tap_lag           in    6       lag to read, a lag of LAGS or more reads zero
tap_data          out   32      {Q[15:0], I[15:0]}
tap_release       in    1       clears tap_ready
================  ====  ======  ============================================================

The partition's latencies are counted at its pins, in core cycles, as listed below. An eb_align
with eb_read = 0 drops the head sample only when it is not a marker.

========================================  ==================================================
event at the pins in cycle c              effect
========================================  ==================================================
eb_read or eb_align                       captured at the end of c, acts on the read pointer
                                          at the end of c+1, reflected in eb_level and
                                          eb_marker from c+3
eb_read of a marker sample                eb_read_marker in c+2
tap_read with tap_lag                     tap_data valid in c+2 exactly
tap_release                               tap_ready low from c+2
cfg_* change                              captured at the end of c
========================================  ==================================================

Every enabled chain gives dec_valid in the same cycle, because their pipelines are equal and
they are read together. An overflow is a word that arrives while the buffer is full. It is not
written, and it is carried to core_clk by a toggle synchronizer. The top reads only when, for
every enabled lane, eb_level less its own reads in flight is at least 1.

3 Lanes
=======

Each lane carries one sample per edge of its clock, center-aligned, valid from 330 ps before to
330 ps after each edge at the pin, with a clock duty cycle of 47 to 53%. The sample taken on a
rising edge comes first in time. A sample is {lane_frame, lane_data[23:12] (Q),
lane_data[11:0] (I)}, 12-bit two's complement. The four lane clocks share one frequency and
differ only in phase. The engine keeps up with a lane period from 1,627.6 ps up, and a lane with
a shorter period overflows.

A frame marker (lane_frame high) marks the first input sample of a window and must be present on
every enabled lane. The next marker must come no sooner than N + 2 LAGS + 16 decimated samples
(4 (N + 2 LAGS + 16) input samples) after the last, which is 512 input samples at N = 64 and 24
lags. The markers of any two enabled lanes may be up to 8 samples apart at the pins, and the
engine aligns on them. The skew is the difference in time between the two markers at the pins,
at most 8 sample periods (8.1 ns). A larger skew is outside the specification. From 16 samples
on the engine never aligns, because the first marker goes stale before the last one arrives, and
between the two it may align and then realign. After a marker mismatch the engine aligns at the
group of markers after the one whose read showed it. Lanes outside LANE_MASK are drained and may
carry anything, or have their clock stopped.

A lane clock that pauses puts that lane behind by the samples it missed, about one per 1.017 ns.
Its lag is those samples plus the time by which its markers followed the earliest other enabled
lane's at the pins, in sample periods (negative if they came first). REALIGN is set in every
case, and nothing is stored until the next strobe in RUN. At the nominal rate, a lag of up to
16 samples sets no lane flag: the engine stays in RUN and sets REALIGN at the next marker, where
the markers differ. A larger lag sets REALIGN, at once or at the next marker, and may set
OVERFLOW of any of the other enabled lanes and UNDERFLOW of the paused lane. From a lag of 20
samples, OVERFLOW of at least one other enabled lane is set at once, and from 26 samples
UNDERFLOW of the paused lane too. Within the 8 samples of skew, a pause of up to 8 ns therefore
sets no lane flag, one of 29 ns or more sets OVERFLOW at once, and one of 35 ns or more
UNDERFLOW too.

Note that the loss is seen only at the next marker or overflow, so the resource whose window
contains the pause is stored and reported if its entry is written before then, with the paused
lane's samples missing from it.

4 AXI4-Lite
===========

The slave takes one access at a time, with a 16-bit byte address and 32-bit data. Address bits
[1:0] are ignored. Its behavior is as follows.

- A write is accepted only with both AW and W valid, and awready and wready rise together for
  one cycle.
- The slave chooses in a cycle in which it is idle, the read if both are valid then. A write
  found valid alone is accepted in the next cycle even if a read arrives in it. The other access
  is accepted after the first one's response has been accepted.
- The next access is accepted only after the response of the last one has been accepted.
- A register access is answered within 16 axi_clk_out cycles of its acceptance. A window access
  can wait longer, as section 10 gives.
- Registers honour wstrb. The written bytes are merged with the register's value before any
  clamp is applied, and a write with wstrb = 0000 to a writable register has no effect and is
  answered OKAY.
- Reserved bits read as 0 and ignore writes.

The cases answered with SLVERR are listed below. None of them has any effect, and a read
answered with SLVERR returns 0. A write to a read-only register, a read-only window or an
unmapped address is answered SLVERR whatever its strobes.

+----------------------------------------------------+------------------------------------------+
| case                                               | addresses                                |
+====================================================+==========================================+
| unmapped address                                   | 0x003C to 0x03FC, 0x0C00 to 0x7FFC       |
+----------------------------------------------------+------------------------------------------+
| write to a read-only register                      | ID, STATE                                |
+----------------------------------------------------+------------------------------------------+
| write to a read-only window                        | SCORES, COV                              |
+----------------------------------------------------+------------------------------------------+
| codebook write with wstrb other than 1111          | CODEBOOK                                 |
+----------------------------------------------------+------------------------------------------+
| access in flight across a core reset (section      | any                                      |
| 11.2)                                              |                                          |
+----------------------------------------------------+------------------------------------------+

5 Registers
===========

The registers are 32 bits wide on core_clk, reached through the AXI4-Lite slave. They are
listed below with their byte offsets.

===========  ==============  ======  =====================================  ============
offset       name            access  fields                                 reset
===========  ==============  ======  =====================================  ============
0x0000       ID              RO      0x424D4502 ("BME", version 2)          0x424D4502
0x0004       CTRL            RW      [0] ENABLE, [7:4] LANE_MASK            0
0x0008       WINDOW          RW      [11:0] N, writes clamped to 64 to      256
                                     2048
0x000C       RES_COUNT       RW      [6:0] resources per slot, writes       64
                                     clamped to 1 to 64
0x0010       SEED            RW      [30:0] reference seed                  0
0x0014       DC_SHIFT        RW      [3:0] DC tracker shift s               8
0x0018       SHIFTS          RW      [3:0] TAP_SHIFT, [12:8] RX_SHIFT,      0
                                     [20:16] RS_SHIFT
0x001C       BETA            RW      [7:0] BETA, unsigned                   0
0x0020 + 4k  IQ_k            RW      [11:0] GAIN g, [27:16] PHASE p, both   0
                                     signed, k = 0 to 3
0x0030       STATUS          RW1C    sticky event flags                     0
0x0034       STATE           RO      live state                             0x0000000C
0x0038       OVERRUN_COUNT   WC      [15:0] resources lost, saturating at   0
                                     0xFFFF
===========  ==============  ======  =====================================  ============

The fields of CTRL are given below.

==========  ============  ============================================================
bits        field         meaning
==========  ============  ============================================================
[0]         ENABLE        1 runs the engine. Clearing it forces a realignment.
[7:4]       LANE_MASK     bit k enables lane k. A change forces a realignment. With no
                          lane enabled the engine stays in ALIGN.
==========  ============  ============================================================

The fields of STATUS are given below. Each is set by its event and cleared by writing 1 to it.
An event in the same cycle as the clearing write leaves the bit set.

==========  ============  ============================================================
bits        field         set when
==========  ============  ============================================================
[3:0]       OVERFLOW      lane k of LANE_MASK overflowed (bit k)
[7:4]       UNDERFLOW     lane k of LANE_MASK underflowed (bit 4 + k)
[8]         REALIGN       the engine left RUN for ALIGN
[9]         OVERRUN       a stored resource was lost before it was scored
[10]        OVERLAP       a window started before the last resource was stored, which
                          aborted it
[11]        EXTRA         a window started while ARMED with the resource index at
                          RES_COUNT
[12]        SCORE_SAT     a score of a pass saturated
==========  ============  ============================================================

The fields of STATE are given below.

==========  ============  ============================================================
bits        field         meaning
==========  ============  ============================================================
[0]         ALIGNED       the engine is in RUN
[1]         ARMED         windows are being stored
[3:2]       SLOT          current slot, 3 after reset
[9:4]       RESOURCE      next resource index, low six bits. The index holds at
                          RES_COUNT, so with RES_COUNT = 64 it reads 0 once the 64th
                          resource has started.
[12:10]     QUEUE         stored resources waiting to be scored, 0 to 4
[13]        SCORING       a pass is running
==========  ============  ============================================================

OVERRUN_COUNT adds 1 for each stored resource that is lost before it is scored. A write with
at least one strobe set clears it to 0, whatever its data, and is answered OKAY. A write with
wstrb = 0000 has no effect. A resource lost in the cycle of the clearing write is still counted,
so the register then reads 1, in the same way as an event keeps its STATUS bit.

6 Memory windows
================

Three windows give AXI access to the SRAMs. Their contents are kept across every reset and are
undefined from power-up until written. They are listed below.

==========  ================  ======  ========================================================
window      addresses         access  contents
==========  ================  ======  ========================================================
CODEBOOK    0x0400 to 0x07FC  RW      word c at 0x0400 + 4c, phases p0 [7:0], p1 [15:8], p2
                                      [23:16], p3 [31:24]
SCORES      0x0800 to 0x0BFC  RO      score of codeword c of the last completed pass at 0x0800
                                      + 4c, 32-bit signed
COV         0x8000 to 0xFFFC  RO      entry e = {slot, resource} at 0x8000 + 128e, value v at
                                      + 4v, sign-extended from 24 bits
==========  ================  ======  ========================================================

In the COV window, values v = 0 to 15 are ``R_s`` and v = 16 to 31 are ``R_x``, each in the
value order of the Specification, section 4.7. For example Im R_01 of ``R_x`` for slot 2,
resource 5 (e = 133) is at 0x8000 + 0x4280 + 4 x 21 = 0xC2D4.

7 Report stream
===============

Each scored resource gives four beats on rpt_data, rank 0 (best) first, with no beat of another
resource between them. A beat is transferred on a core_clk edge with rpt_valid and rpt_ready
high. Once rpt_valid is high it stays high, with rpt_data unchanged, until the beat is
transferred. Only a core reset withdraws a beat (section 11). The fields of a beat are given
below.

==========  ========================================================================
bits        field
==========  ========================================================================
[31:0]      score, signed
[39:32]     codeword
[41:40]     rank, 0 to 3
[47:42]     resource
[49:48]     slot
[53:50]     LANE_MASK with which the resource was measured
[61:54]     report sequence number, 0 for the first report after a core reset, then
            +1 per scored resource, modulo 256
[62]        overrun, a stored resource was lost since the last report
[63]        a score of this pass saturated (A, B or the score itself clipped)
==========  ========================================================================

Bits [63:50] are the same in the four beats of a report. Bit 62 is taken when the first beat is
offered and then cleared, so a loss after that point is carried to the next report.

8 Slot strobe
=============

Each core cycle with slot_strobe high at the pin is one strobe. A strobe advances the slot
(modulo 4, from 3 after reset, so the first strobe gives slot 0) and sets the resource index to
0. A strobe while the engine is in RUN also sets ARMED, and from then on every window start
stores a resource. A window takes its slot and resource index when it starts, and a later strobe
changes nothing about it. A strobe during a core reset is ignored.

9 Pass-through bus
==================

bus_out_data and bus_out_valid equal bus_in_data and bus_in_valid two core_clk cycles earlier,
exactly, in functional mode. The two stages have no reset, so the bus keeps this latency through
every reset of the block, and bus_out is unknown for the first two cycles after power-up.

10 Requests that meet
=====================

10.1 SRAM users
---------------

Each SRAM serves one request a cycle. Its users and what happens when they meet are listed
below, highest priority first.

==================  ======================  ==================================================
SRAM                users                   outcome
==================  ======================  ==================================================
covariance          covariance write,       A lower user waits for a cycle in which no higher
                    score read, AXI read    one asks. An AXI read of an entry in the cycle of
                                            its write returns the new contents.
codebook            score read (one cycle   AXI reads are served between the score reads. An
                    in three during a       AXI write waits until the pass has ended.
                    pass), AXI
score               score write, AXI read   An AXI read waits while a pass is writing scores
                                            and is served before the next pass starts.
==================  ======================  ==================================================

10.2 AXI against the scorer and the covariance writer
-----------------------------------------------------

The outcomes of an AXI access that meets the scorer or the covariance writer are listed below.
A pass runs from its start until its fourth beat is accepted (STATE.SCORING).

+------------------------------------------+----------------------------------------------------+
| case                                     | outcome                                            |
+==========================================+====================================================+
| codebook write during a pass             | waits until the pass has scored its last codeword, |
|                                          | so it never waits on rpt_ready. Every pass uses    |
|                                          | one codebook throughout.                           |
+------------------------------------------+----------------------------------------------------+
| pass start between a codebook write's    | the pass may or may not use the write. A pass that |
| acceptance and its response              | starts after the response uses it.                 |
+------------------------------------------+----------------------------------------------------+
| codebook read during a pass              | served between score reads, returns the word as    |
|                                          | written                                            |
+------------------------------------------+----------------------------------------------------+
| SCORES read during a pass                | waits until the pass has written its last score,   |
|                                          | then returns that pass's score                     |
+------------------------------------------+----------------------------------------------------+
| SCORES read between passes               | returns the last completed pass's score, and the   |
|                                          | next pass waits for it                             |
+------------------------------------------+----------------------------------------------------+
| COV read of the entry being written      | returns the new contents                           |
+------------------------------------------+----------------------------------------------------+
| COV read of an entry being measured      | returns the stored contents, since an entry        |
|                                          | changes only at its single write                   |
+------------------------------------------+----------------------------------------------------+
| COV read during a score read of the      | waits one cycle, returns the stored contents       |
| entry                                    |                                                    |
+------------------------------------------+----------------------------------------------------+

10.3 Covariance store and the score queue
-----------------------------------------

The queue holds up to four stored resources, each as {slot, resource, lane mask}. The outcomes
where a store meets the queue or the scorer are listed below. A lost resource sets
STATUS.OVERRUN, adds 1 to OVERRUN_COUNT and sets bit 62 of the next report whose first beat is
offered after the loss (section 7).

+------------------------------------------+----------------------------------------------------+
| case                                     | outcome                                            |
+==========================================+====================================================+
| store onto an entry still waiting to be  | the waiting entry is removed and lost, the entry   |
| scored                                   | is overwritten and the new store is appended at    |
|                                          | the tail                                           |
+------------------------------------------+----------------------------------------------------+
| store with four entries waiting          | the oldest waiting entry is lost and the new store |
|                                          | is appended                                        |
+------------------------------------------+----------------------------------------------------+
| store onto the entry that a pass is      | the pass scores the contents the entry holds in    |
| loading                                  | its read cycle, which are the new contents only if |
|                                          | the store is written in or before that cycle. The  |
|                                          | new store is queued and scored again.              |
+------------------------------------------+----------------------------------------------------+
| window start before the last resource is | the resource is aborted (nothing stored) and       |
| stored                                   | STATUS.OVERLAP is set                              |
+------------------------------------------+----------------------------------------------------+
| realignment while a resource is measured | the resource is aborted, and the queue and a pass  |
|                                          | in progress go on                                  |
+------------------------------------------+----------------------------------------------------+
| report stream held (rpt_ready low)       | the pass holds at its beats, the next pass waits,  |
|                                          | and the queue fills                                |
+------------------------------------------+----------------------------------------------------+

10.4 Configuration written while running
----------------------------------------

When each register takes effect is listed below. A write completes at the axi_clk_out rising
edge at which bvalid rises, and the intervals of this section count from that edge. A window's
marker edge is the last core_clk rising edge at or before the lane_clk edge at which the last
enabled lane presents the window's marker at its pins. A window start is the cycle in which the
window's first decimated sample reaches the top. The settings of a window (WINDOW, SEED and
SHIFTS) are taken once, when its marker is read from the lane buffers, and both levels use them
throughout that window, so a window uses either the old or the new value of every field of a
write. Counted from the marker edge, a write of these registers that completes up to 16 core
cycles after it applies to that window, one that completes 20 core cycles or more after it
applies from the next window, and one in between applies to either, since the marker reaches
the read side through the lane's asynchronous pointer synchronizer. For RES_COUNT, a write that
completes at least 100 core cycles before the marker edge applies to that window, one that
completes more than 100 core cycles after it applies from the next window, and one in between
applies to either.

======================  ====================================================================
register                takes effect
======================  ====================================================================
DC_SHIFT, IQ_k          at a sample boundary no later than 8 core cycles after the write
                        completes, at the same sample in every chain. Which sample in that
                        interval is the first to use it is free.
WINDOW, SEED, SHIFTS    at the next marker read from the lane buffers
RES_COUNT               at the next window start, where it is compared with the resource
                        index
BETA                    at the start of a pass. Every pass uses one value throughout, and a
                        write during a pass applies from the next one. Which pass is the
                        first to use it is free when the write completes within 8 core
                        cycles of a pass start.
CTRL                    at once. Clearing ENABLE or changing LANE_MASK forces a realignment,
                        and a write that leaves both unchanged does nothing. A write that
                        enables lanes aligns the engine at the first markers presented at
                        least 100 core cycles after it completes, and may or may not use
                        markers within 100 core cycles of it. With LANE_MASK set while
                        ENABLE is clear, the lanes wait at their markers and overflow, and
                        setting ENABLE then starts from the markers they hold.
STATUS                  at once (write 1 to clear)
======================  ====================================================================

10.5 Slot strobe, windows and resources
---------------------------------------

The outcomes for the slot strobe and the resource count are listed below.

+------------------------------------------+----------------------------------------------------+
| case                                     | outcome                                            |
+==========================================+====================================================+
| strobe during a window                   | the window keeps its slot and resource index. The  |
|                                          | next window takes the new slot and resource 0.     |
+------------------------------------------+----------------------------------------------------+
| strobe and window start in the same      | the window start counts first. The window takes    |
| cycle at the top                         | the slot and resource index from before the strobe |
|                                          | and is stored only if ARMED was already set, and   |
|                                          | the strobe applies from the next window. At the    |
|                                          | pins the order is free for a strobe within 100     |
|                                          | core cycles of a marker sample.                    |
+------------------------------------------+----------------------------------------------------+
| strobe while not in RUN                  | the slot advances and the resource index is        |
|                                          | cleared, but ARMED stays clear                     |
+------------------------------------------+----------------------------------------------------+
| several strobes                          | each cycle with slot_strobe high advances the slot |
|                                          | once                                               |
+------------------------------------------+----------------------------------------------------+
| more than RES_COUNT windows in a slot    | a window start while ARMED with the resource index |
|                                          | at RES_COUNT stores nothing and sets STATUS.EXTRA. |
|                                          | The index holds until the next strobe.             |
+------------------------------------------+----------------------------------------------------+
| RES_COUNT lowered below the index        | the next window start sets STATUS.EXTRA            |
+------------------------------------------+----------------------------------------------------+
| realignment                              | clears ARMED. Nothing is stored until a strobe     |
|                                          | arrives in RUN, and that strobe starts the         |
|                                          | numbering at resource 0.                           |
+------------------------------------------+----------------------------------------------------+

10.6 Register accesses
----------------------

The outcomes for register accesses that meet each other or the hardware are listed below.

+------------------------------------------+----------------------------------------------------+
| case                                     | outcome                                            |
+==========================================+====================================================+
| read and write valid in the same cycle,  | the read is taken first and returns the value      |
| same address                             | before the write                                   |
+------------------------------------------+----------------------------------------------------+
| read one cycle after a write to the same | the write is taken first and the read returns the  |
| address                                  | written value                                      |
+------------------------------------------+----------------------------------------------------+
| AW valid without W, or W without AW      | nothing is accepted until both are valid           |
+------------------------------------------+----------------------------------------------------+
| STATUS clear and the bit's event in the  | the bit stays set                                  |
| same cycle                               |                                                    |
+------------------------------------------+----------------------------------------------------+
| OVERRUN_COUNT at 0xFFFF                  | stays at 0xFFFF until a clearing write or a core   |
|                                          | reset                                              |
+------------------------------------------+----------------------------------------------------+
| OVERRUN_COUNT clear and a lost resource  | the count reads 1 after the write                  |
| in the same cycle                        |                                                    |
+------------------------------------------+----------------------------------------------------+

11 Resets at the ports
======================

11.1 Each reset alone
---------------------

What each reset, asserted alone for at least its minimum length (Specification, section 6.5),
does at the ports is listed below. Edge counts are rising edges after the reset pin rises.

==============  ======================================  ======================================
reset           during the reset                        after the release
==============  ======================================  ======================================
core_rst_n      The core logic enters reset on the 6th  The core logic leaves reset on the 6th
                core_clk edge after the fall, or the    core_clk edge, or the 7th when an edge
                7th when an edge is lost to             is lost. A slot_strobe at the 6th or
                metastability. There rpt_valid falls    7th edge may or may not be taken, and
                and a beat not yet transferred is       one from the 8th edge on is taken.
                withdrawn, and the AXI ready outputs    axi_clk_out restarts at the 9th edge
                are low from that edge. slot_strobe is  (10th) with a full low phase. Lane
                ignored. axi_clk_out stops low after a  samples are kept from 24 core cycles
                complete high phase, so no AXI          on, and the engine aligns at the next
                transfer takes place. Lane samples are  markers. STATUS, STATE and the
                dropped. The bus runs on.               sequence number read as after
                                                        power-up, and the SRAM contents are
                                                        unchanged.
axi_rst_n       From the 4th core_clk edge after the    An access presented from the first
                reset falls, every ready and valid      axi_clk_out edge is accepted within 8
                output of the slave is low, whether     axi_clk_out cycles and completes
                axi_clk_out runs or not. The access in  normally.
                flight and any held response are
                dropped, and a write among them may or
                may not have taken effect. The master
                keeps its valid signals low, as AXI
                requires.
lane_rst_nk     samples of lane k are dropped. If lane  samples of lane k are kept from the
                k is enabled the engine realigns,       4th lane_clkk edge on, and the engine
                clears ARMED and aborts the resource    aligns at the next markers. Nothing is
                being measured.                         stored until the next strobe in RUN.
==============  ======================================  ======================================

Every reset at once behaves as each alone, and the AXI protocol logic then leaves reset at least
two axi_clk_out edges after axi_clk_out restarts. Note that at power-up, with both resets
asserted together, the AXI protocol logic sees no clock edge until the core reset is released.
The AXI reset holds its ready and valid outputs low at the pins from the 4th core_clk edge, and
bresp, rresp and rdata are undefined until the first response. The master may leave its own
reset from the 8th core_clk edge after ``core_rst_n`` rises.

11.2 AXI during and after a core reset
--------------------------------------

A core reset stops axi_clk_out, so the master sees no clock edge while the core logic is in
reset. The core logic enters reset on the 6th core_clk edge after ``core_rst_n`` falls, or the
7th when an edge is lost to metastability, and axi_clk_out stops low within the following 4 core
cycles, after a complete high phase. The ready outputs are low from the edge at which the core
logic enters reset, so no access is accepted from then on. An access accepted before it may
still be answered with OKAY before the clock stops. The AXI protocol logic is not reset by a core
reset. A response already offered when axi_clk_out stops (bvalid or rvalid high) is kept and
completes when the clock runs again. An access that had been accepted but not yet answered when
axi_clk_out stops is answered with SLVERR once the clock runs again, and a read among them
returns 0.
It has no effect on the registers, which the reset has cleared anyway. A codebook write that
reached the SRAM before the reset stays written, and the word then holds either its old or its
new value.

Every ready signal stays low until the core logic is out of reset and has signalled so to the
protocol logic. An access presented at the first axi_clk_out edge after the restart is accepted
within 8 axi_clk_out cycles and completes with OKAY.
