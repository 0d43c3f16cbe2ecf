Comino-ACQ integration notes
============================

Comino-ACQ revision 2.2 is delivered as one hard block, ``comino_acq``, in
IHP SG13G2. The die is 2,148.00 by 1,542.24 um (run V8). The standard cells
and the nine SRAM macros use Metal1 to Metal5, the supply grid is on
TopMetal1, and TopMetal2 is left entirely to the chip. The core runs at 120 MHz from
``clk_pll`` (fast mode) or at 26 MHz from ``clk_tcxo`` with the PLL stopped
(slow mode), and the block is tested through eight scan chains on
``scan_clk`` (shift mode). The correlator has 32 taps. Revision 2.1 is the
routed layout of revision 2.0 with a stepping field and 74 clusters of spare
cells added in its free sites, so that a later fix can be made in the metal
masks alone. Revision 2.2 is the first such fix. It changes Metal1 to Metal4
and Via1 to Via3 of the 2.1 layout to mend two restart cases of the search
scheduler at a capture-domain reset. What the block does at its ports and registers is
specified in the Comino-ACQ interface, whose section "Resets" gives the
restart rule. These notes tell you how to place the block, feed
it, clock it, constrain it and test it on the chip, and how to make a
metal-only fix.

Release 2.2 (commit 52a1db9) hands off the layout of revision 2.2, whose
final DEF has sha256 52257ddae06e. Run V13, the recorded sign-off run of 2.2
(``make r22-signoff SIGNOFF_FLAGS=--record`` at commit 3b258d1), built that
DEF and gave ``SIGNOFF PASS comino_acq_r22: 30 passed``. Revision 2.2 keeps
every cell, the clock tree and the layers Via4 to TopMetal2 of 2.1 (see
Placement and pins), so the figures below are those of the 2.1 layout, each
with the run that made it. Wherever run V13 measured one of them on 2.2,
in sign-off or the own checks, it gave the same figure, except here:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - 2.1
     - 2.2, run V13
   * - Worst hold slack over every mode and corner (2.1: run V8)
     - +0.090 ns
     - +0.089 ns
   * - Power of the workload, and of its clock network (2.1: run V8)
     - 33.937 mW, 7.439 mW
     - 33.938 mW, 7.440 mW
   * - Idle-power check with every cell (2.1: run V12)
     - 1.570 against 34.450 mW, 4.56%
     - 1.571 against 34.451 mW, 4.56%

The figures of the views, in the tables of latency, timing models and
constraint sessions, are those of the 2.1 views of run V11. The constraint
files of 2.2 name a budget reference of their own (see Port budgets). The
release run of 2.2, run V14, repeats the build and sign-off on a clean clone
of commit 52a1db9 and compares the figures with the record of V13 (the
Comino-ACQ release notes, section "Release 2.2").

The 2.1 layout (final DEF sha256 f7de6fd1c365) and its figures come from
these runs:

* run V8, the recorded sign-off run of 2.1 on a clean clone of commit
  11464c7, which built that DEF,
* run V9, the release run on commit b50a54f, which rebuilt the same DEF byte
  for byte and compared every sign-off figure with the record of V8,
* the project's own checks on the V8 layout after commit b50a54f, among them
  run K2, the clock switch at gate level,
* run V10, a confirming release run of commit ede254c, whose layout inputs
  are those of b50a54f, for the figures of the own checks that no record of
  2.1 held,
* run V11, a second confirming release run of commit 2d6dd28, with the same
  layout inputs, whose record keeps the figures of the hand-off views of
  all four revisions (the run record "Hand-off views of the four layouts"),
* run V12, the release run of 2.1.1 on commit 550b64c, which rebuilt the
  same DEF, passed the same sign-off, and wrote the views with the checks of
  section "How the views are checked",
* runs P1 and P2, the idle-power check with every cell and the power
  sessions with and without the decap cells (the run record "Idle power").

Runs V10, V11 and V12 ended with exit 0. Each rebuilt the 2.1 DEF byte for byte
(sha256 f7de6fd1c365), passed sign-off with ``--release`` on all four
revisions (``SIGNOFF PASS comino_acq_r21: 31 passed``), and passed 10 of 11
own checks of 2.1 with the same listed miss as V9. Their figures below equal
those of V8 wherever the runs measured the same thing, and the views of V11
gave the figures that the views of V10 had printed.

Hand-off files
--------------

``make r22-views`` writes the hand-off files of 2.2 to
``build/r22/final/views`` and the logs of their sessions to
``build/r22/final/views_logs``. It reads the routed 2.2 database that ``make
r22-final`` builds and the parasitics of the sign-off run on the same layout,
which ``make r22-signoff`` writes to ``build/signoff/r22_full``. It stops if
that run read another DEF or GDS than the files of its configuration, so you
must run sign-off before the views (see How the views are checked). ``make
r22-signoff`` runs the sign-off command, the own checks and then the views,
and ``make signoff`` does the same for all five revisions. Run V13 wrote the
views of 2.2 this way, and runs V8 to V12 wrote those of 2.1 with ``make
r21-views``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``comino_acq.gds``
     - layout with the decap and fill cells, SRAMs merged from the kit
   * - ``comino_acq.lef``
     - abstract with the size, pins, obstructions and antenna data
   * - ``comino_acq.v``
     - final netlist with the spare cells, the stepping ties and the antenna
       diodes, without decap or fill
   * - ``comino_acq_scan.v``
     - netlist with the scan chains, written from the same final database
   * - ``comino_acq_scan_chains.txt``
     - chain description, traced from the final database
   * - ``comino_acq_slow.spef``, ``_typ``, ``_fast``
     - parasitics of the sign-off run at each corner
   * - ``comino_acq_fast_slow_1p08V_125C.lib`` and eight more
     - timing model of each mode at each corner (see Timing models)
   * - ``comino_acq_fast.sdc``, ``_slow``, ``_shift``
     - constraints of each mode, standing alone
   * - ``comino_acq_pins.rst``
     - the pin and strap tables of Placement and pins, for that layout
   * - ``comino_acq_spares.csv``
     - the spare-cell list (see below)

Revisions 2.2 and 2.1 have no placement stage of their own, so their scan
netlist and chain description come from the final database, like the final
netlist. Use the final netlist for timing and layout checks, and the scan
netlist with its chain description for test generation.

The three SPEF files are the sign-off command's own extraction of the routed
layout. The kit's extraction rules are nominal only, so sign-off takes the
slow corner's capacitance as nominal times 1.12 and the fast corner's as
nominal times 0.88, which the SPEF headers state as their capacitance unit.

The spare-cell list
~~~~~~~~~~~~~~~~~~~

``scripts/spare_list.py`` writes ``comino_acq_spares.csv`` from the final DEF,
with one row for each spare cell and each stepping tie cell. In run V9 the
list held 1,044 cells, the 1,036 spares and the 8 stepping ties. Runs V10 and
V11 wrote the same 1,044 rows, and run V13 wrote the same cells for 2.2.
Rows are sorted by cluster, and a comment line at the top names the DEF.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Content
   * - ``instance``
     - instance name (``spare_c<NN>_<kind>_<i>``, ``step_bit<k>_hi``,
       ``step_bit<k>_lo``)
   * - ``cell``
     - kit cell
   * - ``x_um``, ``y_um``, ``orient``
     - the cell's lower-left corner from the die's lower-left corner, and
       its orientation
   * - ``group``
     - cluster (``c<NN>``), or ``stepping bit k``
   * - ``pins``
     - each connected pin with its net (``PIN=NET``), which for an unused
       spare is a tie net of its cluster

The list of a fix is written from the fix's final DEF, so it gives the
spares that the fix uses with their new nets, as the list of 2.2 does for
its nine (see Spare cells).

Placement and pins
------------------

The pin edges follow the block's neighbours. The front end enters from the
west, the register host and the channel allocator sit to the north, and the
clocks, resets, mode pins and scan come from the south. Place the block so
that these edges face them. A mirrored placement swaps the edges, and the
east edge has no pins. Every signal pin is 0.20 um wide and reaches 0.72 um
into the block. The west pins are on Metal3 and the others on Metal4.

