Clock switch at gate level
==========================

The clock switch run of ``make clock-switch`` checks the RTL. ``make
clock-switch-gates`` runs the same testbench on a routed netlist with the
delays of its sign-off extraction. The router's session reads the final
netlist, the corner's Liberty of the cells and SRAMs and the sign-off run's
SPEF of that corner, and writes the SDF (``flow/write_sdf.tcl``). The
simulator then annotates the maximum delays at the slow corner and the
minimum delays at the fast corner, with every timing check of the cell models
reported. No derates are applied.

The testbench is the RTL run's, patched in a copy under ``build/`` so that its
pulse limit can be given as a plusarg (``tests/clock_switch/routed_tb.patch``).
A wrapper (``tests/clock_switch/routed_top.sv``) takes the name of the top,
gives the testbench the signals that it probes inside the design, measures the
pulses at the switch output (``u_clock_switch.u_nand_out``) and at the root of
``clk_core`` (``u_core_test_mux.u_mux``) as well as at ``clk_core_out``, and
moves the front-end inputs 10 ns and the register and link inputs 1 ns after
the testbench's clock edge. That places them inside the port budgets, which
the testbench's zero-delay drive does not.

Cell models
-----------

The kit's cell models have specify blocks with every arc of the Liberty, the
conditional ones included, and setup, hold, recovery, removal and width
checks. The SRAM models have them only while ``FUNCTIONAL`` is not defined,
so this run leaves it undefined, where the RTL run defines it. The SRAMs'
Liberty has no arc from a BIST clock to the read data, so those paths of the
models (one on each single-port and two on each two-port macro) keep their
default. They never switch, because every BIST clock pin is tied. The run
checks the ties in the netlist and accepts exactly those paths without delays.
Any other instance or path that the simulator leaves unannotated fails it.

Duty-cycle distortion
---------------------

The testbench fails a pulse under 4,166 ps, half a ``clk_pll`` period. On the
routed netlist that check fails on every cycle, switched or not, since the
cells of the switch and the tree delay rising and falling edges differently.
At the slow corner the low phase of ``clk_pll`` arrives 61 ps narrower at the
root of ``clk_core`` and 21 ps narrower at ``clk_core_out``. The run therefore
measures the steady ``clk_pll`` pulses in the unswitched run and holds both
runs to them at each of the three points:

* no pulse of the unswitched run is narrower than its steady pulse of the same
  phase, and
* no pulse of the switched run is narrower than the unswitched run's steady
  pulse, with the testbench's own limit set to the narrower steady phase at
  ``clk_core_out``.

The distortion itself is within the cells' minimum pulse widths, whose width
checks at every register and clock gate reported no violation.

Run K1: revision 2.0
--------------------

The 2.0 layout (final DEF sha256 646f25d7aeb9, netlist c450efbe0676) with the
parasitics of its sign-off run ``build/signoff/r2_full`` of ``make signoff``
from 09c23f6, the layout of release 2.0. The run was made in the working
tree before commit e6714f8 landed its scripts, which then added the
half-period figure below; it judged the pulses against the steady clock
only. The target took about 2 minutes, with the two corners side by side on
2 threads each.

.. code-block:: text

   write sdf: 9 antenna diodes of the layout left out
   write sdf: 160 drivers without parasitics, none with a load
   clock-switch-gates: netlist build/r2/flow/final/comino_acq.v, 9 SRAMs with 14 tied BIST clock paths
   clock-switch-gates: fast corner: switched run, pulse limit 4143 ps
   clock-switch-gates: slow corner: switched run, pulse limit 4145 ps
   clock-switch-gates: 7 peak reports, identical unswitched and switched at both corners

.. list-table:: Annotation
   :header-rows: 1

   * - Corner
     - Instances fully annotated
     - IOPATH
     - INTERCONNECT
     - Timing checks
     - Violations
   * - slow (maximum)
     - 36,208 of 36,217 (9 SRAMs without their BIST clock paths)
     - 166,951 of 166,951
     - 100,887 of 100,887
     - 109,476 of 109,476
     - 0
   * - fast (minimum)
     - 36,208 of 36,217 (9 SRAMs without their BIST clock paths)
     - 166,951 of 166,951
     - 100,887 of 100,887
     - 109,480 of 109,480
     - 0

