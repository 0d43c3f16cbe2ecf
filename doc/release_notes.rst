Comino-ACQ release notes
========================

The acquisition engine ``comino_acq`` has had six releases, all in the
outline and pin plan of release 1.0 and all built from one checkout. Release
1.0 was laid out from its RTL. Revision 1.1 is a functional ECO on the routed
1.0 database, revision 2.0 a new layout at 32 taps, and revision 2.1 a
base-layer stage on the routed 2.0 database that prepares the block for
fixes in its metal masks alone. Release 2.1.1 keeps the layout of 2.1 and
adds checks, and revision 2.2 is the first fix made in the metal masks of
2.1. ``make signoff`` rebuilds and signs off the five layouts. The newest
release comes first.

Every figure below comes from the sign-off command or from the project's own
scripts on the layout of its release, and each section names the runs. The
register-port and peak-link budgets, the front-end input delays and the
uncertainties are in the mode constraints, which the sign-off command's ``sdc`` check holds to the
specification's limits. The run record "Release 1.0 measurements" gives the
clock switch and idle-power runs of releases 1.0, 1.1 and 2.0, and the run
record "Revision 2.1 base-layer stage" the idle ratio of 2.1. The run record
"Sign-off runs" gives the worst paths of each mode and the router's
congestion for 1.0 (run V2) and 2.0 (run V6). No record keeps the worst paths
of 2.1, and the run record "Revision 2.2" keeps only those into the changed
register of 2.2.

Release 2.2
-----------

Release 2.2 (commit 52a1db9) mends two restart cases of the search
scheduler at a capture-domain reset, and is made in the metal masks of 2.1
alone. An event that the core sees at the edge that acknowledges an accepted
``START``, or at the next, now restarts the block by the usual rules, and a
restart armed at the edge at which a block ends is dropped with it. Before,
a block started with ``USE_HELD`` and ``NC_COUNT`` above 1 could search the
snapshot held from before the reset with captures from after it, and a
restart could pass to the next block and capture its first snapshot despite
``USE_HELD``. The Comino-ACQ interface, section "Resets", gives the rule,
and its closing section, Earlier revisions, the behaviour of 1.0 to 2.1,
which share the scheduler. ``STEPPING`` reads 2.

* The RTL change is ``eco/restart.patch`` on the 2.1 sources, and the
  layout change is ``eco/restart.change``, which the metal-only stage of the
  rehearsal makes on the final 2.1 database. Nine spare cells of clusters
  c42, c45 and c46 build the new next state of ``restart_q``, and 25 nets
  are routed anew on Metal1 to Metal4. No cell is added, moved or resized,
  and Via4 to TopMetal2 and the clock tree are those of 2.1 (the run record
  "Revision 2.2").
* The testbench of 2.2 (``eco/tb_restart.patch``) sweeps ``adc_rst_n`` over
  the edges around the acknowledge of a ``START`` with ``USE_HELD`` and
  around the end of a block with an empty list, in the reset_adc run. It
  fails on the 2.1 RTL at exactly the faulty edges and passes on 2.2 (run
  B2, ``tb/README.rst``, section "Revision 2.2").
* CI runs the bench, coverage and mutants of 2.2 in place of those of 2.1,
  and the bench of 2.1. The rehearsal of a metal-only revision, which 2.2
  replaces, stays in the tree, and neither ``make`` nor CI builds it. Its
  targets ran last in the build and CI at commit e6c0551.

Sign-off of 2.2
~~~~~~~~~~~~~~~

Run V13 (``make r22-signoff SIGNOFF_FLAGS=--record`` at commit 3b258d1)
gave ``SIGNOFF PASS comino_acq_r22: 30 passed`` on the 2.2 layout (DEF
sha256 52257ddae06e) and recorded its figures. They are those of 2.1 but for
the worst hold slack, +0.089 ns against +0.090 ns, and the power, 33.938 mW
against 33.937 mW. The own checks passed 10 of 11. The eleventh, the gate-level
clock switch, failed only on its half_period figure, which is that of 2.1,
and ``signoff/pending`` lists it for 2.2 since commit 52a1db9. The views
passed every check of their recipe. Coverage of
2.2 is 99.67% of the lines and 99.16% of the branches, with 29 of 30 mutants
and 20 of 20 in control logic caught.

On a clean clone of commit 52a1db9 with an empty build folder, ``make
signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=2`` rebuilt the five layouts
byte for byte (DEF sha256 58081c0aa617 for 1.0, c3cc1b2cb4d0 for 1.1,
646f25d7aeb9 for 2.0, f7de6fd1c365 for 2.1 and 52257ddae06e for 2.2),
compared every figure with the record and ended in five SIGNOFF PASS lines,
``SIGNOFF PASS comino_acq_r22: 31 passed`` among them, with its record check
at 23 of 23. The own checks passed 10 of 11 on 2.2 and 2.1, 9 of 9 on 2.0
and 8 of 9 on 1.0 and 1.1, each failure a listed miss, and the views of all
five layouts passed every check of the recipe. The make target ended with
exit 0 after 91 minutes and took 14 GB of build folder. This is run V14. Like
V9 to V12, it ran sign-off's DRC without the kit's extra rules, which
sign-off leaves out of a release run of this size. The sign-off lines and
figures of 2.2 are kept in ``runs/signoff_r22_report.txt`` and
``runs/signoff_r22_figures.json``.

A layout is signed off only when its configuration ends in SIGNOFF PASS and
its own scripts pass or fail only on a listed miss, as for 2.1.1 below.

Building 2.2
~~~~~~~~~~~~

Revision 2.2 builds on the 2.1 layout, so ``make r22-final`` needs ``make
r2-final`` and ``make r21-final`` first. ``make signoff`` and ``make`` build
every layout that they need.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make r22-final``
     - The change of ``eco/restart.change`` on the final 2.1 database, and
       the DEF, GDS, netlist, stage record and list of used spares in
       ``build/r22/final``
   * - ``make r22-signoff``
     - Sign-off of 2.2 alone, its 11 own checks and its views
   * - ``make r22-views``
     - The hand-off views of 2.2 in ``build/r22/final/views``, from its last
       sign-off run, with the spare-cell list
   * - ``make r22-bench``, ``make r22-mutants``
     - The 2.2 testbench on the patched RTL, and coverage and mutants
   * - ``make picture``
     - The layout picture ``doc/layout.png`` of 2.2, with the clusters whose
       spares the change uses in red (``scripts/spare_picture.py --used``,
       which fails on a name that is no spare of the DEF)

The other targets are those of 2.1.1 below.

Closed in 2.2
~~~~~~~~~~~~~

* The two faults of the scheduler at a capture-domain reset with
  ``NC_COUNT`` above 1, each with a test that fails on 2.1.

Open items of 2.2
~~~~~~~~~~~~~~~~~

