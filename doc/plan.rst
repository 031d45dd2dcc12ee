=======================
Albizia-LTM design plan
=======================

Albizia-LTM is the local tone mapping engine of the TV picture processor. The scaler
delivers the 8K frame as four stripes of 1,936 pixels per line (1,920 owned columns
and 16 of overlap), and each stripe enters its own lane at one pixel per cycle. A lane
converts RGB to luma, smooths the luma with a 3x3 guide filter, counts each owned
pixel into the nearest vertex of a bilateral grid, and multiplies the pixel by a gain.
That gain is sliced from the previous frame's gain grid and blended with a global
curve. Between frames the grid partition blurs the counted grid, divides it to local
means, maps the means through a local curve and filters the result over time into
the next gain grid.

The block runs at 1.0625 GHz (941 ps) in ASAP7. Four lanes give 4.25 Gpixel/s, which
covers the 4.01 Gpixel/s of 8K at 120 Hz with overlap.

The ports, the stream protocol, the registers and the outcome of each collision are
specified in the interface description. This document gives the design behind them.

Levels
======

The block is built from three levels. The lane and the grid partition are hardened
once and placed by the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Macros
   * - Stripe lane
     - ``ltm_lane``
     - ``u_lane0`` to ``u_lane3``
     - 22,000 each
     - 4 fakeram_256x128 (line buffers), 1 fakeregfile_128x64 (accumulator)
   * - Grid partition
     - ``ltm_grid``
     - ``u_grid``
     - 18,000
     - ``GRID_MACROS`` fakeram_256x64 (8 at 12 bins)
   * - Top
     - ``ltm_top``
     - (top)
     - 12,000
     - 8 fakeram7_128x64 (gain banks)

In all we planned 118,000 cells and 39 macros at 16 bins. At the chosen 12 bins
the grid partition holds 8 macros, 36 in all. Each macro is reached only through its
wrapper in ``rtl/common`` (``ltm_sram_256x128``, ``ltm_rf_128x64``,
``ltm_sram_256x64``, ``ltm_sram_128x64``), and so are clock gates
(``ltm_clock_gate``) and synchronizers (``ltm_sync``, ``ltm_reset_sync``). A macro's
read data is valid only in the cycle after its enable, so each read is captured in a
flop in that cycle.

Parameters
----------

All sizes come from ``ltm_pkg``. The three levels are instantiated without parameter
overrides.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``LUMA_BINS`` (B)
     - 12, legal 12 to 20
     - luma bins of the grid, set from the first synthesis
   * - ``GRID_COLS``, ``GRID_ROWS``
     - 17, 10
     - vertex columns and rows of the whole frame
   * - ``GAIN_WORDS`` (W\ :sub:`g`)
     - ceil(B/4)
     - 64-bit bank words per vertex column
   * - ``GRID_MACROS`` (M)
     - ceil(170 B / 256)
     - grid macros (8 at 12 bins, 11 at 16, 14 at 20)
   * - ``COUNT_BITS``, ``SUM_BITS``
     - 18, 30
     - lane accumulator word
   * - ``GRID_COUNT_BITS``, ``GRID_SUM_BITS``
     - 24, 36
     - grid word
   * - ``LANE_CHAINS``, ``GRID_CHAINS``, ``TOP_CHAINS``
     - 6, 6, 8
     - scan chains of each level

The design is written for any B from 12 to 20. B moves the grid macro count, the
refill width (16 B bits) and the vertex registers of the lane, and nothing else.

Data flow
=========

A frame passes through these steps:

#. The four lanes lock to their streams' ``sof`` and start together (frame start).
#. Each lane streams its stripe, slices gains from the gain banks and sends
   evicted accumulator words to the grid partition, which adds them up.
#. After the last line each lane generates one replicated line to flush its
   prefilter, sweeps its accumulator and drains its eviction FIFO.
#. When all four lanes are swept, a pending configuration commit is copied and the
   curves are broadcast.
#. The grid partition runs the blanking update and writes the new gain grid.
#. Each lane refills its first two cells and raises ``pix_in_ready`` for the next
   frame.

Steps 3 to 6 take at most about 35,600 cycles (flush 1,960, sweep and drain about 800 at
12 bins, broadcast 64, update at most 32,768, refill about 15). At 8K and 120 Hz the
vertical blanking is 490,000 cycles long (8.854 million cycles per frame less 4,320
lines of 1,936). A frame that starts sooner waits with its first pixel held at the
input.

Stripe lane
===========

Stripe s carries global columns 1920 s - 8 to 1920 s + 1927. Its eight columns at
each side are overlap. They are filtered, sliced and sent out like the others but
are not counted into the grid, so each frame pixel is counted once. The
lane pipeline is, in order:

#. Input skid buffer. ``pix_in_ready`` comes from a flop and all inputs are
   registered at the pin. The flag locking of the interface description sits here.
#. Luma of each pixel.
#. Line buffers. Each pixel stores its RGB (36 bits) and the luma of the two lines
   above (24 bits). Two pixels share one 128-bit word, so a line of 1,936 pixels
   takes 968 of the 1,024 words of the four 256x128 macros. Each word is read once
   and written once per two pixels, so no macro sees two accesses in one cycle. The
   macros are used as two back-to-back pairs.
#. 3x3 prefilter. The guide of pixel (x, y-1) is formed when pixel (x+1, y) enters,
   and the RGB of (x, y-1) leaves the line buffer in step with it. After the last
   line the lane generates one replicated line at one pixel per cycle with
   ``pix_in_ready`` low.
#. Splat, a side branch that returns nothing to the pixel path.
#. Slice of the local gain from the current cell's vertex registers.
#. Global curve from a copy of the 64-point table held in the lane.
#. Blend and apply.
#. Output skid buffer. All outputs leave flops.

The pipeline advances on each accepted or lane-generated pixel and stalls as a
whole only while ``pix_out_ready`` is low.

Vertex registers and refill
---------------------------

The lane holds eight slots of one vertex column each (B gains of 16 bits): the four
vertices of the current cell and the four of the next one. Each slot has its own
clock gate. When the lane enters a cell it requests the next cell's four vertex
columns, one request per cycle, starting 4 s cycles after the cell edge. The four
lanes cross cell edges on the same cycle when their streams run in step, so the
stagger keeps their requests apart in time and no refill of such a frame is
contended. The last response arrives 20 cycles after the cell edge, while the next
cell is at least 16 B (192 or more) pixels away. At ``cfg_start`` the lane requests
both cells (0, 0) and (1, 0), eight requests.

Algorithm and number formats
============================

All steps are integer arithmetic and is bit-exact in the reference model
(``model/ltm_model.py``), the RTL and the testbench scoreboard. Division written as
``floor`` is an arithmetic shift of a signed value.

Pixel, luma and gain
--------------------

