Release 1.0 measurements
========================

The two measurements that the requirements ask for besides sign-off were run
on the release layout, in the release run V2 (commit 6b9a32a, ``make
signoff`` from a clean clone with an empty build folder), by the project's
own scripts after the sign-off command.

Clock switch in one dwell
-------------------------

``make clock-switch`` runs the RTL with the kit's cell and SRAM models in
Icarus Verilog twice, once on ``clk_pll`` throughout and once switched to
``clk_tcxo`` and back inside the first pass of a search, and compares the
peak reports.

.. code-block:: text

   clock_switch: unswitched run
   clock_switch: 7898 high and 7897 low pulses, 0 at clk_tcxo's rate, narrowest high 4167 ps, low 4166 ps
   clock_switch: switched run
   clock_switch: clk_tcxo active after 2 STATUS reads at 52221.150 ns
   clock_switch: clk_pll active after 2 STATUS reads at 54842.573 ns
   clock_switch: both switches inside pass 1
   clock_switch: 7898 high and 7897 low pulses, 72 at clk_tcxo's rate, narrowest high 4167 ps, low 4166 ps
   clock-switch: REPORT 0 0003200000501770
   clock-switch: 1 peak reports identical in both runs
   clock-switch: reversal: obey=1 phase=0.0 ns: 0 of 155 changes enabled both branches
   clock-switch: reversal: obey=0 phase=0.0 ns: 77 of 155 changes enabled both branches