Sign-off's frozen check held the 2.2 layout to the 2.1 layout in every port,
pin shape and pin order, in the outline, the base layers and the clock tree,
and in the layers Via4 to TopMetal2 (run V13). It held the 2.1 layout to the
2.0 layout in every port, pin shape and pin order and in the outline (runs
V8 and V9), and the 2.0 layout to the 1.0 layout in the same way (runs V6
and V7). Revision 2.2 therefore drops into the slot of 2.1, 2.0 and 1.0
without a change on your side.

The abstract blocks Metal1 to Metal5 and TopMetal1 over the whole die, so you
route over the block on TopMetal2 only. It has no shape on TopMetal2 or
TopVia2. Each signal pin carries its antenna areas, so your antenna check sees
the gate area behind it.

The tables below are generated by ``scripts/pin_table.py`` from the abstract
that run V10 wrote from the 2.1 layout (commit ede254c). Run V11 wrote the
same file, and the table of its 1.0 abstract differs from it only in the
line that names the layout, so the pins and the supply straps have not
moved since 1.0 (the run record "Hand-off views of the four layouts", section "Abstract and pins", which also gives the pin
sizes above). Positions are the pin centres along their edge, from the
die's lower-left corner.

.. include:: integration_pins.rst

Power
-----

The block's supply pins are the TopMetal1 straps in the second table above,
4 um wide and 75.6 um apart, running the full height of the core. Connect
them from your TopMetal2 straps with TopVia2 wherever they cross. Inside, the
straps reach the Metal1 rails of the cells and, through Metal5 straps, the
SRAMs' Metal4 supply pins. The Metal5 straps lie over the SRAMs only (the
Comino-ACQ plan, section "Power grid").

Sign-off assumed that your TopMetal2 straps cross the block every 150 um, the
first 75 um above the core's lower edge (y = 86.34 um in die coordinates), and
fed the grid at those crossings only. That gives 281 feed points on each rail
(run V8), listed in ``signoff/comino_acq.sources.toml`` and written by
``scripts/power_sources.py``. If your straps are farther apart, the block's
drop grows and must be measured again with your pitch.

The drop was analysed at the power of the workload's search window, at the
typical corner in the fast mode.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Static drop
     - VDD
     - VSS
     - Limit
   * - Block, from the TopMetal2 crossings (run V8)
     - 1.09 mV (0.091%)
     - 1.25 mV (0.104%)
     - 36 mV (3%)
   * - Left to the chip, down to the crossings
     - 34.91 mV (2.909%)
     - 34.75 mV (2.896%)
     -

The block's drop and yours add, so your grid must hold its own drop at the
crossing points within the second row for the sum to stay within 3% of
1.2 V.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Power, fast mode, typical corner
     - Run V8
   * - Whole block, workload's search window (sign-off power check)
     - 33.937 mW
   * - of which the clock network
     - 7.439 mW
   * - of which the SRAMs
     - 0.227 mW
   * - of which leakage
     - 0.0784 mW
   * - Every cell of the layout, no search queued and capture stopped
       (idle-power check)
     - 1.570 mW, 4.56% of the 34.450 mW that the same check gives for the
       search window (limit 15%), run V12

Both figures hold the leakage of every cell of the layout, the spare cells,
the stepping ties and the 88,572 decap cells among them. Glitch power is in
neither figure, because the activity comes from a simulation without cell
delays.

Of sign-off's 0.0784 mW of leakage, the decap cells draw 0.0675 mW, the
cells of the netlist 0.0084 mW and the SRAMs 0.0025 mW (run P2). A power
session on sign-off's database of 2.1 with the physical-only cells removed
gave 0.0109 mW of leakage and 33.869 mW in all, against 0.0784 mW and
33.937 mW with them, at the same corner, parasitics and activity (the run
record "Idle power", section "Sign-off's power and the decap"). The decap
leakage is the Liberty's value and was not measured otherwise. The
idle-power figures of earlier releases, 4.37% for 2.1 among them, count the
cells of the final netlist only (the Comino-ACQ release notes).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 30 16 36

   * - Port
     - Source on the chip
     - Frequency
     - Notes
   * - ``clk_pll``
     - PLL
     - 120 MHz
     - fast source of ``clk_core``
   * - ``clk_tcxo``
     - reference oscillator
     - 26 MHz
     - slow source, asynchronous to ``clk_pll``
   * - ``clk_adc``
     - front-end synthesizer
     - 16.368 MHz
     - capture domain, asynchronous to all others
   * - ``scan_clk``
     - tester
     - 25 MHz
     - every branch while ``test_mode`` is 1
   * - ``clk_core_out``
     - output of the block
     - as ``clk_core``
     - for the register host and the channel allocator

``clk_core`` is made inside the block by a glitch-free switch between
``clk_pll`` and ``clk_tcxo``, which ``clk_sel`` controls (0 for ``clk_pll``),
and a test mux behind it that takes ``scan_clk`` when ``test_mode`` is 1.
``clk_core_out`` is taken from the root of the ``clk_core`` tree and driven
to the north edge, so the register host and the channel allocator can run on
the block's clock. Drive their registers from ``clk_core_out`` and balance
your tree to it.

Insertion and skew
~~~~~~~~~~~~~~~~~~

The clock tree of 2.2 and 2.1 is that of 2.0, which sign-off's frozen check
held in place (the 74 spare flops, whose clocks are tied off, excepted). The
project's clock check read the parasitics of run V8 at each corner.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - ``clk_core``, run V8
     - Measured
     - Limit
   * - Insertion from the block pin to the latest register, fast / slow
       switch position, slow corner
     - 2.427 / 2.450 ns
     - 2.7 ns
   * - The same at the fast corner
     - 1.028 / 1.036 ns
     - 2.7 ns
   * - Skew over the registers, slow corner (fast corner)
     - 0.254 ns (0.113 ns)
     - 0.6 ns
   * - SRAM clock pins ahead of their branch's registers, slow corner
     - 0.306 to 0.446 ns
     - 0.3 to 0.5 ns
   * - Largest edge at a register clock pin, slow / typical corner
     - 0.173 / 0.107 ns
     - 0.150 ns at the typical corner