* A pixel is 36 bits ``{R[35:24], G[23:12], B[11:0]}``, 12-bit unsigned channels.
* Luma uses the BT.2020 weights in 12 bits:
  ``Y = (1076 R + 2777 G + 243 B + 2048) >> 12``, range 0 to 4,095.
* A gain is 16-bit unsigned in 4.12 fixed point, so 4,096 is unity.
* All interpolation uses ``lerp8(a, b, f) = a + floor(((b - a) f + 128) / 256)``
  with f from 0 to 256 and signed intermediate values. The result always lies
  between a and b.

Prefilter
---------

The guide is the 3x3 binomial filter of luma,
``G(x, y) = (sum k_i k_j Y(x+i, y+j) + 8) >> 4`` with ``k = [1, 2, 1]`` and i, j from
-1 to 1. Missing neighbours are replicated from the stripe's edge:
``Y(-1, y) = Y(0, y)``, ``Y(W, y) = Y(W-1, y)``, ``Y(x, -1) = Y(x, 0)`` and
``Y(x, H) = Y(x, H-1)``. The replicated line below the frame is the flush line.

Coordinates
-----------

x is the stripe-local column (0 to W-1) and y the line (0 to H-1). Columns 8 to W-9
are owned. The cell coordinates are kept as counters, without a divider:

* ``u = clamp(x - 8, 0, 4 CW - 1)``, ``cx = u div CW`` (0 to 3), ``xc = u mod CW``
* ``cy = y div CH`` (0 to 8), ``yc = y mod CH``
* ``fx = min(255, (xc RECIP_W) >> 16)``, ``fy = min(255, (yc RECIP_H) >> 16)``
* ``zf = G (B - 1)``, ``zi = zf >> 12`` (0 to B-2), ``fz = (zf >> 4) & 255``
* nearest bin ``vz = (zf + 2048) >> 12`` (0 to B-1)

The reciprocals are registers, set by firmware to ``floor(2^24 / CW)`` and
``floor(2^24 / CH)``. Any value is accepted, and the clamp to 255 keeps a wrong value
inside the cell.

Splat
-----

An owned pixel adds to its nearest vertex, with ``vx = cx + (2 xc >= CW)`` and
``vy = cy + (2 yc >= CH)``. The global column of the vertex is ``4 s + vx``, so the
columns 4, 8 and 12 belong to two lanes each. The lane adds one to the count and the
guide G to the sum.

Slice
-----

With ``gx = 4 s + cx`` and the gain grid ``g[column][row][bin]``:

* ``g00 = lerp8(g[gx][cy][zi], g[gx][cy][zi+1], fz)``, and g10, g01 and g11 the same
  at (gx+1, cy), (gx, cy+1) and (gx+1, cy+1)
* ``a0 = lerp8(g00, g10, fx)``, ``a1 = lerp8(g01, g11, fx)``
* ``gl = lerp8(a0, a1, fy)``

Curves, blend and apply
-----------------------

Both curves are 64-entry tables T of 16-bit gains. A lookup of a 12-bit value L
takes ``i = L >> 6`` and ``f = L & 63``, sets ``T[64] = T[63]``, and gives
``T[i] + floor(((T[i+1] - T[i]) f + 32) / 64)``.

* Global gain ``gg = curve_global(Y)``, from the pixel's own luma and not the guide.
* Blend ``g = lerp8(gg, gl, BLEND)``, so BLEND = 256 gives the local gain alone.
* Apply ``out = min(4095, (C g + 2048) >> 12)`` for each channel C.

Grid update
-----------

After each frame the grid partition runs these steps on all 170 B vertices. Nothing
is rounded before the divide.

#. Blur count and sum with the unnormalized ``[1 2 1]`` kernel along z, then y, then
   x, each pass in place, with edge replication (``a[-1] = a[0]``,
   ``a[n] = a[n-1]``). The total weight of 64 cancels in the divide.
#. ``mean = min(4095, floor(sum / count))`` for a nonzero count. A zero count gives
   the luma at the bin's centre, ``ZERO_MEAN[z] = floor((4095 z + h) / (B - 1))``
   with ``h = (B - 1) div 2``.
#. ``target = curve_local(mean)``.
#. ``new = lerp8(old, target, FILTER_K)``, so FILTER_K = 256 takes the target alone.
#. The new gains are written to the banks and the count and sum words are cleared.

The word widths hold the blurred values. A vertex collects at most one cell of
pixels, at most 262,143 by the commit check, so the blurred count is at most
64 x 262,143 = 16,777,152 < 2^24 and the blurred sum at most
16,777,152 x 4,095 = 68,702,437,440 < 2^36. In the lane, 262,143 < 2^18 and
262,143 x 4,095 < 2^30.

After ``rst_n`` all gains are 4,096 and all counts and sums 0.

Accumulator and eviction FIFO
=============================

The accumulator is the 128x64 two-port register file. Word ``vx B + vz`` (vx from 0
to 4, 60 words at 12 bins) holds one vertex of the current vertex row: count (18
bits), sum (30 bits), row tag (4 bits) and a valid bit. Each owned pixel reads its
word, adds, and writes it back. The read data is forwarded from the writes still in
flight, so consecutive pixels on one bin add correctly at one pixel per cycle.

When the read returns a valid word tagged with another vertex row, that word is
final. It is pushed into the eviction FIFO toward the grid partition while the pixel
starts the word afresh. At the end of a frame the lane sweeps all 128 words, pushes
the valid ones and clears the tags, and the sweep waits while the FIFO is full. The
FIFO has 2 B entries and the pixel path never waits for it. The bound below shows
that it cannot overflow.

FIFO bound
----------

We call a *region* the run of owned pixels of one line that share a vertex column
vx. Because ``4 CW = W - 16``, region 0 is ceil(CW/2) pixels wide, regions 1 to 3
are CW wide and region 4 is floor(CW/2) wide. The commit check requires
``CW >= 16 B``, so no region is narrower than 8 B pixels.

Three facts hold:

#. A pixel evicts at most one word, so at most one entry enters the FIFO per cycle.
#. Within one vertex row a word (vx, vz) is evicted at most once, at its first
   touch. A region therefore pushes at most B entries.
#. The grid partition accepts at least one entry from each lane in any 8
   consecutive cycles in which that lane's FIFO is not empty.

Take the busy interval of L cycles that ends at a peak. The FIFO is empty at its
start and never empty inside it. Let the interval touch regions in stream order, the
first contributing ``a`` entries and the last ``c``, with k regions in all. The k-2
regions between them lie wholly inside, and fact 1 gives each of the a + c entries a
cycle of its own, so ``L >= 8 B (k - 2) + a + c``. The interval brings at most
``a + c + B (k - 2)`` entries and, by fact 3, removes at least
``floor(L / 8) >= B (k - 2) + floor((a + c) / 8)``. The peak is therefore at most
``n - floor(n / 8)`` with ``n = a + c <= 2 B``, that is ``2 B - floor(B / 4)``.