.. list-table:: Narrowest pulses (ps), steady in the unswitched run and over the whole switched run
   :header-rows: 1

   * - Corner
     - Point
     - Steady high
     - Steady low
     - Switched high
     - Switched low
   * - slow
     - switch output
     - 4,169
     - 4,164
     - 4,169
     - 4,164
   * -
     - ``clk_core`` root
     - 4,228
     - 4,105
     - 4,228
     - 4,105
   * -
     - ``clk_core_out``
     - 4,188
     - 4,145
     - 4,188
     - 4,145
   * - fast
     - switch output
     - 4,167
     - 4,166
     - 4,167
     - 4,166
   * -
     - ``clk_core`` root
     - 4,194
     - 4,139
     - 4,194
     - 4,139
   * -
     - ``clk_core_out``
     - 4,190
     - 4,143
     - 4,190
     - 4,143

In both directions of the switch no pulse came out narrower than a steady
``clk_pll`` pulse at any of the three points. Both switches fell inside pass
1, ``clk_core`` ran 72 pulses from ``clk_tcxo``, and the seven peak reports
were identical in the unswitched and switched runs at both corners, and equal
to those of the RTL run.

Run K2: revision 2.1
--------------------

``make r21-own-checks`` runs the same target on the 2.1 layout (final DEF
sha256 f7de6fd1c365) with the parasitics of its recorded sign-off run V8.
It ran on the V8 layouts with the scripts of commit b50a54f, whose SDF writer counts apart
the reader's complaints about the spare clusters' tie nets: their SPEF
reaches the spare diodes, which the netlist leaves out like the layout's
other antenna diodes (83 diodes and 27 tie nets). The first run on V8 had
failed on those 75 complaints.

.. code-block:: text

   slow corner (max delays): 36884/36893 instances fully annotated, 9 SRAMs without their 14 tied BIST clock paths, IOPATH 169379/169379, INTERCONNECT 102475/102475, checks 110734/110734, 0 timing-check violations
     switch_output  steady high 4169 low 4164 ps, switched run narrowest high 4169 low 4164 ps
     clk_core_root  steady high 4228 low 4105 ps, switched run narrowest high 4228 low 4105 ps
     clk_core_out   steady high 4186 low 4147 ps, switched run narrowest high 4186 low 4147 ps
   fast corner (min delays): 36884/36893 instances fully annotated, ..., checks 110738/110738, 0 timing-check violations
     switch_output  steady high 4167 low 4166 ps, switched run narrowest high 4167 low 4166 ps
     clk_core_root  steady high 4194 low 4139 ps, switched run narrowest high 4194 low 4139 ps
     clk_core_out   steady high 4189 low 4144 ps, switched run narrowest high 4189 low 4144 ps
   7 peak reports, identical unswitched and switched at both corners
   relative to the steady clk_pll pulse at each point: PASS
   FAIL half_period

The run also holds every pulse to half a ``clk_pll`` period, the RTL run's
own limit of 4,166 ps. That fails in the unswitched run as much as in the
switched one, at both corners, from the duty-cycle distortion above, so it
stands in ``signoff/pending`` as the listed miss
``comino_acq_r21/clock-switch-gates/half_period``, and any other failure of
the run still fails the own checks. The figures of 2.1 equal those of 2.0
but for 1 to 2 ps at ``clk_core_out``.

Bad inputs
----------

Each of the following was run once and failed as it must:

* The slow SDF with the cell entry of ``u_clock_switch.u_nand_out`` removed:
  ``clock-switch-gates: slow unswitched: 1 instances without any delays``,
  then ``FAIL``.
* The 2.0 netlist with the parasitics of the 1.0 layout
  (``build/signoff/full/parasitics``): ``write sdf: 2970 complaints about
  .../slow_1p08V_125C.spef`` and the same at the fast corner, then
  ``gate-sdf: FAILED``.

Not checked
-----------

* The reversal sweep of the RTL run, which instantiates the switch module
  alone and has no routed counterpart.
* The typical corner, and the 5% derates of sign-off.
* The pin load of the 9 antenna diodes, which the netlist does not contain.
* Metastability. ``clk_sel`` and the resets change far from the source edges
  in this testbench, so no synchronizer saw a timing-check violation. A
  violation on a synchronizer's first stage (``meta_q``) would be reported and
  accepted, and on any other register it fails the run.
* Registers start unknown, as in the RTL run, and no random start state was
  tried.
* Negative setup and hold limits act through delayed signals inside the
  cells. At the slow corner the simulator reported 9 of those adjustments as
  infeasible (none at the fast corner), and which checks they belong to was
  not traced.
