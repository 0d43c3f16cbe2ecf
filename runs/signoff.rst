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

Not checked by these runs: the density rules of the DRC deck (not enabled),
the inside of the SRAM macros (the kit's black boxes), and glitch power
(activity comes from a run without delays).