.. list-table::
   :header-rows: 1

   * - B
     - FIFO entries
     - Bound on the peak
     - Spare entries
   * - 12
     - 24
     - 21
     - 3
   * - 16
     - 32
     - 28
     - 4
   * - 20
     - 40
     - 35
     - 5

The worst case is B new bins at the end of one region followed by B at the start of
the next, on the first line of a new vertex row. The line wrap puts 16 overlap
pixels between region 4 and the next line's region 0, and input gaps or output
stalls only add cycles without entries, so neither is worse. The first vertex row of
a frame evicts nothing because the sweep left all tags invalid. The command
``python3 model/fifo_bound.py`` simulates the worst splat orders at the legal
geometries for B = 12, 16 and 20, prints the peaks, and fails if one exceeds 2 B. It
finds peaks of 21, 28 and 35, equal to the bound, at the narrowest cell (CW = 16 B)
with the burst at the edge between regions 0 and 1.

The bound rests on ``4 CW = W - 16``. With a wider cell the last region can be as
narrow as 16 pixels. At CW = 544 the burst reaches 46 evictions in 62 cycles, and
the same script finds a peak of 39 in 32 entries
(``--bins 16 --cell-w 544 --width 1936 --cell-h 480``). The commit check refuses such
a geometry.

Grid partition
==============

The partition holds count (24 bits) and sum (36 bits) for all 17 x 10 x B vertices
in M single-port 256x64 macros.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - word index of vertex (c, r, z)
     - ``n = (10 c + r) B + z``
   * - macro and address
     - macro ``n >> 8``, address ``n & 255``
   * - word bits
     - [23:0] count, [59:24] sum, [63:60] zero

The words of one vertex column are contiguous, and the columns that the four lanes
evict at the same time, four apart, are 40 B words apart in different macros. The
partition takes evictions from the four ``acc`` ports and adds them by
read-modify-write, one update every two cycles (a read and a write) with rotating
priority over the lanes. Each lane therefore gets at least one update in any 8
cycles, whatever the addresses. The read data is forwarded from the previous write
when both address the same word, which happens when two lanes update a shared
vertex column back to back.

After ``rst_n`` the partition clears all words, all macros in parallel in 256
cycles, and then reports idle.

Update schedule
---------------

The update starts on ``cfg_update`` once its own queues are empty. It
makes three passes over the N = 170 B words:

#. Blur in y, in place.
#. Blur in x, in place.
#. Blur in z on the way to the divider, then divide, map through the local curve,
   filter against the old gain, write the new gains and clear the words.

The three blurs act on different axes and nothing is rounded, so they commute and
the result equals the z, y, x order of the algorithm. A blur pass keeps a window of
unmodified values in registers, issues one read every two cycles and writes the
result back in the other cycle. The final pass reads the old gains one vertex column
at a time through ``gain_rd`` and writes the new ones through ``gain_wr``.

Each blur line starts by reading its first word twice and ends by reading its last
word again, so the reads themselves replicate the edges. At two cycles per word and
pass this takes about 6 N cycles, 12,240 at 12 bins and 20,400 at 20, plus the extra
edge reads, pipeline fill and the gain-bank handshakes. The measured figure is recorded under "Sizes from synthesis".

Top
===

Gain banks
----------

The eight 128x64 banks hold one gain grid with four gains per word. Word w of vertex
``v = 17 row + col`` is placed in bank ``(v Wg + w) mod 8`` at address
``(v Wg + w) div 8``, and the gain of bin ``4 w + j`` is in bits
``[16 j + 15 : 16 j]``. The Wg words of a vertex are in different banks, so a vertex
column is read in one cycle. The grid takes 64 of the 128 addresses at 12 bins and
107 at 20. Gain slots above bin B-1, which exist when B is not a multiple of 4, are
never read. There is one gain grid, and it is written only between frames, when no
lane reads it.

Refill crossbar
---------------

The crossbar takes one-column requests from the four lanes, and old-gain reads and
new-gain writes from the grid partition. Each cycle it grants the first request in
rotating priority order and, if there is one, the next request whose banks do not
overlap it. A vertex column takes at least three banks, so no more than two requests
fit in one cycle. The crossbar rotates the bank words into bin order.

The path is registered five times: at the request pin, at the bank address, at the
bank output, at the crossbar output and at the data pin of the lane. ``refill_rsp_valid`` therefore follows
``refill_req_valid`` by 5 cycles without contention, against a limit of 6, at any
B. A lane never has more than 8 requests outstanding, so the crossbar needs no
backpressure toward the lanes.

APB block and commit
--------------------

The APB block runs on ``pclk`` and holds the registers that firmware writes. A commit
hands them to the ``clk`` domain through a request and acknowledge handshake with
two-flop synchronizers. While the request is up the ``pclk`` side holds the
registers and refuses writes. The ``clk`` side copies all registers into its active
copy in one cycle and then acknowledges.

The copy is made at once when no frame is in progress. During a frame it is made at
one point only, after all four lanes are swept and before ``cfg_update``. A frame is
in progress from ``cfg_frame_go`` until the update and the first-cell refill have
ended. After a copy the top broadcasts both curves over 64 cycles, before the update
at a frame boundary and before the next ``cfg_frame_go`` otherwise. The active copy
resets to the same defaults as the registers, so the engine runs without any commit.

``presetn`` drops the request one ``pclk`` cycle before it resets the held
registers. The synchronized request reaches the ``clk`` side at most three ``clk``
cycles after it changes, and the copy takes one more. Because ``pclk`` runs at most
at a quarter of ``clk``, any copy has ended before the held registers change, and
each active register takes either its old or its new value.

Frame sequencer
---------------

The sequencer in the ``clk`` domain starts the lanes together:

#. After reset it writes unity gain to all bank words (128 cycles), broadcasts the
   default curves, and waits until the lanes and the grid partition report idle.
#. ``cfg_start`` makes each lane refill its first two cells and hunt for ``sof``.
#. When all four lanes hold a ``sof`` within the sof window, ``cfg_frame_go`` starts
   the frame on all lanes in the same cycle. Otherwise ``cfg_discard`` drops the
   frame on all lanes.
#. When all lanes report swept, a pending commit is copied, then ``cfg_update``
   starts the grid update. ``sts_update_done`` leads back to ``cfg_start``.

Latency
=======

Latency is measured with uninterrupted input and output, as the number of cycles
from the input transfer of pixel (x, y) to the output transfer of the same pixel. It
is ``W + D``, where D is the pipeline depth of the lane, the same on all lanes, lines
and frames, the last line included. We require ``D <= 24``, so the latency at
W = 1,936 is at most 1,960 cycles. D is fixed by the lane RTL and recorded under
"Sizes from synthesis".

