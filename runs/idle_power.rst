Idle power
==========

Final netlist only
------------------

The figures of this section come from the check as it was before release
2.1.1. It read the final netlist, which holds no decap, fill or antenna
cell, so none of them is counted here.

On the release layout of run V2, with the leaf clock gates, the check gives
4.65% (1.466 against 31.539 mW, ``runs/release.rst``). The rest of this
record is the root-gated layout's, which the leaf gates replaced.

The idle-power check ran the workload on the routed netlist of ``make final``
(commit a312c85 flow) with the typical-corner parasitics of sign-off run S3,
and took activity over the search window and the idle window separately.

.. code-block:: text

   window        from ns        to ns  total mW   SRAM mW  cells mW  clock mW  leakage mW
   search    4042192.016  5272857.128    43.131     0.223    42.908    11.819      0.0080
   idle      5273182.000  5306518.154     4.732     0.002     4.730     1.459      0.0079
   idle-power: standard cells: search 42.908 mW, idle 4.730 mW, ratio 11.02% (limit 15%)

The idle figure is 11.02% of the search figure, against the limit of 15%. On
the S5 layout the same check gave 11.01% (4.726 against 42.906 mW). An
earlier layout of the same flow (run R2) gave 10.99%. In that earlier run,
idle power was almost all on the ungated branch: the report FIFO (about 1.39 mW), the scheduler
(1.19 mW), the register port (0.56 mW) and the ``clk_root`` tree (1.46 mW).
Moving the report FIFO's storage to a gated branch is the first remedy if the
margin shrinks, and finer clock gates would lower the search figure rather
than the idle one.

Not counted: glitch power, since the activity comes from a run without delays,
and the pin capacitance of the 34 antenna diodes, which the netlist lacks.

Every cell of the layout (release 2.1.1)
----------------------------------------

The check now times the routed DEF instead of the final netlist. The power
session reads the technology, cell and SRAM LEF, the typical Liberty, the
DEF, the typical parasitics and the fast mode constraints, and gives each
net the activity of its window as before. Every component of the DEF is
therefore an instance of the power tool: decap, fill and antenna cells draw
the leakage and internal power of their Liberty cells in both windows, with
no activity of their own. Spare cells and tie cells were already in the
netlist. The four layouts hold no tap or end cap cell.

The check fails when:

* the DEF declares another number of components than it lists,
* the power tool reads or sums another number of instances than the DEF
  declares,
* a master has no Liberty cell, so that the power tool would give its
  instances nothing,
* a netlist cell is missing from the DEF or has another master there.

Every master of the four layouts has a Liberty cell in the typical library.
The fill cells (``sg13g2_fill_1``, ``sg13g2_fill_2``) are there with a
leakage of 0 and ``is_filler_cell``, so no master is excused. The ratio is
judged with every cell, against the same limit of 15%. The check also
prints the ratio of the netlist cells alone, which is the figure of the
earlier check.

Note that the clock column now holds the physical-only cells as well,
because the power tool files an instance without an output pin under its
clock group. The column rose by 0.067 mW on 2.1 for that reason alone.

Runs on the four layouts
------------------------

Run P1 read the final DEFs, final netlists and testbenches of the
four layouts from the build of run V11 (commit 2d6dd28, layouts identical to
the release), called with the arguments that ``make own-checks-run`` gives
each level. No level sets ``IDLE_POWER_SPEF``, so the check extracted its
own typical parasitics from each DEF, as in V11. For 2.1, with ``V11`` standing
for the build folder of run V11:

.. code-block:: text

   python3 scripts/idle_power.py --netlist V11/r21/final/comino_acq.v \
       --def V11/r21/final/comino_acq.def --bench V11/r21/src/tb/comino_acq_tb.sv \
       --out build/v11/r21/idle_power

   idle-power: search: 143969 cells counted against 143969 DEF components, 104899 physical-only with 0.0675 mW, 0.0675 mW of it leakage
   idle-power: search: 141321 of 141321 pins with activity, 38041 of 38871 drivers with parasitics
   window        from ns        to ns  total mW   SRAM mW  cells mW  clock mW  leakage mW  physical mW
   search    4042250.354  5273361.335    34.677     0.227    34.450     7.740      0.0759       0.0675
   idle      5273694.695  5307030.695     1.573     0.002     1.570     0.756      0.0758       0.0675
   idle-power: netlist cells alone: search 34.383 mW, idle 1.503 mW, ratio 4.37%
   idle-power: standard cells: search 34.450 mW, idle 1.570 mW, ratio 4.56% (limit 15%)
   idle-power: PASS

The four layouts passed. "Before" is the earlier check in run V11, and
"after" is this check on the same inputs. Power is standard-cell power in
mW, fast mode, typical corner.

.. list-table::
   :header-rows: 1

   * - Layout
     - DEF components
     - Physical-only (decap)
     - Search before
     - Idle before
     - Ratio before
     - Search after
     - Idle after
     - Ratio after
     - Physical-only mW
   * - 1.0
     - 142,624
     - 108,081 (94,166)
     - 31.539
     - 1.466
     - 4.65%
     - 31.611
     - 1.538
     - 4.87%
     - 0.0723
   * - 1.1
     - 142,639
     - 108,077 (94,150)
     - 31.562
     - 1.488
     - 4.71%
     - 31.634
     - 1.560
     - 4.93%
     - 0.0723
   * - 2.0
     - 143,009
     - 104,919 (89,714)
     - 34.377
     - 1.503
     - 4.37%
     - 34.446
     - 1.571
     - 4.56%
     - 0.0685
   * - 2.1
     - 143,969
     - 104,899 (88,572)
     - 34.383
     - 1.503
     - 4.37%
     - 34.450
     - 1.570
     - 4.56%
     - 0.0675

