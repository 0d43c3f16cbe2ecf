Runs
====

Each row is a run that decided something. Timing is at the slow corner in the
fast mode unless a row says otherwise: placement rows with ideal clocks and
the router's estimates, later rows with extracted parasitics. Hold is the worst
over every mode and corner where it was measured. Area is standard-cell area
without fill. The records beside this table give the paths and reports.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - A, 32 taps
     - 48357db
     - placement
     - -2.30
     -
     -
     -
     -
     -
     - placement
   * - B, 32 taps
     - 48357db
     - placement
     - -0.380
     - -0.56
     -
     -
     -
     -
     - placement
   * - C, timing-driven
     - 48357db
     - placement
     - +0.193
     - 0
     -
     -
     -
     -
     - placement
   * - D, 26 taps
     - dc35e65
     - global placement
     -
     -
     -
     -
     -
     -
     - placement
   * - E, read flops held
     - dc35e65
     - trial clock tree
     - +0.810
     - 0
     - -0.31
     -
     -
     - 639,264
     - placement
   * - R1, SRAM clock taps
     - not recorded
     - clock tree
     -
     -
     -
     -
     -
     -
     - clock_route
   * - R2
     - dc35e65
     - GDS
     - +1.089
     - 0
     - +0.081
     - 0
     - 0
     - 652,750
     - clock_route
   * - R3, tap tuning on global-route estimates
     - not recorded
     - routing, rejected
     -
     -
     -
     -
     -
     -
     - clock_route
   * - R4, tree and taps
     - not recorded
     - not recorded
     -
     -
     -
     -
     -
     -
     - clock_route
   * - R5
     - dc35e65
     - GDS
     - +1.116
     - 0
     - +0.054
     - 0
     - 0
     - 655,064
     - clock_route
   * - S1, sign-off
     - 0e19b7e
     - sign-off
     - +0.762
     - 0
     - -0.010
     - 0
     - 0
     - 654,574
     - signoff
   * - S2, all but the record
     - 4d33836
     - sign-off
     -
     -
     -
     -
     -
     -
     - signoff
   * - S3, sign-off
     - a312c85
     - sign-off
     - +1.115
     - 0
     - +0.040
     - 0
     - 0
     - 655,617
     - signoff
   * - S4, sign-off
     - 2bddf4b
     - sign-off
     - +1.115
     - 0
     - +0.040
     - 0
     - 0
     - 655,617
     - signoff
   * - S5, sign-off
     - 97a03f0
     - sign-off
     - +1.112
     - 0
     - +0.088
     - 0
     - 0
     - 656,368
     - signoff
   * - F, decap as fill
     - d19e20e
     - fill, sign-off DRC and routing
     - not run
     -
     - not run
     -
     - 0
     - 656,368 (as S5)
     - decap
   * - D, decap before detailed routing
     - 8161d6c
     - GDS, sign-off checks in parts
     - +1.112
     -
     - +0.088
     -
     - 0
     - 656,360
     - decap
   * - G1, leaf gates
     - 21b2336
     - final, clock check
     - +0.84
     - 0
     - +0.08
     - 1
     - 0
     -
     - eco
   * - G2, tap model
     - e9ae349
     - final, clock check
     - +1.04
     - 0
     - +0.06
     - 1
     - 0
     -
     - eco
   * - S6, sign-off
     - e9ae349
     - sign-off, stopped
     - +1.04
     - 0
     -
     - 1
     -
     -
     - eco
   * - P, review fixes
     - d4412e4
     - final, electrical and slack
     - +1.05
     - 0
     - +0.08
     - 0
     - 0
     -
     - eco
   * - V1, sign-off, plain fill
     - d4412e4
     - sign-off
     - +1.099
     - 0
     - +0.082
     - 0
     - 0
     - 629,753
     - signoff
   * - V2, sign-off, release
     - 6b9a32a
     - sign-off
     - +1.081
     - 0
     - +0.081
     - 0
     - 0
     - 629,802
     - signoff
   * - V3, sign-off, release compared
     - c38a50b
     - sign-off
     - +1.081
     - 0
     - +0.081
     - 0
     - 0
     - 629,802
     - signoff
   * - E1, revision 1.1 sign-off
     - 8a2fd5c
     - sign-off of the ECO layout
     - +1.081
     - 0
     - +0.081
     - 0
     - 0
     - 630,018
     - eco1
   * - V4, both revisions, release recorded
     - f978e37
     - sign-off, 1.0 and 1.1
     - +1.081
     - 0
     - +0.081
     - 0
     - 0
     - 629,802 / 630,018
     - eco1, release
   * - V5, both revisions, release compared
     - 65a6ba5
     - sign-off, 1.0 and 1.1
     - +1.081
     - 0
     - +0.081
     - 0
     - 0
     - 629,802 / 630,018
     - signoff
   * - T2, trial syntheses at 26, 31, 32 and 33 taps
     - 994df7c
     - synthesis
     -
     -
     -
     -
     -
     -
     - synthesis
   * - C1 to C8, clock tree trials of 2.0
     - 78f03b8
     - clock tree
     -
     -
     -
     -
     -
     -
     - clock_tree_r2
   * - R1, first 2.0 layout
     - 83eb20f
     - sign-off, 2.0
     - +1.040
     - 0
     - +0.100
     - 0
     - 0
     - 686,351
     - signoff, clock_tree_r2
   * - V6, three revisions, recorded
     - cb9c333
     - sign-off, 1.0, 1.1 and 2.0
     - +1.042 (2.0)
     - 0
     - +0.090 (2.0)
     - 1 (2.0)
     - 0
     - 686,110 (2.0)
     - signoff, release, clock_tree_r2
   * - V7, three revisions, release compared
     - 00566e3
     - sign-off, 1.0, 1.1 and 2.0
     - +1.042 (2.0)
     - 0
     - +0.090 (2.0)
     - 1 (2.0)
     - 0
     - 686,110 (2.0)
     - signoff
   * - V8, 2.1 and rehearsal, recorded
     - 11464c7
     - sign-off, 2.1 and rehearsal
     - +1.042 (2.1)
     - 0
     - +0.090 (2.1)
     - 1 (2.0 route)
     - 0
     - 699,311 (2.1)
     - signoff, r21, rehearsal
   * - V9, four revisions, release compared
     - b50a54f
     - sign-off, 1.0, 1.1, 2.0 and 2.1
     - +1.042 (2.1)
     - 0
     - +0.090 (2.1)
     - 1 (2.0 route)
     - 0
     - 699,311 (2.1)
     - signoff
   * - V10, four revisions, release compared, views of 2.1
     - ede254c
     - sign-off, 1.0, 1.1, 2.0 and 2.1
     - +1.042 (2.1)
     - 0
     - +0.090 (2.1)
     - 1 (2.0 route)
     - 0
     - 699,311 (2.1)
     - signoff
   * - V11, four revisions, release compared, views of all four
     - 2d6dd28
     - sign-off, 1.0, 1.1, 2.0 and 2.1
     - +1.042 (2.1)
     - 0
     - +0.090 (2.1)
     - 1 (2.0 route)
     - 0
     - 699,311 (2.1)
     - views
   * - V12, release 2.1.1 compared, views checked on all four
     - 550b64c
     - sign-off, 1.0, 1.1, 2.0 and 2.1
     - +1.042 (2.1)
     - 0
     - +0.090 (2.1)
     - 1 (2.0 route)
     - 0
     - 699,311 (2.1)
     - signoff, views
   * - K1, clock switch at gate level, 2.0
     - before e6714f8
     - routed netlist, both corners
     -
     -
     -
     -
     -
     -
     - clock_switch_gates
   * - K2, clock switch at gate level, 2.1
     - b50a54f
     - routed netlist, both corners
     -
     -
     -
     -
     -
     -
     - clock_switch_gates
   * - Own checks of 2.1 and the rehearsal
     - b50a54f
     - own checks on the V8 layouts
     -
     -
     -
     -
     -
     -
     - own_checks_r21
   * - B1, testbench checks of 2.1.1
     - 85742dc, 99179c8
     - bench, coverage and mutants of 2.1 and the rehearsal
     -
     -
     -
     -
     -
     -
     - bench_r211
   * - P1, idle power with every cell
     - c6860db
     - idle-power check on the V11 layouts
     -
     -
     -
     -
     -
     -
     - idle_power
   * - P2, sign-off power with and without decap
     - none, session script not kept
     - two power sessions on the V11 2.1 database
     -
     -
     -
     -
     -
     -
     - idle_power
   * - W1, view checks against independent sources
     - 2bcdaa5, 23296ca
     - views of the V11 layouts
     -
     -
     -
     -
     -
     -
     - views
   * - B2, restart edges in the testbench of 2.2
     - dccb7f4
     - bench of 2.2 on the 2.1 and 2.2 RTL
     -
     -
     -
     -
     -
     -
     - r22
   * - V13, revision 2.2 recorded
     - 3b258d1
     - sign-off, 2.2
     - +1.042
     - 0
     - +0.089
     - 0 (changed nets)
     - 0
     - 699,311
     - r22
   * - V14, release 2.2 compared, views checked on all five
     - 52a1db9
     - sign-off, 1.0, 1.1, 2.0, 2.1 and 2.2
     - +1.042 (2.2)
     - 0
     - +0.089 (2.2)
     - 1 (2.0 route)
     - 0
     - 699,311 (2.2)
     - r22