Clocks
======

``clk`` drives the lanes, the grid partition, the gain banks and the ``clk`` side of
the top. ``pclk`` drives only the APB block. The two are asynchronous, and each
crossing is a synchronizer or data qualified by one. ``pclk`` must run at most at a
quarter of the ``clk`` frequency, which the commit relies on.

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Uncertainty (setup, hold)
   * - ``clk``
     - 941 ps
     - 10 ns
     - 28 ps, 8 ps
   * - ``pclk``
     - 5 ns
     - 10 ns
     - 28 ps, 8 ps

Insertion and skew window
-------------------------

Insertion delay from the ``clk`` port to any flop or macro clock pin must not exceed
595 ps, and skew over the whole block 100 ps. Both are taken between the latest sink
with the 5% late derate and the earliest with the 5% early derate, at SS.

We allow 225 ps from the port to each partition's clock pin and 290 ps from that pin
to its latest sink. The latest sink is then at 515 ps nominal, 541 ps derated, which
leaves 54 ps to the 595 ps limit. For the skew limit the earliest sink must be at
541 - 100 = 441 ps derated, that is 441 / 0.95 = 464 ps nominal. All sinks of the
block therefore has to arrive between 464 and 515 ps nominal, a window of 51 ps and
not 100. Each part of the tree gets a minimum and a maximum so that no combination
leaves that window.

.. list-table::
   :header-rows: 1

   * - Tree part
     - From
     - To
     - SS min (ps)
     - SS max (ps)
     - FF min (ps)
     - FF max (ps)
   * - trunk
     - ``clk`` port
     - partition clock pin
     - 215
     - 225
     - 142
     - 149
   * - lane tree
     - lane clock pin
     - any flop or macro clock pin
     - 250
     - 290
     - 165
     - 191
   * - grid tree
     - grid clock pin
     - any flop or macro clock pin
     - 250
     - 290
     - 165
     - 191
   * - top branch
     - ``clk`` port
     - any top flop or gain bank
     - 465
     - 515
     - 307
     - 340

The sums run from 465 to 515 ps, which is 442 to 541 ps derated and gives 99 ps of
skew. The FF columns are the SS ones scaled by 0.66, the ratio of the flat insertion
at FF to that at SS in r20 (563.3 over 854.0 ps). At FF the window is 307 to 340 ps,
291 to 357 ps derated, so SS sets the limits. A part that holds more wire than
cells scales by more than 0.66 and leaves its FF window high, so every branch of
the trunk and of the top's own tree carries the same mix of wire and buffers.

Clock nets are routed on the upper layers of each level: M4 and M5 in the partitions,
where the trees are estimated on M5, and M5 to M7 at the top, where the trunk runs
its east-west spans on M6 and crosses lanes 1 and 2 on M7. The trunk starts at a root
buffer beside the ``clk`` port and runs along the spine to a hub below the lanes'
clock pins. The hub drives one branch buffer for each partition: those of lanes 1
and 2 sit at the hub, those of lanes 0 and 3 at the spine's north and south edges,
from where their wires cross lanes 1 and 2 with no buffer, and the grid's branch
runs east along the spine to the grid's clock pin at its south-west corner. A buffer
beside each partition pin ends each branch. Repeaters go in on nets longer than
135 um, which is more than a lane's crossing. The partitions' clock pins all face the
spine, and each branch is then delayed so that the partition's registers, not its
pin, arrive with the latest. The top's own branch and the gain banks are balanced to
the lanes' register arrival, where most hold-critical paths start and end. A clock
gate of the top whose registers arrive more than 25 ps after the own tree's mean at
SS is fed from higher up the own tree, one buffer level at a time while that helps,
at most six levels and never from the trunk's buffers; a long-leaf buffer counts as a
level (``runs/r38_top_gated_branches.rst``). The own tree's root buffers stand beside the
hub, so that the hub's net stays short of the repeater length (r40). A gate move is kept
only while every load of the net it joins stays within 90 ps of slew at SS on placement
estimates, 1.5 times the 60 ps that sign-off allows a register's clock pin at TT. Unbounded
moves hang 31 clock gates on one BUFx8 and break the slew limit (r40). With the bound, 2
moves are kept and 10 refused, and hold repair after the tree needs 3,331 buffers against
8,314 (``runs/r41_eco_split_nets.rst``).

In a partition the tree builder puts each clock gate at a leaf of the root's tree
and builds the gated subtree below it. The deepest gated subtree (``clk_pipe`` in the
lane, 1,567 registers) then sets the insertion of every register, and the builder
delays the ungated branches by up to eight buffers to match. Built that way, the lane's
tree is about 320 ps at placement, 30 ps over its maximum, at every sink cluster size
tried (r28). The lane's gates of more than 500 registers therefore hang on the root
ahead of its zone buffers (see "Lane tree by zones").

A macro clock pin may arrive at most 15 ps before the flops that launch its inputs.
With the macros' 50 ps hold (55 ps with the 10% derate of a typical-only view) and
8 ps of hold uncertainty, the data path from those flops must then provide at least
48 ps at FF. Flop clock-to-output and wire cover part of it and hold buffers the rest.

Each partition SDC sets its clock source latency from this table and its port
budgets against the mean clock arrival. Flat timing on the final netlists and
parasitics of all levels proves the budgets. The insertion and skew figures come
from our own script on that flat timing, at SS and FF.

Lane tree by zones
------------------

Built as one tree on the frozen outline, the lane's register tree has nets from the
second controller channel to the east zone that arrive up to 97 ps later on the global
routes than on the tree builder's estimate, and the prefilter's gated tree (``clk_step``,
511 registers in three zones) up to 87 ps, so the registers' spread at SS is 82 ps on
the estimate and 163 ps on the global routes. Hold at global route then opens to
-98 ps before repair, and setup after repair to -180 ps, led by hold buffers on the
pixel inputs (r39 trials). The tree is therefore split by zones before it is built:

* The root's sinks in each zone go to a zone buffer of their own (BUFx16f, which the
  tree builder does not take for one of its buffers and so treats like a gate) in
  the south strip, the ``clk`` pin's side, under the middle of the zone's sinks.
* A clock gate whose sinks lie in more than one zone moves into the strip nearer
  it, under the middle of its sinks, with one zone buffer beside it for each zone,
  its own included, so that every branch of its tree has the same shape.
* That gate and every gate of more than 500 registers hang on the root ahead of the
  zone buffers, since their subtrees are the deepest and set the insertion.
* The tree builder then builds each zone's subtree inside its zone and the root
  tree along the strip, and balances them as it balances gates.
* A RAM hangs on the tree beside the nearest leaf that drives registers, never
  beside a gate.
