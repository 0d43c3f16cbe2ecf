Testbench checks of release 2.1.1
=================================

Release 2.1.1 keeps the RTL, the layouts and ``STEPPING`` of revision 2.1 and
adds two checks to its testbench. The first holds ``reg_irq`` to the exact
``clk_core`` cycle after each of its causes, where the 2.1 testbench checked
it only some cycles after each access. The second re-dwells candidates at
the first and last phase of a 32-tap block, with the block across the code
wrap. Both are in ``eco/tb_irq_edges.patch``, which ``make`` applies after
``eco/tb_stepping.patch``, and in the case ``redwell_edges`` of the reference
model. The checks and the case are described in ``tb/README.rst``, section
"Interrupt timing and re-dwell at the block edges".

Every run below used the sources that ``make r21-sources`` and ``make
r21m-sources`` wrote into ``build/``, with the 2.1 RTL unchanged. The
coverage, mutant and gate-level runs used the patch of commit 85742dc, and
the bench runs were repeated on 99179c8, which changes one of its comments
only. Runs of the
faulty copies were built and run like the bench, with the simulator command
lines of the sign-off command's run folder, in ``build/scratch/``, which is
not kept in the repository.

Runs
----

The runs below are run B1 of the run table.

.. list-table::
   :header-rows: 1

   * - Command
     - Folder
     - Result
   * - ``make cases-r2``, ``make cases``, ``make cases-eco1``
     - ``tests/cases/``
     - every existing case file byte for byte (``git status`` clean but for
       the new case), and ``redwell_edges`` with 3 captures, 4 candidates,
       2 reports, 20 passes
   * - ``make r21-bench``
     - ``build/signoff/r21_bench``
     - lock, design and bench pass, 12 of 12 runs, 17 s for all runs
   * - ``make r21m-bench``
     - ``build/signoff/r21m_bench``
     - lock, design and bench pass, 12 of 12 runs, 16 s
   * - ``make r21-mutants`` (4 jobs)
     - ``build/signoff/r21_mutants``
     - lock, design, bench, coverage and mutants pass
   * - the same on ``signoff/comino_acq_r21_metal.toml`` (4 jobs)
     - ``build/signoff/r21m_mutants``
     - lock, design, bench, coverage and mutants pass
   * - ``signoff run signoff/comino_acq_r21.toml -j 4 --only gatesim`` with
       ``layout`` and ``netlist`` set to the 2.1 build of run V11 (DEF sha256
       f7de6fd1c365), read only
     - ``build/signoff/r21_gatesim``
     - gatesim passes, 24 of 24, every run on the synthesized and the routed
       netlist from three random starts and from all ones, 119 s

Before the patch, ``make r21-bench`` on the same machine took 15 s, with the
registers run at 0.50 s and the redwell run at 1.88 s of wall time. With it
they took 1.21 s and 2.20 s, so the runs stay well inside the 40 s that the
sign-off command allows for all of them.

The registers run of ``make r21-bench`` printed these lines, among others.

.. code-block:: text

   [158115 ns] reg_irq follows CMD_ERROR, its clear and IRQ_ENABLE at the edge after each change
   [337604 ns] REPORT: reg_irq rises 3010 cycles after START, one cycle after IRQ_STATUS
   [465198 ns] DONE: reg_irq rises 3021 cycles after START, one cycle after IRQ_STATUS
   [498009 ns] CAPTURE_DONE: reg_irq rose in cycle 59715, between the reads acknowledged in cycles 59713 and 59716
   [502209 ns] SNAP_LOST: reg_irq rises 5 cycles after adc_rst_n, one cycle after IRQ_STATUS
   BENCH PASS

The redwell run printed these for the new case.

.. code-block:: text

   [348055 ns] case redwell_edges: SNAP_LEN 64, NC_COUNT 2, BIN_COUNT 6, 3 captures, 2 reports
   [574523 ns] search redwell_edges done, 2 reports
   [612976 ns] case redwell_edges: 384 partial and 192 non-coherent sums equal

No new check failed on the 2.1 RTL, so ``signoff/pending`` gains no row.

Seen to fail
------------