Overflow is the global router's, and DRC is the router's own count after
detailed routing; the sign-off runs add the kit's KLayout deck, which found
nothing (``drc_violations`` 0). Run D stopped at global placement on 78
maximum-capacitance violations. Runs G1, G2 and P give the flow's own
extraction after the ECO stage; run S6 was stopped (``runs/signoff.rst``).
``signoff.csv`` holds the figures of run V6 for the three configurations
of 1.0, 1.1 and 2.0, those of run V8 for ``comino_acq_r21`` and
``comino_acq_r21_metal``, and those of run V13 for ``comino_acq_r22``, and
later runs are compared with them. V6's
figures of ``comino_acq`` and ``comino_acq_eco1`` equal those of V2 and V4,
since their layouts are the same byte for byte. E1 and R1 are the first sign-off runs of the
revision 1.1 and 2.0 layouts. Each failed only its record check, because no
figures of the revision were recorded yet; R1's own clock check also failed
on two SRAM clock taps (``runs/signoff.rst``). The 2.0 rows give the
revision's figures; the cell area is that of 2.0, and the 1.0 and 1.1 areas
are those of V4. Runs T2 and C1 to C8 stopped at synthesis and at the clock
tree stage by design. The global route of the released 2.0 layout ends
with one overflowing Metal3 cell (none in R1), which detailed routing
resolved with no violation.

