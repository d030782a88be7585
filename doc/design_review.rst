==========================
Urubamba-BME Design Review
==========================

1 Plan review
=============

The plan was reviewed before design work by readers who had no part in it. They worked concrete
cases through it and recomputed its budgets, and each finding below comes with the case that
fails. The findings, their severity, the fix taken or the reason for none, and the bench run or
flow run that covers each are listed in the table. Bench runs are named by their ``+test``
argument.

====  ===========================  ========  ===========================  ========================
id    failing case                 severity  fix                          covered by
====  ===========================  ========  ===========================  ========================
R1    The die did not hold its     serious   SRAMs in two rows of three,  first placed floorplan
      own floorplan. Three SRAMs             one on its own channel and   of each level, floorplan
      with a channel each needed             a mirrored pair sharing one  check in CI
      80 um east of the partition            (72 um), partitions of 122
      column, where about 73 um              x 51 um, die about 212 x
      remained, and the middle               232 um, band 64 um. The
      band was 47 um tall.                   floorplan is redrawn from
                                             the first synthesis.
R2    axi_clk had no clock or      serious   axi_clk_out forwarded on     early sign-off of the
      phase at the boundary, so              its own port, AXI budgets    top constraints, timing
      an outside master could run            counted from that pin,       of the AXI ports,
      in the opposite phase with             divider held by the core     four-state reset
      no margin left. The divider            reset.                       simulation
      had no reset and was
      unknown in simulation.
R3    A write accepted during a    serious   ready signals low while      ``+test=core_reset``
      core reset alone was lost              either reset is asserted or
      in registers held in reset,            the core side is not yet up
      with OKAY or no response.              (see also S3).
R4    IQ correction scaled Q by a  serious   correction in delta form,    ``+test=iq``
      12-bit factor with no                  Q' = Q + ((g Q + p I) >>>
      unity, so a lane 5% weak in            11), gain 0 to 2.
      Q kept a 5% error.
R5    The bus valid was reset by   serious   no reset on either bus       bus latency checked in
      the core reset, so a core              stage, valid included.       every cycle of every
      reset alone lost the                                                run, resets included
      owner's symbols and broke
      the two-cycle latency.
R6    An 8-word elastic buffer     serious   16 words, skew limit of 8    ``+test=skew``
      was shallower than its                 samples.
      16-cycle round trip, so
      aligned lanes with no skew
      could overflow.
R7    Decimated vectors can come   serious   8 real products a cycle, 4   ``+test=skew``,
      4 cycles apart while R_x               cycles a vector and 4        ``+test=workload``
      took 5 cycles a vector.                cycles a lag.
R8    Port registers could sit 45  serious   port registers within 35     sign-off clock check at
      ps from their level's mean             ps, bus stage channels on    both levels, the
      arrival against the 40.7 ps            their own branches.          project's skew report
      allowed.
R9    The kit's SRAM models OR a   serious   the project's own overwrite  ``+test=axi_windows``
      write into the old word and            model for each macro, read
      give X when disabled, so               register loaded only after
      overwrites and kept scores             a read.
      were wrong in simulation.
R10   A lane clock paused for 10   serious   realign with a sticky flag   ``+test=pause``,
      ns left that lane 1 to 6               after any underflow and      ``+test=skew``
      samples behind for good,               whenever the enabled
      with no flag.                          markers are not read
                                             together.
R11   One partition abstract       minor     u_chain2 and u_chain3        floorplan check in CI,
      placed R0 four times cannot            placed MX.                   placed top
      face all core pins to the
      middle band.
R12   The SRAM Liberty charges     minor     each SRAM clock gated by     sign-off power and IR
      clock energy every cycle on            its enable. The remaining    items
      top of the specified power,            overcount is conservative.
      which overstates IR.
R13   The 912 SRAM inputs need     minor     useful skew on the SRAM      hold at FF in the top's
      about 50 ps of hold, some              clock pins up to 60 ps, or   sign-off, top cell count
      3,600 delay cells that no              delay cells counted in the   as placed
      budget held.                           top's size.
R14   At the shortest window       minor     sustained rate one resource  ``+test=backpressure``
      markers came every 720                 per 1,100 cycles,
      cycles against an 800-cycle            four-entry queue, overrun
      pass.                                  flag.
R15   Eight multipliers over 3     minor     a ninth 32x8 multiplier.     ``+test=workload``
      cycles left no slot for the
      BETA product.
R16   A lane reset changed         minor     each buffer side reset by    ``+test=lane_reset``,
      several Gray bits at once              both domains' resets,        ``+test=core_reset``,
      behind a synchronizer, and             buffer empty until both are  ``+test=all_resets``
      a core reset alone left the            out.
      write pointer stale.
R17   The size range of LAGS was   minor     -9,600 to +19,200 cells      first synthesis cell
      misstated.                             from 32 lags.                counts in the run
                                                                          records
R18   The cell ceilings let        minor     none. The ceiling is twice   measured counts against
      synthesis reach three times            each estimate against a      estimates in the run
      the estimates.                         runaway netlist, since       records
                                             settings alone move a count
                                             by half.
R19   Setting LAGS to reach the    minor     none. LAGS is the named      first synthesis cell
      planned size adds logic to             sizing parameter with an     counts in the run
      reach a size.                          accepted range, and each     records
                                             value is a complete
                                             function. The planned size
                                             is corrected if the count
                                             is still off.
====  ===========================  ========  ===========================  ========================

2 Second review
===============

A second review worked four more cases through the reset and clock design. Each is listed below
with the fix adopted and the bench run that covers it.

====  =============================  ========  ===========================  ========================
id    failing case                   severity  fix                          covered by
====  =============================  ========  ===========================  ========================
S1    Windows lost during a          serious   ARMED flag, cleared by the   ``+test=lanes_strobe``,
      realignment shift the                    core reset and every         ``+test=pause``
      resource numbers of the rest             realignment, set by a slot
      of the slot, so later                    strobe in RUN. Nothing is
      resources are stored under               stored while it is clear.
      the wrong index with no flag.
S2    A core reset that clears the   serious   divider cleared              ``+test=core_reset``,
      divider at once can cut a                synchronously from the core  four-state reset
      high phase of axi_clk and                reset synchronized on both   simulation
      axi_clk_out short, a runt                edges, so the clock stops
      pulse that the AXI flops and             low after a full high
      the master may take or miss.             phase.
S3    If the core reset also resets  serious   protocol logic reset by the  ``+test=core_reset``
      the AXI protocol logic, an               AXI reset only. An access
      access in flight loses its               in flight across a core
      response and the master waits            reset is answered with
      for ever, and a response                 SLVERR, and a response
      already offered vanishes.                already offered is kept.
S4    A reset asserted               serious   every reset synchronized on  ``+test=all_resets``,
      asynchronously into                      both edges. The AXI reset    four-state reset
      synchronous-reset flops                  is made on core_clk and      simulation
      reaches them at an arbitrary             held for two axi_clk edges.
      point of the cycle, so some
      flops enter reset a cycle
      before others, or go
      metastable, and leave illegal
      states.
====  =============================  ========  ===========================  ========================