Each check was run on a bad input. The faulty RTL copies are the 2.1
sources with one change in ``acq_regs`` or ``acq_validate``. Each of them
also ran the released 2.1 testbench, which passed all twelve runs on every
one. The new testbench failed only the runs below, and passed the other
eleven.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Run, errors
     - First failing lines
   * - ``reg_irq`` taken straight from the OR, ``irq_q`` bypassed
     - registers, 14
     - "CMD_ERROR set by a write to partial sums: reg_irq 0111 from the cycle
       before reg_ack to the second after it, expected 0011", "reg_irq is 1
       in the cycle of an IRQ_STATUS read of 00000000 with IRQ_ENABLE 04",
       "REPORT: IRQ_STATUS reads 00000000 with reg_ack in the cycle in which
       reg_irq rose", "CAPTURE_DONE: reg_irq rose in cycle 59710, outside
       the reads at 59710 and 59713"
   * - a second flop behind ``irq_q``
     - registers, 14
     - "IRQ_STATUS write clearing CMD_ERROR: reg_irq 1110 ... expected
       1100", "reg_irq is 0 in the cycle of an IRQ_STATUS read of 00000008
       with IRQ_ENABLE 08", "SNAP_LOST: IRQ_STATUS reads 00000008 with
       reg_ack one cycle before reg_irq rose", "CAPTURE_DONE: reg_irq rose
       in cycle 59723, outside the reads at 59719 and 59722"
   * - ``CMD_ERROR`` entering ``IRQ_STATUS`` one edge late
     - registers, 1
     - "CMD_ERROR set by a write to partial sums: reg_irq 0001 ... expected
       0011"
   * - ``IRQ_ENABLE`` reaching the OR one edge late
     - registers, 3
     - "IRQ_ENABLE disabling the pending CMD_ERROR: reg_irq 1111 ... expected
       1110", and the two patterns that enable it, 0000 for 0001
   * - the re-dwell maximum check without ``S3`` (``judged[2] >= judged[3]``
       always true)
     - redwell, 1
     - "3 reports arrived, expected 2"
   * - ``report.hex`` of ``redwell_edges`` with the first report at phase 4
       instead of 3, in a copy of ``tests/``
     - redwell, 1
     - "case redwell_edges report 0 of block 2: got 400022fce3408003,
       expected 400022fce3408004"

The case builder holds its own outcomes by assertions. A first draft of it
with ``SIDE_SHIFT`` at 1 failed them at 26 taps, where the side-peak check
refused the satellite at tap 0 (``S4`` of 336,046 against ``S2 >> 1`` of
268,131), and ``make cases`` stopped with an ``AssertionError``. With
``SIDE_SHIFT`` at 0 the builder passes at every tap count from 24 to 48.

Coverage and mutants
--------------------

The 2.1 figures are those of ``runs/signoff_r21_report.txt`` and of the
rehearsal runs listed in ``tb/README.rst``, section "Results on the
revision".

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1
     - 2.1.1
     - Rehearsal, 2.1
     - Rehearsal, 2.1.1
   * - Lines covered
     - 99.33% (1,188 of 1,196)
     - 99.33% (1,188 of 1,196)
     - 99.33% (1,193 of 1,201)
     - 99.33% (1,193 of 1,201)
   * - Branches covered
     - 98.73% (468 of 474)
     - 98.73% (468 of 474)
     - 98.74% (470 of 476)
     - 98.74% (470 of 476)
   * - Mutants over all modules
     - 96.7%, 29 of 30
     - 96.7%, 29 of 30
     - 29 of 30
     - 29 of 30
   * - Mutants in control logic
     - 100%, 20 of 20
     - 100%, 20 of 20
     - 20 of 20
     - 20 of 20

The six branches and eight lines left uncovered are those of 2.1. The draw
is that of 2.1, because the RTL did not change, and mutants 1 and 28 are
again set aside. The one survivor is again mutant 14,
``u_clock_switch.pll_por_meta_q`` stuck at 1, and no new one appeared. No
port test can catch it. The stuck bit changes ``pll_por_q`` only between
the first and second falling edges of ``clk_pll`` after ``por_n`` rises. In
that interval ``pll_sel_q`` still holds its reset value 1, so the PLL enable
is 0 in both designs, and from the second edge on the two hold the same
state. Only a start without ``por_n`` would differ, and the interface rules
it out. A run that relied on the simulator's zero start to show it would
test the simulator, and would fail from the random starts of the gate-level
runs.

The draw holds no mutant in the timing of ``reg_irq`` or in the re-dwell
judgement at the edge taps, which is why the faulty copies above were run.

What was not checked
--------------------

* ``CAPTURE_DONE`` is bracketed within the three cycles between two reads,
  not pinned to one cycle, because a capture ends on ``clk_adc`` and its
  cycle does not repeat.
* The engine checks tie ``reg_irq`` to ``IRQ_STATUS`` only. The latency of
  each event from its cause (a report push, the end of the search, the fall
  of ``adc_rst_n``) is not checked, because the interface gives none.
* The edge at which a write to ``IRQ_ENABLE`` takes effect, and the cycle
  that a read returns, are taken from the units document and the RTL's
  register port. The interface, section "Registers", states only the flop
  behind ``reg_irq``, and it still says that the testbench checks the OR
  some cycles after each access.
* The rehearsal's netlists were not simulated with the patched testbench,
  and the equivalence and layout checks were not run, since the patch does
  not touch what they read.