* Once the tree is built, a gate moved into a strip is fed from above the delay
  buffers that the tree builder put directly ahead of it. The builder balances it on
  its estimate, which on the routes leaves the prefilter's registers 58 ps from the
  port registers' mean against a window of 47.05 ps (r41). Fed past one delay buffer,
  they stand within it, and the latest port register, in zone 5, at 47.3 ps (trial L2).
* After the ECO, the final stage trims late port registers: any register on a port
  path whose clock arrives more than 95% of the port window (44.70 ps) after the
  registers' mean, on the extracted routes at SS or FF, has its leaf clock buffer
  swapped to the next faster threshold flavor, which keeps its footprint and wires.
  On the lane the trim swaps five leaves from LVT to SLVT (four in zone 5, one in
  zone 3), and the port skew at SS in sign-off is 43.00 ps against 47.16 ps
  untrimmed (r45).
  Early registers are not trimmed, and a leaf already on SLVT stays as it is.

With the zones the registers' mean arrival at SS on the global routes is 597 ps from
the ``clk`` port of the lane's own constraints (225 ps of source latency included),
against 611 ps without them, their spread from the 1st to the 99th percentile is 83
ps against 163 ps, and the lane ends global route at +22.5 ps with hold at +8.5 ps
(r39). Splitting every gated net with sinks on both sides of a wall, the accumulator
included, adds 187 delay buffers and needs more hold buffers than repair allows
(RSZ-0060). Buffering only the other zones of a gate leaves its own zone 40 ps late on
the global routes, and without the root gates the mean arrival is 639 ps, with two
line buffers hung beside the moved gate 180 ps before the registers. All are in the
r39 record.

Partition port budgets
----------------------

Partition ports are registered at both ends, so a path between partitions runs
from a flop through two pins and the top's wiring to a flop. Against the mean clock
arrival, the partition SDCs set an output delay of 663 ps and an input delay of
400 ps on the ports that face another partition (``refill``, ``acc``, ``gain``,
``cfg``, ``sts`` and scan). That splits the 941 ps cycle as follows:

* 278 ps in the sending partition, from its clock to its pin
* 122 ps in the top, for buffered M6 and M7 wire between the two pins
* 541 ps in the receiving partition, from its pin to the flop, less setup and
  uncertainty

The lane's pixel ports face the top's ports, whose budgets are 376 ps in and 518 ps
out. The top's port buffer and wire from the west edge get 60 ps on the way in and
24 ps on the way out, so the lane has 436 ps on ``pix_in_*`` and 542 ps on
``pix_in_ready``. The wire across the east column gets 60
ps on the way out, so the lane has 578 ps on ``pix_out_*``. On the way in,
``pix_out_ready`` gets 120 ps in the top, so the lane has 496 ps on it. That share
carries the port buffer, about 100 um of wire across the east column, the edge that
wire brings to the lane's pin and the lane registers' clock offset from the top's
mean: a route that the top's repair can size but not shorten. The lane's own path
from the pin (the skid buffer's pop, the in-flight count and every output register's
select) is short logic that the lane's repair speeds up at little cost.

The minimum input and output delays are 0 against the mean arrival, except on the
lanes' ``refill_rsp_*``, ``cfg_*``, ``lane_index`` and ``rst_n`` inputs, which are
held from -10 ps. That is their hold budget. It assumes that the top's launching
flops are clocked at most 25 ps before the lane's mean arrival, and that their
clock-to-output and wire give at least 15 ps at FF. The assumption does not hold
everywhere: in r38 the earliest of those inputs reached a lane's pin 19.6 ps before
the lane's mean arrival at FF (``refill_rsp_slot``, ``cfg_start`` at -16.2 ps), and
``pix_in_*``, which comes from the top's ports, at -18.1 ps against its budget of 0.
The flat hold check across both levels decides. The lane repairs any hold beyond that inside its own boundary,
and flat hold timing at FF across both levels checks the assumption.

Resets
======

``rst_n`` belongs to ``clk`` and ``presetn`` to ``pclk``. Both are active low and
asynchronous at the pins. Each is synchronized in its own domain in the top by
``ltm_reset_sync``, two flops that sample the pin. The ASAP7 scan flops have no
asynchronous reset, so assertion is sampled like the release, and all flops use a
synchronous reset from the synchronized signal. The partitions receive the
synchronized ``clk`` reset on their ``rst_n`` port and register it once at the pin,
so one net of the top ends on one flop in each partition, and the partitions enter
and leave reset one ``clk`` cycle after the top's own logic. In ``test_mode`` the
synchronizer and those registers are bypassed by the pin, and ``apb_pready`` then
follows the held-register reset flop alone, so that no path runs from ``presetn`` to
a port. Both clocks must run while their resets are asserted.

A domain is in reset while its synchronized reset is asserted, and then no port of
that domain accepts a transfer. Each side of a handshake between the domains watches
the other side's synchronized reset through ``ltm_sync`` and returns to idle while it
is asserted. The interface description gives what each reset alone does.

Minimum lengths
---------------

``rst_n`` must reach the second flop of its synchronizer (2 ``clk`` cycles), hold for the
reset distribution inside the partitions, and stay long enough for the ``pclk`` side
to see it. The ``pclk`` side samples the synchronized ``clk`` reset through two flops,
so that level must cover at least two ``pclk`` edges. At 200 MHz this adds up to
about 15 ``clk`` cycles. We require at least 64 ``clk`` cycles and at least 3
``pclk`` cycles, which leaves room for a pipelined reset distribution.

``presetn`` must reach the second flop of its synchronizer (2 ``pclk`` cycles), which
drops the commit request, and the held registers reset one ``pclk`` cycle later. The
``clk`` side sees the ``pclk`` reset within 3 ``clk`` cycles, well inside one ``pclk``
cycle, and returns its side of both handshakes to idle. We require at least 8
``pclk`` cycles, twice the 4 that this needs.

Macro contents are not cleared by a reset. They are cleared by the start-up steps
after the release, so their size does not lengthen the reset.

Start-up
--------

The steps after ``rst_n`` wait for nothing in the ``pclk`` domain, so the two resets
can be released in either order and with any gap.

#. The lanes clear their 128 accumulator words and the grid partition clears all
   its count and sum words (256 cycles). In parallel the top writes 4,096 to all
   gain bank words and broadcasts the default curves from the active copy.
#. ``cfg_start`` makes the lanes refill their first cells.
#. The lanes hunt for ``sof`` with ``pix_in_ready`` high, and STATUS shows the
   engine ready.

``pix_in_ready`` rises about 300 cycles after ``rst_n`` is released, and at most
1,000 cycles after it.

Modes and scan
==============

Mode ``func`` holds ``scan_en`` and ``test_mode`` at 0. Mode ``shift`` holds both at
1 and runs both clocks at 100 MHz.

