Decap in the fill
=================

Until commit d19e20e the flow filled the rows with plain fill cells only,
because decap cells placed as fill after routing were expected to break the
kit's Metal1 spacing rule M1.b (0.18 um). These runs tried the decap cells of
the kit (``sg13g2_decap_8`` and ``sg13g2_decap_4``, the only two it has) in
the fill of the S5 layout, then moved them ahead of detailed routing.

The layouts are:

- S5: the signed-off layout, plain fill (``runs/signoff.rst``).
- F: S5's routed database filled with the platform's list
  (``FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8``
  on make's command line, commit d19e20e), so that the decap comes after
  routing. Its routed database has the same checksum as S5's.
- D: commit 8161d6c, whose hook ``flow/decap.tcl`` fills the rows with decap
  before detailed routing. A rebuild at commit abe8d95 gave the same routed
  database and DEF.

Fault not reproduced
--------------------

Layout F passed the sign-off DRC with the main and extra rules, and the
kit's Metal1 table alone:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1644 s
   PASS  routing      6 of 6 items passed, 913 s
   run_drc.py --table=metal1: No DRC violations detected in the layout.

So on this flow M1.b does not break with decap as fill. The router draws no
Metal1 wire (0 um on Metal1 in its summary), and its only Metal1 is the via
landings on pins. Of those, 1,288 reach past a logic cell's outline, and the
nearest comes 0.32 um from a decap finger in layout F. At abutment, the kit's
logic cells keep their Metal1 (rails aside) at least 0.105 um from their side
edges, and the decap fingers at least 0.13 um, so two neighbours leave at
least 0.235 um. M1.b can only break where the router lands Metal1 within
0.05 um of a decap's outline, which it did nowhere here.

A first attempt at F did show the fault, with 1,476,953 M1.b, 96,355 M1.a and
2,021 M1.e markers in the Metal1 table. That GDS was broken, not the layout.
The flow folder had been copied from another path, and its
``objects/.../klayout.lyt`` still held LEF paths relative to the old results
folder. The GDS merge then found no cell LEF (``Macro not found in LEF file:
... creating dummy macro``) and drew mirrored (FN) cells one cell width to the
west, on top of their neighbours and of the fill. One marker was near
(1400.4, 768.9) um, where ``u_validate.best_tap_q[0]`` (``sg13g2_sdfrbpq_1``,
FN at x = 1400.64 um) was drawn from 1383.84 to 1400.64 um, across two
decap cells. Delete that file after copying a flow folder, so
that the flow writes it again, and check the merge log for ``Macro not
found``.

Decap ahead of detailed routing
-------------------------------

Although F is clean, decap placed after routing relies on a margin that the
router never saw. Layout D places it where the router sees it: the
``PRE_DETAIL_ROUTE_TCL`` hook runs ``filler_placement`` with
``sg13g2_decap_8``, ``sg13g2_decap_4``, ``sg13g2_fill_2`` and
``sg13g2_fill_1`` (every gap must be filled, and a gap of 1 to 3 sites takes
no decap), then ``global_connect``. The router treats the decap's pins as
obstructions. ``FILL_CELLS`` keeps the plain fill cells for any gap left,
and in D the fill stage found none (``Placed 0 filler instances``).

Detailed placement counts decap and fill as movable cells, so with full rows it
stops (``DPL-0038 Utilization greater than 100%``, seen in a trial that added
one buffer). The SRAM clock tap rounds after the first run detailed placement
and route again, so ``flow/route_trim.tcl`` now removes the fillers, places,
and runs the decap hook again before it routes. With the tap window forced to
0.005 ns the flow took that path: 92,033 decap cells placed again and 0
router violations.

The kit gives no capacitance for its decap cells. Its Liberty marks them
``is_decap_cell`` with leakage only. An AC run in ngspice of the kit's cell
netlists with the typical models gave 35.5 fF for ``sg13g2_decap_8`` and
17.9 fF for ``sg13g2_decap_4``, without layout parasitics, so the
capacitance figures below are estimates. The deck ran beside a copy of the
kit's ``.spiceinit``, with ``PDK_ROOT=/opt/pdk`` and ``PDK=ihp-sg13g2``:

.. code-block:: text

   Decap capacitance at 1.2 V, typical corner
   .lib cornerMOSlv.lib mos_tt
   .include sg13g2_stdcell.spice
   V8 vdd8 0 DC 1.2 AC 1
   X8 vdd8 0 sg13g2_decap_8
   V4 vdd4 0 DC 1.2 AC 1
   X4 vdd4 0 sg13g2_decap_4
   .control
   ac lin 1 1e6 1e6
   let c8 = -imag(i(V8)) / (2 * pi * 1e6)
   let c4 = -imag(i(V4)) / (2 * pi * 1e6)
   print c8 c4
   .endc
   .end

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - S5
     - F
     - D
   * - Sign-off DRC (main and extra rules)
     - pass, 0 markers
     - pass, 0 markers
     - pass, 0 markers
   * - Router violations (sign-off routing check)
     - 0
     - 0
     - 0
   * - Router's own count after detailed routing
     - 0
     - 0
     - 0
   * - ``sg13g2_decap_8`` / ``sg13g2_decap_4``
     - 0 / 0
     - 85,931 / 6,102
     - 85,934 / 6,101
   * - Decap area
     - 0
     - 1,135,678 um2
     - 1,135,709 um2
   * - Decap capacitance (estimate)
     - 0
     - 3.16 nF
     - 3.16 nF
   * - Antenna diodes
     - 7
     - 7
     - 5
   * - Setup slack, fast mode, slow corner
     - +1.112 ns
     - not run
     - +1.112 ns
   * - Worst hold
     - +0.088 ns
     - not run
     - +0.088 ns
   * - Cell area (no fill, decap or tap)
     - 656,368 um2
     - as S5
     - 656,360 um2

On layout D the same sign-off checks as on F ended:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1437 s
   PASS  drc          3 of 3 items passed, 2332 s
   figures: wire_length_um=2.0781e+06

The S5 column is from ``runs/signoff.csv``. For D, ``signoff run --only
slack,electrical`` gave ``setup_slack_ns=1.1117 hold_slack_ns=0.088305`` with
both checks passing, and ``--only placement,grid,antenna`` passed. The
antenna repair in D, which runs with the rows already full, placed 4 diodes
and 4 jumpers where S5 placed 6 diodes, and the antenna check passes. Timing
was not run on F, whose routed database is S5's and whose decap has no signal
pin. The sign-off DRC took 1,644 s on F and 2,332 s on D, each with four
jobs on a shared machine, against 1,514 s in the whole run of S5.

Not checked
-----------

The decap's leakage is not in the power figures. The final netlist leaves out
physical-only cells, so neither the sign-off power check nor the idle-power
check sees it. From the Liberty it is 70 uW at the typical corner (0.26 mW at
the fast corner), which would move the idle ratio from 11.02% to about 11.17%.
LVS, IR drop and the whole sign-off run were not run on D. The density rules
of the DRC deck were not enabled, as in S5.
