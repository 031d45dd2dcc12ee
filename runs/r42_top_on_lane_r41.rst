=========================================
r42: the top with bounded gate moves (r41)
=========================================

The top rebuilt from its tree stage with the gate moves bounded by slew and the ECO's fixes of r41 (split
nets estimated, the SDC read again on the extracted wires), on the lane's r41 views and the grid's r36
views. The floorplan, power grid, scan and placement databases are r40's: the lane's LEF is byte-identical
between r39 and r41, and only its timing views changed, which the placement reads for its timing-driven
weights alone. Their stage stamps therefore still carry r39's view contents, and a clean ``make`` rebuilds
the top from its floorplan.

Commands in the main tree, with the lane's and the grid's stages held by ``make -o``: the tree and the
global route with 8 threads (``make``), the detailed route with 12, both ECO rounds and the final stage
with 14 (the stages' own commands, their stamps written as ``make`` computes them).

Build
=====

.. list-table::
   :header-rows: 1

   * - Stage
     - r40
     - r42
   * - gate moves kept, refused by the bound
     - 84, none
     - 2, 10
   * - tree: setup WNS (ps), hold before repair WNS / TNS (ps)
     - -132.1, -236.2 / -46,165
     - -81.0, -121.3 / -10,636
   * - hold buffers at the tree, at global route
     - 8,314, 3,642
     - 3,365, 896
   * - lane clk pins after the tree at SS / FF (ps)
     - 219.4 to 221.4 / 144.6 to 153.1
     - 220.3 to 222.3 / 145.1 to 153.6
   * - own registers against the lanes' at SS / FF (ps)
     - 563.3 / 354.3 against 555.6 / 361.3
     - 557.7 / 341.3 against 555.2 / 361.2
   * - global route after repair: setup WNS / TNS (ps), hold (ps)
     - -103.2 / -1,533.6, +8.5
     - -33.8 / -43.6, +6.9
   * - detailed route
     - 0 markers after 8 rounds (22 minutes)
     - 20,794, 4,185, 3,335, 168, 10, 2, 2, 0 markers (23 minutes)
   * - extracted route: setup WNS / TNS (ps), hold (ps)
     - -111.0 / -1,312.4, -8.8
     - -7.5 / -7.5, -26.2 (the SDC now read again on the extracted wires)
   * - ECO round 1: slew buffers (nets split, made); hold buffers; after it: slew pins, setup, hold (ps)
     - not recorded; 344; 53, -31.4, -39.7
     - 714 (384, 714); 103; 20, -1.8, -1.0
   * - ECO round 1 re-route
     - 0 markers
     - 21,341, 4,341, 3,820, 147, 15, 1, 0 markers
   * - ECO round 2: slew buffers (nets split, made); hold before repair with scan free (ps); hold buffers
     - not recorded; not recorded; 621
     - 261 (168, 261); -43.8; 183; re-route to 0 markers (20 minutes)
   * - final (flow): setup WNS / TNS (ps), hold (ps), slew pins at SS
     - -8.2 / -14.0, -22.1 / -310.1, not recorded
     - +10.1 / 0, +3.7 / 0, 6 (``u_grid`` input pins, worst ``acc0_count[6]`` at 394 ps)

The ECO now sees the hold that its re-route will give: after its first round r40 read -39.7 ps and r42
-1.0 ps. Its second round's slew repair made 261 nets, and the hold repair then found -43.8 ps with scan
free, which its 183 buffers repaired. That round's own re-route of every net left 6 slew pins at the
grid's inputs, which no third round repairs.

Sign-off
========

``signoff run -j 10 --record signoff/ltm_top.toml`` on the final database (53 minutes, DRC ending last
at 52; verdict lines in ``runs/excerpts/r42_ltm_top_signoff.txt``), with the top's setup and hold rows taken
out of ``signoff/pending`` ahead of the run and the lane's r41 run in ``build/signoff/ltm_lane``:
SIGNOFF OPEN, 26 checks passed (r40: SIGNOFF FAIL, 23).

.. list-table::
   :header-rows: 1

   * - Item
     - r40
     - r42
   * - setup, worst corner
     - -8.2 ps (into gain bank 0)
     - +10.1 ps, every port budget met
   * - hold at FF, TT, SS
     - -22.1, -16.3, -6.6 ps (55 endpoints at FF)
     - +3.7, +12.0, +24.1 ps
   * - slew
     - 36 pins at SS, worst 506.1 ps at u_config's clock gates
     - 6 pins at SS, 2 at TT, 1 at FF, worst 394.0 ps at ``u_grid/acc0_count[6]``
   * - port skew at SS, TT, FF
     - 93.7, 76.2, 72.2 ps
     - 95.2, 78.2, 68.4 ps
   * - DRC, routing, LVS
     - pass
     - pass
   * - IR drop, VDD and VSS
     - 1.92%
     - 1.91%, 1.92% (13.4 and 13.5 mV at ``u_grid``)
   * - levels
     - open (lane OPEN)
     - open (the lane's r41 run reads FAIL, see its record)

The port skew is the top's scan chains' ends: its port registers are the first and last flops of its
chains, and chains 3 and 4 start and end on ``u_config``'s curve point registers
(``g_point[34]`` and ``g_point[35]``, ``stored[20]``), whose clock gates arrive about 95 ps after the
mean at SS. In r40 the gate moves lifted some of those gates and overloaded one buffer; with the slew
bound they stay where the tree builder put them. The slew pins are the grid's accumulator and scan inputs
from lane 0's side of the spine; the ECO's second round left them, since no round follows its re-route.

The project's own physical checks on r42 (``runs/excerpts/r42_own_checks_phys.txt``) give flat setup
-9.3 ps at SS (r38: -38.2 ps), flat hold +1.4 and +3.7 ps in the ``func`` mode and -15.7 ps at SS in the
``shift`` mode (``scan_in[4]`` into the first flop of chain 4), and flat insertion and skew of 689.0 and
310.3 ps at SS, over the 595 and 100 ps of the plan; the latest sinks are the same ``u_config``
registers.
