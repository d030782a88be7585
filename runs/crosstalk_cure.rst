Crosstalk cure of the top's base and the spare mix (runs k01 to k07, r48 to r53, e22 to e30)
============================================================================================

Release 1.2's base r45 (and r47, which repeats it) misses setup at SS by 61.2 ps on 121 endpoints
and hold at FF by 4.4 ps on 197 bits of bus stage 0 under the layout tool's crosstalk estimate
(runs x04 and x05, ``runs/base_1.2.rst`` section 3), and its metal-only change left one gate
25.1 um from its spare (``runs/eco_metal.rst``). This work adds a crosstalk cure stage to the
top's flow and changes the top's spare mix. Every figure below is from the stage's own report
(``reports/crosstalk_cure.rpt``) or the run named; trials k01 to k07 ran the stage script on a
copy of a routed ECO database in a folder of their own.

1 Reading the estimate
----------------------

A session that loads the base's final database and reads its extracted wires reads the same
crosstalk figures as x05 (-61.17 ps of setup, -4.37 ps of hold at FF), whatever the order of
reading the wires and turning the estimate on. Inside the ECO stage, after its crosstalk rounds,
the same estimate had read +0.1 ps of hold (``eco_changes.rpt`` of r47). The cure therefore runs
as a stage of its own after the ECO stage (``flow/bme_top/crosstalk_cure.tcl``, ``make
xtalk-bme_top``), which reads the estimate afresh, and finishing reads its database.

2 The stage
-----------

Each round extracts the wires as sign-off does, times every scene under the estimate, takes the
paths that miss the setup margin (three into each endpoint), times the same pins plain, and
splits the delay that crosstalk adds on each net into the driver's arc and the wire. A net that
adds 5 ps or more is cured at its driver, which takes the next drive of its own function and
threshold (up to x4), unless the wire carries at least half of the push or no stronger drive
exists; then the net is routed again at twice the spacing. Resized cells are legalized with
every other cell held, and only their nets and the spaced nets lose their wires and are routed
again. A hold round can then pad what misses hold under the estimate. The stage fails if plain
timing fails after it, if a net is left without wires or if the router leaves a violation.

3 Trials
--------

=====  ====================  ==============================================  ======================  =====================  ========================
run    database              stage settings                                  estimate, setup / hold  plain, setup / hold    changes
=====  ====================  ==============================================  ======================  =====================  ========================
k01    r47 after its ECO     spacing alone, 3 rounds, margin 5 ps            -61.2 to -54.6 /        45.3 to 44.1 /         341 nets spaced
                                                                             -4.4 to -4.6            1.9 to 1.8
k02    r47 after its ECO     driver or spacing, 3 rounds, one path an        -61.2 to -55.5 after    not read               stopped: the hold round
                             endpoint, hold round at 2 ps                    the rounds                                     counted the bus spans
                                                                                                                            after the ECO stage's
                                                                                                                            hold cells
k03    r47 after its ECO     as k02, that count taken out                    -61.2 to -58.3 /        45.3 to 17.8 /         246 added, 534 resized
                                                                             -4.4 to -13.8           1.9 to -0.0            (+28.1 um2); stopped on
                                                                                                                            plain timing
k04    r47 after its ECO     arc and wire apart, three paths an endpoint,    -61.2 to -16.7 /        45.3 to 45.2 /         288 resized (+5.4 um2),
                             4 rounds, margin 5 ps, no hold round            -4.4 to -4.7            1.9 to 1.9             131 nets spaced
r48    new mix (section 4),  as k04, 6 rounds                                -1.5 to -8.1 /          41.3 to 42.5 /         79 resized (+1.9 um2),
       its own ECO stage                                                     -0.0 to -0.1            4.5 to 4.7             44 nets spaced
k06    r48 after its ECO     as r48, margin 0 ps                             -1.5 to +0.5 /          41.3 / 4.5             7 resized, 4 spaced
                                                                             -0.0
k05    r48 after its ECO     as k06, hold round at 1 ps (r49 repeats it)     -1.5 to +0.2 /          41.3 / 4.5             9 added, 57 resized
                                                                             -0.0 to +1.0                                   (+2.3 um2), 4 spaced
k07    r47 after its ECO     as k05                                          -61.2 to -27.5 /        45.3 to 45.3 /         174 added, 375 resized;
                                                                             -4.4 to -15.0           1.9 to -1.8            stopped on plain timing
r50    r47 after its ECO     as k06 (no hold round)                          -61.2 to -26.6 /        45.3 / 1.9             240 resized (+4.7 um2),
                                                                             -4.4 to -4.9                                   94 spaced
r51    third mix (section    as k05, the stage's settings of commit          -66.6 to +0.05 /        27.8 to 31.9 /         24 added, 341 resized
       4), its own ECO       4840889                                         +0.3 to +1.1 at FF      5.1 to 4.7             (+9.1 um2), 318 spaced
