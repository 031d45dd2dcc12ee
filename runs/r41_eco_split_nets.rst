===================================================
r41: the ECO's split nets, and the top's gate moves
===================================================

Two causes found from r39 and r40, each fixed in the flow: the ECO timed the nets that its slew repair
had split on their old extracted wires (every level), and the top's clock tree step hung clock gates on
one buffer without a load bound. The lane was passed through the new ECO from r39's route; the top was
tried from r40's placement in a scratch tree, then rebuilt (``runs/r42_top_on_lane_r41.rst``).

Lane hold after the ECO
=======================

In r39 the lane's ECO repaired hold to +10 ps and the final database read -19.0 ps at FF. The record put
that down to the re-route of every net, clock nets too. Two probes of r39 say otherwise.

- Clock arrival at FF of all 7,620 registers, on the extracted route before the ECO against the final
  database: the mean moved by +3.2 ps, the 1st to 99th percentile by -1.8 to +5.7 ps and the largest by
  +7.8 ps. The worst hold path's capture clock moved by -1.1 ps and its launch clock by +4.6 ps.
- The worst path itself (``u_curve/u_luma/taps[5]`` to ``u_prefilter/f3_vertical[11]/SI`` at FF): before
  the ECO the flop's output net carried 19.2 fF and the flop took 55.1 ps, with slack +16.8 ps. In the
  final database the same net carries 1.1 fF and the flop takes 27.5 ps.

The ECO's slew repair had buffered that net's far load. A net split by the repair keeps its name and
driver, and the extracted parasitics read again after the repair still described its old wire to every
load, so hold repair saw 55 ps where the routed net gives 27.5 ps. A net that the repair makes has no
extracted parasitics at all.

Fix (``flow/lib/eco.tcl``, ``flow/lib/spef_except.py``): after the slew repair the extracted file is read
again without the split nets, and each split or new net is estimated from its placement
(``est::estimate_parasitic_net``). The script that drops nets from the file stops the stage if a listed
net is not in it, and ``tests/test_spef_except.py`` shows that failure on an unknown name.

Tried first and not kept: the clock nets whose pins did not change kept their wires through the ECO's
re-route (1,111 nets). The detailed router's first pass ended with 127,081 markers and the stage stopped
with DRT-0206 (a connectivity error, with pins of the kept clock nets "not visited").

The lane's ECO, from r39's route, in a scratch tree with 5 threads (the scripts are those of commit
dae1df4 but for two comment lines in ``eco.tcl``), flow's own figures at SS and FF:

.. list-table::
   :header-rows: 1

   * - Step
     - r39
     - r41
   * - extracted route before the ECO: setup, hold (ps)
     - +9.2, -1.0
     - +9.2, -1.0
   * - round 1: slew buffers; hold before repair with scan free (ps); hold buffers
     - 213; -7.5; 409
     - 223 (196 nets split, 223 made); -21.7; 414
   * - round 1 re-route: markers by iteration
     - 16,916 to 0 in 8
     - 16,965, 3,559, 2,675, 260, 120, 24, 8, 8, 0 (21 minutes)
   * - round 2 (one slew pin left): setup, hold before it (ps)
     - not run
     - +30.3, +7.6; 19 buffers, re-route to 0 markers in 9 iterations (20 minutes)
   * - final: setup WNS, hold (ps)
     - -2.4, -19.0
     - +30.7, +7.5

