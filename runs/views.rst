Hand-off views of the four layouts
==================================

Run V11
-------

The views that ``make signoff`` writes for each layout (``make views``,
``make eco1-views``, ``make r2-views`` and ``make r21-views``) print their
figures to their logs in the build folder, and no record kept them until
this run. Run V11 was made to keep them, since the integration notes give
them to the chip team.

On commit 2d6dd28, whose layout inputs are those of release 2.1 (the commits
after b50a54f change documents and records only), ``make signoff`` with
``SIGNOFF_FLAGS=--release`` and ``SIGNOFF_JOBS=2`` ran from a clean clone
with an empty build folder and ended with exit 0 after 51 minutes. It
rebuilt the four layouts byte for byte as V9 and V10 (DEF sha256
58081c0aa617, c3cc1b2cb4d0, 646f25d7aeb9 and f7de6fd1c365 for 1.0, 1.1, 2.0
and 2.1) and compared every figure with the record:

.. code-block:: text

   SIGNOFF PASS comino_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS comino_acq_r2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS comino_acq_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS comino_acq_r21: 31 passed; not applicable: rebuilt, levels, faults
   own-checks: comino_acq: 8 of 9 passed, listed miss: check-size
   own-checks: comino_acq_r2: 9 of 9 passed
   own-checks: comino_acq_eco1: 8 of 9 passed, listed miss: check-size
   own-checks: comino_acq_r21: 10 of 11 passed, listed miss: clock-switch-gates

As in V10, sign-off's DRC of each layout ran 590 rules, with the note "the
kit's extra rules were not run: this is a release of over 10,000 cells".
The GDS files were not compared with earlier runs, since their header
carries the time they were written. The sign-off figures of the four
layouts, from the four reports of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1
     - 2.0
     - 1.1
     - 1.0
   * - Setup slack, fast mode, slow corner (ns)
     - +1.042
     - +1.042
     - +1.081
     - +1.081
   * - Worst hold slack (ns)
     - +0.090
     - +0.090
     - +0.081
     - +0.081
   * - Cell area (um2)
     - 699,311.5
     - 686,109.9
     - 630,017.7
     - 629,801.8
   * - Power, workload, typical corner (mW)
     - 33.937
     - 33.933
     - 31.398
     - 31.376
   * - Leakage (mW)
     - 0.0784
     - 0.0793
     - 0.0825
     - 0.0825
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The cell area of 1.0, 629,801.8 um2, is the 629,802 um2 of the run table
and of ``runs/signoff.csv``.