=====  ====================  ==============================================  ======================  =====================  ========================

k04 was run twice before: once it stopped on 9 paths that the timer could not single out again
on their pins plain (the stage now counts them and goes on), and once it stopped after its first
round (-25.2 ps) on a floor of plain hold that a session of its own reads under sign-off's.

The plain figures are the stage's, read in a session of its own; sign-off read +4.1 ps of hold
at FF on r47, where such a session reads +1.9 ps.

* Spacing alone (k01) took the worst path only 7 ps: its nets are driven by x1 scan flops and
  inverters with slews of 140 to 280 ps at SS, and the estimate pushes slow edges furthest.
* Padding hold under the estimate on r47 (k03, k07) made it worse: the 197 bus stage 0 inputs
  took hold cells whose nets were routed again, and hold under the estimate fell to -13.8 and
  -15.0 ps, with plain hold under 0. On r48, where 9 endpoints missed by 0.03 ps, the same round
  padded them with 9 cells (k05).
* Driver steps did most of the work: on r47 the first round of k04 took the estimate from -61.2
  to -25.2 ps with 257 drivers one step up and 125 nets spaced.
* With a 5 ps margin the rounds went on after setup was met and moved the worst path between
  -21 and +1 ps from round to round (r48). The rounds now stop once setup is met (margin 0).
* On r47's placement the rounds end between -16 and -38 ps; on r48's placement the ECO stage's
  own crosstalk rounds already leave -1.5 ps, and two rounds of the cure meet it.

4 Spare mix and the metal-only change
-------------------------------------

r48, r49 and r51 change the top's spare mix (``flow/bme_top/settings.tcl``), which places every
cell again: r48 and r49 put an AND2 in place of the second inverter, and r51 also an OAI21 in
place of the OA21. r50 keeps release 1.2's mix and placement. Each layout's change of function
was made with ``make eco-metal-bme_top`` (the figures are the stage's own).

=====  ========================================  ====================  ================  ===============  ===========
run    base and mix                              findings              violations        setup after ECO  proof
=====  ========================================  ====================  ================  ===============  ===========
e22    r49: AND2 for the second inverter         2 (28.5, 29.9 um)     one of a type of  not timed        not reached
                                                                       two words
e23    r49, the patch trades spares to bring     0                     0                 -69.1 ps         EQUIVALENT
       gates into reach
e24    r49, no trade                             3 (26.2 to 28.5 um)   0                 -6.5 ps          EQUIVALENT
e25    r49, trades only with gates of no less    2                     0                 -62.4 ps         EQUIVALENT
       slack
e26    r50: release 1.2's mix, cure as k06       0                     0                 -11.6 ps         EQUIVALENT
e27    r49, trades only where the weighted wire  3                     0                 -6.5 ps          EQUIVALENT
       grows by 10 um or less (none did)
e28    r51: AND2 for the second inverter, OAI21  1 (25.0 um)           0 in the second   +18.2 ps         EQUIVALENT
       for the OA21; as e27                                            attempt
e29    r52 (section 6)                           1 (25.0 um)           0                 +19.0 ps         EQUIVALENT
e30    r53 (section 6)                           1 (25.0 um)           0                 +18.6 ps         EQUIVALENT
=====  ========================================  ====================  ================  ===============  ===========

* e22 stopped at the route check: the router reported a ``Corner Spacing`` violation, whose type
  of two words the check could not read, so it failed as it must on an unread line. The check
  now reads such types (``scripts/eco_route_check.py``, with a test).
* On r49 the change needed more NAND2 gates by the register file than its clusters hold: two
  inverters per cluster had become one inverter and one AND2, and the copies of base inverters
  took NAND2 and NOR2 spares with tied inputs.
* Moving gates into reach by trading spares with other gates (e23, e25) lengthened the paths of
  the moved gates and cost up to 63 ps of setup, because the patch's own slack estimate of the
  moved gates was far from the routed timing. With a bound on the weighted wire (e27) no trade
  was taken. The trade stays in the patch script with that bound.
* On r51 the change took 34 spares with setup +18.2 ps on the stage's timer. Its first attempt
  left three end-of-line violations between a changed net and the tie net of cluster 81, and the
  second attempt, with the symmetric inputs of that spare traded, routed clean. One AO21 of the
  patch lies 25.0 um from its spare, over the plan's 25 um reach by less than 0.05 um
  (``spare_c75_5``); that is a finding about the spare plan, and it stays open.

5 Measured again
----------------

Run x08 measured r51's final database with ``make crosstalk-bme_top`` (a session of its own,
wires extracted as sign-off extracts them): setup +0.05 ps at SS and hold +1.10 ps at FF under
the estimate, with no endpoint failing in any mode or corner, against x05's -61.17 and -4.37 ps
on release 1.2's base. The figures equal the stage's own. With all of the tool's sign-off terms
(its aim) the report reads -166.0 ps of setup at SS and -46.2 ps of hold, which no cure here
aims at. The tool's noise cures would buffer 4,796 nets and resize 838 drivers (5,334 new
cells); they stay off. Run x07 on r50 stopped on a count of 205 failing paths read against 206
counted: one path printed a slack of 0.000 with VIOLATED. The measurement now takes a path as
failing where its report says VIOLATED, and its cure trials name their spacing rule apart from
the one that the cure stage leaves in the base, whose name had stopped the first repeat. Run x09 then read
r50 as the stage had: -26.57 ps of setup at SS and -4.85 ps of hold at FF under the estimate.

