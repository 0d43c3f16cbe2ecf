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
same environment variables, outside the build folder: ``laypnr -threads 4
-exit`` for ``flow/scan_chains.tcl``, ``flow/abstract.tcl`` and
``flow/timing_model.tcl``, ``sta -no_init -no_splash -exit
scripts/check_handoff_sdc.tcl`` for the constraints, and ``python3
scripts/signoff_layout.py build/signoff/r21_full DEF`` for the digest. The
good inputs are the files of that build: the database and DEF in
``build/r21/flow/results/ihp-sg13g2/comino_acq/base``, the views in
``build/r21/final/views``, the model constraints in
``build/r21/final/views_logs`` and the sign-off run ``build/signoff/r21_full``.
Each bad input is a copy of one of them with a single fault. The broken
database was written by a laypnr session that disconnected one SCD pin. A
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
fast model. The failure on a fast model from the slow corner that the
Comino-ACQ integration notes give in section "How the views are checked"
(1.810 ns against 0.722 to 0.831 ns) needs a session at another corner than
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

Not kept
--------

The views themselves stay in the build folder and are not committed. The
path report of 1.1 on the three block-count bits of ``peak_data`` is not part
of this run, and this record does not give it.
