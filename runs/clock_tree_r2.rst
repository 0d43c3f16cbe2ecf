Clock tree of revision 2.0
==========================

Revision 2.0 has 5,888 registers where 1.1 has 5,408, and its tree was
designed from the leaf load rather than left to the tree builder's own
choice of cells. The target was clock network power per register at least
15% below that of 1.1 on the workload at the typical corner, with insertion
and skew inside 2.7 and 0.6 ns by at least 0.20 ns in both switch positions
at both corners, and every SRAM clock tap inside 0.3 to 0.5 ns.

Where the power goes
--------------------

A breakdown of the 1.1 layout's power by cell (its final netlist, the
idle-power script's extraction at the typical corner and its search-window
activity, read by OpenSTA's report of power by instance in a session that
is not kept in the repository) gave 8.5 mW in the clock network, where the
script itself gives 8.602 mW. The buffers that drive registers and SRAM clock pins took
5.4 mW of it, 2.5 mW as internal power, mostly in 361 cells of size 4 and
124 of sizes 8 and 16. The upper levels took 3.0 mW and the 50 clock gates
0.1 mW. A leaf net's own switching, eight register clock pins and a short
wire, is set by the registers and cannot be saved, so the leaf drivers were
the place to start.

Trials at the clock tree stage
------------------------------

Each trial is ``make r2-clock-trial`` with the tree builder's settings in
``TRIAL_CTS_ARGS``, on a copy of the same placed 2.0 design (commit 78f03b8
and the placement of commit 83eb20f). Every trial keeps clusters of 8 sinks
and ``-max_skew 0.3``. Power is the clock network's at the typical corner
with every clock net toggling at the clock's rate, which overstates the
workload's power but treats the trees alike. Insertion and skew are from the
stage's own report in the slow mode at the slow corner, on placement
estimates (late less early, derates in).

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 12 14 12 16

   * - Trial
     - Settings beyond clusters of 8
     - Cells
     - Cluster drivers
     - Insertion (ns)
     - Largest edge (ps)
     - Clock power (mW)
   * - C1
     - none, the settings of 1.0
     - 1,172
     - sizes 1 to 16
     - 1.92 to 2.45
     - 112
     - 14.37
   * - C2
     - leaf size 2
     - 1,325
     - 1,046 of size 2
     - 2.10 to 2.78
     - 156
     - 13.06
   * - C3
     - leaf size 2, tree sizes 4 and 8, root size 16
     - 1,414
     - 1,050 of size 2
     - 2.13 to 2.65
     - 156
     - 13.76
   * - C4
     - as C3, clusters at most 60 um across and no inverters
     - 1,963
     - 1,471 of size 2
     - 2.30 to 2.89
     - 141
     - 15.80
   * - C5
     - leaf size 2, tree sizes 4, 8 and 16
     - 1,205
     - 918 of size 2
     - 1.97 to 2.49
     - 177
     - 12.72
   * - C6
     - as C5 and clusters at most 150 um across
     - 1,397
     - 1,068 of size 2
     - 2.20 to 3.00
     - 160
     - 13.47
   * - C7
     - as C5 and a slew aim of 0.2 ns
     - 1,217
     - 912 of size 2
     - 1.99 to 3.15
     - 198
     - 12.78
   * - C8
     - as C5 with leaf size 1
     - 2,063
     - 1,640 of size 1
     - 2.00 to 2.55
     - 189
     - 14.03

C5 is the design: size-2 cluster drivers, which gave the least clock power
of the leaf sizes tried, and the full range of sizes above them, so that the
upper levels stay short. Size 1 (C8) needed 1,640 drivers against 918 and
drew 10% more, and its edges were not measured at the typical corner. Its
tree has 1,205 cells against 1,172 in C1 and 11.5% less power on this measure.
A size-2 driver with the tree builder's own choice above it (C2) gave more
cells and 3% more power than C5, and upper levels of sizes 4 and 8 only (C3)
gave more again. A bound on the cluster span gave more clusters and more
power (C6, and C4, which also left out inverters), and the slew aim (C7) saved nothing and spread the insertion.
The cluster size stays at 8 in every trial, because the library's fanout
limit is 8 and the sign-off command holds clock nets to it.

Through routing
---------------