All flops are scan flops. Chains hold at most 1,500 flops, never mix ``clk`` and
``pclk`` flops, and never end on the first flop of a synchronizer. Flops behind a
clock gate share the chain rules of their root clock. The chains are stitched by
location after placement, and in the RTL the ``scan_out`` ports are tied to 0.
At every level the flop nearest a chain's ``scan_out`` pin becomes its last flop,
so that the functional path from that flop to the pin is short. A last flop far from
the pin makes the lane's ``scan_out[0]`` miss its 663 ps budget by 114 ps (r28). At
the top, whose port registers are only its
chains' first and last flops, both ends are flops behind no clock gate: the flop
nearest ``scan_in`` starts the chain and the one nearest ``scan_out`` ends it, and a
chain that lies wholly among gated flops takes two ungated flops of its clock root from
a neighbouring chain. Chains that start and end on ``u_config``'s gated curve
registers put those ends 95 ps after the port registers' mean at SS (r42, r43).
Every level's ports get BUFx6f port buffers.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Top ``scan_in`` and ``scan_out`` bits
     - Flop capacity
   * - top (own flops)
     - 8
     - [7:0]
     - 12,000
   * - grid partition
     - 6
     - [13:8]
     - 9,000
   * - lane 0 to lane 3
     - 6 each
     - [19:14], [25:20], [31:26], [37:32]
     - 9,000

Clock gates are instantiated through ``ltm_clock_gate``, an ICGx1 with
``ENA = enable | reset`` and ``SE = scan_en``. The enable includes the reset so that
gated registers take their reset value, and ``SE`` makes gated flops shift. We
do not use automatic clock gating in synthesis, because it ties the test pin low and
skips registers whose synchronous reset overrides the enable. Wide register groups
with a common enable are gated: vertex slots, curve copies, APB register banks and
FIFO entries.

Floorplan
=========

The outline is a 1.6:1 rectangle with its long side north to south, about 300 um
wide and 480 um tall. Each lane must span from the west input edge to the east output
edge, and a die lying on its long side could not stack four of them.

* West column, about 195 um wide: lane 0, lane 1, the spine, lane 2 and lane 3 from
  north to south, with 12 um channels between them.
* Lanes 2 and 3 are the same hardened lane mirrored in y, so that their spine-side
  pins face the spine.
* Spine, about 34 um tall: the eight gain banks in a row, paired back to back so
  that their pin edges share channels, with the crossbar and refill registers.
* East column, about 65 um wide: the grid partition in the north (about 65 x 300
  um), and the APB block, reset synchronizers and curve registers in the south, next
  to the APB pins. The placer, which skips pins, does not put them there of itself:
  a fence holds the APB block there during global placement, and the curve
  registers, which share 2,046 nets with it, follow (r37).
* The geometry registers, whose outputs go to every lane's configuration pins, are
  fenced in the spine above the inner banks of the first two bank pairs, under lane
  1's configuration pins, during global placement (r37).
* ``clk`` and ``rst_n`` enter on the west edge at the spine. ``pclk``,
  ``presetn``, APB and scan enter on the south edge. Pixel inputs are on the west
  edge and outputs on the east edge.

The height is 4 x 100 + 34 + 4 x 12 = 482 um. The 1.6:1 ratio then gives 301 um of
width, of which the two columns and the channel between them take 272 um.

Lane
----

The lane is about 185 x 100 um. Pixel pins are on its west and east edges. The
``refill``, ``acc``, ``cfg``, ``sts`` and clock pins are on the spine side (south for
lanes 0 and 1). The line buffers stand as two back-to-back pairs near the west edge,
each pair with its pins facing its own controller between them, so that no macro bus
crosses another macro. The accumulator and vertex registers are placed in the middle
and the arithmetic toward the east.

A fakeram blocks M1 to M4 over its whole area, and a 256x128 macro is 16.72 um wide
and 84 um tall. East to west wires must therefore pass the line buffers in the
strips above and below them, on M2 (0.036 um pitch) and M4 (0.048 um pitch). With the
M2 tracks on the power rails left out, they give 42.96 tracks per um of strip. About 312 nets must pass. At no more than 60% of the tracks they need
312 / (0.6 x 42.96) = 12.1 um of strip, so the lane must be at least
84 + 12.1 = 96.1 um tall. The 2 um keep-outs around the macros block placement but
not routing, so they count as strip.

The net count is an estimate. The floorplan script counts the nets that pass the
line buffers in a trial placement, derives the height from that count by the same
rule, and prints the derivation. The width then follows from the cell and macro
area at 52% utilization. On the first synthesis it counted 322 nets, which gives
12.49 um of strip and a lane of 96.66 um.

The lane takes the outline frozen at RTL freeze, 241.866 x 103.680 um, and the
derivation is only reported beside it (105.840 um on the frozen netlist). The derived
outline, 224.802 x 105.840 um, left 159 overflows at global route and 14 router
markers in the south strip beside the third line buffer (r28). The extra 17 um of
width go to the east zone, and placement and global route end with no overflow
(``runs/r39_lane_zones.rst``). The top's outline, which follows the lane's, is its
frozen 351.162 x 562.140 um.

The walls divide the lane into four clock zones: west of the first line buffer,
the two controller channels, and the rest east of the last line buffer (the
accumulator, only 34 um tall, is passed above and below). Clock nets are routed on
M4 and M5 only, M5 runs north to south, and the RAMs block M4, so a clock net
between two zones goes round through a strip, which the tree builder's straight wire
estimate does not see.

At the frozen height the nets past the line buffers take about 67% of the strips'
east-west tracks by the derivation's count, not 60%. The lane's global route without
overflow stands for the rule on this outline (r39). Section "Lane tree by zones" gives the tree that
follows from it.

Grid
----

The grid partition's RAMs stand in two columns along its west and east edges with
their pins facing the logic between them. The eviction pins of the four lanes enter
the west column on M4, two tracks (0.096 um) apart, as every edge pin of a partition
stands. Each lane's 64 pins then take 6.1 um of edge, so the west column is not spread
evenly (an even spread left 3.9 to 6.0 um between the keepouts): lanes 3 and 2 enter below its
first RAM, over the 12 um south strip, with 4 um between strip and RAM; lanes 1 and 0
enter in the gap below its last RAM and above that RAM, each 12.1 um (6.1 um of pins,
2 um keepouts on either side and 2 um of margin); the two middle gaps keep the rest,
6.0 um each. The east column stays evenly spread. The gain
pins (406 in all) take the whole south edge on M5, spread over the free tracks so that
they stand at least two tracks apart and 0.216 um clear of the M5 straps. The clock
pin sits at the west end of that edge, nearest the spine. Configuration, status, scan
and reset pins leave on the east edge within the 12 um south strip, below the first
east RAM, which stands flush with that edge and blocks M4.

Areas
-----

