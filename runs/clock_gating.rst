Inferred clock gating (trial, not landed)
=========================================

The requirements ask for clock gating throughout, and the plan for finer gates
inferred per register enable. Synthesis bars the kit's gate cells, so only the
five root gates of the RTL exist. A trial on commit 8a50e92, in a build folder
of its own, let synthesis infer gates.

Synthesis inferred no gate while it read the mode constraints: with the test
mux in the clock path it took no register enable, whichever way the clocks
were declared. Without the constraints, at a plain 8.333 ns period, it
inferred 724 ``sg13g2_slgcp_1`` gates over 4,193 register bits (3 to 6 flops
each). Their test enables came tied low and were moved onto ``scan_en``
before the scan-enable tree was built.

.. list-table::
   :header-rows: 1

   * - Figure
     - Root gates only (run S3)
     - Inferred gates (trial)
   * - Synthesized cells
     - 31,141
     - 28,530
   * - Placed WNS, slow corner, fast
     - +0.81 ns
     - +0.817 ns
   * - Setup / hold after routing (sign-off subset)
     - +1.115 / +0.040 ns
     - +1.088 / +0.049 ns
   * - clk_core insertion, fast / slow position, slow corner
     - 1.985 / 2.039 ns
     - 2.195 / 2.319 ns
   * - Idle against search power
     - 11.02% (4.730 / 42.908 mW)
     - 6.91% (2.451 / 35.467 mW)
   * - Equivalence of the placed netlist with the RTL
     - proved
     - no answer (exit 2) in every job tried, up to 900 s

The sign-off command's own equivalence check passed on the trial's netlist,
but the project's equivalence step in CI ended without an answer in each of
five job settings, and an undecided proof counts as a failure. Synthesis
without the constraints also no longer sees the port budgets and the fanout
limit. The trial therefore stays out of the design, and clock gating stays
open in ``signoff/pending``.

The trial found two faults of the flow, both since mended:

* The repair constraints define ``clk_core`` on the core test mux, which stops
  ``scan_clk`` there, so hold repair never sees the shift-mode path from
  ``u_capture.ready_q`` to ``u_scheduler.u_ready_sync.meta_q``. In the trial
  that path missed hold by 0.133 ns; in run S3 it had +0.040 ns. A
  ``clk_core_shift`` clock added on the same pin now exposes it (run S5).
* Timing repair hangs some scan inputs behind inverter pairs. The scan trace
  now follows inverters, so this is no longer reported as a broken chain.