.. list-table::
   :header-rows: 1

   * - Target
     - Measured
   * - No ``clk_core`` pulse narrower than half a ``clk_pll`` period
       (4,166 ps low and 4,167 ps high at the simulator's 1 ps grid)
     - narrowest 4,167 ps high and 4,166 ps low, in both runs
   * - Peak reports identical to an unswitched run
     - identical (one report, the planted peak)

The run is of the RTL, not of the routed netlist, so it shows the switch's
logic and not its delays; the sign-off command's timing of the switch's
gating checks covers those. The reversal sweep breaks the ``clk_sel``
stability rule on purpose and shows both branches enabled in 77 of 155
cases, against none with the rule kept.

Idle power
----------

``make idle-power`` simulates the workload on the routed netlist, takes the
activity of the search window and of the idle window (no search queued,
capture stopped), and reads the power of each with the typical-corner
parasitics at fast mode's 120 MHz.

.. code-block:: text

   window        from ns        to ns  total mW   SRAM mW  cells mW  clock mW  leakage mW
   search    4042192.016  5272857.128    31.762     0.223    31.539     8.595      0.0077
   idle      5273182.000  5306518.154     1.469     0.002     1.466     0.674      0.0077
   idle-power: standard cells: search 31.539 mW, idle 1.466 mW, ratio 4.65% (limit 15%)

Idle standard-cell power is 4.65% of search power, against the limit of 15%
(11.01% on the root-gated layout of run S5). Not counted: glitch power, since
the activity comes from a run without delays, and the leakage of the decap
cells (about 72 uW at the typical corner by the Liberty for the cells of run V2), which the final
netlist does not hold, as it holds no physical-only cells. With that leakage
in both windows the ratio would be about 4.87%.

Release 1.1 measurements
========================

Release run V4 (commit f978e37, ``make signoff`` with ``--record`` from a
clean clone with an empty build folder) built and signed off both revisions,
then ran the project's own scripts on each. The clock-switch run was
strengthened before it: it now runs two search blocks on one capture, holds
``peak_ready`` low until the second ``START`` so that the first block's
reports leave after it, and compares all seven reports of the two blocks with
an unswitched run. Its reversal sweep now runs at four ``clk_tcxo`` phases,
because the phase setting of the earlier sweep was read too late and every
run had been at phase 0.

Clock switch in one dwell
-------------------------

On the revision 1.1 RTL (the same run on the 1.0 RTL gave the same pulses and
the same seven reports with bits 63:61 at zero):

.. code-block:: text

   clock_switch: ID c0a1021a, reports carry the block count
   clock_switch: 16856 high and 16855 low pulses, 0 at clk_tcxo's rate, narrowest high 4167 ps, low 4166 ps
   clock_switch: both switches inside pass 1
   clock_switch: 16856 high and 16855 low pulses, 72 at clk_tcxo's rate, narrowest high 4167 ps, low 4166 ps
   clock-switch: REPORT 0 2003200000501770
   clock-switch: REPORT 3 4003200000605770
   clock-switch: REPORT 6 4c0168000060d770
   clock-switch: 7 peak reports identical in both runs
   clock-switch: reversal: obey=1 phase=0.0 ns: 0 of 155 changes enabled both branches
   clock-switch: reversal: obey=0 phase=0.0 ns: 77 of 155 changes enabled both branches
   clock-switch: reversal: obey=0 phase=28.8 ns: 88 of 155 changes enabled both branches

.. list-table::
   :header-rows: 1

   * - Target
     - Measured, revision 1.1
   * - No ``clk_core`` pulse narrower than half a ``clk_pll`` period
     - narrowest 4,167 ps high and 4,166 ps low, in both runs
   * - Peak reports identical to an unswitched run
     - identical, seven reports of two blocks, tagged 1 (three) and 2 (four)
   * - Reversal sweep with the ``clk_sel`` rule kept
     - no change enabled both branches at any of the four phases, against
       77 to 88 of 155 with the rule broken

Idle power
----------

.. code-block:: text

   window        from ns        to ns  total mW   SRAM mW  cells mW  clock mW  leakage mW
   search    4042192.016  5272857.128    31.785     0.223    31.562     8.602      0.0077
   idle      5273182.000  5306518.154     1.490     0.002     1.488     0.680      0.0077
   idle-power: standard cells: search 31.562 mW, idle 1.488 mW, ratio 4.71% (limit 15%)

On the 1.0 layout the same run gave 4.65% again (31.539 against 1.466 mW),
so the revision draws 0.022 mW more in the idle window and 0.023 mW more in
the search window. The cause of that difference was not traced. The limits of the 1.0 figure (no glitch
power, no decap leakage) hold for this one too.

Revision 2.0 measurements
=========================

Run V6 (commit cb9c333, ``make signoff`` with ``--record`` from a clean
clone with an empty build folder) built and signed off the three layouts and
ran the project's own scripts on each. On revision 2.0 all nine passed.

Clock switch in one dwell
-------------------------

On the revision 2.0 RTL, with the same two search blocks on one capture:

.. code-block:: text

   clock_switch: ID c0a10220, reports carry the block count
   clock_switch: 16946 high and 16945 low pulses, 0 at clk_tcxo's rate, narrowest high 4167 ps, low 4166 ps
   clock_switch: both switches inside pass 1
   clock_switch: 16946 high and 16945 low pulses, 72 at clk_tcxo's rate, narrowest high 4167 ps, low 4166 ps
   clock-switch: 7 peak reports identical in both runs
   clock-switch: reversal: obey=1 phase=0.0 ns: 0 of 155 changes enabled both branches
   clock-switch: reversal: obey=0 phase=28.8 ns: 88 of 155 changes enabled both branches

The narrowest pulses are those of 1.0 and 1.1, and the seven reports of the
two blocks are the same words as in 1.1 (the reason was not traced). With the ``clk_sel`` rule kept, no change
enabled both branches at any of the four phases, against 77 to 88 of 155
with it broken.

Idle power
----------

.. code-block:: text

   window        from ns        to ns  total mW   SRAM mW  cells mW  clock mW  leakage mW
   search    4042192.016  5273307.164    34.604     0.227    34.377     7.669      0.0083
   idle      5273632.190  5306968.190     1.505     0.002     1.503     0.689      0.0082
   idle-power: standard cells: search 34.377 mW, idle 1.503 mW, ratio 4.37% (limit 15%)

Search power rose by 2.8 mW over 1.1 with the six added taps, while the
clock network fell by 0.9 mW with the new tree, and idle power stayed within
0.02 mW of 1.1's, so the ratio fell from 4.71% to 4.37%. The limits of the
1.0 figure (no glitch power, no decap leakage) hold for this one too.

Release run V7 (commit 00566e3, ``make signoff`` with ``--release``) rebuilt
the same three layouts and gave the same figures: the narrowest pulses of
4,167 and 4,166 ps with seven identical reports on every revision, and idle
ratios of 4.37% (2.0), 4.71% (1.1) and 4.65% (1.0).