The sizes are estimated from 0.36 um\ :sup:`2` per scan flop and 0.07 um\ :sup:`2`
per other cell, with utilization counting macros.

.. list-table::
   :header-rows: 1

   * - Level
     - Flops (estimate)
     - Cell area (um\ :sup:`2`)
     - Macro area (um\ :sup:`2`)
     - Area at 52% (um\ :sup:`2`)
     - Outline (um)
   * - lane
     - 7,500
     - 3,715
     - 5,899
     - 18,490
     - 185 x 100
   * - grid partition
     - 4,000
     - 2,420
     - 7,725
     - 19,510
     - 65 x 300

These are the planning figures at 16 bins. The macro area of the lane is
4 x 16.72 x 84 + 8.36 x 33.6 um\ :sup:`2`, and that of the grid partition
11 x 16.72 x 42 um\ :sup:`2` (8 macros and 5,618 um\ :sup:`2` at 12 bins).
Utilization at RTL freeze is 52% for each partition and channels between partitions
are at most 12 um. The outline is fixed at RTL freeze from the synthesized sizes
below.

Routing layers
--------------

Partitions route on M1 to M5 and place their supply pins on M5. The top routes on M1
to M7, over the lanes and the grid partition for the pixel outputs and the far
lanes' refill. M8 and M9 carry only power.

Power grid
==========

Each partition has M1 and M2 rails and M5 straps over its macros' M4 supply pins.
The top has an M8 and M9 mesh from the bump points, with stacked vias down to the
partitions' M5 straps.

Static IR drop is limited to 3% of the supply on each rail. The drops of the levels
add, so we share it out as 2.5% for the top and 0.5% for each partition. For the
analysis the macros draw 4.0 mW per 256x128, 2.5 mW per 256x64 and 2.0 mW per 128x64:

* line buffers 16 x 4.0 = 64.0 mW
* grid macros 8 x 2.5 = 20.0 mW at 12 bins
* accumulators and gain banks 12 x 2.0 = 24.0 mW

The macros alone draw 108 mW, 0.75 W/mm\ :sup:`2` over the block. Fed from one point
under each bump they would take most of the top's share, so the top mesh is fed
along its straps under each bump. Logic power comes from the workload run's
activity.

Sizes from synthesis
====================

B is chosen from 12 to 20 so that the sum of the distances of the six placed
instances from their plans (22,000 per lane, 18,000 for the grid partition, 12,000
for the top, 118,000 in all) is smallest. Each level was synthesized at 12, 16 and
20 bins, with the partitions as black boxes in the top. Every level lies above its
plan at every B, so the rule picks the smallest total, and B is 12.

.. list-table::
   :header-rows: 1

   * - Level at 12 bins
     - Cells
     - Flops
     - Clock gates
     - Macros
     - Area (um\ :sup:`2`)
     - Plan (cells)
   * - lane
     - 46,168
     - 7,522
     - 104
     - 5
     - 6,123
     - 22,000
   * - grid partition
     - 19,648
     - 3,626
     - 64
     - 8
     - 2,607
     - 18,000
   * - top
     - 37,235
     - 6,752
     - 348
     - 8
     - 4,489
     - 12,000

Area is the standard-cell area before scan insertion. The six instances add up to
241,555 cells at 12 bins, 258,431 at 16 and 276,551 at 20. The lane and the top come
out at more than twice their plan. Without buffers and ties the top holds 34,621 cells,
just inside 1.5 times its cell setting of 24,000. At 16 bins the lane needs 262 x 97 um at 52%, against 185 x 100 um planned,
so the outline is measured from the frozen RTL (see "RTL freeze"). The lane
holds 7,522 flops in six chains of at most 1,254.

The lane depth D is 20 cycles, a latency of 1,060 cycles at W = 1,040 and 1,956 at
W = 1,936, which the workload run of the testbench prints. The grid update took 17,226
cycles at 12 bins and 24,862 at 20 in the simulation of the grid partition alone.

RTL freeze
==========

The RTL is frozen at the commit that adds this section. The lane's output flags ``pix_out_sof`` and
``pix_out_eol`` are reset, so that no control output is unknown after reset, and the clock-gate enables
inside generate loops are named nets, so that Icarus Verilog elaborates the design. A later RTL change needs a reason from a
report, a review or a failing test, given in its commit and in ``runs/``.

The outline below is measured from the frozen RTL: each partition at 52% utilization with its macros,
the lane's height from its count of nets past the line buffers, and channels of 11.88 um (44 rows)
between the top's blocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at synthesis
     - Flops
     - Macros
     - Outline (um)
     - Utilization at floorplan
   * - lane
     - 46,790
     - 7,683
     - 5
     - 241.866 x 103.680
     - 52.7%
   * - grid partition
     - 18,508
     - 3,661
     - 8
     - 73.440 x 220.320
     - 52.8%
   * - top
     - 32,884
     - 6,874
     - 8 and 5 partitions
     - 351.162 x 562.140
     - 63.3% with the partitions

The block is 197,400 um\ :sup:`2`, against the plan's 300 x 480 um.

Main sizes and margins
======================

.. list-table::
   :header-rows: 1

   * - Item
     - Need
     - Design
   * - throughput
     - 4.01 Gpixel/s (8K, 120 Hz, with overlap)
     - 4.25 Gpixel/s
   * - latency
     - at most 1,960 cycles at W = 1,936
     - W + D with D at most 24
   * - eviction FIFO peak
     - 2 B entries
     - at most 2 B - floor(B/4)
   * - grid update
     - 32,768 cycles
     - 17,226 cycles at 12 bins, 24,862 at 20
   * - frame sequence
     - 490,000 cycles of blanking
     - about 35,600 cycles
   * - refill latency
     - 6 cycles
     - 5 cycles
   * - refill lead
     - next cell at 192 or more pixels
     - 16 cycles
   * - grid count and sum
     - 2^24 and 2^36
     - 16,777,152 and 68,702,437,440
   * - line buffer words
     - 1,024
     - 968
   * - gain bank addresses
     - 128
     - 64 at 12 bins, 107 at 20
   * - insertion delay
     - 595 ps
     - 541 ps derated
   * - skew
     - 100 ps
     - 99 ps over the 51 ps nominal window
   * - lane strip tracks
     - at most 60%
     - 322 nets in 12.49 um of strip

Power grid sizing
=================

The grids are sized for the power of the sign-off workload at TT and 0.7 V. In r20
the block draws 180.5 mW, 258 mA on each rail: 30.5 mW (43.6 mA) for each partition,
23.9 mW for the gain banks and 3.8 mW for the top's own logic. Note that these are
the workload's macro powers (3.0 mW for a 256x128 line buffer, 5.8 mW for the
accumulator, 3.0 mW for a 256x64 RAM or a gain bank), not the figures given for the
analysis in the power plan above, so a lane at 4.0 mW per line buffer draws 4 mW more.