The netlist-only ratio of each run equals the V11 figure to the last digit,
so the whole change is the physical-only cells' leakage, added to both
windows alike. It is almost all decap (791.2 pW for ``sg13g2_decap_8`` and
395.6 pW for ``sg13g2_decap_4`` in the typical Liberty). The antenna diodes
add 4.3 pW each and their pin capacitance, which moved no figure at the
third decimal. A further run on 2.1 with sign-off's typical SPEF
(``--spef``) gave the same figures to the last digit.

Sign-off's power and the decap
------------------------------

Sign-off's power figure of 2.1 (run V11) already holds the decap leakage.
Its ``leakage_power_mw`` of 0.0784 mW is the sum of its per-instance table,
which lists all 143,969 components:

.. list-table::
   :header-rows: 1

   * - Cells in sign-off's instance table
     - Instances
     - Leakage mW
   * - Netlist standard cells
     - 39,061
     - 0.008430
   * - SRAMs
     - 9
     - 0.002486
   * - Decap
     - 88,572
     - 0.067509
   * - Fill
     - 16,244
     - 0
   * - Antenna diodes
     - 83
     - 0.0000004
   * - Sum, as reported
     -
     - 0.078425

The idle check's earlier 0.0084 mW is the first row alone, which explains
the whole gap between the two figures.

To settle it with one direct run (run P2), two power sessions were run on sign-off's
final database of 2.1 from V11, with the same Liberty, typical SPEF, port
loads and workload activity as sign-off's. The second removed the 104,899
decap, fill and antenna instances before the parasitics were read. Both
used ``report_power`` and summed ``sta::instance_power`` over the
instances.

.. list-table::
   :header-rows: 1

   * - Session
     - Instances
     - Leakage, report_power (mW)
     - Leakage, sum of instances (mW)
     - Total power (mW)
   * - Every cell
     - 143,969
     - 0.07838
     - 0.078425
     - 33.9368
   * - Without physical-only cells
     - 39,070
     - 0.01092
     - 0.010916
     - 33.8693

The session with every cell reproduces sign-off's leakage to the last digit
(0.078425 mW) and its total of 33.94 mW, and without the physical-only
cells the leakage falls by the decap's 0.0675 mW. ``report_power``'s
design total is 0.045 uW under the instance sum when the decap is present
and equal without it. The cause was not found, and the difference is 0.06%
of the leakage. Sign-off's clock network figure (7.439 mW) is a sum over
its 1,265 clock-network instances and holds no physical-only cell.

Bad inputs
----------

Each bad input was made in a scratch folder from the 2.1 inputs of V11,
with the parasitics that the 2.1 run above extracted, given by ``--spef``.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - DEF with one fill cell given the master ``sg13g2_fill_3``, which no
       LEF or Liberty has
     - FAIL, OpenROAD stopped: ``[ERROR ODB-0421] DEF parser
       returns an error!`` after ``unknown library cell referenced
       (sg13g2_fill_3)``, then ``search power ended with status 1``
   * - DEF with one ``sg13g2_fill_2`` component deleted and the header
       count of 143,969 kept
     - FAIL: ``declares 143969 components but lists 143968`` and, in each
       window, ``the power tool read 143968 instances and summed 143968,
       against 143969 components in the DEF``
   * - Kit copy whose typical Liberty lacks ``sg13g2_decap_4``
     - FAIL: ``6494 physical instances of sg13g2_decap_4 have no Liberty
       cell, so the power tool gives them nothing``, in each window. The
       ratio printed beside it was 4.55%.
   * - 2.0 DEF with the 2.1 netlist
     - FAIL: ``980 cells of .../r21/final/comino_acq.v are not in
       .../r2/flow/final/comino_acq.def, spare_c00_a22oi_0 first``
   * - DEF with the net ``_00001_`` renamed
     - FAIL: ``1 nets of the activity are not in the layout``, in each
       window. Only 6 of 141,321 pins lost their activity, under the 5%
       limit.

The smaller guards each failed at once on their own bad input, before any
simulation:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - DEF with one fill component listed twice
     - FAIL: ``lists the component FILLER_0_2631 twice``
   * - DEF with one component cut to ``- FILLER_broken ;``
     - FAIL: ``cannot parse the component '- FILLER_broken'``
   * - DEF without its COMPONENTS section
     - FAIL: ``has no COMPONENTS section``
   * - 2.1 netlist with one ``sg13g2_buf_1`` changed to ``sg13g2_buf_2``
     - FAIL: ``1 cells have another master in .../r21/final/comino_acq.def
       than in .../master/comino_acq.v, fanout7071 first``
   * - Empty netlist
     - FAIL: ``holds no cells``

OpenROAD reads a DEF whose header count is wrong without a
word, which is why the count is judged against the header as well as the
list.

Not checked
-----------

* Glitch power, as before.
* The power tool's count is compared with the DEF's in total, not master by
  master, because no bad input could make the two disagree by master with
  the same total: OpenROAD refuses an unknown master
  outright.
* The parse of the power script's per-master table (its header and each
  row) fails on an unexpected line, but no bad input reached it, since the
  project's own script writes that table.
* The physical-only column rests on matching instance names between the
  netlist and the DEF. The judged ratio does not, since it is the cell
  total of the power tool.
* The Liberty's decap leakage was taken as it is; nothing measured it.
* On 2.1, 830 of 38,871 drivers have no parasitics in the check's own
  extraction and in sign-off's SPEF alike, under the 5% limit. These were
  not examined. They were there in V11 too.
* ``make own-checks`` and ``make idle-power`` were not run. The script was
  called with the arguments that they pass.
* The direct sign-off comparison was made on 2.1 only.
