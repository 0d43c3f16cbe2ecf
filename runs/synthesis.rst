Synthesis and the tap count
===========================

The first synthesis of the full RTL, at the slow corner with every register
kept, gave 34,306 cells at the planned 32 taps (commit 48357db). The
correlator held 18,256 of them, about 548 a tap, and ``acq_validate`` 5,858,
most of which are the 640 flops of the re-dwell sums.

The tap count was then chosen from two more runs of the synthesis script
(commit ded3751 RTL with ``TAPS`` overridden):

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Registers
     - Area with macros (um2)
     - Worst slack, estimate (ns)
   * - 32
     - 34,306
     - 5,849
     -
     -
   * - 28
     - 32,249
     - 5,556
     - 1,647,820
     - -0.82
   * - 26
     - 31,150
     - 5,396
     - 1,629,693
     - -0.86

TAPS is 26, the value in the accepted range that comes nearest 31,000 cells
(commit dc35e65). The worst estimated path ran through the metric's squarer
pair adder. It is an estimate by fan-out before repair, and placement later
met the clock with 0.81 ns to spare, so the RTL was left as it is.
