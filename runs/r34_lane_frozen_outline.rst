====================================================
r34: the lane on its frozen outline, to global route
====================================================

The lane's die-area goal is its frozen outline, 241.866 x 103.680 um (24,951 to 25,202 um2). Up to r28
the floorplan derived the outline from the nets that must pass the line buffers, which gave 224.802 x
105.840 um (23,793 um2). r28 also left 14 router markers and 3 shorts in the south channel beside the
third line buffer, where global route had 159 overflows in 108 regions. Two trials ran the lane's flow
from synthesis to global route in a scratch tree with 4 threads, on r28's netlist, to see what the
frozen outline does to routing and timing before a rebuild is paid for.

- A: width 241.866 um, height derived as before (105.840 um). The extra width goes to the east zone.
- B: the frozen outline, 241.866 x 103.680 um. The derived height, 105.840 um, is only reported.

Results
=======

Figures are the flow's own at each stage, with placement parasitics up to the tree and global-route
parasitics after it. Hold is the worst over SS and FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - r28 (224.802 x 105.840)
     - A (241.866 x 105.840)
     - B (241.866 x 103.680)
   * - utilization after placement
     - 53.6%
     - 49.8%
     - 50.9%
   * - placement overflow
     - 93 in 65 regions
     - 0
     - 0
   * - hold before repair at the tree, WNS / TNS (ps)
     - -93.6 / -39,658
     - -71.0 / -23,213
     - -111.3 / -29,144
   * - global-route overflow
     - 159 in 108 regions
     - 0
     - 0
   * - setup at global route before repair, WNS / TNS (ps)
     - -155.8 / -6,913
     - -136.4 / -4,654
     - -151.5 / -7,415
   * - hold at global route before repair, WNS / TNS (ps)
     - -34.8 / -1,907
     - -84.6 / -27,898
     - -98.5 / -44,532
   * - setup at global route after repair, WNS / TNS (ps)
     - -138.0 / -1,044
     - -143.3 / -9,890
     - -206.8 / -15,046
   * - hold at global route after repair (ps)
     - -6.2
     - -2.1
     - -3.8

The wider outline clears the congestion: no overflow at placement or global route, where r28 had 159.
It costs hold. The tree stage repairs hold on placement estimates to within 5 ps in all three, but on
the global routes the registers behind the longer leaves arrive later, and hold at global route opens
to -84.6 and -98.5 ps against r28's -34.8 ps. Hold repair then fills the input paths with buffers. The
worst setup path of trial A runs from pix_in_valid through four hold buffers (about 180 ps with their
wire) to u_input/head_data[29]::

    pix_in_valid (in)                     984.8
    hold9650, hold9157, hold9651          1052.9
    input162 (BUFx2, 19.9 fF)             1089.9
    u_input/hold9158 (23.0 fF)            1201.2
    ...
    u_input/head_data[29]/D               1636.4   slack -143.3 ps

The lane's input ports are held from 0 ps after its mean clock arrival (-10 ps for the refill and
configuration inputs), while the registers that capture them arrive up to 20 ps after that mean at SS,
so every input path into a late leaf needs hold buffers.

Decision
========

Neither trial went further. The frozen outline needs two changes before a rebuild pays: the tree must
keep its leaves around the line buffers as short on the global routes as on the estimates, and the
input hold budgets must reflect what the top guarantees (its launching register's clock-to-output and
wire), so that hold repair stops loading the input paths. The lane stays at r28 this round, so its
die-area goal and the top's stay open.

Not checked: detailed route, extraction and sign-off of either trial.