The figures below are estimates from signoff's own IR solver and script, run on
copies of the r16 (grid partition), r17 (lane) and r20 (top) databases with the
supply wiring removed and rebuilt by pdngen, and with the instance powers of those
runs. On the unchanged databases the script gives the recorded figures exactly.

Partition straps
----------------

Most of a partition's drop is along the 18 nm M1 and M2 rails to the nearest M5
strap, about 28 ohm/um for the two rails in parallel, and in the M2 to M5 via
stacks. Both fall with the strap pitch. The worst cells are the large clock
buffers beside the RAMs. The straps stay 0.12 um wide at 0.072 um spacing, and each
pair blocks eight 48 nm M5 tracks.

.. list-table::
   :header-rows: 1

   * - M5 strap pitch (um)
     - M5 tracks taken
     - Lane VDD / VSS
     - Grid partition VDD / VSS
   * - 5.4 (r17, r16)
     - 7.1%
     - 0.86% / 0.97%
     - 0.76% / 0.58%
   * - 2.7
     - 14.2%
     - 0.27% / 0.47%
     - 0.36% / 0.23%
   * - 1.8
     - 21.3%
     - 0.32% / 0.31%
     - not run

At 2.7 um the lane is only 0.2 mV inside its 0.5%, at the two clock buffers of the
accumulator RAM, which sit side by side, and at 1.8 um its worst VDD cell is at the
end of a row beside the accumulator's halo, where only the rails reach it.

Both partitions take 2.7 um. At 5.4 um the lane misses its 0.5% (0.97% in r17,
0.98% in r28). The via stacks from the rails to each strap take M3 and M4 tracks
along the whole strap, which the lane's derived outline does not stand. On its placed
and clock-tree database, global routing missed setup by 116 ps at 5.4 um, by 490 ps
at 2.7 um and by 1,020 ps at 1.8 um, with the clock skew at 457 to 662 ps, although
no gcell overflowed (r23). On its frozen outline the lane routes globally with no
overflow at 2.7 um, with setup at global route no worse than at 5.4 um (-179.5
against -206.8 ps in the r39 trials without the zone tree). The grid partition's
routing is clean at 2.7 um.

Top mesh
--------

signoff reads each partition as one instance that draws its own run's power, and
joins that current to the middle of each of the partition's supply pins. In r20 the
grid partition's 43.6 mA thus entered on 14 pins at y = 440.1 um and ran 5.4 um
along each 0.12 um pin to the nearest M6 strap. That gave 8.52% (VDD) and 8.27%
(VSS), although the mesh was fed along the whole length of its 16 M9 pins.

The top crosses every partition's pins with M6 every 10.8 um, and adds three
pairs of wide M6 straps centred on the middle of the pins. A 0.544 um strap gets a
16-cut V5 array on each pin, where a 0.288 um strap gets two bar cuts. M7 at 10.8 um
carries the current up from the M6 straps, and M8 spreads it over the M9 straps,
which the bumps feed.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Offset (um)
   * - M5, top logic
     - 0.12
     - 0.072
     - 5.4
     - 1.5
   * - M6
     - 0.288
     - 0.096
     - 10.8
     - 2.0, over a partition 5.4 from its middle
   * - M6, three pairs over each partition's middle
     - 0.544
     - 0.096
     - 1.28
     - middle - 1.6
   * - M7
     - 0.544
     - 0.128
     - 10.8
     - 4.0
   * - M8
     - 1.6
     - 1.1
     - 5.4
     - 1.0
   * - M9
     - 1.7
     - 1.0
     - 5.4
     - 1.0

V6 arrays use a cut pitch of 0.078 um and V8 arrays 0.114 um. Offsets count from the
core's lower-left corner (0.27 um), or from a partition's lower edge, to the centre
of the first strap, which is VSS. M7 at 21.6 um instead of 10.8 um gives 2.38% in
place of 1.72%.

Bump array
----------

The chip must place its power bumps over the block as follows:

* an area array of 54 um pitch in x and y, with VDD and VSS alternating along both
  rows and columns
* the first bump, a VDD bump, at (32.32, 35.112) um from the block's lower-left
  corner, which gives 6 columns and 10 rows, 30 bumps of each net
* 16 um pads, each joined to the M9 straps under it
* 8.6 mA per bump on average and 23.6 mA at most, at the bumps that straddle the
  grid partition's middle

Every bump centre then falls midway between a VSS and a VDD M9 strap, so each pad
covers three 1.7 um straps of its own net. The M9 straps stay under the deck's 2 um
maximum width (M9.W.5), which 4.4 um straps break on every strap (r32). The IR
figures below were measured with 4.4 um M9 straps on a 10.8 um pitch, with the pads
covering 6.5 um of strap. The rows straddle the grid partition's
middle by 27 um on either side, and the column at x = 302.32 um runs over its
centre. signoff takes the bumps as 24 feed points each, on a 2 um grid over the
part of the bump's own M9 straps under its pad (``scripts/ir_bumps.py``). With 8
points a bump the top read 2.10%, and with 96 points 1.70%.

A pitch of about 100 um is not enough. The grid partition draws 1.9 W/mm\ :sup:`2`,
twice the block's mean, and at 97.2 um about one bump of each net serves it. The
table gives the top's VDD drop with the mesh above and the lanes' pins at 2.7 um.
The final pitches give the same figures at 54 um.

.. list-table::
   :header-rows: 1

   * - Bump pitch (um)
     - Top drop
   * - 97.2
     - 2.72%
   * - 64.8
     - 1.93%
   * - 54.0
     - 1.72% (VDD), 1.67% (VSS)
   * - 48.6
     - 1.58%

Drop per level
--------------

Each level is judged against its own limit. The top's figure ends at the point
where signoff joins a partition's current, and the partition's figure starts from
its pins as ideal sources, so the drop at a partition's cells is the sum of the two.

.. list-table::
   :header-rows: 1

   * - Level
     - Top at its pins (VDD / VSS)
     - Inside (VDD / VSS)
     - Sum (VDD / VSS)
   * - lane
     - 0.51% / 0.49%
     - 0.86% / 0.97% (5.4 um, r17)
     - 1.37% / 1.46%
   * - grid partition
     - 1.72% / 1.67%
     - 0.36% / 0.23%
     - 2.08% / 1.90%
   * - gain banks
     - 1.1% / 1.1%
     - in the top
     - 1.1% / 1.1%

The top's figures are estimates from the r20 database with the lanes' pins at 1.8 um
and the grid partition's at 2.7 um. The lanes' own figure is r17's at 5.4 um. The
lanes' figure at their 2.7 um straps comes from their sign-off. The deck passes the
16-cut V5 arrays under the wide M6 straps (r32).