Sign-off of that database (``signoff run signoff/ltm_lane.toml --record``, commit 7059bd6 with the
lane's hold row taken out of ``signoff/pending``) read hold at +0.3 ps at SS, -2.0 ps at TT and -5.6 ps
at FF, on 7 endpoints at FF and 1 at TT, all from input ports: ``cfg_width[8]`` to ``owned_last[8]`` at
FF and ``refill_rsp_data[116]`` into ``u_vertex`` at TT. The flow had read +7.5 ps. The SDC sets the port
budgets from the register nearest the tree's mean arrival (``at_mean_arrival``), and finds it when it is
read; the flow read it with the database, before any parasitics, and chose
``u_splat/entry[582]``, which on the routes arrives 16.5 ps after the mean at FF. Read again after the
parasitics, the SDC chooses ``u_curve/g_point[12].gain[11]`` (0.5 ps from the mean) and the flow reads
-6.5 ps on that path, against sign-off's -5.6 ps. The ECO and the final stage now read the SDC again after the
parasitics (commit d512088).

That run's verdict is SIGNOFF FAIL with 26 checks passed (``runs/excerpts/r41_ltm_lane_signoff.txt``):
slack fails only because its row was out, and clocks is open on port skew (below). With the hold row
back, a run of slack and clocks (``--only``, its own ``--out``) reads OPEN in both
(``runs/excerpts/r41_lane_pending_rows_check.txt``). Setup is +30.7 ps at SS, and slew, capacitance,
routing, DRC, LVS and IR (0.46%) pass.

The new ECO's database took the lane's views and GDS at 5 threads. Its timing views differ; its LEF is
byte-identical to r39's.

Lane port skew
==============

Port skew does not improve. On the final database at SS (probe of every register's clock arrival), the
prefilter's gated registers stand +60.5 ps from the mean of all registers, against +53.1 ps in r39: the
tree is r39's, and the two routes place its strip nets differently. Their clock path at SS runs from the
root through four delay buffers, ``clkbuf_1_0__f_clk`` and a fifth delay buffer to the prefilter's gate
in the north strip, then a zone buffer and three levels to the registers; the tree builder put the delay
buffers there to match its estimate of the deepest branch.

The top's gate moves
====================

In r40 the tree step's gate moves (84) hung 31 of u_config's clock gates on one BUFx8,
``clkbuf_2_2_1_clk``, over 68 x 61 um. A probe of r40's tree at SS on placement estimates read 439 ps of
slew at that net's loads, and 96 to 172 ps on five other own-tree nets that the moves had loaded. A move
is now kept only while every load of the net it joins stays within 90 ps at SS on placement estimates
(``flow/ltm_top/clock.tcl``), 1.5 times the 60 ps that sign-off allows a register's clock pin at TT.

Trial T1, in a scratch tree from r40's placement (the lane's r39 views, the grid's r36), 8 threads to
global route and 9 for the detailed route:

.. list-table::
   :header-rows: 1

   * - Stage
     - r40
     - T1
   * - gate moves kept, refused by the bound
     - 84, none
     - 2, 10
   * - tree: setup WNS (ps), hold before repair WNS / TNS (ps)
     - -132.1, -236.2 / -46,165
     - -74.5, -121.3 / -10,510
   * - hold buffers at the tree, at global route
     - 8,314, 3,642
     - 3,331, 893
   * - global route after repair: setup WNS / TNS (ps), hold (ps)
     - -103.2 / -1,533.6, +8.5
     - -30.9 / -34.6, +6.9
   * - detailed route
     - 0 markers after 8 rounds
     - 0 markers after 8 rounds (24 minutes)
   * - extracted route: setup WNS / TNS (ps), hold (ps)
     - -111.0 / -1,312.4, -8.8
     - -5.2 / -5.9, -13.5

The moves had cost more than they gained: with 82 fewer of them, hold at the tree is half as bad and the
refill arbiter's setup at global route, which sat behind hold buffers in r40, recovers. T1's ECO (with the
split-net fix) found hold at -23.3 ps with scan free, split 372 nets and made 696 in its slew repair, and
put in 142 hold buffers; it was stopped in its re-route, at 3,818 markers after three iterations, to free
the cores for the rebuild.

Lane trial L2: the prefilter's gate past its delay buffer
=========================================================

The tree builder fed the prefilter's gate, moved into the north strip, through a delay buffer that it
shares with the branch of zone 5 (``delaybuf_51_clk``). Trial L2, in a scratch tree from r39's placement
with 4 threads to the detailed route and 7 for the ECO: once the tree is built, a gate moved into a strip
is fed from above the delay buffers directly ahead of it (one here), and a delay buffer left without load
is removed (a ``balance_branches`` step in ``flow/ltm_lane/clock.tcl``, committed after the trial as
86dcfbf). Then the ECO of commit d512088 (split nets estimated, the SDC read again on the extracted wires).

.. list-table::
   :header-rows: 1

   * - Stage
     - r41 (r39's tree)
     - L2
   * - tree: setup, hold after repair (ps)
     - +8.1, -9.4
     - +5.0, -9.0
   * - global route after repair: setup, hold (ps)
     - +22.5, +8.5
     - +21.4, +10.0
   * - ECO round 1: hold before repair with scan free (ps); after the round: setup, hold (ps)
     - -21.7; +30.3, +7.6
     - -20.7; +20.5, -0.2
   * - ECO round 2: slew pins before it; final (flow): setup, hold (ps)
     - 1; +30.7, +7.5 (the SDC read before the parasitics)
     - 18; +27.1, +6.5 (the SDC read again)
   * - prefilter's registers at SS, from the mean of all registers (probe)
     - +60.5 ps
     - below +40 ps; latest register +48.5 ps (``u_prefilter/read_macro[1]``)

Sign-off of L2 (``signoff run signoff/ltm_lane.toml --record -j 3`` with ``--out`` in the scratch tree, the
lane's rows taken out of ``signoff/pending``): hold and setup pass at every corner (36 of 36 slack items),
as do DRC, LVS, IR, gate-level simulation and the rest, but two checks miss by little:

- port skew at SS: 47.3 ps against 47.05 ps, ``u_input/head_data[23]`` at 631.1 ps against a mean of
  583.8 ps, 4 of 2,069 port registers. Zone 5, which holds the pixel input registers, still comes through
  the shared delay buffer and five more.
- slew: 11 pins at SS, 16 at TT and 35 at FF over 320 ps, worst 324.5 ps at SS and 349.7 ps at FF, at the
  scan enable pins of ``u_input/half_x``. The ECO's second round repaired 18 pins that its first re-route
  had left over the limit, and its own re-route of every net left these.

L2 is a trial, not the lane's record: the top of r42 was already built on r41's lane views, and
rebuilding it on L2's would not have finished within this round. The flow at 86dcfbf builds L2's tree, so
a clean ``make`` gives the lane L2's tree with the committed ECO. It shows the hold fixes at sign-off and a tree change that brings port
skew within 0.3 ps; the next steps are a third ECO round while slew pins remain, and balancing zone 5
the same way, judged at global route.
