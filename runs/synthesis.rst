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

Revision 2.0
------------

The cell counts above came from an RTL that still held about 3,400 hold
multiplexers, which the leaf clock gates of release 1.0 later took out. The
same synthesis script now gives 27,630 cells for the 1.0 RTL and 27,644 for
1.1, 10.9% and 10.8% under the planned 31,000, so the tap count was set
again for revision 2.0. ``make r2-trial`` synthesizes the 1.1 sources with
``TAPS`` set to each value of ``R2_TRIAL_TAPS`` and counts each netlist with
the size check. Run T2 on commit 994df7c gave, from
``build/r2/trial/counts.txt``:

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells (size check)
     - Registers
     - Area with macros (um2)
     - Worst slack, estimate (ns)
   * - 26
     - 27,644
     - 5,408
     - 1,599,842
     - -0.59
   * - 31
     - 30,510
     - 5,808
     - 1,644,603
     - -0.69
   * - 32
     - 31,083
     - 5,888
     - 1,654,215
     - -0.83
   * - 33
     - 31,510
     - 5,980
     - 1,663,894
     - -0.52

Each tap adds about 570 cells and 80 registers. TAPS is 32, which comes
nearest 31,000 (+0.3%) within the accepted 24 to 48, and is the count that
the requirements planned. The worst estimated path is again the metric's
squarer pair adder, and, as at 26 taps, an estimate by fan-out before
repair; the 2.0 layout's slack is in the run record Sign-off runs.