Latency at ``clk_core_out`` and in the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives, for each mode and corner, the arc from the mode's source of
``clk_core`` to ``clk_core_out`` in the timing model at no input slew and
10 fF. Beside it are the early and late arrival of ``clk_core_out`` at the
block's pin and the mean arrival of ``clk_core`` at the block's registers,
which the port budgets count from. The arrivals are taken from the source
edge at the block's clock pin, with a ``sg13g2_buf_4`` driving that pin,
10 fF on ``clk_core_out``, the sign-off parasitics and 5% derates (early to
late), from the hand-off constraints of each mode. All come from the views of
run V11 (the run record "Hand-off views of the four layouts", sections "Clock arrivals and budget references" and "Timing
models").

.. list-table::
   :header-rows: 1
   :widths: 14 11 19 22 17 17

   * - Mode, source
     - Corner
     - Model arc to ``clk_core_out`` (ns)
     - ``clk_core_out`` at the pin (ns)
     - Register mean (ns)
     - ``clk_core_out`` after the mean (ns)
   * - fast, ``clk_pll``
     - slow
     - 2.135
     - 2.122 to 2.412
     - 2.129
     - +0.138
   * -
     - typical
     - 1.327
     - 1.316 to 1.505
     - 1.337
     - +0.074
   * -
     - fast
     - 0.877
     - 0.866 to 0.996
     - 0.888
     - +0.042
   * - slow, ``clk_tcxo``
     - slow
     - 2.155
     - 2.147 to 2.436
     - 2.154
     - +0.138
   * -
     - typical
     - 1.339
     - 1.331 to 1.520
     - 1.352
     - +0.074
   * -
     - fast
     - 0.885
     - 0.875 to 1.004
     - 0.897
     - +0.042
   * - shift, ``scan_clk``
     - slow
     - 2.104
     - 2.054 to 2.312
     - 2.045
     - +0.138
   * -
     - typical
     - 1.290
     - 1.257 to 1.423
     - 1.266
     - +0.074
   * -
     - fast
     - 0.838
     - 0.814 to 0.926
     - 0.828
     - +0.043

The models carry the latency as a combinational arc to ``clk_core_out``
from the mode's source of ``clk_core``. The arc leaves out the driving cell,
since the models are written from constraints without driving cells, so it
reads less than the middle of the arrival range at the pin. In your timing
the driver of your own tree takes its place. The last column is the middle
of the ``clk_core_out`` range less the mean register arrival, so
``clk_core_out`` reaches its pin up to 0.138 ns after the block's registers
see the edge, at the slow corner.

Duty-cycle distortion
~~~~~~~~~~~~~~~~~~~~~

The cells of the switch and of the tree delay rising and falling edges
differently, so the block changes the duty cycle of ``clk_pll`` on its way to
the registers and to ``clk_core_out``. Run K2 simulated the routed 2.1
netlist with the delays of the V8 extraction (maximum delays at the slow
corner, minimum at the fast corner, no derates), driving ``clk_pll`` with
4,167 ps high and 4,166 ps low (the run record "Clock switch at gate level",
section "Run K2: revision 2.1"). That record does not give the phases of the
drive. They are the narrowest pulses that the same testbench gave on the RTL
in runs V10 and V11. The gate-level run of V11 gave every figure of the
table below again (the run record "Hand-off views of the four layouts", section "Clock switch"). The low phase came out narrower at the root of ``clk_core`` and
at ``clk_core_out``:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Point, run K2
     - Low phase, slow corner
     - Low phase, fast corner
     - Narrowed by at most
   * - Switch output
     - 4,164 ps
     - 4,166 ps
     - 2 ps
   * - Root of ``clk_core``, ahead of the registers
     - 4,105 ps
     - 4,139 ps
     - 61 ps
   * - ``clk_core_out``
     - 4,147 ps
     - 4,144 ps
     - 22 ps

Count these figures into the duty-cycle budget of ``clk_pll`` at the chip.
On top of the distortion that your ``clk_pll`` has at the block's pin, the
block narrows the low phase by up to 61 ps (0.73% of the 8,333 ps period) at
the root of ``clk_core`` and by up to 22 ps (0.26%) at ``clk_core_out``, and
widens the high phase by as much. The leaves below the root were not measured
for distortion, but the cells' minimum pulse width checks at every register
and clock gate reported no violation in K2. The typical corner and the
sign-off derates were not simulated.

Switching in either direction made no pulse narrower than the steady clock at
any of the three points, and the seven peak reports of the switched run were
identical to the unswitched run's at both corners. The requirement that no
pulse be narrower than half a ``clk_pll`` period does not hold on the routed
netlist, switched or not, because of the distortion above. It stands in
``signoff/pending`` as the listed miss
``comino_acq_r21/clock-switch-gates/half_period``, and as
``comino_acq_r22/clock-switch-gates/half_period`` for 2.2.

Clock switch rules
~~~~~~~~~~~~~~~~~~

The switch enables a branch only after the other has stopped, so switching
adds no pulse narrower than those of its sources. You must keep to the rules
of the Comino-ACQ interface, section "Clocks and the clock switch":

* Hold ``clk_sel`` stable after every change, and after ``por_n`` rises, until
  ``STATUS`` shows the selected source active and the other one inactive.
* Stop ``clk_pll`` only while ``STATUS.TCXO_ACTIVE`` is 1 and
  ``STATUS.PLL_ACTIVE`` is 0. Set ``clk_sel`` back to 0 only after
  ``clk_pll`` runs again.
* Never assert ``por_n`` while the register host or the allocator runs on
  ``clk_core_out``, because it stops the clock at once.

``clk_sel`` needs no timing relation to either source. The edges at which a
change takes effect are given in the Comino-ACQ interface, section "Clocks
and the clock switch".

Power-up
~~~~~~~~

#. While the supplies come up, hold ``por_n`` and ``rst_n`` low, as the
   interface requires, and ``adc_rst_n`` low too, because the capture
   domain's sample counter starts from 0 only at its release. Hold
   ``test_mode`` at 0.
#. Set ``clk_sel`` to a source that runs: 1 for ``clk_tcxo`` while the PLL is
   not yet locked, or 0 for ``clk_pll``.
#. Release ``por_n``. ``clk_core`` and ``clk_core_out`` start from the
   selected source at the edge that the Comino-ACQ interface, section
   "Clocks and the clock switch", gives.
#. Release ``rst_n``. The edges at which the core leaves reset and first
   acknowledges a request are given in the Comino-ACQ interface, section
   "Resets".
#. Release ``adc_rst_n`` once ``clk_adc`` runs. The strobe at which the
   sample counter starts is given in the Comino-ACQ interface, section
   "Front end and capture".
#. Read ``STATUS`` before the first change of ``clk_sel``. To move from
   ``clk_tcxo`` to ``clk_pll``, wait until the PLL is locked, set ``clk_sel``
   to 0 and wait for ``STATUS.PLL_ACTIVE``.
#. Read ``STEPPING`` (address 0x12) to tell the mask set. It reads 2 on 2.2,
   1 on 2.1 and one more on each later metal-only revision (the Comino-ACQ
   interface, section "Stepping"). Record the value with each mask set that
   you release.

``rst_n`` and ``adc_rst_n`` may later be used alone, while the rest runs
(the Comino-ACQ interface, section "Resets").

Port budgets
------------

The hand-off constraints are the committed mode constraints with every port
budget resolved on the routed tree. A budget counts from the clock pin of a
named register, the one nearest the mean clock arrival of its clock at the
slow, typical and fast corners at once. The files set
``set_propagated_clock [all_clocks]``, since the reference pins only mean
something on the built tree. Read them with the final netlist and the SPEF of
the corner. They use nothing beyond SDC commands and plain Tcl, and name only
ports and cell pins of the final netlist.

In the hand-off constraints of runs V10 and V11 the budgets of ``clk_core`` count
from ``u_scheduler.calc_step_q[8]$_DFFE_PN0P_``, within 0.0007 ns of the
mean arrival over its 5,741 registers at every corner. Those of ``clk_adc``
count from ``u_capture.wr_en_q[3]$_DFF_PN0_``, within 0.063 ns of the mean
over 133 registers, and in the shift mode those of ``scan_clk`` from
``u_capture.word_q[9]$_DFF_PN0_``, within 0.058 ns (the run record "Hand-off views of the four layouts", section "Clock
arrivals and budget references"). The constraint files name these
pins, so a file written for another layout does not fit 2.1. The hand-off
constraints of 2.2 that run V13 wrote count the ``clk_core`` budgets from
``u_scheduler.calc_step_q[9]$_DFFE_PN0P_`` instead, so take the constraint
files of 2.2 for 2.2.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Ports, fast mode (8.333 ns)
     - Clock
     - Input max / min (ns)
     - Output max / min (ns)
     - Share of period
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``clk_core``
     - 3.334 / 0
     -
     - 40%
   * - ``reg_ack``, ``reg_rdata``, ``reg_irq``
     - ``clk_core``
     -
     - 3.334 / 0
     - 40%
   * - ``peak_ready``
     - ``clk_core``
     - 3.750 / 0
     -
     - 45%
   * - ``peak_valid``, ``peak_data``
     - ``clk_core``
     -
     - 4.584 / 0
     - 55%
   * - ``fe_i``, ``fe_q``, ``fe_strobe``
     - ``clk_adc``
     - 27.5 / 2.0
     -
     -
   * - ``scan_in[0]``
     - ``clk_adc``
     - 24.436 / 0
     -
     - 40%
   * - ``scan_in[7:1]``, ``scan_out``
     - ``clk_core``
     - 3.334 / 0
     - 3.334 / 0
     - 40%

The slow mode has the same ports and shares at 38.46 ns. That is 15.385 ns
for the register port and the scan ports on ``clk_core``, 17.308 ns for
``peak_ready`` and 21.154 ns for ``peak_valid`` and ``peak_data``. The front
end and ``scan_in[0]`` keep their ``clk_adc`` budgets.

In the shift mode every port that switches is timed at 40% of 40 ns, 16.0 ns
in and out with a minimum of 0. ``fe_i``, ``fe_q``, ``fe_strobe``,
``adc_rst_n`` and ``scan_in[0]`` count from ``scan_clk`` at the capture
registers, and all others, ``rst_n``, ``test_mode`` and ``scan_en`` included,
from ``clk_core``. ``scan_en`` is left free, so the shift mode also times the
capture cycle at 25 MHz.

Every mode assumes a ``sg13g2_buf_4`` driving each input, clocks included,
10 fF on each output and 20 fF on ``peak_valid`` and ``peak_data``. If your
loads are larger, time the block again with them.

``clk_sel``, ``por_n``, ``rst_n`` and ``adc_rst_n`` are asynchronous. Each
enters through two-flop synchronizers, so the constraints bound only the wire
from the pin to the first stage, to 8.333 ns, and check no hold on it. Drive
them free of glitches. In the shift mode ``rst_n`` and ``adc_rst_n`` bypass
the synchronizers and are timed as data on ``clk_core`` and ``scan_clk``.

If your host or allocator runs from ``clk_core_out``, a register clocked
through your tree of delay D launches D plus the last column of the latency
table after the block's reference edge. Take that time from the budget of
the block's inputs (``reg_*``, ``peak_ready``). On the block's outputs it
adds to the setup budget and counts against hold, whose minimum output delay
is 0.

Sign-off timed the block with these budgets on the V8 layout and its
parasitics with 5% derates. The worst setup slacks at the slow corner are
+1.042, +6.057 and +3.013 ns in the fast, slow and shift modes, and the worst
hold slack over every mode and corner is +0.090 ns (run V8, compared and
passed in run V9). Skew over the 161 registers at the ``clk_core`` ports is
0.091 ns at the slow corner in the fast mode, against a limit of 0.5 ns.

Read in a fresh OpenSTA session on the final netlist and each corner's SPEF,
the nine combinations of mode and corner gave no error and no unmatched name
in runs V10 and V11. These sessions read the kit's own cell views in ``libs.ref``,
while sign-off reads the flow platform's copies, so their worst slacks differ
a little from those of sign-off:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Worst setup / hold slack (ns), run V11
     - Slow corner
     - Typical corner
     - Fast corner
   * - fast mode
     - +1.026 / +0.303
     - +2.869 / +0.169
     - +3.150 / +0.079
   * - slow mode
     - +6.016 / +0.303
     - +6.898 / +0.169
     - +7.400 / +0.079
   * - shift mode
     - +2.996 / +0.303
     - +3.364 / +0.169
     - +3.575 / +0.071

The table is that of the run record "Hand-off views of the four layouts", section "Constraint sessions". Sign-off's
report of run V8 on the same layout (``runs/signoff_r21_figures.json``) gives each of these nine
combinations. Against it, these sessions read 0.007 to 0.077 ns less setup
slack, the most in the fast mode at the typical corner (+2.869 ns here,
+2.946 ns at sign-off), and 0.014 to 0.019 ns less hold slack. Their least
hold slack, +0.071 ns (shift mode, fast corner), lies 0.019 ns under
sign-off's worst.

The report tag
~~~~~~~~~~~~~~

Every report carries in ``peak_data`` [63:61] the count of the search block
that produced it, and ``STATUS`` [30:28] reads the count. The allocator may
use the tag only as the Comino-ACQ interface, section "What the allocator can
infer", allows. Tags are told apart only between two core resets, so your
chip must reset the allocator, or make it drop its queued reports, whenever
it asserts ``rst_n``, and it must not read two equal tags as one block when
eight ``START`` commands can lie between them.

Timing models
-------------

Nine Liberty files model the block, one for each mode at each corner. A file
is named ``comino_acq_MODE_CORNER.lib``, where CORNER is the corner as the
kit's cell libraries name it (such as ``slow_1p08V_125C``), and the library
inside takes the same name. Every file holds one cell, ``comino_acq``.

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - Mode
     - Slow corner, 1.08 V, 125 C
     - Typical corner, 1.2 V, 25 C
     - Fast corner, 1.32 V, -40 C
   * - fast
     - ``comino_acq_fast_slow_1p08V_125C.lib``
     - ``comino_acq_fast_typ_1p20V_25C.lib``
     - ``comino_acq_fast_fast_1p32V_m40C.lib``
   * - slow
     - ``comino_acq_slow_slow_1p08V_125C.lib``
     - ``comino_acq_slow_typ_1p20V_25C.lib``
     - ``comino_acq_slow_fast_1p32V_m40C.lib``
   * - shift
     - ``comino_acq_shift_slow_1p08V_125C.lib``
     - ``comino_acq_shift_typ_1p20V_25C.lib``
     - ``comino_acq_shift_fast_1p32V_m40C.lib``

Each model was written in a session of its own, with only its corner's
libraries and SPEF loaded, from its mode's hand-off constraints without their
driving cells, so an arc from an input does not count the driver twice. At
the fast corner the SRAMs take their -55 C view, the nearest one to -40 C.
Each model holds every port, the setup and hold checks of the inputs, the
clock-to-output arcs and the ``clk_core_out`` arc. The arcs of ``clk_core``
are related to the port that it comes from in the mode: ``clk_pll`` in fast,
``clk_tcxo`` in slow and ``scan_clk`` in shift. The front-end inputs and
``scan_in[0]`` are related to ``clk_adc`` in fast and slow, and to
``scan_clk`` in shift. In runs V10 and V11 every model held the 176
ports, with 349 arcs in the fast and slow models and 350 in the shift
models (the run record "Hand-off views of the four layouts", section "Timing models").

Because the nine files name the same cell, load one mode at a time for each
corner of your analysis, the one that the chip runs the block in.

The table gives one clock-to-output arc of each model at no input slew and
10 fF (run V11), with the early and late arrival that the model's own session
timed at the port. The arcs to ``clk_core_out`` are in the latency table
under Clocks. Each model is also compared with a separate session at the
corner of its name (see How the views are checked).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arc to ``reg_ack``, model (session) in ns
     - slow
     - typical
     - fast
   * - fast mode, from ``clk_pll``
     - 3.103 (2.969 to 3.359)
     - 1.902 (1.819 to 2.070)
     - 1.230 (1.176 to 1.347)
   * - slow mode, from ``clk_tcxo``
     - 3.123 (2.988 to 3.376)
     - 1.914 (1.830 to 2.081)
     - 1.238 (1.183 to 1.353)
   * - shift mode, from ``scan_clk``
     - 3.072 (2.940 to 3.311)
     - 1.865 (1.783 to 2.021)
     - 1.192 (1.139 to 1.298)

The table is that of the run record "Hand-off views of the four layouts", section "Timing models".

The writer leaves out exceptions with ``-through`` or ``-to`` (the crossing
bounds into the synchronizers and the lockup latch's path), so the models may
be tighter than the block on those paths. For those paths, time the block
from its netlist, SPEF and hand-off constraints.

Scan
----

Full scan uses eight chains on ``scan_clk``. Set ``test_mode`` to 1 for the
whole test. Both clock test muxes then pass ``scan_clk``, the reset
synchronizers are bypassed, and ``rst_n`` and ``adc_rst_n`` reach the flops'
resets directly, so hold them high. ``scan_en`` at 1 shifts. Every clock gate
takes it on its test-enable pin, the five root gates and the 45 leaf gates
alike, so every branch and every gated register group runs while shifting.
``scan_en`` drives 5,918 scan-enable pins (the 5,868 scan flops and the 50
gates) through a buffer tree, as in 2.0 (the floorplan check in the own
checks of run V8, the run record "Own checks for revision 2.1: gating names,
listed misses by figure, spare cells", section "Spare flops in the floorplan
check and scan shift run"). The spare flops' ``SCE`` pins are tied low.
Shift at 25 MHz.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 16 36

   * - Chain
     - In
     - Out
     - Flops
     - Notes
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 734
     - positions 1 to 129 on the capture branch, then the lockup latch
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 733
     -
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 734
     -
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 733
     -
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 734
     -
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 733
     -
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 734
     -
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 733
     -

The chain lengths, the place of the lockup latch and the flops off the
chains by group below are those of the chain description of run V11 (the run record "Hand-off views of the four layouts",
section "Scan"), and the scan shift run of V10 listed the same lengths.
Besides the spares the flops off the chains are 20, the 5,888 registers of
sign-off's report of run V8 less the 5,868 scan flops that the scan shift
run traced. The chains are those of 2.0, because the base-layer stage moved
no cell and added no scan flop.

No chain inverts. Chain 0 starts with the capture-branch flops on the
``clk_adc`` tree and passes to the ``clk_core`` tree through the lockup latch
``scan_lockup_0`` (``sg13g2_dllrq_1``), which is open while the capture
branch's clock is low. The two trees are not balanced against each other, and
the latch makes the hand-over safe at any skew between them. It adds no shift
cycle.

``comino_acq_scan_chains.txt`` describes every chain. A line
``chain N scan_in[N] scan_out[N] FLOPS LOCKUP_AFTER INVERTING`` heads the
file for each chain, a line ``off INSTANCE RULE CELL`` names each flop that
stays off the chains, and a line ``N POSITION INSTANCE CELL`` gives each flop
in shift order, position 1 next to ``scan_in``. The latch stands in its place
as ``N lockup scan_lockup_0 sg13g2_dllrq_1``.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Flops off the chains
     - Count
     - Reason
   * - ``u_clock_switch.*``
     - 14
     - They run on the falling edges of ``clk_pll`` and ``clk_tcxo`` and hold
       the branch enables, so shifting them would change the clock that the
       chains shift on.
   * - ``u_core_reset_sync.*``, ``u_adc_reset_sync.*``,
       ``u_core_capture_reset_sync.*``
     - 6
     - They are bypassed while ``test_mode`` is 1, so nothing they hold is
       observed, and they are cleared from the reset pins.
       ``u_core_capture_reset_sync`` takes ``rst_n`` into the capture domain.
   * - ``spare_c*_flop_*``
     - 74
     - Spare flops. ``CLK``, ``D``, ``SCE`` and ``SCD`` are tied low and
       ``RESET_B`` high, so they never switch and are on no clock tree.

The project's scan shift run passes a walking one through every chain of the
final netlist in simulation. In runs V10 and V11 it traced the 5,868 scan
flops on the eight chains, set the 74 spare flops apart, and shifted 2,936
cycles of 40 ns, with every chain passing at its length.

Test patterns
~~~~~~~~~~~~~

The project generated no test patterns. Generate them from the scan netlist
and the chain description of the revision that you release. The stepping
decode changed the capture logic of ``rdata_q[3:0]``, so patterns made for
2.0 do not fit 2.1. Revision 2.2 changes the capture logic of ``restart_q``
and, through the stepping ties, of ``rdata_q[1:0]``, so patterns made for
2.1 do not fit 2.2.

Every metal-only fix changes the capture logic again. A spare flop that a fix
uses stays off the chains, with ``SCE`` and ``SCD`` tied low, but it is
clocked from a leaf of the tree, which carries ``scan_clk`` in test mode. It
therefore captures in every scan capture cycle, and its state is unknown to
test generation unless the patterns reset it through ``rst_n``. Generate the
patterns again from the netlist of each metal-only revision and measure their
coverage again (the Comino-ACQ plan, section "Scan test after a fix").

SRAMs
-----

The block holds nine macros from the kit: four two-port 512x32 capture
memories, one two-port 512x32 for the non-coherent sums, two single-port
256x16 code memories and two single-port 512x64 partial-sum memories. Their
wrappers tie every BIST input inactive (``*_BIST_EN`` and the BIST clock,
address and data at 0), the bit masks to write all bits, and ``A_DLY`` and
``B_DLY`` to 1. No BIST controller can reach them, and the scan chains end at
the flops on their read outputs and do not cover the arrays.

A memory test is therefore functional, through the register port:

* The code memories can be written and read back through ``MEM_ADDR`` and
  ``MEM_DATA`` (region 0). The host reaches the bank that the search does not
  read, and ``START`` swaps the banks, so both can be marched.
* The partial-sum and non-coherent memories are read-only to the host. Only a
  search writes them, so they are covered by running searches on known
  snapshots and reading the sums back.
* The capture memories are not reachable from the host at all. A capture of
  a known front-end pattern followed by a search covers them.

Fill and decap
--------------

The free rows hold the kit's decap cells wherever a gap takes one, and plain
fill cells elsewhere. The decap is placed ahead of detailed routing, so the
router treats its Metal1 as an obstruction, and gaps of one to three sites
take ``sg13g2_fill_1`` and ``sg13g2_fill_2``. The base-layer stage of 2.1
lifted only fill and decap to place the spares and the stepping logic, 1,788
cells, and filled again with decap first. The 2.1 layout holds 88,572 decap
cells, 1,142 fewer than 2.0 (the run record "Revision 2.1 base-layer stage",
section "Stage"). In the DEF these are 82,078 ``sg13g2_decap_8`` and 6,494
``sg13g2_decap_4``, beside 16,244 fill cells (8,533 ``sg13g2_fill_1`` and
7,711 ``sg13g2_fill_2``), as counted in run V11 (the run record "Hand-off views of the four layouts", section "Decap and
fill"). The sign-off DRC and LVS passed on that layout (runs V8 and V9).

The kit gives no capacitance for its decap cells, so the block's decoupling is
an estimate. An ngspice run of the kit's cell netlists with the typical
models, without layout parasitics, gave 35.5 fF for each ``sg13g2_decap_8``
and 17.9 fF for each ``sg13g2_decap_4`` (the run record "Decap in the fill").
That puts the decap of 2.1 near 3.03 nF between VDD and VSS, against
3.24 nF for the 94,166 decap cells of release 1.0 (run V11). By the kit's Liberty the decap
cells of release run V2 leak about 72 uW at the typical corner (the run
record "Release 1.0 measurements", section "Idle power"), and those of 2.1
0.0675 mW, which both power figures hold (run P2, see Power). The block
adds no metal fill of its own.

Spare cells
-----------

The block holds 74 clusters of 14 spare cells. The stage placed each cluster
in the free sites nearest its centre without moving a cell of 2.0, so that
every register lies within 150 um of a cluster's centre. The spare check
measured 144.9 um to the farthest register (``u_nc_ram.dout_q[31]`` to
cluster c12) on the layout of run V8. The mix and its reasons are given in
the Comino-ACQ plan, section "Spare cells".

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Cell
     - In a cluster
     - In all
     - Use in a fix
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 74
     - a register, off the scan chains
   * - ``sg13g2_inv_1``
     - 2
     - 148
     - inversion, and OR, AND or XOR with the gates below
   * - ``sg13g2_nand2_1``
     - 1
     - 74
     - NAND, or AND with an inverter
   * - ``sg13g2_nor2_1``
     - 1
     - 74
     - NOR, or OR with an inverter
   * - ``sg13g2_a22oi_1``
     - 1
     - 74
     - AND-OR for a new term or enable
   * - ``sg13g2_mux2_1``
     - 1
     - 74
     - a select between an old and a new value
   * - ``sg13g2_xnor2_1``
     - 1
     - 74
     - compares and counter bits
   * - ``sg13g2_buf_2``
     - 1
     - 74
     - a long run or a new load, or a split clock leaf for a spare flop
   * - ``sg13g2_antennanp``
     - 1
     - 74
     - a diode for a long new net
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 3, 1
     - 222, 74
     - the ties of the unused inputs, at most 8 loads each

An unused spare has every input, the diode's pin and the flop's ``CLK``,
``D``, ``SCE`` and ``SCD`` tied low by a tie cell of its cluster, the flop's
``RESET_B`` tied high, and every output open. Its state is unknown after
power-up and after any reset, and no cell reads it.

Revision 2.2 uses nine spares. Cluster c45, beside the core's synchronizer
of ``cap_lost``, gives ``spare_c45_inv_0`` and ``spare_c45_nor2_0``. Cluster
c46, beside the scheduler, gives ``spare_c46_nor2_0``, ``spare_c46_xnor2_0``,
``spare_c46_nand2_0``, ``spare_c46_mux2_0`` and ``spare_c46_a22oi_0``, and
cluster c42 gives ``spare_c42_inv_0`` and ``spare_c42_inv_1``. The other
1,027 spares are unused. The Comino-ACQ plan, section "Revision 2.2", gives
the logic that the nine make.

The stepping field has one tie pair for each bit, ``step_bit<k>_hi`` and
``step_bit<k>_lo``, placed beside the read logic of ``rdata_q``. The bit's net
is on one cell of the pair, and a later revision steps the field by moving
that net to the other cell, in the metal masks only. Revision 2.2 moved
bits 0 and 1 to their other cells, so the field reads 2, and the next fix
steps it to 3. The Comino-ACQ plan, section "Stepping field", gives the
decode.

The stage marked every spare and every tie cell dont_touch while it ran, but
the mark does not stay in the final database. No optimizer runs on 2.1
after the stage, and the metal-only stage of 2.2 runs none. If your flow
runs one over the block's database, mark the spares and the stepping ties
dont_touch first, or it may remove them as unused logic.

Metal-only fixes
----------------

A metal-only fix may change Metal1 to Metal4 and Via1 to Via3 of the block.
Cont and the base layers below it, Via4, Metal5, TopVia1, TopMetal1, TopVia2
and TopMetal2 stay as in 2.1, because the grid's straps and the long routes
lie on the upper layers. The rehearsal, a metal-only revision built once on
the 2.1 layout and not released, changed only Metal1 to Metal4 and Via1 to
Via3 by sign-off's frozen check (run V8, the run record "Rehearsal of a
metal-only revision", section "Masks and frozen figures (V8)"), and so did
revision 2.2 (run V13, see Placement and pins).

A net with wiring on Via4 or Metal5 (a held net) can neither gain nor lose a
pin in a fix, because the metal-only stage routes every changed net again from
the start, below Metal5. On the 2.1 layout 2,202 of the 38,937 nets are held
(the rehearsal's stage in run V8), among them the inputs of the read-data
flops ``rdata_q[4]`` and ``rdata_q[5]`` (the run record "Rehearsal of a
metal-only revision", section "What it changes"). In the first build of 2.1
the inputs of 11 of the 32 read-data flops were held (the Comino-ACQ plan,
section "Masks of a metal-only fix"). The stage lists the held nets of its
starting layout with ``scripts/metal_route.py held``. For 2.2 it wrote those
of the 2.1 layout to
``build/r22/flow/results/ihp-sg13g2/comino_acq/base/r22_0_held.txt``. Check
the nets of a fix against the list of the layout that it starts from before
you write the change file.

A fix that must read a held net can compute its value again from nets that
are not held, with spares of the cluster beside its source. Revision 2.2
reads ``lost_event``, whose net is held, and computes it again in cluster
c45. A fix that must connect a pin to a held net, or that needs a route on
Metal5, is not metal-only. Its masks are then for the chip to decide.

Held wiring can also shut in a spare's pins. In the first build of 2.2 the
router found no access to the outputs of the two inverters of cluster c46
under the held wiring above them, so the change uses the cluster's
``sg13g2_xnor2_1`` as an inverter, with one input left on its tie-low net,
and the two inverters of cluster c42 (the run record "Revision 2.2", section
"Change file"). When the stage stops on a pin without access, take another
spare that makes the same function.

The spares near a register are in its nearest cluster. A fix that needs more
cells of a kind than one cluster has takes a second cluster, which lay up to
505 um from a register in the first build of 2.1, far beyond the distance
whose delay the plan derived. Such a
fix must be timed on its own layout before it is taken (the Comino-ACQ plan,
section "Distance to a cluster"). Revision 2.2 takes cells from three
clusters and was timed so, with 4.030 ns of setup slack left on its latest
new path (run V13, the Comino-ACQ plan, section "Revision 2.2").

Metal-only procedure
~~~~~~~~~~~~~~~~~~~~

A fix is made in the steps below. The rehearsal went through them once on the
2.1 layout, and revision 2.2 was made by them. Since 2.2 neither make nor
CI builds the rehearsal (configuration ``comino_acq_r21_metal``,
``eco/rehearsal.change``), but its files stay in the tree.

#. Write the fix as an RTL patch and a testbench patch on the sources of
   the revision that it starts from, with a check that fails on that
   revision and passes on the fix. The sources of 2.2 are those of 2.1 with
   ``eco/restart.patch`` and ``eco/tb_restart.patch``, which ``make
   r22-sources`` applies to a copy under ``build/r22/src``. Synthesis of the
   patched sources is the reference of the equivalence check.
#. Step ``STEPPING`` by one in the RTL patch, to 3 for the next fix, and
   check the new value in the testbench patch.
#. Choose the spares from the spare-cell list, nearest the logic that the
   fix changes, and check their nets against the held-net list. Clock a
   spare flop from the nearest leaf of its domain's root with room and no
   held wiring whose driver lies within 150 um, else split the nearest full
   leaf without held wiring with the cluster's buffer (the Comino-ACQ plan,
   section "Metal-only stage"). Connect the cluster's diode to a new net
   that runs far to a small input. A fix that takes cells from a second
   cluster must be timed on its own layout before it is taken.
#. Write the change file. Its statements (``stepping``, ``net``, ``new`` and
   ``connect``) are given in the same section of the plan.
   ``eco/restart.change``, the change file of 2.2, is an example, with these
   lines among others:

   .. code-block:: text

      stepping 2

      net done_next reg:u_scheduler.done_q/D
      new done_n spare_c42_inv_0/Y
      connect spare_c42_inv_0/A done_next

   ``eco/rehearsal.change`` also clocks a spare flop from a leaf
   (``leaf:``).
#. Run the stage by the recipe of ``make r22-final``, in a build folder of
   its own, on the final database of the revision that the fix starts from
   and with the new change file. ``make r22-final`` itself starts from the
   final 2.1 database with ``eco/restart.change``. Read the stage's record
   (``eco.txt``) for the leaf that each spare flop took and its distance,
   the used spares (``used.txt``), the routed and moved nets, and the
   antenna report. The stage fails on a net left with more than eight loads
   and on a changed net with held wiring.
#. Sign off with a configuration like ``signoff/comino_acq_r22.toml``.
   Its ``[frozen]`` start is the final DEF of the released layout, it keeps
   the ports, pins, pin order, outline, base layers and clock tree (except
   the spares that the fix puts on the tree), and its ``layers`` are the
   held masks. Run the own checks on the new layout as ``make
   r22-own-checks`` does, with the spare check given the used spares and
   the new ``STEPPING``, and the clock check for the load and skew of any
   leaf that changed.
#. Generate the test patterns again from the new netlist, and measure their
   coverage (see Scan).
#. Write the views of the new layout as ``make r22-views`` does, and time
   the chip with its timing models, SPEF and constraints.
#. Release the changed masks, Metal1 to Metal4 and Via1 to Via3, with the
   new ``STEPPING`` value. Run the chip's metal fill and LVS over the block
   again on them.

What the block was not checked for
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Not checked
     - Reason and what it leaves to you
   * - Metal and active density
     - The block's DRC ran without the density rules, because density is only
       meaningful with the chip's own metal fill over and around the block.
       Run them on the chip with your fill.
   * - The kit's extra DRC rules in the release runs
     - Sign-off leaves them out of a release run of this size, so the
       release runs V9, V10 and V11 ran without them (590 rules in V10 and
       V11). Run V8
       ran 862 rules, the extra ones included, on the same DEF and found
       nothing (the run record "Sign-off runs", section "Run V10:
       release 2.1 rebuilt for its hand-off views").
   * - Inside the SRAMs
     - DRC and LVS treat the kit's macros as black boxes. They rest on the
       kit's own verification of the macros.
   * - Some enclosure rules in routing
     - The router's checker skips some LEF58_ENCLOSURE rules of the LEF
       (sign-off's routing check, run V8). The kit's DRC deck found nothing.
   * - Spacing of clock nets
     - Nets with a non-default rule were held to the LEF's spacing, not to
       that rule's, by sign-off and by the metal-only stage's scratch route.
   * - Glitch power
     - The activity for power and drop comes from a simulation without cell
       delays, so glitches are not counted.
   * - Crosstalk
     - Timing takes the coupling capacitance of the parasitics as grounded,
       and no crosstalk delay or noise analysis was run.
   * - Drop with your grid
     - The drop assumes TopMetal2 straps every 150 um, fed ideally. Your own
       grid and package are yours to add.
   * - Paths across the boundary
     - Hold and setup between the block and its neighbours, through your
       ``clk_core_out`` tree, are yours to time with the views.
   * - Duty cycle at the typical corner
     - Run K2 simulated the slow and fast corners without derates.
   * - Decap capacitance and leakage
     - The kit gives no capacitance for its decap cells, so the capacitance
       is an ngspice estimate, and the decap leakage is the Liberty's value.
   * - Crossings inside the SRAMs
     - The crossing check does not look inside the two-port macros, which
       take unrelated clocks on their ports. The snapshot crosses from
       ``clk_adc`` to ``clk_core`` through the capture memories and is read
       only after the capture acknowledge. That order is covered by the
       testbench, not by the crossing check.
   * - ``rst_n`` in shift mode, ``por_n``
     - The crossing check takes both as listed with a written reason and does
       not verify them. In shift mode the reset synchronizers are bypassed
       and the tester drives ``rst_n`` directly. ``por_n`` is asserted only
       at power-up, and its release is synchronized in each source domain of
       the clock switch.
   * - Scan mode in the equivalence checks
     - The netlists were compared with ``scan_en`` at 0 and without
       ``scan_out``. The shift path rests on the scan shift run alone.
   * - Full proof of the netlist against the RTL
     - 24 of 20,075 compare points, ``u_metric.high_low_1_q[10]`` to
       ``[12]`` among them, rest on 20,000 random cycles rather than a proof
       of the final netlist against the RTL (run V8). The final netlist was
       proved equal to its synthesis.
   * - The PLL branch's power-on synchronizer
     - The mutant that holds the first stage of this synchronizer
       (``u_clock_switch.pll_por_meta_q``) at 1 survives the testbench,
       because the select synchronizer holds the PLL enable low through the
       same falling edges (run V8).
   * - Paths through the stepping decode
     - No path report lists them apart. Sign-off's timing of every path
       covers them, and they lie on register-port paths with 2.8 ns or more
       of slack (the run record "Revision 2.1 base-layer stage", sections
       "Figures of 2.0 against 2.1" and "Not checked").
   * - Test patterns
     - None were generated, for 2.2, 2.1 or the rehearsal (see Scan).
   * - A fix that needs Metal5
     - No such fix was built. It must be decided and timed on its own
       layout.

How the views are checked
-------------------------

``make views``, and ``make eco1-views``, ``make r2-views``, ``make
r21-views`` and ``make r22-views`` by its recipe, check each view as it is
written, and fail on the first fault. Since release 2.1.1 each view is
compared with a file that the session writing it did not make:

* The DEF must be the ``def`` entry of the level's own sign-off
  configuration, by the digest that its sign-off run recorded, and the GDS
  of the views must be the ``gds`` entry, byte for byte. Any other DEF that
  the run read, such as the 2.0 start of the frozen check of 2.1 or the 2.1
  start of that of 2.2, fails.
* The final netlist, and for 1.1, 2.1 and 2.2 the scan netlist, must equal
  sign-off's own export of the DEF that it read, compared as the sorted set
  of instances, masters, pin nets and ports, with fill and decap left out.
* Each chain is traced from ``scan_out`` to ``scan_in`` in both databases,
  no flop sits on two chains, every flop off the chains matches a scan
  rule, and the two orders agree. The chain description must then match,
  member by member, the chains traced in the final DEF and in the scan
  netlist, with the lockup latch and the flops off the chains.
* The spare-cell list of 2.1 and of 2.2 must hold exactly the spare and
  stepping tie cells placed in the DEF that sign-off read, each absent from
  the 2.0 layout, with its cell, place, orientation and pins, in 74 clusters
  of the planned mix (1,044 rows).
* The abstract has the die's size, every signal pin on its edge of the port
  table on Metal2 to Metal5, supply pins on TopMetal1 alone, whole-die
  obstructions on Metal1 to Metal5 and nothing on TopMetal2 or TopVia2.
* Each of the nine timing models holds every port, its library name,
  ``nom_voltage`` and ``nom_temperature`` agree with the corner in its file
  name, and its arcs are compared with a separate OpenSTA session that
  loads that corner's Liberty, the hand-off netlist and sign-off's
  parasitics of that corner. The median ratio of the clock-to-output arcs
  from the mode's source of ``clk_core`` to that session's arrivals must lie
  between 0.85 and 1.15, no arc may lie more than 20% off, and no input's
  setup or hold more than 20% (at least 0.20 ns). Good models lie at 0.967
  to 0.988, and a model of the nearest other corner at 1.48 or more.
* Each constraint file reads into a fresh OpenSTA session on the final netlist
  and one corner's SPEF with no error and no warning.

Each of these checks was run on the good input of all four layouts and
failed on its bad inputs (the run record "Hand-off views of the four
layouts", sections "Seen to fail" and "Checks against independent
sources"). Among the bad inputs were the 2.0 DEF against the 2.1 sign-off
run, the 1.0 DEF against the 1.1 run, a GDS and a netlist of another
layout, a spare list with a row missing or added, a chain description with
two flops swapped or one dropped, and 30 timing models written at one
corner and named as another. Release run V12 ran them all on the four
layouts of the release, and the views of 2.2 passed them all in run V13 (the
run record "Revision 2.2").

The model check compares the clock-to-output arcs and the input checks at
no input slew and 10 fF only. It leaves out the arcs from ``clk_adc``, the
reset inputs and the minimum period and pulse width groups, and it reads the
model constraints and netlist that the views wrote, so a fault shared by
those and the model would not show. The spares are found by their names.
The scan netlists of 1.0 and 2.0 come from global placement and are checked
through their chains only.

Earlier revisions
-----------------

Revisions 2.1, 2.0, 1.1 and 1.0 take the same slot, with the same ports, pin
shapes, pin order, outline, supply pins, power grid and feed points, mode
constraints and port budgets as 2.2. The rules for the clock switch,
power-up, the SRAM test and the views hold for all of them. What differs is
below. The history of each release, with its sign-off runs and open items,
is in the Comino-ACQ release notes, section "Release 2.1.1" and the sections
after it.

Revision 2.1
~~~~~~~~~~~~

Revision 2.1 (release commit b50a54f) behaves as 2.2 except in the two
restart cases of the scheduler (the Comino-ACQ interface, section
"Restart cases before 2.2") and in ``STEPPING``, which reads 1. Its layout
is the one that 2.2 starts from, with the same figures but those in the
table at the top. Release 2.1.1 (commit 550b64c) handed off that layout byte for byte,
with more checks of its views and testbench. ``make r21-signoff`` signs it
off, and ``make r21-views`` writes its views to ``build/r21/final/views``.

Revision 2.0
~~~~~~~~~~~~

Revision 2.0 (release commit 00566e3) is 2.1 without the stepping field and
the spares. Address 0x12 reads 0. ``make r2-views`` writes its views to
``build/r2/flow/final/views``, with the files of 2.1 but the spare-cell list,
and its scan netlist and chain description come from the database of its
first global placement, where the chains were stitched. The figures below
come from release run V7, as the run record "Revision 2.1 base-layer stage"
lists them beside those of 2.1, unless a line names another run. Run V7
rebuilt the layout of run V6 (commit cb9c333) byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - 2.0
     - 2.1
   * - Power, workload, typical corner (clock network, SRAMs)
     - 33.933 mW (7.436 mW, 0.227 mW)
     - 33.937 mW (7.439 mW, 0.227 mW)
   * - Leakage in the sign-off power check
     - 0.0793 mW
     - 0.0784 mW
   * - Idle against search, final netlist cells only (runs V6 and V8)
     - 4.37% (1.503 against 34.377 mW)
     - 4.37%
   * - Static drop, worst rail
     - 0.104%
     - 0.104%
   * - Skew over the registers, slow corner (fast corner)
     - 0.256 ns (0.114 ns)
     - 0.254 ns (0.113 ns)
   * - Decap cells, from the record of the base-layer stage
     - 89,714
     - 88,572
   * - Low phase at ``clk_core_out``, slow / fast corner (runs K1 and K2)
     - 4,145 / 4,143 ps
     - 4,147 / 4,144 ps

Insertion, the SRAM clock leads, the worst setup and hold slacks, the scan
chains and the scan-enable load are those of 2.1. The latencies at
``clk_core_out`` and the register means of 2.0, from its hand-off constraints
of run V6, lie within 0.001 ns of those of 2.1, and ``clk_core_out`` comes
0.137 ns after the mean at the slow corner. The hand-off constraints of 2.0
count the ``clk_core`` budgets from another register,
``u_scheduler.calc_sum_q[29]$_DFFE_PN0P_``, so use the constraint files of
the revision that you take. The latencies, means and reference registers of
2.0 are those of run V11, whose views of 2.0 put ``clk_core_out`` within
0.0012 ns of 2.1 and the means within 0.001 ns (the run record "Hand-off views of the four layouts", section "Clock
arrivals and budget references"). The SRAM power of both revisions is that
of sign-off's reports of runs V6 and V8 (``runs/signoff_r2_figures.json``,
``runs/signoff_r21_figures.json``).

Revision 1.1
~~~~~~~~~~~~

Revision 1.1 (release commit 65a6ba5) has 26 taps. It adds the block count
to 1.0, in ``STATUS`` [30:28] and ``peak_data`` [63:61], and ``ID`` [15:8]
reads 0x02. It was built as an ECO on the release 1.0 layout, so for the chip
it is the 1.0 block with new meaning on three output bits. Its figures come
from release run V5, and ``make eco1-views`` writes its views to
``build/eco1/final/views``. Its scan netlist is its final netlist, since the
ECO has no placement stage of its own.

``peak_data`` [63:61] leave through the same head-register flops as the other
report bits, which drove those three outputs with zeros in 1.0, so their
clock-to-output and hold at the link are those of the rest of the bus. The
revision's path report gives, at the slow corner in the fast mode, a worst
setup slack of 1.120 ns on the three bits against 1.090 ns on the whole bus,
and at the fast corner a worst hold slack of 0.790 ns against 0.760 ns. No
record keeps these four slacks.

The idle against search power is 4.71% in 1.1 against 4.65% in 1.0. The three
count flops joined chain 3 just ahead of ``start_q``, and the three
report-word flops that the revision no longer reads left chain 4, so the
chains hold 674, 673, 674, 676, 671, 673, 674 and 673 flops (chains 0 to 7,
the run record "Revision 1.1 ECO"). The idle ratios are those of runs V4 and
V7 (the run record "Release 1.0 measurements"). ``scan_en`` still reaches
5,438 scan-enable pins (run V11, the run record "Hand-off views of the four layouts", section "Scan").

Release 1.0
~~~~~~~~~~~

Release 1.0 (commit 6b9a32a) has 26 taps, no block count (``peak_data``
[63:61] read 0) and its own layout and clock tree. Its figures come from
release run V2 on that commit, unless a line names another run. ``make
views`` writes its views to ``build/flow/final/views``. Its scan netlist is
written from the database of the first global placement, where the chains
were stitched, before repair, and ``make views`` compares its chains with
those of the final layout. The views of release 1.0 held timing models of
the fast mode only. The views that ``make views`` writes now hold all nine.

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Figure
     - Release 1.0
   * - Static drop, VDD / VSS (search power 31.4 mW in the drop analysis)
     - 0.945 mV (0.079%) / 0.750 mV (0.0625%)
   * - Power, workload, typical corner (clock network, SRAMs)
     - 31.4 mW (8.4 mW, 0.22 mW)
   * - Idle against search, final netlist cells only
     - 4.65% (1.466 against 31.539 mW)
   * - Scan chains
     - 674, 673, 674, 673, 674, 673, 674 and 673 flops, 20 flops off the
       chains, 5,438 scan-enable pins (5,388 scan flops and 50 gates)
   * - Scan shift run
     - 2,696 shift cycles of 40 ns, every chain passing
   * - Decap and fill
     - 94,166 decap cells (88,552 ``sg13g2_decap_8``, 5,614
       ``sg13g2_decap_4``) and 13,907 fill cells, near 3.2 nF
   * - Budget reference registers
     - ``u_regs.dopp_step_q[20]$_DFF_PN0_`` for ``clk_core``, within
       0.004 ns of the mean, and ``u_capture.shift_q[17]$_DFF_PN0_`` for
       ``clk_adc`` and ``scan_clk``, within 0.002 ns
   * - Full proof of the netlist
     - 24 of 18,635 compare points on 64 random runs of 20,000 cycles

The chain lengths are those of the run record "Revision 1.1 ECO", the idle
ratio that of the run record "Release 1.0 measurements", and the drop, power
and proof those of sign-off's report of run V2 (``runs/signoff_figures.json``,
``runs/signoff_report.txt``). The decap split, the fill count, the flops
off the chains, the scan-enable pins, the shift cycles and the reference
registers are those of run V11 on the same layout (the run record "Hand-off views of the four layouts"), and the 3.2 nF
is 3.24 nF from its decap counts.

``make views`` read the 1.0 constraints in fresh OpenSTA sessions with the
kit's own cell views in ``libs.ref`` (revision 0.1.4) and printed +1.060 ns
setup and +0.304 ns hold for the fast mode at the slow corner, and +0.064 ns
hold for the shift mode at the fast corner. Sign-off reads the flow
platform's copies of the cell views, one revision older, and gave +1.081 ns,
+0.322 ns and +0.081 ns on the same layout, so the ``libs.ref`` views read up
to 0.021 ns less. Sign-off's figures are in its report of run V2, and those
of the ``libs.ref`` sessions are those of run V11 (the run record "Hand-off views of the four layouts", section
"Constraint sessions").

The latency of ``clk_core_out`` and the register mean of 1.0, from its
hand-off constraints, as run V11 wrote them from the DEF of V2 (the run record "Hand-off views of the four layouts",
section "Clock arrivals and budget references"):

.. list-table::
   :header-rows: 1
   :widths: 16 14 24 24 22

   * - Mode, source
     - Corner
     - ``clk_core_out`` (ns)
     - Register mean (ns)
     - ``clk_core_out`` after the mean (ns)
   * - fast, ``clk_pll``
     - slow
     - 1.976 to 2.252
     - 2.061
     - +0.053
   * -
     - typical
     - 1.233 to 1.414
     - 1.302
     - +0.022
   * -
     - fast
     - 0.819 to 0.944
     - 0.868
     - +0.013
   * - slow, ``clk_tcxo``
     - slow
     - 2.009 to 2.290
     - 2.096
     - +0.053
   * -
     - typical
     - 1.255 to 1.441
     - 1.326
     - +0.022
   * -
     - fast
     - 0.834 to 0.961
     - 0.884
     - +0.013
   * - shift, ``scan_clk``
     - slow
     - 2.712 to 3.045
     - 2.825
     - +0.053
   * -
     - typical
     - 1.633 to 1.843
     - 1.716
     - +0.022
   * -
     - fast
     - 1.031 to 1.168
     - 1.086
     - +0.013

The arcs of the 1.0 models at no input slew and 10 fF, from the views of run
V11 on the release layout (the DEF of V2, sha256 58081c0aa617, the run record "Hand-off views of the four layouts",
section "Timing models"):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arc
     - slow
     - typical
     - fast
   * - fast mode, ``clk_pll`` to ``clk_core_out``
     - 1.980 ns
     - 1.239 ns
     - 0.827 ns
   * - fast mode, ``clk_pll`` to ``reg_ack``
     - 2.764 ns
     - 1.703 ns
     - 1.112 ns
   * - slow mode, ``clk_tcxo`` to ``clk_core_out``
     - 1.998 ns
     - 1.252 ns
     - 0.836 ns
   * - slow mode, ``clk_tcxo`` to ``reg_ack``
     - 2.782 ns
     - 1.716 ns
     - 1.122 ns
   * - shift mode, ``scan_clk`` to ``clk_core_out``
     - 2.793 ns
     - 1.685 ns
     - 1.065 ns
   * - shift mode, ``scan_clk`` to ``reg_ack``
     - 3.577 ns
     - 2.149 ns
     - 1.352 ns

The 1.0 models held 349 arcs in the fast and slow modes and 350 in the shift
mode (run V11).