The settings of C1 and of C5 were each taken through routing, the ECO stage
and fill on the same placement. Cells and levels are counted by
``flow/clock_trial.tcl`` on each final database (for R1 by the same walk
before that script was written, and for C1 at the clock tree stage). The clock check below reads sign-off's own
extraction of each corner for 1.1, R1 and V6; for C1, which had no sign-off
run, it reads the flow's extraction with the capacitance times 1.12, which gave
R1's slow-corner figures within 0.04 ns (the fast corner was not measured
that way). Clock power is the sign-off power check's
on the workload's search window at the typical corner, and the idle-power
script's on the same window with its own extraction.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Figure
     - 1.1 (V4 layout)
     - 2.0 with 1.0's settings (C1)
     - 2.0, first layout (R1)
     - 2.0 as released (V6)
   * - Registers
     - 5,408
     - 5,888
     - 5,888
     - 5,888
   * - Buffers and inverters in the tree
     - 1,087 (741 buffers, 346 inverters)
     - 1,172
     - 1,209
     - 1,208 (918 of size 2)
   * - Cells from ``clk_pll`` to a register
     - 12 to 15
     - 12 to 15
     - 12 or 13
     - 12 or 13
   * - Insertion, slow corner, fast / slow position (ns)
     - 2.545 / 2.584
     - 2.318 / 2.359
     - 2.426 / 2.450
     - 2.427 / 2.450
   * - Insertion, fast corner, fast / slow position (ns)
     - 1.106 / 1.124
     - not measured
     - 1.027 / 1.035
     - 1.028 / 1.036
   * - Skew, slow / fast corner (ns)
     - 0.401 / 0.207
     - 0.258 / not measured
     - 0.257 / 0.114
     - 0.256 / 0.114
   * - SRAM clock leads, slow corner (ns)
     - 0.363 to 0.447
     - 0.347 to 0.437
     - 0.271 to 0.459, two below 0.3
     - 0.306 to 0.446
   * - Largest edge at a register clock pin, typical corner (ps)
     - 67
     - not measured
     - 106
     - 107
   * - Clock power, sign-off (mW)
     - 8.372
     - not run
     - 7.433
     - 7.436
   * - Per register (uW), against 1.1
     - 1.548
     - not run
     - 1.262, -18.5%
     - 1.263, -18.4%
   * - Clock power, idle-power script (mW)
     - 8.602
     - 9.137
     - 7.667
     - 7.669
   * - Per register (uW), against 1.1
     - 1.591
     - 1.552, -2.5%
     - 1.302, -18.2%
     - 1.302, -18.2%

At 32 taps the tree of 1.0's settings draws about what 1.1 draws per
register, and the designed tree draws 18% less, above the 15% that was asked.
Insertion in the slow switch position keeps 0.250 ns to the 2.7 ns limit and
skew 0.344 ns to 0.6 ns, both at sign-off's slow extraction, where 1.1 keeps
0.116 and 0.199 ns. The size-2 cluster drivers cost about 0.06 ns of
insertion against C1 on the same extraction and give slower edges, 172 ps at the slow corner and
107 ps at the typical one, where sign-off's limit is 150 ps.

The Metal5 trunks that the plan keeps in reserve were not built, since the
distribution from the root gates' outputs to the registers stays inside its
budget with the margin above.

The capture taps
----------------

R1 missed the SRAM window on the two lower capture SRAMs' write clocks (0.289
and 0.271 ns, run record Sign-off runs, run R1). Both are fed from the
capture gate's output, the earliest point of their branch, over about 600 um
of wire, and the ECO stage had judged them on the flow's nominal extraction,
at 0.339 and 0.328 ns. Two hooks of 1.0 do not serve this tree, and 2.0 has
its own script in their place, each of which then runs the 1.0 hook:

* ``flow/cts_r2.tcl`` puts one ``sg13g2_buf_4`` between the capture gate and
  the root of its register tree, which makes the capture registers later.
  That branch runs on ``clk_adc`` with a 61 ns period.
* ``flow/eco_taps_r2.tcl`` has the ECO stage's tap session read each
  extraction with its capacitance times 1.12, as sign-off reads the slow
  corner.

In V6 the two pins lead their branch by 0.306 and 0.359 ns, and the leads of
all fourteen pins lie from 0.306 to 0.446 ns. The capture branch's registers
now spread over 0.35 ns with those of ``clk_adc``'s root (sign-off's
``clock_skew_ns``), where R1 gave 0.60 ns; that figure covers every clock
and has no limit of its own, since the 0.6 ns limit is ``clk_core``'s.
