Revision 1.1 ECO
================

Revision 1.1 was built as a functional ECO on the routed 1.0 database that
``make final`` builds (DEF sha256 58081c0aa617, the layout of release 1.0).
The figures below come from the ECO stage and the sign-off run of release run
V4 unless a line says otherwise. The stage's record is
``build/eco1/final/eco.txt``, and ``make eco1-paths`` writes the path reports.

Synthesized difference
----------------------

``scripts/eco_difference.py`` compares the syntheses of the 1.0 and 1.1 RTL
by the same script. It matches registers by name, and compares the next-state
function of every register and every output by simulating both fan-in cones
on 4,096 biased random patterns. Synthesis restructured the logic widely (the
count of most cell kinds differs between the two netlists), but the
functions differ only here:

.. code-block:: text

   eco-difference: 27639 cells and 5408 registers in build/flow/synth/comino_acq.v
   eco-difference: 27653 cells and 5408 registers in build/eco1/synth/comino_acq.v
   register removed: u_validate.report_data_q[61]  (and [62], [63])
   register added: u_regs.block_q[0]  (and [1], [2])
   register changed (inputs): u_regs.rdata_q[28] gains register u_regs.block_q[0]; 78 cells in its 1.1 cone
   register changed (function): u_regs.rdata_q[8]; 100 cells in its 1.1 cone
   register changed (function): u_regs.rdata_q[9]; 98 cells in its 1.1 cone
   register changed (inputs): u_report.store_q[61] gains register u_regs.block_q[0] loses register u_validate.report_data_q[61]; 0 cells in its 1.1 cone
   register removed: u_validate.report_data_q[61] took its input from a cell net _22780_
   eco-difference: 3 registers added, 3 removed, 14 of 5513 common endpoints changed

A copy of the 1.0 netlist with one NOR gate of the register port turned
into an OR gate was seen to give 48 changed endpoints against the 1.0
netlist, so the comparison does see a change of one gate.

The 14 changed endpoints are the nine tag inputs of the FIFO entries and the
read-data bits 8, 9 and 28 to 30. The removed registers took their input from
one tie cell. From this the ECO needs three flops, the count's increment, a
decode of ``ID`` and ``STATUS`` reads, one gate at each of the five read-data
inputs, nine moved pins, and the removal of three flops and their tie cell.
Synthesis built the count's input from the whole ``START`` decode (38 to 40
cells a bit). The ECO takes that decode from the input of ``start_q``, which
is the same function, so its increment is five gates. The read decode is nine
gates, against the 78 to 100 cells of the resynthesized read multiplexer,
because the ECO keeps the 1.0 multiplexer and adds only the new terms.

.. list-table::
   :header-rows: 1

   * - ECO figure
     - Derived bound (goal)
     - Measured
   * - cells added
     - 22 hand-written cells, plus up to 10 repair buffers: 22 to 32
     - 23 (22 and one repair buffer)
   * - cells removed
     - three registers and one tie cell: 4
     - 4
   * - cells moved, cells resized
     - 0
     - 0, 0
   * - nets routed again
     - at most 120: the 59 nets of the edit, two for each repair buffer, and
       neighbours that the router reroutes
     - 80

What the stage did
------------------

The edit session found every 1.0 object by name and checked it before
changing it. It stops, for example, unless each FIFO entry's tag input is on
the net of the matching report-word flop.

.. code-block:: text

   START accepted: _22607_, clock clknet_leaf_14_net2500, reset net6669
   u_report.store_q\[61\]$_DFF_PN0_ D: u_validate.report_data_q\[61\] -> u_regs.block_q\[0\]   (nine such)
   u_report.head_data_q\[27\]$_DFF_PN0_ SCD: u_validate.report_data_q\[62\] -> net8090
   u_regs.rdata_q\[8\]$_DFF_PN0_ D: _01368_ -> eco1_rdata_next8 (sg13g2_nor2b_1)
   u_regs.block_q\[0\]$_DFFE_PN0P_ on clknet_leaf_8_net2500 under net2500, its driver 107.5 um away
   count flops in the chain ahead of u_regs.start_q$_DFF_PN0_, 15.2 um away
   42 cells changed, 59 nets touched, 33 wires routed again
   lifted for the new cells: 4 kinds, 51 cells (sg13g2_decap_8 38 sg13g2_decap_4 4 sg13g2_fill_2 7 sg13g2_fill_1 2)
   placed fanout8828                               sg13g2_buf_2       at 1152.48 1039.50
   fast mode: 1 cells added by repair, 1 fill and decap cells lifted
   slow mode: 0 cells added by repair, 0 fill and decap cells lifted
   shift mode: 0 cells added by repair, 0 fill and decap cells lifted
   fill: 94150 decap cells and 13919 fill cells