* The open items of 2.1.1 below still hold for 2.2.
* The new logic has no test patterns, like the rest of the block.
* The release run V14 ran sign-off's DRC without the kit's extra rules.
* No make target starts the metal-only stage from the 2.2 database. The
  next fix needs one, in a build folder of its own, built like
  ``make r22-final``.

Release 2.1.1
-------------

Release 2.1.1 (commit 550b64c) is revision 2.1 with the same RTL, the same
four layouts byte for byte and ``STEPPING`` at 1, since the silicon is the
same. It adds checks that a chip team wants before it takes the views, and
its idle-power figure counts every cell of the layout.

* The 2.1 testbench checks the ``clk_core`` cycle in which ``reg_irq``
  follows each of its causes, as the Comino-ACQ interface, section
  "Registers", now states it, and every ``IRQ_STATUS`` read against
  ``reg_irq``. The redwell run also runs a new case, ``redwell_edges``, with
  candidates at the first and last code phase of a 32-tap block across the
  code's wrap and two just outside it. Both checks are in
  ``eco/tb_irq_edges.patch``, which ``make`` applies after
  ``eco/tb_stepping.patch``, so every file of releases 1.0 to 2.1 stays as
  released. Both pass on the 2.1 RTL and on the rehearsal's, and were seen
  to fail on five faulty copies of the RTL and an edited case (run B1, the run record "Testbench checks of
  release 2.1.1").
* Each hand-off view is compared with a file that the session writing it
  did not make: the DEF and GDS with the entries of the level's own sign-off
  configuration, the netlists with sign-off's export of the DEF it read, the
  chain description with the chains traced in that DEF and in the scan
  netlist, the spare-cell list of 2.1 with the spare cells placed in the
  DEF, and each timing model with a separate timing session at the corner
  of its name (the Comino-ACQ integration notes, section "How the views are
  checked"). The two bad inputs that passed in release 2.1, a model written
  wholly at another corner and the 2.0 DEF against the 2.1 sign-off run, now
  fail, as do the other bad inputs of the new checks (run W1, the run
  record "Hand-off views of the four layouts", section "Seen to fail").
* The idle-power check times the routed DEF instead of the final netlist,
  so the decap, fill and antenna cells count in both windows, and it fails
  when its cell count differs from the DEF's. On 2.1 it gives 4.56% (1.570
  against 34.450 mW), where the final netlist cells alone give 4.37% (run
  V12; run P1 gave the same on the V11 layouts, the run record "Idle
  power").
* Sign-off's power figure holds the decap leakage: 0.0675 mW of its
  0.0784 mW (run P2, the run record "Idle power", section "Sign-off's power
  and the decap").
* The finish stage of 1.0 and 2.0 runs only when its GDS is missing or out
  of date. It used to merge the GDS again at every call, and in run V11 it
  did so after sign-off had read it, so the hand-off GDS of 1.0 and 2.0 in
  V11 differed from the signed-off one in its time stamps (run W1). The DEFs
  were never touched.

The new bench checks move none of the figures that ``runs/signoff.csv``
records for 2.1 (run B1 gave the same workload figures, and V12 compared
them), so the record of 2.1 stays that of run V8.

Sign-off of 2.1.1
~~~~~~~~~~~~~~~~~

On a clean clone of commit 550b64c with an empty build folder, ``make
signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=2`` rebuilt the four layouts
byte for byte (DEF sha256 58081c0aa617 for 1.0, c3cc1b2cb4d0 for 1.1,
646f25d7aeb9 for 2.0 and f7de6fd1c365 for 2.1), compared every figure with
the record and ended in four SIGNOFF PASS lines, ``SIGNOFF PASS
comino_acq_r21: 31 passed`` among them. The own scripts passed 10 of 11 on
2.1, 9 of 9 on 2.0 and 8 of 9 on 1.0 and 1.1, each failure a listed miss,
and the views of all four layouts passed every check of the recipe. The
make target ended with exit 0 after 63 minutes. This is run V12 (the run
record "Sign-off runs", section "Run V12: release 2.1.1 compared with its
record", and the run record "Hand-off views of the four layouts", section
"Run V12"). Coverage and mutants of 2.1 with the new testbench equal those
of the record (lines 99.33%, branches 98.73%, mutants 96.7% and control
mutants 100%). ``.ci/run`` passed on a clean clone of 550b64c with an empty
home folder (14 passed, 0 failed, in 11 minutes). The commits after 550b64c
change no layout input. They change documents and records, and add
``scripts/report_figures.py`` with the target ``make report-figures``,
which write the report excerpts under ``runs/``.

A layout is signed off only when its configuration ends in SIGNOFF PASS and
its own scripts pass or fail only on a listed miss. Each row of
``signoff/pending`` covers one figure of one check, and any other failure of
that check still fails (the run record "Own checks for revision 2.1: gating
names, listed misses by figure, spare cells", section "Listed misses by
figure"). Since release 2.1.1 the sign-off reports under ``runs/`` are kept
as console lines and an excerpt of the figures that the documents cite,
with the build folder shown as ``build/`` (the run record "Sign-off runs",
section "Report excerpts").

Building 2.1.1
~~~~~~~~~~~~~~

Release 2.1.1 builds with the targets of 2.1. ``make r21-final`` needs the
2.0 layout, so run ``make r2-final`` first; ``make signoff`` and ``make``
build every layout that they need.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make ci``
     - The CI steps in turn, ending in ``N passed, M failed``: the document
       check, the benches of 1.0, 1.1 and the rehearsal, bench, coverage
       and mutants of 2.0 and 2.1, the 2.0 flow through placement with the
       floorplan check and equivalence proof, the size and gating checks,
       the early sign-off, the placed checks, and the scan shift, clock
       switch and four-state runs. ``.ci/run`` installs the packages, then
       calls it.
   * - ``make signoff``
     - Builds the four layouts, then signs off 1.0 then 1.1 in one lane and
       2.0 then 2.1 in the other (side by side with ``SIGNOFF_JOBS=2``):
       the sign-off command, the own scripts and the views of each, with
       each run's lines in a log in ``build/signoff``.
       ``SIGNOFF_FLAGS=--record`` writes the figures to
       ``runs/signoff.csv``, and ``--release`` compares them with it.
   * - ``make report-figures``
     - After a record run, writes each configuration's console lines and
       figures excerpt to ``runs/``, with ``RECORD_RUN`` and
       ``RECORD_COMMIT`` naming the run and its commit.
   * - ``make r2-final``, then ``make r21-final``
     - The 2.0 layout, then the 2.1 base-layer stage on it, with cluster
       centres from ``scripts/spare_sites.py``, and the DEF, GDS, netlist
       and stage record in ``build/r21/final``.
   * - ``make r21-signoff``
     - Sign-off of 2.1 alone, its 11 own scripts and its views.
   * - ``make r21-views``
     - The hand-off views of 2.1 in ``build/r21/final/views``, from its last
       sign-off run: GDS, abstract LEF and pin table, netlists, scan chain
       description, SPEF and Liberty of each mode at each corner, the
       constraints of the three modes and the spare-cell list
       ``comino_acq_spares.csv`` (instance, cell, place, cluster, pins).
   * - ``make r21-bench``, ``make r21-mutants``
     - The 2.1 testbench on the patched RTL, and coverage and mutants.
   * - ``make r21m-final``, ``make r21m-signoff``
     - The rehearsal of a metal-only fix from ``eco/rehearsal.change`` (or
       the file that ``R21M_CHANGE`` names) in ``build/r21m/final``, and its
       sign-off, which ``make signoff`` leaves out.
   * - ``make``
     - The five layouts, those of 1.0, 1.1, 2.0, 2.1 and the rehearsal.
   * - ``make check-docs``, ``make picture``
     - The document check, and the layout picture ``doc/layout.png``.

The commands of the earlier releases are in the sections "Building 2.0",
"Building 1.1" and "Building 1.0" below.

Closed in 2.1.1
~~~~~~~~~~~~~~~

* The cycle of ``reg_irq`` after each cause is stated in the interface and
  checked by the testbench of 2.1 and of the rehearsal.
* A re-dwell case at the edges of a 32-tap window.
* The two view checks that passed a bad input, and checks for the views
  that had none: the GDS, the netlists, the spare-cell list and, for 2.1,
  the chain description.
* The idle-power figure with every cell of the layout, and the question
  whether sign-off's power figure holds the decap leakage.
* The hand-off GDS of 1.0 and 2.0 is again the file that sign-off read.

Open items of 2.1.1
~~~~~~~~~~~~~~~~~~~

* The open items of 2.1 below still hold, except the two view checks that
  passed a bad input, the unchecked ``reg_irq`` cycle and the decap leakage
  question, which 2.1.1 closes. It also adds the re-dwell case at the edges
  of a 32-tap window that the open items of 2.0 ask for.
* The open items of 1.1 still hold for the 1.1 layout, which 2.1.1 signs off
  again, except the chain comparison, which now traces the chains in the DEF
  that sign-off read (the run record "Hand-off views of the four layouts",
  section "Run V12").
* ``CAPTURE_DONE`` is set on ``clk_adc``, so its cycle differs from run to
  run, and the testbench places ``reg_irq`` for that cause only within a
  window of three cycles. The delay of each cause from the engine's own
  event (a report push, the end of a search, ``adc_rst_n``) is not checked,
  since the interface gives none.
* Mutant ``u_clock_switch.pll_por_meta_q`` stuck at 1 still survives. It
  changes ``pll_por_q`` only between the first two falling edges of
  ``clk_pll`` after ``por_n``, while the select still holds its reset value,
  so only a start without ``por_n`` would show it, which the interface rules
  out (``tb/README.rst``).
* The model check compares the clock-to-output arcs and input checks at no
  input slew and 10 fF, and leaves out the arcs from ``clk_adc``, the reset
  inputs and the minimum period and pulse width groups. It reads the model
  constraints and netlist that the views wrote, so a fault shared by those
  and the model would not show.
* The spare-cell check finds the spares by their names. The scan netlists of
  1.0 and 2.0 come from global placement and are checked through their
  chains only. The GDS is compared by digest, not by geometry.
* The release run V12, like V9 to V11, ran sign-off's DRC without the kit's
  extra rules, which sign-off leaves out of a release run of this size.
* The idle-power check compares its cell count with the DEF's in total, not
  master by master, and takes the decap leakage from the Liberty. Its clock
  column now holds the physical-only cells too, 0.067 mW on 2.1 (the run
  record "Idle power", section "Every cell of the layout (release 2.1.1)").

Release 2.1
-----------

Release 2.1 (commit b50a54f) makes the block fixable after tape-out in its
metal masks alone. It keeps the function of 2.0 and adds one read-only
register, ``STEPPING`` at address 0x12, which reads 1 and steps with each
metal-only revision (the Comino-ACQ interface, section "Registers"). A
scripted stage adds it and 74 clusters of spare cells to the routed 2.0
database without moving, resizing or removing a cell of 2.0. Every register
of 2.0 lies within 144.9 um of a cluster in the layout of run V8, where the
plan's bound is 150 um, and the spares take 1.90% of the standard-cell area
of 2.0 (run V6). Each stepping bit has
its own tie-high and tie-low pair, so a later revision changes it by one
connection. A metal-only stage reconnects spare and tie cells from a change
file, routes the changed nets on Metal1 to Metal4 and holds Via4 to
TopMetal2 (the Comino-ACQ plan, section "Masks of a metal-only fix"). The
Comino-ACQ integration notes, section "Metal-only procedure", give the
procedure for the chip. The sources are the 2.0 sources with
``eco/stepping.patch`` and ``eco/tb_stepping.patch``.

The targets of 2.1 and its measured results are in the table of
``README.rst``.

Sign-off of 2.1
~~~~~~~~~~~~~~~

On a clean clone of commit b50a54f with an empty build folder, ``make
signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=2``, which compares every figure
with the record, rebuilt the four layouts byte for byte (DEF sha256
58081c0aa617 for 1.0, c3cc1b2cb4d0 for 1.1, 646f25d7aeb9 for 2.0 and
f7de6fd1c365 for 2.1). It ended in ``SIGNOFF PASS comino_acq: 30 passed``,
``SIGNOFF PASS comino_acq_eco1: 31 passed``, ``SIGNOFF PASS comino_acq_r2: 31
passed`` and ``SIGNOFF PASS comino_acq_r21: 31 passed``. The own scripts
passed 10 of 11 on 2.1, with the half-period figure of the gate-level clock
switch run a listed miss, 9 of 9 on 2.0, and 8 of 9 on 1.0 and 1.1, with
their size check a listed miss. The views of all four passed, and the make
target ended with exit 0 after 82 minutes. This is run V9 (the run record
"Sign-off runs", section "Run V9: release 2.1 compared with its record").

The record of 2.1 and its rehearsal comes from run V8. On a clean clone of
commit 11464c7 with an empty build folder, ``make r2-final r21-synth
r21m-synth r21-final r21m-final`` built 2.0, 2.1 and the rehearsal, and
``make r21-signoff`` and ``make r21m-signoff`` with ``SIGNOFF_FLAGS=--record``
ran side by side and ended in ``SIGNOFF PASS comino_acq_r21: 30 passed`` and
``SIGNOFF PASS comino_acq_r21_metal: 30 passed``. The 2.1 DEF is
f7de6fd1c365 and the rehearsal's 9880ed4fa9f3. In that run the own scripts
failed the floorplan check and the scan shift run on the spare flops, which
are off the chains by design, and the gate-level clock switch run on the
SPEF of the spare clusters' tie nets. The 2.1 views stopped on the chain
description. Commits a91023c and b50a54f set the spare flops and those tie
nets apart. Rerun on the V8 layouts, the own scripts passed 10 of 11 on 2.1,
with the gate-level run's half-period figure a listed miss, and 10 of 10 on
the rehearsal, and the 2.1 views were written with the spare-cell list (the
run record "Own checks for revision 2.1: gating names, listed misses by
figure, spare cells", section "Results on the recorded layouts"). V8
recorded only the two new configurations, so the records of 1.0, 1.1 and
2.0 in ``runs/signoff.csv`` stay those of run V6.

Run V10 repeated V9 on commit ede254c, whose layout inputs are those of
b50a54f, with the same DEFs, the same four SIGNOFF PASS lines and the same
own-script results, in 56 minutes. It keeps the 2.1 figures that the own
scripts print and no earlier record kept (the clock gate enable slacks, the
search power, the chain lengths, the gate counts and the RTL clock switch's
pulses), and the 2.1 views that the integration notes describe (the run
record "Sign-off runs", section "Run V10: release 2.1 rebuilt for its
hand-off views"). Run V11 repeated it on commit 2d6dd28 in 51 minutes, again
with the same DEFs and results, and keeps the figures of the views of all
four layouts (the abstract and pins, the clock arrivals and budget
references, the timing models, the constraint sessions, the scan chains and
the decap and fill counts), which no earlier record kept (the run record
"Hand-off views of the four layouts").

The commits after b50a54f change documents and records only, apart from the
reason text of one row of ``signoff/pending``, which now names run K2, and a
document check added to CI (``make check-docs``). ``make ci`` passed on a
clean clone with an empty home folder on commit 11464c7 (13 passed, 0
failed, in about 20 minutes), and on b58eb72 and 1963210 (13 passed, 0
failed, in 15 minutes each). CI passed on ede254c when that commit landed
(804 s), and ``.ci/run`` passed on clean clones of 2d6dd28 and 395a5c8
with an empty home folder (14 passed, 0 failed, the document check among
them, in 8 minutes each). No record under ``runs/`` keeps these CI runs.

Releases 2.0, 1.1 and 1.0 stay buildable from the same checkout. Their
sources, patches and layout settings are unchanged, ``make final``, ``make
eco1-final`` and ``make r2-final`` build their layouts byte for byte as
their releases, and ``make signoff`` signs off all four.

Rehearsal of a metal-only revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rehearsal proves the metal-only stage once and is not released. It
stepped ``STEPPING`` to 2, built a new register (``CMD_ERROR_SEEN`` at
``STEPPING[8]``) from a spare flop clocked from the nearest free clk leaf and
four spare gates in two clusters, and split a full correlator leaf with a
spare buffer as a trial. The stage added, removed, moved and resized no
cell. Sign-off's frozen check counts a tie cell that gains or loses its only
connection as added or removed, so it gave 2 cells added and 2 removed (the
stepping ties), as the goals require. It gave 24 nets rerouted and found the
base layers, Via4, Metal5 and the top metals of 2.1 unchanged (the run
record "Rehearsal of a metal-only revision", section "Masks and frozen
figures (V8)"). Its bench
check fails on 2.1 and passes on the rehearsal. ``make r21m-final`` builds it,
``make r21m-bench`` runs its testbench, and ``make r21m-signoff`` signs it
off, outside ``make signoff``.

Closed in 2.1
~~~~~~~~~~~~~

* The plan and interface of the revision, with the spare mix and its
  reasons, the 150 um bound derived from the wire delay that a fix can
  afford, the masks that a fix may change and what it does when a route
  needs Metal5.
* An independent review of that text, rows F-1 to F-11 of the Comino-ACQ
  design review, each fixed or open with its reason.
* The sources and bench patches, with bench, coverage and mutants at the
  bars of 1.0, and CI on them.
* The base-layer stage and its configuration
  ``signoff/comino_acq_r21.toml``, with the placement and clock tree of 2.0
  frozen and goals from the plan, and the figures of 2.0 held (the run record
  "Revision 2.1 base-layer stage", section "Figures of 2.0 against 2.1").
* The metal-only stage and its rehearsal
  (``signoff/comino_acq_r21_metal.toml``), recorded once and built by its own
  targets.
* The clock switch run on the routed netlist with sign-off's delays at both
  corners (the run record "Clock switch at gate level", section "Run K2:
  revision 2.1").
* Own checks in which every name of the gating rule must match a flop, a
  listed miss covers only the figure it names, and a new spare-cell check
  measures the clusters.
* The views of 2.1 with the spare-cell list, and the layout picture with the
  clusters marked.

Open items of 2.1
~~~~~~~~~~~~~~~~~

* The routed clock is narrower than half a clk_pll period in its low phase,
  switched or not (4,105 ps at the clk_core root and 4,147 ps at
  ``clk_core_out`` at the slow corner, against 4,166 ps), from the tree
  cells' unequal rise and fall delays. The switch adds no narrower pulse.
  The gate-level run keeps the figure as a listed miss of 2.1 (the run
  record "Clock switch at gate level", section "Run K2: revision 2.1").
* A net with wiring on Metal5 or above can neither gain nor lose a pin in a
  metal-only fix, since the stage reroutes a changed net whole. On the 2.1
  layout 2,202 of 38,937 nets are such nets (the run record "Rehearsal of a
  metal-only revision", section "Stage"). The inputs of 11 of the 32
  read-data flops were among them in the first build of the stage, a figure
  not measured again on the released layout, where the rehearsal found bits
  4 and 5 held again (the Comino-ACQ design review, row F-3).
* The second cluster of a register lay up to 505 um away in the first build
  of the stage, a figure not measured again on the released layout, so a
  fix larger than one cluster must be timed on its own layout (the
  Comino-ACQ design review, row F-2).
* A spare flop in a domain whose leaves are full needs a split leaf, one
  buffer later, as the rehearsal's trial shows (the Comino-ACQ design review,
  row F-1).
* The tie pairs and the read decode exist only in the layout (the
  Comino-ACQ design review, row F-6).
* The metal-only route holds clock nets only at the LEF's spacing, not at
  their non-default rule's (the Comino-ACQ design review, row F-8).
* A used spare flop stays off the scan chains and changes the capture logic,
  so test patterns are generated again for each metal-only revision, and
  none were generated here (the Comino-ACQ design review, row F-5).
* Sign-off's equivalence of the RTL with the netlist compares with
  ``scan_en`` at 0 only, and 24 of its 20,075 compare points rest on 20,000
  random cycles rather than a proof, as in every release (run V10, and the
  sign-off reports under ``runs/``).
* The release runs V9, V10 and V11 ran sign-off's DRC without the kit's extra
  rules, which sign-off leaves out of a release run of this size. The record
  run V8 ran them and found nothing.
* ``reg_irq`` follows its cause one ``clk_core`` cycle later, and the
  testbench does not check that cycle (the Comino-ACQ interface, section
  "Registers").
* Two checks of the views pass a bad input. The model check compares a
  model only with the session that wrote it, so a model written wholly at
  another corner than its name passes, and the digest check accepts any DEF
  that the sign-off run lists, the 2.0 DEF among those of the 2.1 run (the
  run record "Hand-off views of the four layouts", section "Seen to fail").
  The integration notes, section "How the views are checked", say how to
  check both by hand.
* Whether sign-off's power figure holds the decap leakage is open. The run
  record "Decap in the fill", section "Not checked", leaves it out, while the
  run record "Revision 2.1 base-layer stage", section "Figures of 2.0 against
  2.1", explains the fall in leakage from 2.0 to 2.1 by the fewer decap cells
  (the Comino-ACQ integration notes, section "Power").
* The open items of 2.0 below still hold for 2.1, except the two own-check
  weaknesses that 2.1 fixes, the clock switch run, which now runs on the
  routed netlist too, and the decap leakage, which is open as above. On 2.1
  the largest register clock edge is 173 ps at the slow corner (the run
  record "Rehearsal of a metal-only revision", section "Clock leaves") and
  107 ps at the typical corner
  (``clock_slew_ps`` in ``runs/signoff_r21_figures.json``), both from run V8.

Release 2.0
-----------

Release 2.0 (commit 00566e3) is the next tape-out of the block. It keeps the
function of revision 1.1 and sets the correlator's tap count again by trial
synthesis, to 32, the count that brings the netlist nearest the planned 31,000
cells (31,083 in run V6, +0.3%). ``ID`` [7:0] reads 0x20, a search block covers
16 bins, and a pass tests 32 code phases, 23% more than 1.1 in the same dwell.
The layout is built anew in the outline and pin plan of 1.0, with a clock tree
designed for the leaf load, clusters of eight registers on size-2 drivers,
which draw 18% less clock power per register than the tree of 1.1 in run V6
(the run record "Clock tree of revision 2.0", section "Through routing"). The
sources are the frozen RTL and testbench with the 1.1 patches and two more,
``eco/taps.patch`` and ``eco/tb_taps.patch``, and the test inputs at 32 taps
are in ``tests/cases/taps32``.

Sign-off of 2.0
~~~~~~~~~~~~~~~

On a clean clone of commit 00566e3 with an empty build folder, ``make
signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=2``, which compares every figure
with the record, rebuilt the three layouts byte for byte as V6 and ended in
``SIGNOFF PASS comino_acq: 30 passed``, ``SIGNOFF PASS comino_acq_eco1: 31
passed`` and ``SIGNOFF PASS comino_acq_r2: 31 passed``. The same own scripts
and views passed, and the make target ended without error after 76 minutes
(run V7, the run record "Sign-off runs", section "Run V7: release 2.0
compared with its record").

The record that V7 compared with comes from run V6, ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=2`` on a clean clone of commit cb9c333
with an empty build folder. It built the three layouts and ended in
``SIGNOFF PASS comino_acq: 29 passed``, ``SIGNOFF PASS comino_acq_eco1: 30
passed`` and ``SIGNOFF PASS comino_acq_r2: 30 passed``, with the own scripts
on each layout (9 of 9 on 2.0, and 8 of 9 on 1.0 and 1.1 with the size check
a listed miss) and the views of each, in 104 minutes. The 1.0 and 1.1 DEFs
are those of release 1.1 byte for byte (sha256 58081c0aa617 and
c3cc1b2cb4d0), and the 2.0 DEF is 646f25d7aeb9. Its frozen check found the
ports, pins, pin order and outline of the 2.0 layout equal to those of 1.0,
so it drops into the 1.0 slot (the run record "Sign-off runs", section "Run
V6: three revisions recorded", and ``runs/signoff_r2_report.txt``).

The commits between cb9c333 and 00566e3 add records, documents, the unit
picture and the logging of each sign-off run's lines. They change no RTL,
patch, constraint, flow script or setting that the layouts come from, and the
commits after 00566e3 add only records. ``make ci`` passed on a clean clone
of 00566e3 with an empty home folder (11 passed, 0 failed, in 7 minutes), a
run that no record under ``runs/`` keeps.

Building 2.0
~~~~~~~~~~~~

``make r2-final`` builds revision 2.0 from RTL to GDS from the patched
sources with the settings of ``flow/config_r2.mk``, with the hand-off files
in ``build/r2/flow/final``. Every flow target has an ``r2-`` twin. ``make
r2-signoff`` signs off the layout alone and runs its own scripts and views,
and ``make r2-views`` writes the views again from its last sign-off run.
``make r2-bench`` runs the testbench on the patched RTL with the lock and
design checks, and ``make r2-mutants`` adds coverage and mutants. ``make
cases-r2`` writes the test inputs at 32 taps from the reference model,
``make r2-trial`` runs the trial syntheses of the tap count, and ``make
r2-clock-trial`` tries the tree builder's settings on the placed 2.0 layout.

Closed in 2.0
~~~~~~~~~~~~~

* The tap count, set by trial synthesis (the run record "Synthesis and the
  tap count", section "Revision 2.0").
* The revision specified in the interface and the plan, and reviewed against
  the requirements independently of its writing (rows D-1 to D-8 of the
  Comino-ACQ design review).
* The test inputs at 32 taps, the bench's own patch, and bench, coverage and
  mutants at the bars of 1.0.
* The layout in the frozen outline, with the unit picture and the use of the
  core.
* The clock tree, designed from the fanout and slew limits, with its trials
  and the figures before and after (the run record "Clock tree of revision
  2.0", section "Trials at the clock tree stage").
* The configuration ``signoff/comino_acq_r2.toml``, with the 1.0 layout
  frozen on ports, pins, pin order and outline.
* The views of the revision, and CI on it.
* Three own checks made stricter for every revision. The clock check reads
  each corner's extraction as sign-off does, a gating group that matches no
  flop fails, and the size check bounds the count on both sides (the run
  record "Own checks on corner parasitics, unmatched groups and both size
  bounds").

Open items of 2.0
~~~~~~~~~~~~~~~~~

* The size check's new lower bound (27,900 cells) fails on releases 1.0 and
  1.1 (27,630 and 27,644 cells). Both stand in ``signoff/pending`` as listed
  misses of those releases, which keep their tap count.
* Two SRAM clock taps keep thin margins at the slow corner in run V6. The lower
  capture SRAM's write clock leads its branch by 0.306 ns and the
  non-coherent SRAM's read clock by 0.324 ns, against 0.3 ns. The ECO's pad
  cells left the non-coherent SRAM's taps 0.051 and 0.057 ns under the
  stage's target (its record ``eco.txt``), and the capture pin is fed from
  its gate's own output over about 600 um, where the stage measured 0.392 ns
  against the clock check's 0.306 ns (the run record "Clock tree of revision
  2.0", section "The capture taps"). That record holds the 0.306 ns lead
  only. No record under ``runs/`` holds the 0.324 ns lead or the stage's
  0.051, 0.057 and 0.392 ns, since the stage's ``eco.txt`` is written by
  the build and not kept.
* In run V6 the size-2 cluster drivers give register clock edges of 172 ps at
  the slow corner and 107 ps at the typical one, against the sign-off limit of
  150 ps at the typical corner, and about 0.06 ns more insertion than the
  tree of 1.0's settings (the run record "Clock tree of revision 2.0",
  section "Through routing").
* The test input of the re-dwell run names its candidates at taps 7, 12, 14,
  20 and 25 at every tap count, so at 32 taps none lies at the edge of the
  window. The edges run covers taps 0, 1, 30 and 31 (``model/gen_cases.py``).
* Own-check weaknesses remain. A listed miss covers any failure of its
  check, not only the figure in its row. Seven names of the gating rule's
  recirculating groups match no flop in any netlist, which the group-level
  check does not catch. The clock switch run is of the RTL. Revision 2.1
  fixes all three.
* The open items of release 1.0 below still hold for 2.0 where they are not
  named above: the decap capacitance an estimate and its leakage outside the
  power figures, the DRC density rules with the chip's fill, the SRAMs'
  insides and glitch power not checked, and no Metal5 straps over the
  standard cells. The Metal5 clock trunks were not built, since the tree
  keeps 0.25 ns of insertion margin without them.

Targets and results of 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures are from run V6 (commit cb9c333), which release run V7 (commit
00566e3) matched. Each limit is the specification's.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Target
     - Limit
     - Revision 2.0 (V6)
   * - Worst setup slack, slow corner, fast / slow / shift mode
     - 0 ns at 8.333 / 38.46 / 40 ns
     - +1.042 / +6.057 / +3.013 ns
   * - Worst hold slack, any mode, fast corner
     - 0 ns
     - +0.090 ns
   * - clk_core insertion from the block pin, fast / slow switch position,
       slow corner (fast corner)
     - 2.7 ns, with 0.20 ns margin for 2.0
     - 2.427 / 2.450 ns (1.028 / 1.036 ns)
   * - clk_core skew over the registers, slow corner (fast corner)
     - 0.6 ns, with 0.20 ns margin for 2.0
     - 0.256 ns (0.114 ns)
   * - SRAM clock pins ahead of their branch, slow corner
     - 0.3 to 0.5 ns
     - 0.306 to 0.446 ns
   * - Clock gate enables, setup (slow corner) / hold (fast corner), fast mode
     - 0 ns
     - +2.644 / +0.311 ns (not recorded)
   * - Clock network power per register, workload, typical corner
     - 15% under 1.1 for 2.0
     - 1.263 uW (7.436 mW), 18.4% under 1.1
   * - Dwell cycles less taps, held snapshot
     - 16,392
     - 16,382 (16,414 cycles at 32 taps)
   * - Taps, code phases per dwell
     - 24 to 48, 32 planned
     - 32
   * - Cells, synthesized
     - about 31,000 (27,900 to 34,100 by the size check)
     - 31,083
   * - Frozen against 1.0: ports, pins, pin order, outline
     - unchanged
     - unchanged
   * - Outline, starting utilization
     - 1.4:1 at 53%
     - core 2,127.84 x 1,519.56 um as 1.0; 53.8% at the start, 55.5% at
       sign-off
   * - Static IR drop at the TopMetal2 crossings
     - 3% per rail
     - 0.104%
   * - Idle standard-cell power against search, fast mode, typical corner,
       final netlist cells only
     - 15%
     - 4.37% (1.503 against 34.377 mW)
   * - Clock switch in one dwell: narrowest clk_core pulse, peak reports
     - half a clk_pll period; identical
     - 4,166 ps low, 4,167 ps high; seven reports of two blocks identical
   * - Scan
     - 8 chains, clock gating throughout
     - 8 chains of 733 or 734 flops (no record), all shift; 45 leaf and 5
       root gates
   * - DRC, LVS, antennas, router violations
     - none
     - none
   * - Coverage, lines and branches
     - 90%
     - 99.33% and 98.73%
   * - Mutants caught, all and control
     - 85% and 70%
     - 96.7% and 100%

No record under ``runs/`` gives the clock gate enable slacks of 2.0 or the
lengths of its scan chains, and the gate counts are those that the run
record "Clock gating", section "After: leaf gates in the RTL", gives for 1.0.
The clock power and its comparison with 1.1 are in the run record "Clock tree of
revision 2.0", section "Through routing", and the clock switch and idle
power runs in the run record "Release 1.0 measurements", section "Revision
2.0 measurements".

Release 1.1
-----------

Release 1.1 (commit 65a6ba5) lets the channel allocator tell the reports of
one search block from those of the next. A 3-bit block count, cleared by
``rst_n`` and stepped by each accepted ``START``, is read in ``STATUS``
[30:28] and carried by every report in ``peak_data`` [63:61], taken when the
report is pushed into the peak FIFO, and ``ID`` [15:8] reads 0x02 (the
Comino-ACQ interface, section "Registers"). It is a functional ECO on the
routed release 1.0 database. The 1.0 sources and layout scripts are frozen,
the change is kept as patches in ``eco/``, and in run V4 a scripted ECO
stage added 23 cells in free sites, removed four, and moved none (the run
record "Revision 1.1 ECO").

Sign-off of 1.1
~~~~~~~~~~~~~~~

On a clean clone of commit 65a6ba5 with an empty build folder, ``make
signoff`` with ``--release``, which compares every figure with the record,
rebuilt both layouts byte for byte and ended in ``SIGNOFF PASS comino_acq: 30
passed`` and ``SIGNOFF PASS comino_acq_eco1: 31 passed``. The project's own
scripts (9 of 9 on each layout), the ECO's path report and the views of both
revisions passed, and the make target ended without error after 52 minutes
(run V5, the run record "Sign-off runs", section "Run V5: release 1.1
compared with its record").

The record that V5 compared with comes from run V4. ``make signoff`` with
``--record`` from a clean clone of commit f978e37 with an empty build folder
built both revisions and ended in ``SIGNOFF PASS comino_acq: 29 passed`` and
``SIGNOFF PASS comino_acq_eco1: 30 passed``, and the project's own scripts
and the views passed on both layouts (the run record "Sign-off runs",
section "Run V4: both revisions", and ``runs/signoff_eco1_report.txt``).

The commits between f978e37 and 65a6ba5 add records, documents, the link
lines of the ECO's path report, make targets and the CI's install of
``patch``. They change no RTL, patch, constraint, flow script or setting
that the layouts come from, and the commits after 65a6ba5 add only the
records of V5. ``make ci`` passed on a clean clone of 65a6ba5 with an empty
home folder (10 passed, 0 failed, in 5 minutes), a run that no record under
``runs/`` keeps.

Building 1.1
~~~~~~~~~~~~

``make eco1-final`` applies ``eco/rtl.patch`` and ``eco/tb.patch`` to a copy
of the sources, synthesizes it, and runs the revision's ECO stage on the 1.0
final database, with the hand-off files in ``build/eco1/final``. ``make
eco1-signoff`` signs it off with its path report, own scripts and views, and
``make eco1-views`` writes the views again. ``make eco1-bench`` runs the
revision's testbench on the patched RTL, and ``make cases-eco1`` writes the
test inputs in ``tests/cases/rev1_1`` from the reference model. ``make
signoff`` signs off 1.0 and 1.1 one after the other, and each recorded run
rewrites their rows of ``runs/signoff.csv`` with the same figures.

Closed in 1.1
~~~~~~~~~~~~~

* The change specified with a table of what differs from 1.0.
* An independent review of it, rows E-1 to E-17 of the Comino-ACQ design
  review.
* The RTL and testbench patches, the reference model's revision option and
  the revision's test inputs.
* The ECO stage with its record and goals (the run record "Revision 1.1
  ECO").
* The revision's sign-off configuration ``signoff/comino_acq_eco1.toml``,
  with the 1.0 layout frozen.
* The views of both revisions, with a Liberty model of each mode at each
  corner.
* A clock switch run that compares every report of two blocks.

Open items of 1.1
~~~~~~~~~~~~~~~~~

* The path report of the ECO covers paths through the cells that it added.
  Paths through 1.0 cells whose loads changed are timed only within the
  sign-off command's timing of every path.
* The revision's scan netlist is its final netlist, since the ECO has no
  placement stage of its own, so the chain comparison of ``make eco1-views``
  compares that netlist with itself.
* The router's congestion in the revision's worst-path excerpt is that of
  the 1.0 global route, since the ECO routes incrementally and prints no
  congestion report.
* Own checks were weak in release 1.1. An allowed gating group that matched
  no flop only gave a note, the size check had an upper bound only, and the
  clock check read one extraction for both corners. Revision 2.0 fixes all
  three for every revision, and the 1.1 clock figures are restated in the
  table below. The clock switch run is still of the RTL, not of the routed
  netlist.
* The open items of release 1.0 below still hold for 1.1, except the timing
  models, which now cover all three modes.

Targets and results of 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures are from release run V4 (commit f978e37), except the clock
figures, which are restated from the clock check on the corner extraction of
a sign-off run of the same DEF in ``build/signoff/eco1_full``, which the run
record "Own checks on corner parasitics, unmatched groups and both size
bounds", section "Clock check", gives without naming the run. Each limit is
the specification's.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Target
     - Limit
     - Revision 1.1
   * - Worst setup slack, slow corner, fast / slow / shift mode
     - 0 ns at 8.333 / 38.46 / 40 ns
     - +1.081 / +4.607 / +3.066 ns
   * - Worst hold slack, any mode, fast corner
     - 0 ns
     - +0.081 ns
   * - clk_core insertion from the block pin, fast / slow switch position,
       slow corner (fast corner)
     - 2.7 ns
     - 2.545 / 2.584 ns (1.106 / 1.124 ns)
   * - clk_core skew over the registers, slow corner (fast corner)
     - 0.6 ns
     - 0.401 ns (0.207 ns)
   * - SRAM clock pins ahead of their branch, slow corner
     - 0.3 to 0.5 ns
     - 0.363 to 0.447 ns
   * - Clock gate enables, setup (slow corner) / hold (fast corner), fast mode
     - 0 ns
     - +2.863 / +0.175 ns (the setup figure not recorded)
   * - Clock network power per register, workload, typical corner
     - the base of the 2.0 goal
     - 1.548 uW (8.372 mW)
   * - Dwell cycles less taps, held snapshot
     - 16,392
     - 16,382 (16,408 cycles at 26 taps)
   * - Taps, code phases per dwell
     - 24 to 48, 32 planned
     - 26
   * - Cells, synthesized
     - about 31,000 (27,900 to 34,100 by the size check of 2.0)
     - 27,644, a listed miss
   * - Frozen against 1.0: ports, pins, pin order, outline
     - unchanged
     - unchanged, the placement too (ECO)
   * - Outline, starting utilization
     - 1.4:1 at 53%
     - as 1.0
   * - Static IR drop at the TopMetal2 crossings
     - 3% per rail
     - 0.079%
   * - Idle standard-cell power against search, fast mode, typical corner,
       final netlist cells only
     - 15%
     - 4.71% (1.488 against 31.562 mW)
   * - Clock switch in one dwell: narrowest clk_core pulse, peak reports
     - half a clk_pll period; identical
     - 4,166 ps low, 4,167 ps high; seven reports of two blocks identical
   * - Scan
     - 8 chains, clock gating throughout
     - 8 chains of 671 to 676 flops
   * - DRC, LVS, antennas, router violations
     - none
     - none
   * - Coverage, lines and branches
     - 90%
     - 99.33% and 98.73%
   * - Mutants caught, all and control
     - 85% and 70%
     - 96.7% and 100%

The hold slack of the clock gate enables at the fast corner is in the run
record "Own checks on corner parasitics, unmatched groups and both size
bounds", section "Clock check". No record under ``runs/`` gives the setup
figure. The run record "Revision 1.1 ECO" gives the ECO's own figures.

Release 1.0
-----------

Release 1.0 is commit 6b9a32a. ``make signoff`` from a clean clone of that
commit with an empty build folder ended in ``SIGNOFF PASS comino_acq: 29
passed`` with ``--record`` (run V2, ``runs/signoff_report.txt``,
``runs/signoff.csv``), and the project's own scripts passed after it on the
same layout: clock check, clock gating check, floorplan, size, scan shift,
clock switch run, four-state run and idle power. ``make views`` then wrote
the hand-off views from that layout.

The commits after 6b9a32a add the records of that run, documents and one fix
to the worst-path excerpt that ``make signoff`` prints after the checks.
They change no RTL, constraint, flow script or setting. On commit c38a50b, a
clean clone with an empty build folder gave the same DEF byte for byte, and
``make signoff`` with ``--release``, which compares every figure with the
record of V2, ended in ``SIGNOFF PASS comino_acq: 30 passed`` with all own
scripts and the views passing and the make target ending without error (run
V3, the run record "Sign-off runs", section "Run V3: the release compared
with its record"). ``make ci`` passed on a clean clone with an empty home
folder (9 passed, 0 failed), a run that no record under ``runs/`` keeps.

Building 1.0
~~~~~~~~~~~~

``make final`` builds release 1.0 from RTL to GDS from the locked sources
and scripts (synthesis, floorplan, scan, placement, clock tree, routing, the
ECO stage and fill), with the hand-off files in ``build/flow/final``, and
gives the DEF of release 1.0 byte for byte. ``make views`` writes its views
from the last sign-off run of 1.0. ``make bench`` and ``make mutants`` run
its testbench on the RTL, and ``make cases`` writes its test inputs in
``tests/cases`` from the reference model. The ECO stage of 1.1 starts from
the 1.0 final database.

Closed in 1.0
~~~~~~~~~~~~~

* Clock gating throughout, with 45 leaf gates behind the five root gates,
  held by ``scripts/check_gating.py``.
* The outline held at its RTL-freeze size.
* The faults of the review of the changed architecture, rows C-1 to C-13 of
  the Comino-ACQ design review.
* Decap in the rows.
* An ECO stage on the routed database that trims the SRAM clock taps and
  repairs each mode.
* Stand-alone hand-off constraints and views, and the integration notes.

Open items of 1.0
~~~~~~~~~~~~~~~~~

* In run V2 the SRAM clock taps lie 0.337 to 0.420 ns ahead of their branches,
  inside the 0.3 to 0.5 ns window but up to 0.063 ns from its centre, because
  the finest step of the ECO's ladder overshoots four pins. Two taps hang on
  the output of ``u_gate_replay``, which made the replay branch the latest in
  the tree (the run record "ECO stage and SRAM clock taps", section "The
  release layout"). These figures are on the flow's nominal extraction. On
  sign-off's corner extraction the leads are 0.362 to 0.447 ns (table below).
* Insertion (2.497 ns) and skew (0.397 ns) in run V2 keep 0.20 ns to their
  limits, less than the root-gated layout's 0.66 and 0.42 ns, mostly for the
  leaf stage. These figures are also on the flow's nominal extraction and are
  stale. Restated on sign-off's corner extraction (run V6), insertion is 2.584
  ns and skew 0.401 ns, which keep 0.116 and 0.199 ns (the run record "Own
  checks on corner parasitics, unmatched groups and both size bounds", section
  "Seen to fail").
* The cell count of run V2, 27,630, lies 10.9% under the planned 31,000. It is
  reported as it falls. The leaf gates replaced about 3,400 hold
  multiplexers, and the tap count stays at 26.
* One mutant survives, ``u_clock_switch.pll_por_meta_q`` stuck at 1, which
  no port can show in a run that starts with ``por_n`` low
  (``tb/README.rst``).
* The decap capacitance is an ngspice estimate, since the kit gives none,
  of about 3.2 nF on layout D, an earlier build of 1.0 (the run record
  "Decap in the fill", section "Results"). The decap leakage, about 72 uW
  for the cells of run V2 (the run record "Release 1.0 measurements",
  section "Idle power"), is not in the power figures (the run record "Decap
  in the fill", section "Not checked"). The capacitance was not computed
  again for the release layout of 1.0 or for a later revision, and the
  leakage not for 2.0 or 2.1. Run P2 of release 2.1.1 later showed that
  sign-off's power figure holds the decap leakage, and the idle-power check
  counts it since then (section "Release 2.1.1").
* The release 1.0 views held timing models of the fast mode only. The views
  of every later revision hold a model of each mode at each corner.
* Not checked on the block: the DRC density rules with the chip's fill, the
  inside of the SRAM macros, and glitch power (the Comino-ACQ integration
  notes, section "What the block was not checked for").
* Not built as planned: the Metal5 clock trunks (the run record "Clock tree
  of revision 2.0", section "Through routing") and Metal5 straps over the
  standard cells (the Comino-ACQ plan, section "Power grid").

Targets and results of 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures are from run V2 (commit 6b9a32a), except the clock figures,
which are restated from the clock check on sign-off's extraction of each
corner (run V6, on the same DEF). Each limit is the specification's.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Target
     - Limit
     - Release 1.0
   * - Worst setup slack, slow corner, fast / slow / shift mode
     - 0 ns at 8.333 / 38.46 / 40 ns
     - +1.081 / +4.607 / +3.066 ns, as 1.1
   * - Worst hold slack, any mode, fast corner
     - 0 ns
     - +0.081 ns, as 1.1
   * - clk_core insertion from the block pin, fast / slow switch position,
       slow corner (fast corner)
     - 2.7 ns
     - 2.545 / 2.584 ns (1.106 / 1.124 ns), as 1.1
   * - clk_core skew over the registers, slow corner (fast corner)
     - 0.6 ns
     - 0.401 ns (0.208 ns)
   * - SRAM clock pins ahead of their branch, slow corner
     - 0.3 to 0.5 ns
     - 0.362 to 0.447 ns
   * - Clock gate enables, setup (slow corner) / hold (fast corner), fast mode
     - 0 ns
     - +2.862 / +0.174 ns (not recorded)
   * - Dwell cycles less taps, held snapshot
     - 16,392
     - 16,382 (16,408 cycles at 26 taps), as 1.1
   * - Taps, code phases per dwell
     - 24 to 48, 32 planned
     - 26
   * - Cells, synthesized
     - about 31,000 (27,900 to 34,100 by the size check of 2.0)
     - 27,630, a listed miss
   * - Outline, starting utilization
     - 1.4:1 at 53%
     - core held from RTL freeze; 53.8% at sign-off
   * - Static IR drop at the TopMetal2 crossings
     - 3% per rail
     - 0.079%
   * - Idle standard-cell power against search, fast mode, typical corner,
       final netlist cells only
     - 15%
     - 4.65% (1.466 against 31.539 mW)
   * - Clock switch in one dwell: narrowest clk_core pulse, peak reports
     - half a clk_pll period; identical
     - 4,166 ps low, 4,167 ps high, as 1.1; one report identical
   * - Scan
     - 8 chains, clock gating throughout
     - 8 chains of 673 or 674 flops
   * - DRC, LVS, antennas, router violations
     - none
     - none
   * - Coverage, lines and branches
     - 90%
     - 99.33% and 98.72%
   * - Mutants caught, all and control
     - 85% and 70%
     - 96.7% and 100%

The clock switch and idle power runs of 1.0 are in the run record "Release 1.0
measurements", and the insertion, skew and SRAM leads restated on sign-off's
extraction in the run record "Own checks on corner parasitics, unmatched groups
and both size bounds", section "Seen to fail". No record under ``runs/`` gives
the clock gate enable slacks of 1.0 on that extraction.
