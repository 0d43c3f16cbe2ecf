Idle power
==========

On the release layout of run V2, with the leaf clock gates, the check gives
4.65% (1.466 against 31.539 mW, ``runs/release.rst``). The rest of this
record is the root-gated layout's, which the leaf gates replaced.

The idle-power check ran the workload on the routed netlist of ``make final``
(commit a312c85 flow) with the typical-corner parasitics of sign-off run S3,
and took activity over the search window and the idle window separately.

.. code-block:: text

   window        from ns        to ns  total mW   SRAM mW  cells mW  clock mW  leakage mW
   search    4042192.016  5272857.128    43.131     0.223    42.908    11.819      0.0080
   idle      5273182.000  5306518.154     4.732     0.002     4.730     1.459      0.0079
   idle-power: standard cells: search 42.908 mW, idle 4.730 mW, ratio 11.02% (limit 15%)

The idle figure is 11.02% of the search figure, against the limit of 15%. On
the S5 layout the same check gave 11.01% (4.726 against 42.906 mW). An
earlier layout of the same flow (run R2) gave 10.99%. In that earlier run,
idle power was almost all on the ungated branch: the report FIFO (about 1.39 mW), the scheduler
(1.19 mW), the register port (0.56 mW) and the ``clk_root`` tree (1.46 mW).
Moving the report FIFO's storage to a gated branch is the first remedy if the
margin shrinks, and finer clock gates would lower the search figure rather
than the idle one.

Not counted: glitch power, since the activity comes from a run without delays,
and the pin capacitance of the 34 antenna diodes, which the netlist lacks.