The count flops sit beside ``start_q``, and the gates between the cells that
drive them and the cells they drive. The one repair buffer splits the core
reset net of ``start_q``, which took the count flops' three reset pins and
went over the fanout limit of eight. The fill step put decap back where it fitted
and left 16 fewer decap cells than 1.0 (94,166).

The scan chains are eight as before. Chain 3 took the three count flops and
chain 4 lost the three report-word flops:

.. list-table::
   :header-rows: 1

   * - Chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 1.0 flops
     - 674
     - 673
     - 674
     - 673
     - 674
     - 673
     - 674
     - 673
   * - 1.1 flops
     - 674
     - 673
     - 674
     - 676
     - 671
     - 673
     - 674
     - 673

Before and after
----------------

1.0 figures are from release run V2, 1.1 figures from run V4, both by the
sign-off command, except insertion and skew, which come from the project's
clock check on each layout (fast and slow mode, slow corner).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - setup slack, fast / slow / shift mode (ns)
     - +1.081 / +4.607 / +3.066
     - +1.081 / +4.607 / +3.066
   * - hold slack, worst mode and corner (ns)
     - +0.081
     - +0.081
   * - insertion, fast / slow mode (ns)
     - 2.460 / 2.497
     - 2.460 / 2.497
   * - skew over the registers (ns)
     - 0.397
     - 0.397
   * - synthesized cells
     - 27,630
     - 27,644
   * - cell area without fill (um2)
     - 629,802
     - 630,018
   * - idle against search power, typical corner
     - 4.65%
     - 4.71%

The worst paths of the block are 1.0 paths in both layouts. The frozen check
of the sign-off command found no port, pin, pin order, outline or placement
change beyond the four removed cells that the configuration names.

Worst new paths
---------------

``make eco1-paths`` times each mode at the slow and fast corners on the
sign-off parasitics and reports the worst paths through the 23 added cells.
At the slow corner in the fast mode:

.. code-block:: text

   setup, worst first (endpoint, required, arrival, slack):
     u_regs.rdata_q[30]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    9.75    7.74    2.01 (MET)
     u_regs.rdata_q[28]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    9.75    7.43    2.32 (MET)
   hold, worst first (endpoint, required, arrival, slack):
     u_regs.block_q[0]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    1.91    2.85    0.94 (MET)
     u_report.store_q[63]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    1.66    2.70    1.04 (MET)

The closest hold through new cells is at the fast corner, 0.32 ns on the tag
inputs of the FIFO entries (``u_report.store_q[63]``), which are behind the
entries' leaf gates while the count is on ``clk_root``. No new path needed a
hold buffer.

What failed on the way
----------------------

* The first edit run stopped at once: the database keeps brackets in names
  escaped, so ``u_report.store_q[61]`` was not found. Names are now escaped
  before each search.
* The slow-mode repair added no cell but took the wires off two nets that it
  had considered, and the next session's extraction stopped on two open
  nets. Each repair session now routes again whatever it added.
* The count flops first shared ``start_q``'s clock leaf, which then drove 11
  sinks, and the sign-off command's fanout check failed in every mode. The
  nearest leaf with room was next, but it hung higher in the tree, and the
  count's clock came 0.15 ns early, which raised the skew from 0.397 to
  0.556 ns (still under 0.6 ns). The flops now take the nearest leaf at the
  same depth under the same root, and the skew is as in 1.0.
* In the frozen table, names with ``?`` in place of the brackets matched no
  change, because the check reads the names with escaped brackets. The
  patterns use ``*``.
* The first sign-off run of the revision (E1, on the layout of V4) failed
  only its record check, since no figures were recorded yet.

Not checked
-----------

The path report covers cells that the ECO added. Paths through 1.0 cells
whose loads changed (the ``START`` decode, which now also drives the
increment, and the read-data cones) are in the sign-off command's timing of
every path, not in this report.
