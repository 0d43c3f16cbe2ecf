Sign-off runs
=============

Run S1: first whole sign-off
----------------------------

The first whole run of the sign-off command (on the layout of run R2 and the
testbench as it stood at commit 0e19b7e) failed four checks:

.. code-block:: text

   FAIL  bench        fail clock/scan_clk: period_ns is 40.0; no run toggled it (null says so)
   FAIL  slack        fail hold/shift/fast_1p32V_m40C: -0.009574 ns (at least 0),
                      u_capture.ready_q$_DFF_PN0_/Q to u_scheduler.u_ready_sync.meta_q$_DFF_P_/D
   FAIL  mutants      fail all: 63.333 % (at least 85), 19 of 30 caught
   FAIL  record       (no runs/signoff.csv yet)

The bench and mutant failures came from a configuration that named only the
workload run; with all twelve runs listed, every clock is applied and the
mutant bars pass. The hold miss is a crossing flop pair that is timed as one
clock only in the shift mode, where ``scan_clk`` drives both branches. The
flow's repair constraints then left ``scan_clk`` out, so hold repair never saw
the path. With ``scan_clk`` beside the functional clocks in the repair
constraints (run R5), the path has +0.040 ns. The tree of R5 also brought
the shift-mode clock latency from 2.913 to 2.443 ns.

DRC with the kit's main and extra rules took 32 minutes and found nothing;
LVS passed with the SRAMs as black boxes.

Run S2: all but the record
--------------------------

On commit 4d33836, with the layout rebuilt from clean by the committed flow,
every check passed but ``record``, which had no ``runs/signoff.csv`` to
compare with.

Run S3: SIGNOFF PASS
--------------------

On commit a312c85, with the same layout, the whole run with ``--record`` gave
``SIGNOFF PASS comino_acq: 29 passed``. It added the grid feed at the chip's
TopMetal2 crossings and the search window for power. ``signoff_report.txt``
holds its output.

.. list-table::
   :header-rows: 1

   * - Figure
     - S1
     - S3
   * - Setup slack, fast mode, slow corner
     - +0.762 ns
     - +1.115 ns
   * - Worst hold (shift, fast corner)
     - -0.010 ns
     - +0.040 ns
   * - Clock latency, worst mode (shift), slow corner
     - 2.913 ns
     - 2.443 ns
   * - Clock skew at port registers
     - 0.207 ns
     - 0.202 ns
   * - Power, typical corner
     - 13.99 mW (whole workload)
     - 42.36 mW (search window)
   * - Static drop
     - 0.032% (fed at every pin)
     - 0.067% (fed at 281 points a rail)
   * - Mutants, all / control
     - 63% / 75% (workload run only)
     - 97% / 95%
   * - Lines / branches covered
     - 94.8% / 91.8% (workload run only)
     - 99.2% / 98.4%

Run S4: SIGNOFF PASS with the record compared
---------------------------------------------

On commit 2bddf4b, whose RTL, constraints, flow and configuration differ from
a312c85 only by the ``clock_gating`` row in ``signoff/pending``, with the same
layout, the whole run without ``--record`` compared its figures with
``runs/signoff.csv`` and ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1719 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS comino_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Run S5: hold repair sees the shift-mode crossing
------------------------------------------------

The clock-gating trial showed that the repair constraints hid the shift-mode
path from ``u_capture.ready_q`` to ``u_scheduler.u_ready_sync.meta_q`` from
hold repair (``runs/clock_gating.rst``). With a ``clk_core_shift`` clock on
the core test mux in the repair constraints (commit 97a03f0), the rebuilt
layout passed the whole run with ``--record``:

.. code-block:: text

   PASS  slack        69 of 69 items passed, 131 s
   PASS  drc          3 of 3 items passed, 1514 s
   SIGNOFF PASS comino_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - S3
     - S5
   * - Setup slack, fast mode, slow corner
     - +1.115 ns
     - +1.112 ns
   * - Worst hold (shift, fast corner)
     - +0.040 ns
     - +0.088 ns
   * - Clock latency, worst mode (shift), slow corner
     - 2.443 ns
     - 2.469 ns
   * - Cell area
     - 655,617 um2
     - 656,368 um2
   * - Static drop
     - 0.067%
     - 0.067%

``runs/signoff.csv`` now holds the figures of S5.

Run S6: the gated layout, stopped
---------------------------------

On commit e9ae349, the first layout with the leaf clock gates, the whole run
was stopped after twelve checks. ``electrical`` failed on two nets over the
300 fF limit at the slow corner in every mode:

.. code-block:: text

   fail capacitance/fast/slow_1p08V_125C: 2 pins over; worst load_slew6738/X 328.4 fF (at most 300), u_cap_ram1.dout_q[8]$_DFF_P_/Q 307.8 fF (at most 300)

The flow's extraction is nominal, and sign-off takes its capacitance 1.12
times at the slow corner, so the flow saw both nets under the limit. The ECO
stage now repairs capacitance and slew with a 15% margin
(``runs/eco.rst``). The run's ``gatesim`` failures (four bench runs on the
final netlist) came from the testbench of the capture-handshake changes,
which reached the working tree while the run was under way, and say nothing
of that layout; the run was therefore stopped and is not counted.

Runs V1 and V2: the release layouts
-----------------------------------

Both runs are ``make signoff`` with ``--record`` from a clean clone with an
empty build folder. V1 is commit d4412e4, the leaf gates and the review's
fixes with plain fill. V2 is commit 6b9a32a, the same with decap in the rows
(``runs/decap.rst``), and is the release run. Both passed every check:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2019 s
   SIGNOFF PASS comino_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own scripts passed after it on the same layout (clock check,
gating check, floorplan, size, scan shift, clock-switch run, four-state run
and idle power), and ``make views`` wrote the hand-off views. In V2 the
``make signoff`` target still ended with an error after all of them, because
the excerpt of worst paths, a report helper run after the sign-off command,
looked for an inferred clock gating check in every mode and fast mode has
none; the helper now reports such a mode instead (commit e73c37b). A first
try at a release run with ``--release --record`` together stopped at once,
since a release run compares with the record and cannot write it.

.. list-table::
   :header-rows: 1

   * - Figure
     - S5 (root gates)
     - V1 (plain fill)
     - V2 (decap, release)
   * - Setup slack, slow corner, fast / slow / shift
     - +1.112 / +5.487 / +3.118 ns
     - +1.099 / +4.607 / +3.071 ns
     - +1.081 / +4.607 / +3.066 ns
   * - Worst hold, fast corner
     - +0.088 ns
     - +0.082 ns
     - +0.081 ns
   * - Cell area
     - 656,368 um2
     - 629,753 um2
     - 629,800 um2
   * - Static drop
     - 0.067%
     - 0.079%
     - 0.079%
   * - Search power (sign-off, typical)
     - 42.4 mW
     - 31.3 mW
     - 31.4 mW
   * - Coverage, lines / branches
     - 99.2% / 98.4%
     - 99.33% / 98.72%
     - 99.33% / 98.72%
   * - Mutants, all / control
     - 96.7% / 95%
     - 96.7% / 100%
     - 96.7% / 100%

``runs/signoff.csv``, ``signoff_report.txt`` and ``signoff_figures.json`` now
hold V2. Its worst paths and the global router's congestion, from
``make signoff-excerpt``:

.. code-block:: text

   fast mode, slow corner, three worst setup paths:
     slack +1.081 ns, clk_core: u_cap_ram0.u_sram -> u_cap_ram0.dout_q[29]$_DFF_P_
       2.1072 ^ sram_clock_tap_1_pad/X (sg13g2_dlygate4sd1_1)
       2.1077 ^ u_cap_ram0.u_sram/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
       9.0348 ^ u_cap_ram0.u_sram/B_DOUT[29] (RM_IHPSG13_2P_512x32_c2_bm_bist)
       9.0351 ^ u_cap_ram0.dout_q[29]$_DFF_P_/D (sg13g2_sdfrbpq_1)
     slack +1.082 ns, clk_core: u_cap_ram0.u_sram -> u_cap_ram0.dout_q[30]$_DFF_P_
       2.1072 ^ sram_clock_tap_1_pad/X (sg13g2_dlygate4sd1_1)
       2.1077 ^ u_cap_ram0.u_sram/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
       9.0341 ^ u_cap_ram0.u_sram/B_DOUT[30] (RM_IHPSG13_2P_512x32_c2_bm_bist)
       9.0342 ^ u_cap_ram0.dout_q[30]$_DFF_P_/D (sg13g2_sdfrbpq_1)
     slack +1.086 ns, clk_core: u_cap_ram0.u_sram -> u_cap_ram0.dout_q[31]$_DFF_P_
       2.1072 ^ sram_clock_tap_1_pad/X (sg13g2_dlygate4sd1_1)
       2.1077 ^ u_cap_ram0.u_sram/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
       9.0309 ^ u_cap_ram0.u_sram/B_DOUT[31] (RM_IHPSG13_2P_512x32_c2_bm_bist)
       9.0310 ^ u_cap_ram0.dout_q[31]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   slow mode, slow corner, three worst setup paths:
     slack +4.607 ns, path delay: u_scheduler.snap_len_q[0]$_DFF_PN0_ -> u_capture.last_word_q[10]$_DFF_PN0_
       2.5754 ^ _44735_/Y (sg13g2_nor2_2)
       2.7609 ^ _44737_/X (sg13g2_xor2_1)
       3.3954 ^ hold8561/X (sg13g2_dlygate4sd3_1)
       3.3957 ^ u_capture.last_word_q[10]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
     slack +4.691 ns, path delay: u_scheduler.snap_len_q[0]$_DFF_PN0_ -> u_capture.last_word_q[9]$_DFF_PN0_
       2.5754 ^ _44735_/Y (sg13g2_nor2_2)
       2.7167 ^ _44736_/X (sg13g2_a21o_1)
       3.3144 ^ hold8568/X (sg13g2_dlygate4sd3_1)
       3.3145 ^ u_capture.last_word_q[9]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
     slack +4.854 ns, path delay: u_scheduler.snap_len_q[0]$_DFF_PN0_ -> u_capture.last_word_q[8]$_DFF_PN0_
       2.4479 v _44733_/X (sg13g2_or3_1)
       2.5417 ^ _44734_/Y (sg13g2_nand2_1)
       3.1500 ^ hold8567/X (sg13g2_dlygate4sd3_1)
       3.1502 ^ u_capture.last_word_q[8]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   shift mode, slow corner, three worst setup paths:
     slack +3.066 ns, gated clock: u_clock_switch.pll_enable_q$_DFF_NN0_ -> u_clock_switch.u_nand_pll
       4.2916 ^ u_clock_switch.pll_enable_q$_DFF_NN0_/CLK (sg13g2_dfrbpq_2)
       4.5972 ^ u_clock_switch.pll_enable_q$_DFF_NN0_/Q (sg13g2_dfrbpq_2)
       5.0716 ^ rebuffer2621/X (sg13g2_buf_1)
       5.0738 ^ u_clock_switch.u_nand_pll/B (sg13g2_nand2_2)
     slack +6.992 ns, path delay: u_clock_switch.tcxo_enable_q$_DFF_NN0_ -> u_regs.u_clock_sync.meta_q[1]$_DFF_P_
       0.0000 ^ u_clock_switch.tcxo_enable_q$_DFF_NN0_/CLK (sg13g2_dfrbpq_1)
       0.2890 ^ u_clock_switch.tcxo_enable_q$_DFF_NN0_/Q (sg13g2_dfrbpq_1)
       0.8191 ^ rebuffer2622/X (sg13g2_buf_1)
       0.8445 ^ u_regs.u_clock_sync.meta_q[1]$_DFF_P_/D (sg13g2_sdfrbpq_1)
     slack +7.051 ns, path delay: u_clock_switch.pll_enable_q$_DFF_NN0_ -> u_regs.u_clock_sync.meta_q[0]$_DFF_P_
       0.0000 ^ u_clock_switch.pll_enable_q$_DFF_NN0_/CLK (sg13g2_dfrbpq_2)
       0.3056 ^ u_clock_switch.pll_enable_q$_DFF_NN0_/Q (sg13g2_dfrbpq_2)
       0.7800 ^ rebuffer2621/X (sg13g2_buf_1)
       0.7986 ^ u_regs.u_clock_sync.meta_q[0]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   fast mode, fast corner, worst hold path:
     slack +0.081 ns, clk_core: u_metric.nc_wr_addr_q[2]$_DFF_PN0_ -> u_nc_ram.u_sram
       0.9914 ^ u_metric.nc_wr_addr_q[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       1.0660 ^ hold8215/X (sg13g2_buf_2)
       1.1315 ^ rebuffer3563/X (sg13g2_buf_1)
       1.1337 ^ u_nc_ram.u_sram/A_ADDR[2] (RM_IHPSG13_2P_512x32_c2_bm_bist)
   slow mode, fast corner, worst hold path:
     slack +0.081 ns, clk_core: u_metric.nc_wr_addr_q[2]$_DFF_PN0_ -> u_nc_ram.u_sram
       1.0062 ^ u_metric.nc_wr_addr_q[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       1.0808 ^ hold8215/X (sg13g2_buf_2)
       1.1463 ^ rebuffer3563/X (sg13g2_buf_1)
       1.1485 ^ u_nc_ram.u_sram/A_ADDR[2] (RM_IHPSG13_2P_512x32_c2_bm_bist)
   shift mode, fast corner, worst hold path:
     slack +0.081 ns, clk_core: u_metric.nc_wr_addr_q[2]$_DFF_PN0_ -> u_nc_ram.u_sram
       1.1951 ^ u_metric.nc_wr_addr_q[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       1.2697 ^ hold8215/X (sg13g2_buf_2)
       1.3352 ^ rebuffer3563/X (sg13g2_buf_1)
       1.3374 ^ u_nc_ram.u_sram/A_ADDR[2] (RM_IHPSG13_2P_512x32_c2_bm_bist)
   fast mode, no inferred clock gating setup check
   fast mode, no inferred clock gating hold check
   slow mode, no inferred clock gating setup check
   slow mode, no inferred clock gating hold check
   shift mode, worst inferred clock gating setup check:
     slack +3.066 ns, gated clock: u_clock_switch.pll_enable_q$_DFF_NN0_ -> u_clock_switch.u_nand_pll
       5.0716 ^ rebuffer2621/X (sg13g2_buf_1)
       5.0738 ^ u_clock_switch.u_nand_pll/B (sg13g2_nand2_2)
   shift mode, worst inferred clock gating hold check:
     slack +0.214 ns, gated clock: u_clock_switch.tcxo_enable_q$_DFF_NN0_ -> u_clock_switch.u_nand_tcxo
       19.5229 v rebuffer2622/X (sg13g2_buf_1)
       19.5265 v u_clock_switch.u_nand_tcxo/B (sg13g2_nand2_2)
   global route, final congestion report:
     Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
     ---------------------------------------------------------------------------------------
     Metal1               0             0            0.00%             0 /  0 /  0
     Metal2          185949         50396           27.10%             0 /  0 /  0
     Metal3          338288         65513           19.37%             0 /  0 /  0
     Metal4          446892         82843           18.54%             0 /  0 /  0
     Metal5          771982         72351            9.37%             0 /  0 /  0
     ---------------------------------------------------------------------------------------
     Total          1743111        271103           15.55%             0 /  0 /  0
     total wirelength 2622206 um

The worst setup paths of fast mode are the capture SRAMs' read paths into
their read flops, and the worst hold path is the non-coherent SRAM's write
address. Shift mode's worst setup check is the clock switch's inferred gating
check, since case analysis holds the switch's gates in the other modes; the
enables of the 50 clock gate cells are timed in the clock check
(``runs/clock_gating.rst``).

Run V3: the release compared with its record
--------------------------------------------

On commit c38a50b, which adds only records, documents and the excerpt's fix
to 6b9a32a, ``make signoff`` with ``--release`` from a clean clone with an
empty build folder rebuilt the same DEF byte for byte and compared every
figure with V2's record:

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS comino_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own scripts, the excerpt and the views passed after it, and the
make target ended without error.

Not checked by these runs: the density rules of the DRC deck (not enabled),
the inside of the SRAM macros (the kit's black boxes), and glitch power
(activity comes from a run without delays).

Run V4: both revisions
----------------------

Release run V4 signed off the 1.0 layout and the revision 1.1 layout that the
ECO stage builds from it, one after the other, from a clean clone of commit
f978e37 with an empty build folder and ``--record``:

.. code-block:: text

   SIGNOFF PASS comino_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  equiv        6 of 6 items passed, 125 s
   PASS  frozen       6 of 6 items passed, 158 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS comino_acq_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The revision's console lines are in ``runs/signoff_eco1_report.txt`` and
the figures that the documents cite in ``runs/signoff_eco1_figures.json``. Its worst-path excerpt is the same, line
for line, as that of the 1.0 layout in the same run, and as that of run V2
above: the worst setup and hold paths of every mode are 1.0 paths, which the
ECO did not touch. The excerpt's congestion table is the 1.0 global route's,
since the ECO routes incrementally and its router prints no congestion
report. The paths through the cells that the ECO added are in
``runs/eco1.rst``.

Run V5: release 1.1 compared with its record
--------------------------------------------

On commit 65a6ba5, ``make signoff`` with ``--release`` from a clean clone
with an empty build folder rebuilt both layouts byte for byte (DEF sha256
58081c0aa617 for 1.0 and c3cc1b2cb4d0 for 1.1) and compared every figure of
each configuration with V4's record:

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS comino_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 160 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS comino_acq_eco1: 31 passed; not applicable: rebuilt, levels, faults

The project's own scripts passed on both layouts (9 of 9 each), and so did
the ECO's path report, the excerpts and the views of both revisions. The
make target ended without error after 52 minutes.

Run R1: the first layout of revision 2.0
----------------------------------------

The first 2.0 layout (the flow and settings of commit 83eb20f, built in the
working build folder) was given to the sign-off command with the revision's
configuration ``comino_acq_r2``. Every check passed but ``record``, since
``runs/signoff.csv`` had no row for the revision yet:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 190 s
   PASS  slack        69 of 69 items passed, 177 s
   PASS  power        5 of 5 items passed, 847 s
   SIGNOFF FAIL comino_acq_r2 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Setup slack was +1.040, +6.047 and +3.005 ns at the slow corner in the fast,
slow and shift modes, hold +0.100 ns at the fast corner, and the clock
network drew 7.433 mW of 33.93 mW on the workload at the typical corner.
The project's own scripts passed 8 of 9 on the same layout. The clock check
failed on two SRAM clock taps, read on the run's slow-corner parasitics:

.. code-block:: text

   u_cap_ram0 A_CLK ahead of clk_capture     0.289  0.3-0.5  FAIL
   u_cap_ram1 A_CLK ahead of clk_capture     0.271  0.3-0.5  FAIL

Both pins are fed straight from the capture gate over about 600 um of wire,
and the ECO stage, judging on the flow's nominal extraction, had put them at
0.339 and 0.328 ns. Commit 0671e3b delays the capture branch's registers by
one buffer behind the gate and has the revision's tap session judge on the
capacitance times 1.12. On the same placement the two leads came to 0.363
and 0.375 ns on the flow's extraction scaled the same way, with insertion
and skew unchanged within 0.02 ns (run record Clock tree of revision 2.0).

Run V6: three revisions recorded
--------------------------------

On commit cb9c333, ``make signoff`` with ``SIGNOFF_FLAGS=--record`` and
``SIGNOFF_JOBS=2`` from a clean clone with an empty build folder built the
three layouts one after the other, then signed off 1.0 and 1.1 in turn and
2.0 beside them, and ended with exit 0 after 104 minutes. The 1.0 and 1.1
DEFs are those of V4 and V5 byte for byte (sha256 58081c0aa617 and
c3cc1b2cb4d0). The 2.0 DEF is 646f25d7aeb9, the same as the layout built in
the working folder from the same settings.

.. code-block:: text

   SIGNOFF PASS comino_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  frozen       4 of 4 items passed, 274 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS comino_acq_r2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS comino_acq_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The revision's frozen check compared its ports, pins, pin order and outline
with the 1.0 layout's and found them equal, and its goals include the tap
figure at 32, the dwell overhead (16,382 against 16,392) and the die area.
The report of 2.0 is kept beside this record as its console lines
(``signoff_r2_report.txt``) and the figures that the documents cite
(``signoff_r2_figures.json``).

The project's own scripts passed 9 of 9 on 2.0, and 8 of 9 on 1.0 and on
1.1, with the size check a listed miss on both. The views of the three
layouts were written, and the ECO path report of 1.1 passed. In the fast
mode the worst setup paths of 2.0 are the non-coherent SRAM's read data into
the flops at its pins, as in 1.0:

.. code-block:: text

   fast mode, slow corner, three worst setup paths:
     slack +1.042 ns, clk_core: u_nc_ram.u_sram -> u_nc_ram.dout_q[3]$_DFF_P_
   slow mode, slow corner, three worst setup paths:
     slack +6.057 ns, path delay: u_scheduler.snap_len_q[0]$_DFF_PN0_ -> u_capture.last_word_q[10]$_DFF_PN0_
   shift mode, slow corner, three worst setup paths:
     slack +3.013 ns, gated clock: u_clock_switch.pll_enable_q$_DFF_NN0_ -> u_clock_switch.u_nand_pll
   fast mode, fast corner, worst hold path:
     slack +0.097 ns, clk_core: u_metric.ps_wr_data_q[23]$_DFF_PN0_ -> u_ps_ram1.u_sram
   shift mode, fast corner, worst hold path:
     slack +0.090 ns, clk_core: u_capture.busy_q$_DFF_PN1_ -> u_scheduler.u_busy_sync.meta_q$_DFF_PN1_

The global route of 2.0 used 28.6% of Metal2, 20.5% of Metal3, 20.2% of
Metal4 and 10.1% of Metal5, with one overflowing cell on Metal3 that
detailed routing resolved; the router and the kit's deck found no
violation.

Run V7: release 2.0 compared with its record
--------------------------------------------

On commit 00566e3, ``make signoff`` with ``SIGNOFF_FLAGS=--release`` and
``SIGNOFF_JOBS=2`` from a clean clone with an empty build folder rebuilt the
three layouts byte for byte as V6 (DEF sha256 58081c0aa617, c3cc1b2cb4d0 and
646f25d7aeb9) and compared every figure of each configuration with V6's
record:

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS comino_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed, 286 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS comino_acq_r2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS comino_acq_eco1: 31 passed; not applicable: rebuilt, levels, faults

The project's own scripts passed 9 of 9 on 2.0 and 8 of 9 on 1.0 and 1.1,
with the size check a listed miss of both releases. The release runs took
the rows of ``signoff/pending`` that name those misses without a complaint.
The views of the three layouts and the ECO path report of 1.1 passed, and
the make target ended with exit 0 after 76 minutes.

Run V8: revision 2.1 and its rehearsal recorded
-----------------------------------------------

On a clean clone of commit 11464c7 with an empty build folder, ``make
r2-final r21-synth r21m-synth r21-final r21m-final`` built the 2.0 layout
(DEF sha256 646f25d7aeb9, as V6), the 2.1 layout (f7de6fd1c365) and the
rehearsal's (9880ed4fa9f3), and ``make r21-signoff`` and ``make
r21m-signoff`` with ``SIGNOFF_FLAGS=--record`` ran side by side. Both are
``runs/signoff_r21_report.txt`` and ``runs/signoff_r21_metal_report.txt``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 313 s
           note: clock_tree: frozen.except allows 74 changes
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF PASS comino_acq_r21: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       13 of 13 items passed, 310 s
           note: clock_tree: frozen.except allows 4 changes
   PASS  goals        14 of 14 items passed, 0 s
   SIGNOFF PASS comino_acq_r21_metal: 30 passed; not applicable: rebuilt, levels, faults, record

Each run took about 43 minutes, DRC last. The own scripts then failed two checks on
each layout, the floorplan check and the scan shift run, on the spare flops
that are off the chains by design, and the 2.1 views stopped on the same
flops in the chain description; the gate-level clock switch run failed on
the SPEF of the spare clusters' tie nets. Commits a91023c and b50a54f set the
spare flops apart in those scripts (each seen to fail on a stray flop that is
not a spare) and count the tie nets' complaints apart. Rerun on the V8
layouts and sign-off runs, the own scripts passed 10 of 11 on 2.1 with the
gate-level run's ``half_period`` figure a listed miss, and 10 of 10 on the
rehearsal (``runs/own_checks_r21.rst``), and ``make r21-views`` wrote the 2.1
views with the spare-cell list. The record of both configurations is in
``runs/signoff.csv``.

Run V9: release 2.1 compared with its record
--------------------------------------------

On commit b50a54f, ``make signoff`` with ``SIGNOFF_FLAGS=--release`` and
``SIGNOFF_JOBS=2`` from a clean clone with an empty build folder rebuilt the
four layouts byte for byte as V6 and V8 (DEF sha256 58081c0aa617,
c3cc1b2cb4d0, 646f25d7aeb9 and f7de6fd1c365) and compared every figure of
each configuration with the record, 1.0 then 1.1 in one lane and 2.0 then
2.1 in the other:

.. code-block:: text

   SIGNOFF PASS comino_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed, 294 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS comino_acq_r2: 31 passed; not applicable: rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 236 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS comino_acq_eco1: 31 passed; not applicable: rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 246 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS comino_acq_r21: 31 passed; not applicable: rebuilt, levels, faults

The own scripts passed 10 of 11 on 2.1 (the gate-level clock switch's
``half_period`` figure a listed miss), 9 of 9 on 2.0 and 8 of 9 on 1.0 and
1.1 (the size check's ``lower_bound`` a listed miss of each), the views of
all four layouts passed their constraint checks in fresh sessions, the 2.1
views include the spare-cell list (1,044 cells: 1,036 spares and the 8
stepping ties), and the make target ended with exit 0 after 82 minutes. The
rehearsal is outside ``make signoff``; its record is V8's.

Run V10: release 2.1 rebuilt for its hand-off views
---------------------------------------------------

On commit ede254c, whose layout inputs are those of release 2.1 (the commits
after b50a54f change documents and records only), ``make signoff`` with
``SIGNOFF_FLAGS=--release`` and ``SIGNOFF_JOBS=2`` from a clean clone with an
empty build folder rebuilt the four layouts byte for byte as V9 (DEF sha256
58081c0aa617, c3cc1b2cb4d0, 646f25d7aeb9 and f7de6fd1c365) and compared every
figure with the record:

.. code-block:: text

   SIGNOFF PASS comino_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS comino_acq_r2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS comino_acq_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS comino_acq_r21: 31 passed; not applicable: rebuilt, levels, faults
   own-checks: comino_acq: 8 of 9 passed, listed miss: check-size
   own-checks: comino_acq_r2: 9 of 9 passed
   own-checks: comino_acq_eco1: 8 of 9 passed, listed miss: check-size
   own-checks: comino_acq_r21: 10 of 11 passed, listed miss: clock-switch-gates

The views of all four layouts were written and passed their constraint
checks, and the make target ended with exit 0 after 56 minutes. The run was
made to keep the figures of 2.1 that the own scripts print but no earlier
record kept, and the 2.1 views that the integration notes describe. From
the own scripts on the 2.1 layout:

.. code-block:: text

   clock gate enables, setup / hold slack    2.644    0.855  50 gates     (fast mode, slow corner)
   clock gate enables, setup / hold slack    3.655    0.311  50 gates     (fast mode, fast corner)
   largest edge at a register clock pin      0.173           u_regs.irq_enable_q[2]$_DFF_PN0_/CLK
   clock gates: 5 root, 45 leaf
   search    4042250.354  5273361.335    34.609     0.227    34.383     7.673      0.0084
   idle-power: standard cells: search 34.383 mW, idle 1.503 mW, ratio 4.37% (limit 15%)
   scan-shift: traced 5868 of 5868 scan flops on 8 chains
   scan_shift: 8 chains, longest 734 flops, 2936 shift cycles of 40 ns
   clock_switch: 16946 high and 16945 low pulses, 72 at clk_tcxo's rate, narrowest high 4167 ps, low 4166 ps
   clock-switch-gates: 7 peak reports, identical unswitched and switched at both corners
   clock-switch-gates: relative to the steady clk_pll pulse at each point: PASS
   clock-switch-gates: under half a clk_pll period (4166 ps): slow corner, switched low pulse at clk_core_root: 4105 ps
   clock-switch-gates: under half a clk_pll period (4166 ps): slow corner, switched low pulse at clk_core_out: 4147 ps
   clock-switch-gates: under half a clk_pll period (4166 ps): fast corner, switched low pulse at clk_core_out: 4144 ps
   check_spares: 300 tie and stepping nets, 0 with wiring on Metal5 or above

The scan shift run lists chains 0, 2, 4 and 6 with 734 flops and chains 1,
3, 5 and 7 with 733, each with its first and last flop. The spare-cell list of the 2.1 views has 1,044 rows, as
in V9. Sign-off's equivalence of the RTL with the final netlist passed as in
every earlier run with two notes that no document had carried: it compares
with ``scan_en`` at 0 only, and 24 of its 20,075 compare points
(``u_metric.high_low_1_q`` bits among them) rest on 20,000 random cycles
rather than a proof.

Two differences from the record run V8 show in the sign-off report of 2.1.
Its DRC ran 590 rules, with the note "the kit's extra rules were not run:
this is a release of over 10,000 cells", where V8, a recorded run, ran 862
rules with the extra ones. The GDS's sha256 differs from V8's, since the GDS
header carries the time it was written (21:05 on the day of the run); the
DEF is the file compared byte for byte.

Run V12: release 2.1.1 compared with its record
-----------------------------------------------

On commit 550b64c, ``make signoff`` with ``SIGNOFF_FLAGS=--release`` and
``SIGNOFF_JOBS=2`` ran from a clean clone with an empty build folder and
ended with exit 0 after 63 minutes. The commit adds the testbench patch
``eco/tb_irq_edges.patch`` to 2.1 and its rehearsal, the idle-power check
with every cell of the layout, the view checks against independent
sources, and the finish stage that merges the GDS only when it is out of
date. It changes no layout input, and the run rebuilt the four layouts byte
for byte (DEF sha256 58081c0aa617, c3cc1b2cb4d0, 646f25d7aeb9 and
f7de6fd1c365 for 1.0, 1.1, 2.0 and 2.1) and compared every figure with the
record:

.. code-block:: text

   SIGNOFF PASS comino_acq_r2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS comino_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS comino_acq_r21: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS comino_acq_eco1: 31 passed; not applicable: rebuilt, levels, faults
   own-checks: comino_acq_r2: 9 of 9 passed
   own-checks: comino_acq: 8 of 9 passed, listed miss: check-size
   own-checks: comino_acq_eco1: 8 of 9 passed, listed miss: check-size
   own-checks: comino_acq_r21: 10 of 11 passed, listed miss: clock-switch-gates

The record check of 2.1 passed 23 of 23 items with the new testbench, so
its figures stay those of run V8. Coverage and mutants of 2.1 are those of
the record: lines 99.331% (1,188 of 1,196), branches 98.734% (468 of 474),
mutants 96.667% (29 of 30) and control mutants 100% (20 of 20), with the
same survivor, ``u_clock_switch.pll_por_meta_q`` stuck at 1. Sign-off's DRC
ran without the kit's extra rules, as in V9 to V11.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - 2.0
     - 2.1
   * - Setup slack, slow corner (ns)
     - +1.081
     - +1.081
     - +1.042
     - +1.042
   * - Hold slack (ns)
     - +0.081
     - +0.081
     - +0.090
     - +0.090
   * - Power, workload, typical corner (mW)
     - 31.376
     - 31.398
     - 33.933
     - 33.937
   * - Leakage in that figure (mW)
     - 0.0825
     - 0.0825
     - 0.0793
     - 0.0784
   * - Idle against search, every cell of the layout
     - 4.87%
     - 4.93%
     - 4.56%
     - 4.56%
   * - Idle against search, final netlist cells only
     - 4.65%
     - 4.71%
     - 4.37%
     - 4.37%

The idle figures are those of run P1 on the V11 layouts, to the last digit
(the run record "Idle power"). On 2.1 the idle-power check counted 143,969
cells against the DEF's 143,969 components, 104,899 of them physical-only
with 0.0675 mW of leakage, and gave 1.570 against 34.450 mW. The views of
all four layouts passed every check of the recipe (the run record "Hand-off
views of the four layouts", section "Run V12"). The other own-script
figures of 2.1 equal those of V10 and V11: clock gate enable slacks of
+2.644 ns (setup, slow corner) and +0.311 ns (hold, fast corner) on 50
gates, eight chains of 734 or 733 flops with the 74 spare flops off them,
and the narrowest RTL ``clk_core`` pulse of 4,167 ps high and 4,166 ps low
with seven identical peak reports.

Not run: the rehearsal, which ``make signoff`` leaves out. Its bench with
the new patch passed in CI and in run B1.

Report excerpts
---------------

The whole ``report.json`` of each record run (about 85 KB each) was kept here
until release 2.1.1, and three of the reports carried the build machine's
absolute build folders. They were replaced by excerpts of the figures and
check lines that the documents cite, written by
``scripts/report_figures.py`` from the whole reports as commit c8f392d
holds them:

.. code-block:: text

   python3 scripts/report_figures.py signoff_r21_report.json runs/signoff_r21_figures.json \
       --run V8 --commit 11464c7 --build-root <build folder of run V8>
   report figures: signoff_r21_report.json -> runs/signoff_r21_figures.json, 54 figures, 15 line groups, verdict PASS

The same script shortened the console lines of the three runs whose output
named the absolute build folder (V2, and V8 for both configurations). Only
the build folder changed, to ``build/``, in the first line's log folder and,
in V8, the mutant survivor's source file. The console lines of V4 and V6 already
named ``build/`` and are unchanged. The excerpt of 1.0 has 49 figures and
the others 54, since the frozen check does not apply to 1.0. It keeps the
slack of each mode and corner, the clock, power, drop, coverage, mutant,
size, placement, routing, DRC and frozen figures, the status of every
check, and the lines of the coverage, mutant, equivalence, drop and power
checks. ``make report-figures RECORD_RUN=... RECORD_COMMIT=...`` writes
both files for every run in ``build/signoff`` after a later record run.
On the V12 build, writing to a scratch folder, it wrote the four
configurations' files and named the rehearsal as left out, since V12 does
not sign it off.

The script was seen to fail on each of these inputs, with exit 1:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Input
     - Message
   * - The V8 report without ``--build-root``
     - still holds a path outside build/ after shortening
   * - The V8 report with the V2 build folder
     - still holds a path outside build/ after shortening
   * - The V8 console lines without ``--build-root``
     - still holds a path outside build/ after shortening
   * - The V8 report without ``clock_slew_ps``
     - check 'clocks' is pass but the figure clock_slew_ps is missing
   * - The V8 report without the drop line of VSS
     - check 'ir' has no line 'drop/VSS'
   * - The V6 report without its slack check
     - has no check 'slack'
   * - The V6 report cut at 40,000 characters
     - cannot parse
   * - The V6 console lines cut at 30 lines
     - has no SIGNOFF verdict line
   * - A report without ``--run`` and ``--commit``
     - a report.json needs --run and --commit