Two run names stand for two runs each. Run R1 of the run record "Clock tree
and routing" fed the SRAM clock taps of the 1.0 flow, and run R1 of the run
record "Sign-off runs" is the first 2.0 layout. Run D of the run record
"Floorplan and placement" is the placement at 26 taps, and layout D of the run
record "Decap in the fill" is the S5 layout with decap placed before detailed
routing. The record of R1, R3 and R4 gives no commit, and that of R4 and S2
gives no figures, so their cells are empty. The own checks of 2.1 and the
rehearsal ran on the V8 layouts and sign-off parasitics after commits a91023c
and b50a54f, and passed 10 of 11 on 2.1 (one listed miss) and 10 of 10 on the
rehearsal.

Some figures of this table are backed by no record. No record gives the cell
area of runs S1 (654,574 um2), E (639,264 um2) and R1 of 2.0 (686,351 um2),
or the slack, hold and overflow of runs G1, G2, S6 and P. Run G2 is named in
no record. The run record "ECO stage and SRAM clock taps" gives commit d69726a
for run G1, where its row gives 21b2336. The leaf gates came in with commit
a3b3793, after d69726a, and which commit G1 was built from was not traced.
The run record "Sign-off runs" gives 629,800 um2 for the cell area of V2,
where its row, the run record "Revision 1.1 ECO" and ``runs/signoff.csv`` give
629,802 um2. Run V11 gave 629,801.8 um2 on the same DEF (the run record
"Hand-off views of the four layouts").

Sign-off reports
----------------

Each record run of the sign-off command left two files here. The console
lines (``signoff_*_report.txt``) are the run's output, whole. The figures
(``signoff_*_figures.json``) are an excerpt of the run's ``report.json``
with the figures and check lines that the documents cite. Both show the
build folder as ``build/``, relative to the checkout, and nothing else in
them was changed (the run record "Sign-off runs", section "Report
excerpts").

.. list-table::
   :header-rows: 1

   * - Configuration
     - Console lines
     - Figures
     - Run, commit
   * - ``comino_acq``
     - ``signoff_report.txt``
     - ``signoff_figures.json``
     - V2, 6b9a32a
   * - ``comino_acq_eco1``
     - ``signoff_eco1_report.txt``
     - ``signoff_eco1_figures.json``
     - V4, f978e37
   * - ``comino_acq_r2``
     - ``signoff_r2_report.txt``
     - ``signoff_r2_figures.json``
     - V6, cb9c333
   * - ``comino_acq_r21``
     - ``signoff_r21_report.txt``
     - ``signoff_r21_figures.json``
     - V8, 11464c7
   * - ``comino_acq_r21_metal``
     - ``signoff_r21_metal_report.txt``
     - ``signoff_r21_metal_figures.json``
     - V8, 11464c7
   * - ``comino_acq_r22``
     - ``signoff_r22_report.txt``
     - ``signoff_r22_figures.json``
     - V14, 52a1db9