The figures below are read from the views and their logs
(``build/*/final/views`` and ``views_logs``), from the own checks' lines in
the run's log, and, for the cell counts, from the four DEFs. Every
constraint check of the views passed, for nine combinations of mode and
corner on each layout.

Abstract and pins
-----------------

The four abstracts print the same lines:

.. code-block:: text

   abstract: size 2148.0 by 1542.24 um, as the die
   abstract: 7 signal pin shapes on the west edge, Metal3
   abstract: 143 signal pin shapes on the north edge, Metal4
   abstract: 24 signal pin shapes on the south edge, Metal4
   abstract: pin VDD, POWER, 29 shapes on TopMetal1
   abstract: pin VSS, GROUND, 29 shapes on TopMetal1
   abstract: obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
   abstract: nothing on TopMetal2 or TopVia2

Each of the 174 signal pin shapes of the 2.1 abstract is 0.20 um wide and
0.72 um deep. Of the 29 supply shapes of each net, 28 run 1,520 um and one is
140.71 um long. The pin table that ``scripts/pin_table.py`` wrote from the
2.1 abstract is the same file as ``doc/integration_pins.rst``, and it differs
from the table of the 1.0 abstract only in the header line that names the
layout.

Clock arrivals and budget references
------------------------------------

Each mode's hand-off constraints count the port budgets from one register
close to the mean arrival of its clock. The lines of 2.1:

.. code-block:: text

   fast mode, clk_core over 5741 registers, from u_scheduler.calc_step_q[8]$_DFFE_PN0P_/CLK, mean arrival 2.129 / 1.337 / 0.888 ns, within 0.0007 ns at every corner
   fast mode, clk_adc over 133 registers, from u_capture.wr_en_q[3]$_DFF_PN0_/CLK, mean arrival 1.758 / 1.117 / 0.752 ns, within 0.0629 ns at every corner
   shift mode, clk_core over 5741 registers, from u_scheduler.calc_step_q[8]$_DFFE_PN0P_/CLK, mean arrival 2.045 / 1.266 / 0.828 ns, within 0.0007 ns at every corner
   shift mode, scan_clk over 133 registers (5741 more on a generated clock), from u_capture.word_q[9]$_DFF_PN0_/CLK, mean arrival 2.281 / 1.381 / 0.873 ns, within 0.0581 ns at every corner
   slow mode, clk_core over 5741 registers, from u_scheduler.calc_step_q[8]$_DFFE_PN0P_/CLK, mean arrival 2.154 / 1.352 / 0.897 ns, within 0.0007 ns at every corner
   slow mode, clk_adc over 133 registers, from u_capture.wr_en_q[3]$_DFF_PN0_/CLK, mean arrival 1.758 / 1.117 / 0.752 ns, within 0.0629 ns at every corner

The means are at the slow, typical and fast corners. Revision 2.0 counts
``clk_core`` from ``u_scheduler.calc_sum_q[29]$_DFFE_PN0P_`` with the same
means, but for 0.827 ns in the shift mode at the fast corner and 2.280 ns for
``scan_clk`` at the slow corner. Releases 1.0 and 1.1 count ``clk_core``
from ``u_regs.dopp_step_q[20]$_DFF_PN0_`` (within 0.0039 and 0.0041 ns) and
``clk_adc`` and ``scan_clk`` from ``u_capture.shift_q[17]$_DFF_PN0_``
(within 0.0016 ns), with means of 2.061 / 1.302 / 0.868 ns in the fast mode,
2.096 / 1.326 / 0.884 ns in the slow mode and 2.825 / 1.716 / 1.086 ns in the
shift mode for 1.0.

The arrival of ``clk_core_out`` at the block's pin, early to late, in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - 2.1
     - 2.0
     - 1.1
     - 1.0
   * - fast
     - slow
     - 2.1219 to 2.4120
     - 2.1209 to 2.4108
     - 1.9788 to 2.2547
     - 1.9759 to 2.2515
   * -
     - typical
     - 1.3159 to 1.5054
     - 1.3153 to 1.5048
     - 1.2348 to 1.4157
     - 1.2330 to 1.4137
   * -
     - fast
     - 0.8655 to 0.9960
     - 0.8652 to 0.9956
     - 0.8196 to 0.9446
     - 0.8186 to 0.9435
   * - slow
     - slow
     - 2.1474 to 2.4357
     - 2.1464 to 2.4345
     - 2.0117 to 2.2932
     - 2.0088 to 2.2900
   * -
     - typical
     - 1.3311 to 1.5198
     - 1.3305 to 1.5191
     - 1.2572 to 1.4428
     - 1.2554 to 1.4409
   * -
     - fast
     - 0.8749 to 1.0042
     - 0.8746 to 1.0038
     - 0.8349 to 0.9625
     - 0.8339 to 0.9614
   * - shift
     - slow
     - 2.0544 to 2.3120
     - 2.0533 to 2.3107
     - 2.7151 to 3.0478
     - 2.7123 to 3.0446
   * -
     - typical
     - 1.2570 to 1.4232
     - 1.2564 to 1.4225
     - 1.6350 to 1.8447
     - 1.6333 to 1.8428
   * -
     - fast
     - 0.8142 to 0.9259
     - 0.8139 to 0.9255
     - 1.0318 to 1.1688
     - 1.0309 to 1.1677

Timing models
-------------

Every model of the four layouts holds the 176 ports, with 349 arcs in the
fast and slow modes and 350 in the shift mode. Each model's own check prints
two arcs at no input slew and 10 fF with the arrival that its session timed
at the port. On 2.1:

.. code-block:: text

   fast mode, slow corner: clk_pll to clk_core_out 2.135 ns, session 2.035 to 2.305 ns
   fast mode, slow corner: clk_pll to reg_ack 3.103 ns, session 2.969 to 3.359 ns
   fast mode, typ corner: clk_pll to clk_core_out 1.327 ns, session 1.265 to 1.441 ns
   fast mode, typ corner: clk_pll to reg_ack 1.902 ns, session 1.819 to 2.070 ns
   fast mode, fast corner: clk_pll to clk_core_out 0.877 ns, session 0.835 to 0.957 ns
   fast mode, fast corner: clk_pll to reg_ack 1.230 ns, session 1.176 to 1.347 ns
   slow mode, slow corner: clk_tcxo to clk_core_out 2.155 ns, session 2.054 to 2.322 ns
   slow mode, slow corner: clk_tcxo to reg_ack 3.123 ns, session 2.988 to 3.376 ns
   slow mode, typ corner: clk_tcxo to clk_core_out 1.339 ns, session 1.276 to 1.452 ns
   slow mode, typ corner: clk_tcxo to reg_ack 1.914 ns, session 1.830 to 2.081 ns
   slow mode, fast corner: clk_tcxo to clk_core_out 0.885 ns, session 0.842 to 0.963 ns
   slow mode, fast corner: clk_tcxo to reg_ack 1.238 ns, session 1.183 to 1.353 ns
   shift mode, slow corner: scan_clk to clk_core_out 2.104 ns, session 2.005 to 2.257 ns
   shift mode, slow corner: scan_clk to reg_ack 3.072 ns, session 2.940 to 3.311 ns
   shift mode, typ corner: scan_clk to clk_core_out 1.290 ns, session 1.229 to 1.392 ns
   shift mode, typ corner: scan_clk to reg_ack 1.865 ns, session 1.783 to 2.021 ns
   shift mode, fast corner: scan_clk to clk_core_out 0.838 ns, session 0.798 to 0.908 ns
   shift mode, fast corner: scan_clk to reg_ack 1.192 ns, session 1.139 to 1.298 ns

On 1.0 the same arcs, at the slow, typical and fast corners, are 1.980,
1.239 and 0.827 ns to ``clk_core_out`` and 2.764, 1.703 and 1.112 ns to
``reg_ack`` in the fast mode, 1.998, 1.252 and 0.836 ns and 2.782, 1.716 and
1.122 ns in the slow mode, and 2.793, 1.685 and 1.065 ns and 3.577, 2.149
and 1.352 ns in the shift mode.

Constraint sessions
-------------------

Each hand-off constraint file was read in a fresh OpenSTA session with the
hand-off netlist and one corner's SPEF. Every session read 39,153 instances
on 2.1, with no error, warning or unmatched name and five clocks, and passed.
Worst setup and hold slack in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - 2.1
     - 1.0
   * - fast
     - slow
     - +1.026 / +0.303
     - +1.060 / +0.304
   * -
     - typical
     - +2.869 / +0.169
     - +2.608 / +0.164
   * -
     - fast
     - +3.150 / +0.079
     - +3.094 / +0.064
   * - slow
     - slow
     - +6.016 / +0.303
     - +4.529 / +0.304
   * -
     - typical
     - +6.898 / +0.169
     - +5.961 / +0.164
   * -
     - fast
     - +7.400 / +0.079
     - +6.770 / +0.064
   * - shift
     - slow
     - +2.996 / +0.303
     - +3.049 / +0.303
   * -
     - typical
     - +3.364 / +0.169
     - +3.395 / +0.164
   * -
     - fast
     - +3.575 / +0.071
     - +3.593 / +0.064

Scan
----

.. code-block:: text

   scan chains: chain 0, 734 flops, lockup latch after position 129
   scan chains: chain 1, 733 flops
   ...
   scan chains: chain 7, 733 flops
   scan chains: 94 flops off the chains, each under a scan rule

The chain description of 2.1 lists 734 flops on chains 0, 2, 4 and 6 and 733
on chains 1, 3, 5 and 7, the lockup latch ``scan_lockup_0`` after position
129 of chain 0, where ``u_capture.u_lost_ack_sync.sync_q$_DFF_PN0_`` ends the
capture branch, and these flops off the chains:

.. list-table::
   :header-rows: 1

   * - Rule
     - 2.1
     - 2.0, 1.1, 1.0
   * - ``u_clock_switch.*``
     - 14
     - 14
   * - ``u_core_reset_sync.*``
     - 2
     - 2
   * - ``u_adc_reset_sync.*``
     - 2
     - 2
   * - ``u_core_capture_reset_sync.*``
     - 2
     - 2
   * - ``spare_c*_flop_*``
     - 74
     - none

The chains of 2.0 are those of 2.1. Those of 1.0 hold 674, 673, 674, 673,
674, 673, 674 and 673 flops and those of 1.1 674, 673, 674, 676, 671, 673,
674 and 673, each with the latch after position 129. The own checks print:

.. list-table::
   :header-rows: 1

   * - Own check
     - 2.1
     - 2.0
     - 1.1
     - 1.0
   * - Floorplan check, scan enables that ``scan_en`` reaches through buffers
     - 5,918
     - 5,918
     - 5,438
     - 5,438
   * - Scan shift run, scan flops traced
     - 5,868
     - 5,868
     - 5,388
     - 5,388
   * - Scan shift run, cycles of 40 ns
     - 2,936
     - 2,936
     - 2,704
     - 2,696

Decap and fill
--------------

Counted in each DEF:

.. list-table::
   :header-rows: 1

   * - Cell
     - 2.1
     - 2.0
     - 1.1
     - 1.0
   * - ``sg13g2_decap_8``
     - 82,078
     - 83,508
     - 88,528
     - 88,552
   * - ``sg13g2_decap_4``
     - 6,494
     - 6,206
     - 5,622
     - 5,614
   * - ``sg13g2_fill_1``
     - 8,533
     - 8,019
     - 7,354
     - 7,347
   * - ``sg13g2_fill_2``
     - 7,711
     - 7,177
     - 6,565
     - 6,560

With the 35.5 fF and 17.9 fF of the run record "Decap in the fill", the
decap cells of 2.1 give 3.03 nF and those of 1.0 3.24 nF.

Clock switch
------------

The RTL clock switch run gave, on each of the four layouts' sources, 15
passes, 7 peak reports identical in the unswitched and switched runs, and a
narrowest pulse of 4,167 ps high and 4,166 ps low (16,946 pulses of each on
2.0 and 2.1 and 16,856 on 1.0 and 1.1). The gate-level run of 2.1 on the
routed netlist repeated the figures of run K2:

.. code-block:: text

   slow corner:   switch_output  steady high 4169 low 4164 ps, switched run narrowest high 4169 low 4164 ps
   slow corner:   clk_core_root  steady high 4228 low 4105 ps, switched run narrowest high 4228 low 4105 ps
   slow corner:   clk_core_out   steady high 4186 low 4147 ps, switched run narrowest high 4186 low 4147 ps
   fast corner:   switch_output  steady high 4167 low 4166 ps, switched run narrowest high 4167 low 4166 ps
   fast corner:   clk_core_root  steady high 4194 low 4139 ps, switched run narrowest high 4194 low 4139 ps
   fast corner:   clk_core_out   steady high 4189 low 4144 ps, switched run narrowest high 4189 low 4144 ps
   clock-switch-gates: 7 peak reports, identical unswitched and switched at both corners
   clock-switch-gates: relative to the steady clk_pll pulse at each point: PASS
   clock-switch-gates: FAIL half_period

The last line is the listed miss ``comino_acq_r21/clock-switch-gates/half_period``.

Seen to fail
------------

Each check of ``make r21-views`` was run again on the 2.1 layout of run V11
(commit 2d6dd28), once on the good input and once or more on a bad one. The
sessions were started as the recipe in ``tools/flow.mk`` starts them, with the
same environment variables, outside the build folder: layout tool
sessions with four threads for ``flow/scan_chains.tcl``,
``flow/abstract.tcl`` and ``flow/timing_model.tcl``, ``sta -no_init -no_splash -exit
scripts/check_handoff_sdc.tcl`` for the constraints, and ``python3
scripts/signoff_layout.py build/signoff/r21_full DEF`` for the digest. The
good inputs are the files of that build: the database and DEF in
``build/r21/flow/results/ihp-sg13g2/comino_acq/base``, the views in
``build/r21/final/views``, the model constraints in
``build/r21/final/views_logs`` and the sign-off run ``build/signoff/r21_full``.
Each bad input is a copy of one of them with a single fault. The broken
database was written by a layout tool session that disconnected one SCD pin. A
timing model or an abstract can only be spoiled after the script writes it,
so for those a copy of the script made the change between writing the file
and reading it back, and the checks that follow ran as they are.

The good runs printed the same lines as the V11 logs. The chain description,
the abstract and the fast model at the fast corner that they wrote are the
same files, byte for byte, as those in ``build/r21/final/views``. The
constraint check also passed for the other eight combinations of mode and
corner, with the lines of the V11 logs.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Check
     - Bad input
     - Result
   * - ``scripts/signoff_layout.py``
     - None (``6_final.def``, sha256 f7de6fd1c365)
     - ``signoff_layout: the run in build/signoff/r21_full (verdict PASS)
       read this layout as build/r21/final/comino_acq.def, sha256
       f7de6fd1c365``
   * - ``scripts/signoff_layout.py``
     - ``6_final.def`` with one digit changed in the first placed component
       (sha256 c7a8ddf60699)
     - ``signoff_layout: FAIL: the run in build/signoff/r21_full read
       build/r2/flow/results/ihp-sg13g2/comino_acq/base/6_final.def (sha256
       646f25d7aeb9), build/r21/final/comino_acq.def (sha256 f7de6fd1c365),
       not build/r21/flow/results/ihp-sg13g2/comino_acq/base/6_final.def
       (sha256 c7a8ddf60699)``
   * - ``scripts/signoff_layout.py``
     - The 2.0 layout's ``6_final.def`` (sha256 646f25d7aeb9) in place of
       2.1's
     - Passed, exit 0: ``signoff_layout: the run in build/signoff/r21_full
       (verdict PASS) read this layout as
       build/r2/flow/results/ihp-sg13g2/comino_acq/base/6_final.def, sha256
       646f25d7aeb9``
   * - ``flow/scan_chains.tcl``
     - None (``6_final.odb``)
     - ``scan chains: 94 flops off the chains, each under a scan rule``
   * - ``flow/scan_chains.tcl``
     - ``6_final.odb`` with the SCD pin of
       ``u_metric.nc_wr_addr_q[5]$_DFF_PN0_`` (chain 7, position 400)
       disconnected
     - ``Error: scan_chains.tcl, 83 scan chains: chain 7 is open after 334
       members``
   * - ``scripts/check_handoff_sdc.tcl``
     - None (``comino_acq_fast.sdc``, fast corner)
     - ``check-sdc: comino_acq_fast.sdc, fast corner: PASS``
   * - ``scripts/check_handoff_sdc.tcl``
     - ``comino_acq_fast.sdc`` with ``reg_req`` spelt ``reg_rqe`` on line 63
     - ``check-sdc: comino_acq_fast_reg_rqe.sdc, fast corner: FAIL: read_sdc:
       Warning 366: comino_acq_fast_reg_rqe.sdc line 63, port 'reg_rqe' not
       found.``
   * - ``scripts/check_handoff_sdc.tcl``
     - ``comino_acq_fast.sdc`` with ``reg_wdata[*]`` spelt ``reg_wdta[*]``
     - ``check-sdc: comino_acq_fast_reg_wdta.sdc, fast corner: FAIL:
       read_sdc: Error: stoi``
   * - ``flow/abstract.tcl``
     - None
     - ``abstract: nothing on TopMetal2 or TopVia2``
   * - ``flow/abstract.tcl``
     - ``comino_acq.lef`` with an obstruction on TopMetal2 (10 by 10 um at
       1000, 700)
     - ``abstract: FAIL: the abstract has shapes or obstructions on
       TopMetal2``
   * - ``flow/abstract.tcl``
     - ``comino_acq.lef`` with the pin of ``rst_n`` moved 20 um in from the
       south edge
     - ``abstract: FAIL: pin rst_n is on the inside edge, not the south edge
       of the port table``
   * - ``flow/timing_model.tcl``
     - None (fast mode, fast corner)
     - ``timing model: clk_pll to reg_ack 1.230 ns at 10 fF, session 1.176 to
       1.347 ns``
   * - ``flow/timing_model.tcl``
     - Fast model with the group of pin ``reg_ack`` deleted after writing
     - ``timing model: FAIL: ports missing from the model: reg_ack``
   * - ``flow/timing_model.tcl``
     - The slow corner's libraries loaded with ``VIEWS_CORNER=fast``
     - Passed, exit 0: ``timing model: clk_pll to clk_core_out 1.999 ns at 10
       fF, session 1.904 to 2.160 ns``
   * - ``flow/timing_model.tcl``
     - ``VIEWS_MODE=slow`` with the fast model constraints
     - ``timing model: FAIL: no arc from clk_tcxo to clk_core_out in the
       model``

Two bad inputs passed. The digest check accepts any DEF that the sign-off run
lists among its inputs. The 2.1 run also lists the 2.0 layout's DEF, because
that DEF is the start of its frozen check, so the 2.0 layout passes as if
2.1's sign-off run and parasitics belonged to it. The model check compares
the model with the session that wrote it. A model written entirely at the
wrong corner agrees with its own session, so the check cannot see it. The
model of that run is named ``comino_acq_fast_fast_1p32V_m40C`` but holds
``nom_voltage : 1.08`` and ``nom_temperature : 125.0``, and its
``clk_pll`` to ``clk_core_out`` arc is 1.999 ns against 0.877 ns in the good
fast model. The failure on a fast model from the slow corner that an
earlier text of the Comino-ACQ integration notes gave in section "How the
views are checked" (1.810 ns against 0.722 to 0.831 ns) needs a session at another corner than
the model's, and the present ``flow/timing_model.tcl`` loads only the
model's corner.

Not tested:

* The abstract check has no input of its own. It reads back the LEF that
  ``write_abstract_lef`` has just written from the database, so a faulty LEF
  reaches it only through a copy of the script, as above.
  ``scripts/pin_table.py``, the only other reader of the abstract, wrote its
  table from the TopMetal2 copy and exited 0, since it reads pins alone. It
  failed on the ``rst_n`` copy with ``pin_table: FAIL: pin rst_n does not
  touch the die edge``.
* The comparison of the scan database's chains with the final database's
  was not given a bad input. For 2.1 both are ``6_final.odb``, and with the
  cut SCD pin the recipe stops at the trace before the comparison.
* The spare-cell list, the netlists and the GDS copy have no check in the
  recipe and were not run.

Rows added in release 2.1.1, for the checks of section "Checks against
independent sources" (run W1), with the commit that changed each check:

.. list-table::
   :header-rows: 1
   :widths: 18 30 40 12

   * - Check
     - Bad input
     - Result
     - Commit
   * - ``scripts/signoff_layout.py``
     - The 2.0 DEF (``r2/.../6_final.def``, 646f25d7aeb9) against the 2.1 run
     - ``signoff_layout: FAIL: the run in .../signoff/r21_full read
       build/r21/final/comino_acq.def (sha256 f7de6fd1c365) as its def, not
       .../r2/flow/results/ihp-sg13g2/comino_acq/base/6_final.def (sha256
       646f25d7aeb9); the run lists it as
       build/r2/flow/results/ihp-sg13g2/comino_acq/base/6_final.def, which
       is not its def``
     - a9da7cd
   * - ``scripts/signoff_layout.py``
     - The 1.0 DEF (58081c0aa617) against the 1.1 run
     - ``signoff_layout: FAIL: the run in .../signoff/eco1_full read
       build/eco1/final/comino_acq.def (sha256 c3cc1b2cb4d0) as its def, not
       .../flow/results/ihp-sg13g2/comino_acq/base/6_final.def (sha256
       58081c0aa617); the run lists it as build/flow/final/comino_acq.def,
       which is not its def``
     - a9da7cd
   * - ``scripts/signoff_layout.py --file gds``
     - The 2.0 views' GDS against the 2.1 run, and the 1.0 views' GDS
       against the 1.1 run
     - ``signoff_layout: FAIL: the run in .../signoff/r21_full read
       build/r21/final/comino_acq.gds (sha256 1e4fcb3041bb) as its gds, not
       .../r2/flow/final/views/comino_acq.gds (sha256 a7dada214e3e)``, and
       the same line with 65e3538233f6 and e1a9d6aa0926
     - a9da7cd, 92e9f8e
   * - ``scripts/check_views.py --netlist``
     - The 2.0 final netlist against the 2.1 export, and the 1.0 one against
       the 1.1 export
     - ``check views: FAIL: comino_acq.v: canonical sha256 203d2ae221fb
       (38273 instances and ports), not that of the layout sign-off read
       (ffa2b734783e, 39327)``, and ``02f96e2f20da (34725 ...), not ...
       (ca3a5b125dbf, 34744)``
     - 241e9b3
   * - ``scripts/check_views.py --spares``
     - The 2.1 list without the row of ``spare_c37_nand2_0``
     - ``check views: FAIL: spares_missing.csv: spare_c37_nand2_0
       (sg13g2_nand2_1) is placed in the DEF and not listed``
     - 241e9b3
   * - ``scripts/check_views.py --spares``
     - The 2.1 list with an added row ``spare_c74_nand2_0``
     - ``check views: FAIL: spares_extra.csv: spare_c74_nand2_0 is listed and
       is no spare or stepping tie of the DEF``
     - 241e9b3
   * - ``scripts/scan_trace.py``
     - The 2.1 chain description with positions 400 and 401 of chain 7
       swapped
     - ``scan trace: comino_acq.def: FAIL: chain 7 differs at member 400 of
       733: u_metric.nc_wr_addr_q[5]$_DFF_PN0_ in the netlist,
       u_metric.cell_2_q[1]$_DFF_PN0_ in the description``, and the same
       line for ``comino_acq_scan.v``
     - 8bfed7f
   * - ``scripts/scan_trace.py``
     - The 2.1 chain description without position 400 of chain 7 (732
       flops, later positions renumbered)
     - ``scan trace: comino_acq.def: FAIL: chain 7 differs at member 400 of
       732: ...``, as above
     - 8bfed7f
   * - ``scripts/check_timing_model.py``
     - The fast-corner model of the 2.1 fast mode renamed as the slow one
     - ``timing model check: comino_acq_fast_slow_1p08V_125C.lib: FAIL: the
       model's clock-to-output arcs are 0.399 times the slow corner's
       arrivals (limits 0.85 to 1.15), so the model is not of that corner``,
       with the arc (-63.1%) and input check (0.817 ns) failures
     - 49c3ecb
   * - ``scripts/check_timing_model.py``
     - The typical-corner model of the 2.1 fast mode renamed as the fast one,
       the nearest pair
     - ``... comino_acq_fast_fast_1p32V_m40C.lib: FAIL: the model's
       clock-to-output arcs are 1.487 times the fast corner's arrivals``,
       ``an arc is +61.9% off the reference (limit 20%): early rise at
       reg_ack, 1.902 ns in the model, 1.175 ns in the reference`` and ``an
       input check is 0.314 ns off the reference``
     - 49c3ecb
   * - ``scripts/check_timing_model.py``
     - The other 28 renamed models of the derivation above
     - Each failed on all three counts
     - 49c3ecb

The bad inputs were run with the scripts as the recipe calls them, outside
the recipe. The bad files stay in the build folder and are not committed.

Checks against independent sources
----------------------------------

The two bad inputs that passed above, and the views that had no check, led
to five checks that compare each view with a file that the session writing
it did not make. In run W1 each was run on the good input of all four
layouts of run V11 and on bad inputs, with the V11 build read in place: ``make r21-views``
at commit 2bcdaa5, and ``make r2-views``, ``make eco1-views`` and ``make
views`` (with the ``VIEWS_*`` variables of 1.0) at commit 23296ca, which
differs only in that a GDS mismatch stops the recipe at its end. Each had
``VIEWS_FROM`` set to the V11 build and ``FLOW_THREADS=4``, two layouts ran
at a time, and the views went to a build folder of their own. The commits
named in this section are those of the main line, whose views scripts and
recipe are the same as those that ran.

* ``scripts/signoff_layout.py`` accepts a DEF or GDS only as the ``[files]``
  entry of the run's own configuration (``VIEWS_SIGNOFF_CONFIG``, or the
  file in ``signoff/`` whose name the run carries), with its ``[vars]`` and
  any ``-D`` values applied, and compares the digest with that entry of the
  run's ``report.json``. The recipe checks the DEF and the copied GDS so.
* ``scripts/check_views.py`` compares each netlist written from the final
  database with ``layout/final.v``, which sign-off exported from the DEF it
  read. The two writers order wires differently, so both are reduced to a
  canonical form (each logical instance with its master and the net on each
  pin, and each port's net, sorted, fill and decap left out) and compared by
  digest. The scan netlist is compared so only where it comes from the final
  database (1.1 and 2.1).
* ``scripts/scan_trace.py`` traces every chain from ``scan_out`` to
  ``scan_in`` in the final DEF (the file that sign-off read, by digest) and
  in the scan netlist, with the pin directions of the kit's LEF, and
  compares the members, their order, the lockup latch, inversion and the
  flops off the chains with the chain description.
* ``scripts/check_views.py --spares`` takes as spares the cells named
  ``spare_c<NN>_<kind>_<i>`` and ``step_bit<k>_hi`` or ``_lo`` in the DEF
  that sign-off read, requires each to be absent from the 2.0 start layout,
  counts 74 clusters of the mix in ``scripts/check_spares.toml`` and the
  eight stepping ties, and compares the list row by row (cell, place,
  orientation and pins).
* ``scripts/check_timing_model.py`` reads the mode and corner from the
  model's file name, requires the library name and the ``nom_voltage`` and
  ``nom_temperature`` to agree with it, and times the same ports in an
  OpenSTA session (``scripts/model_reference.tcl``) that loads that
  corner's Liberty, the hand-off netlist and sign-off's parasitics of that
  corner, with the mode's model constraints and 10 fF on every output.
  Every clock-to-output arc from the mode's source of ``clk_core`` is
  compared at no input slew and 10 fF with the early or late arrival of the
  same edge, and every setup and hold value of an input at no slew with the
  data arrival less the capture clock arrival plus the flop's check, from an
  input delay of 0 on the model's related clock.

Timing model against its corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The limits come from the 36 models of the four V11 layouts (good) and from
30 models written at one corner and renamed as another, with the library
name, ``nom_voltage``, ``nom_temperature`` and ``voltage_map`` rewritten to
match (bad: all six directions in each mode of 2.1, and in the fast and
shift modes of 1.0):

.. list-table::
   :header-rows: 1

   * - Figure
     - Good models
     - Renamed models
     - Limit
   * - Median ratio of model arc to reference arrival
     - 0.967 to 0.988
     - 0.383 to 0.648, and 1.479 to 2.567
     - 0.85 to 1.15
   * - Widest single arc off its reference
     - 7.6 to 11.0%
     - 40.1% and more
     - 20%
   * - Widest input check off its reference, share of the limit
     - 0.67 (``scan_en`` setup, shift mode, slow corner, 1.0 and 1.1: 5.136
       against 4.533 ns)
     - 1.57 and more
     - 20% of the reference, at least 0.20 ns

The good models lie below their reference because the reference session
applies the 5% derate of the constraints to each arrival and the model's
arcs lie between the early and late figures. Adjacent corners lie at least
1.48 times apart, so each limit sits near the geometric middle between the
worst good figure and the nearest renamed one: 3.3% against 48% for the
ratio, 11% against 40% for one arc, and 0.67 against 1.57 of the limit for
the input checks. The reset inputs are left out of the input sample, since
the reference session finds no removal path from ``adc_rst_n``.

Results on the four layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - 2.1
     - 2.0
     - 1.1
     - 1.0
   * - DEF as the configuration's entry
     - f7de6fd1c365
     - 646f25d7aeb9
     - c3cc1b2cb4d0
     - 58081c0aa617
   * - Views' GDS against the run's entry
     - 1e4fcb3041bb, equal
     - FAIL: a7dada214e3e against 9d469559d2a5
     - 65e3538233f6, equal
     - FAIL: e1a9d6aa0926 against 4678f6ab7399
   * - Final netlist, canonical, against sign-off's export
     - equal, 39,327 lines
     - equal, 38,273 lines
     - equal, 34,744 lines
     - equal, 34,725 lines
   * - Scan netlist against the export
     - equal
     - not compared (global placement)
     - equal
     - not compared (global placement)
   * - Chains traced in the final DEF and the scan netlist
     - 8 chains, 5,868 flops, 94 off
     - 8 chains, 5,868 flops, 20 off
     - 8 chains, 5,388 flops, 20 off
     - 8 chains, 5,388 flops, 20 off
   * - Spare list
     - 1,044 rows, 1,044 cells, 74 clusters; 1,054 cells added to 2.0, 10
       of them not spares (the stepping read logic)
     - none
     - none
     - none
   * - Timing models against their corner
     - 9 PASS, ratio 0.967 to 0.980
     - 9 PASS, ratio 0.967 to 0.980
     - 9 PASS, ratio 0.967 to 0.988
     - 9 PASS, ratio 0.967 to 0.988

The other views of 2.1 are the same files, byte for byte, as those of V11
(the spare list differs only in the comment line that names the DEF). The
constraint checks passed in all nine sessions of each layout.

The GDS of 1.0 and 2.0 fails. In the V11 build the two sign-off runs ended at
22:38:43 and 22:40:26, and ``6_final.gds`` and ``6_1_merged.gds`` of both
layouts were written again after that (22:43:07 for 1.0 and 22:40:41 for
2.0), with ``final/comino_acq.gds`` copied from them (22:38:59 and 22:40:43).
The DEF and database of both are those of 22:20. The final copy and
``6_final.gds`` of 1.0 differ in 1,680 bytes, all in the time stamps of the
library and structure records. The GDS that sign-off read is kept in
neither build folder, so the hand-off GDS of 1.0 and 2.0 was not compared
with it. The views recipe lists the fault and fails at its end, after the
other views are written.

Not checked:

* The GDS that sign-off read for 1.0 and 2.0 is gone from the V11 build, so
  those two hand-off GDS files are compared with nothing. The GDS check
  compares files by digest alone, not their geometry.
* The scan netlists of 1.0 and 2.0 come from global placement and are
  checked only through their chains.
* The spares are found by their names. A spare cell named otherwise would
  count among the cells added to 2.0 that are not spares (10 on the V11
  layout), which the check prints and does not judge.
* The model check samples the clock-to-output arcs from the source of
  ``clk_core`` and the input checks of the data inputs. The arcs from
  ``clk_adc`` to outputs, the reset inputs, the minimum period and pulse
  width groups and the clock tree path groups are not compared, and the
  tables are compared at no input slew and 10 fF only.
* The model check and the constraint check read the model constraints and
  the hand-off netlist that the views wrote, so a fault shared by those and
  the model would not show.

Run V12
-------

The GDS of 1.0 and 2.0 failed in run W1 because the stock finish target
merges the GDS again at every call, since one of its prerequisites is a
target that is never up to date. ``make signoff`` calls ``make final`` and
``make r2-final`` again after the layouts are built, as prerequisites of
later targets, and the default layout target of ``make views`` is
``finish``, so the merge ran again after sign-off had read the GDS. Only
the time stamps changed. Commit 31f39e2 runs the finish stage of 1.0 and 2.0
only when ``6_final.gds`` is missing or older than the filled database, as
the stages of 1.1 and 2.1 already did. On a copy of the 1.0 flow folder, a
second ``make final`` left ``6_final.gds`` and its copy unchanged (sha256
b5313006e11a) and the DEF at 58081c0aa617.

Release run V12 (commit 550b64c, the run record "Sign-off runs", section
"Run V12: release 2.1.1 compared with its record") then ran the views of
the four layouts with every check of the recipe, and all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - 2.1
     - 2.0
     - 1.1
     - 1.0
   * - DEF as the configuration's entry
     - f7de6fd1c365
     - 646f25d7aeb9
     - c3cc1b2cb4d0
     - 58081c0aa617
   * - Views' GDS as the configuration's entry
     - 80ec76afc33d
     - 43f079d45306
     - 6980cb7fb424
     - 5790371907ac
   * - Final netlist, canonical, against sign-off's export
     - equal (ffa2b734783e)
     - equal (203d2ae221fb)
     - equal (ca3a5b125dbf)
     - equal (02f96e2f20da)
   * - Chains traced in the final DEF and the scan netlist
     - 8 chains, 5,868 flops, 94 off
     - 8 chains, 5,868 flops, 20 off
     - 8 chains, 5,388 flops, 20 off
     - 8 chains, 5,388 flops, 20 off
   * - Spare list
     - 1,044 rows, 1,044 cells, 74 clusters
     - none
     - none
     - none
   * - Timing models against their corner
     - 9 PASS
     - 9 PASS
     - 9 PASS
     - 9 PASS
   * - Constraint files, one corner a session
     - 9 PASS
     - 9 PASS
     - 9 PASS
     - 9 PASS

The GDS digests differ from those of W1 because each build writes its own
time stamps. Within V12 each hand-off GDS is the file that its sign-off run
read.

Not kept
--------

The views themselves stay in the build folder and are not committed. The
path report of 1.1 on the three block-count bits of ``peak_data`` is not part
of this run, and this record does not give it.