6 Port skew and the candidate base
----------------------------------

Whole run s43 of ``signoff/bme_top.toml`` on r51 (commit 4840889) passed every check that it
reached but the port skew of core_clk in func mode at SS: 43.3 ps on
``u_bus_stage0.out_data[223]`` against 40.7 ps (51 of 1,223 port registers over), with setup
+32.2 ps at SS and hold +4.7 ps at FF. It was stopped once that check had failed, after 25 of its
checks; it wrote nothing to ``runs/signoff.csv``. The ECO stage had read a worst lead of
37.0 ps at its end; a session of its own read 43.2 ps on the ECO stage's database and on the
final one, so the ECO stage's reading after its repairs, not the cure, was wrong, as with hold in
section 1. The leaves that led were BUFx8, which the drives that port skew may use did not hold.

From commit 9084492 the cure stage repairs port skew on its first, fresh reading, as the ECO
stage does, and BUFx8 is among the drives. r52 (the stage's repair alone, on r51's ECO database)
found no leaf it could resize, and its cure rounds ended at -13.1 ps, not at r51's +0.05 ps:
the rounds follow the order of the routes and are not repeatable across such changes. In r53,
rebuilt from the tree stage, the ECO stage took eight leaves down, two of them to BUFx2, and the
cure stage read 39.3 ps afresh, with nothing left to resize. Its rounds took setup under the
estimate from -63.9 to -14.0 ps and hold to +1.1 ps, with 11 cells added, 348 resized (+8.3 um2)
and 320 nets spaced. The change of function on r53 (e30) took 34 spares, met setup by +18.6 ps
and hold by +4.8 ps on the stage's timer, was proved EQUIVALENT, and left one AO21 25.0 um from
its spare.

7 Sign-off of the candidate base
--------------------------------

The layout files of commit 9084492 (r53 and e30), in the build of this work, were signed off by
whole runs with ``--record``, one after the other, with the partition's run s38 of release 1.2
(the partition's layout is unchanged). No release run, hand-off or ``make signoff`` from an
empty build folder was made on them, so this base is a candidate and not a release.

* s45, ``signoff/bme_top.toml`` on r53: SIGNOFF PASS (29 passed). Setup +27.5 ps at SS, hold
  +4.8 ps at FF, cell area 6,827.9 um2, power 86.7 mW, port skew of core_clk 39.4 ps at SS on
  ``u_bus_stage0.out_data[223]`` against sign-off's 40.7 ps (the README's target is 35 ps,
  which this misses), 30.2 ps at TT and 25.2 ps at FF, clock slew 46.7 ps at TT.
* f16, own checks on r53 with s45 and s38: flat timing in both modes at SS and FF (func setup
  +27.6 ps and hold +18.4 ps at SS, hold +4.8 ps at FF; core_clk spread 82.2 ps in func and
  97.7 ps in shift at SS against 100 ps, insertion 364.5 ps, axi_clk 508.1 ps; 0 unconstrained
  endpoints and 0 of 30,979 clock sinks without a clock in every session, 248 tied spare flop
  inputs apart), lanes (insertion 255.2 to 255.9 ps, capture skew 23.9 to 24.0 ps), SLVT 10.3%,
  scan shift of all ten chains, floorplan (58.8% and 53.8%), spares (worst distance 16.98 um):
  all pass.
* s46, ``signoff/bme_top.eco.toml`` on e30: SIGNOFF PASS (30 passed). The frozen check kept
  the base layers, clock tree, pins, pin order, outline, ports and the layers M8, M9, V7 and V8
  of r53's final DEF with 0 changes, and counted 0 cells added, removed, resized and moved and
  81 nets routed again. Setup +21.2 ps at SS, hold +4.8 ps at FF, cell area 6,827.9 um2, power
  86.7 mW, mutants 30 of 30 and 18 of 20, coverage 97.866% of lines and 97.194% of branches.
* f17, own checks on e30 with s46 and s38: flat timing in both modes at SS and FF (func setup
  +18.6 ps at SS, hold +4.8 ps at FF, spreads as f16), lanes, SLVT 10.3%, scan shift of all ten
  chains, floorplan and spares (34 in use, 1,006 free, 104 of them flops): all pass.

The inserted cells of r53 (``make record-spare-hold-cells``) and the hand-off views of the
candidate were not made.
