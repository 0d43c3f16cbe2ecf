Comino-ACQ integration notes
============================

Comino-ACQ is delivered as one hard block, ``comino_acq``, in IHP SG13G2. The
die is 2,148.00 by 1,542.24 um, with the standard cells and nine SRAM macros
inside it on Metal1 to Metal5 and the supply grid on TopMetal1. TopMetal2 is
left entirely to the chip. The block runs its core at 120 MHz from
``clk_pll`` (fast mode) or at 26 MHz from ``clk_tcxo`` with the PLL stopped
(slow mode), and is tested through eight scan chains on ``scan_clk`` (shift
mode). What the block does at its ports is specified in the Comino-ACQ
interface. These notes tell you how to place it, feed it, clock it, constrain
it and test it on the chip.

Every figure below comes from run V2 on commit 6b9a32a unless it says
otherwise. V2 is the release run. The whole sign-off run passed on its layout,
and so did the project's own checks. The views are rebuilt from whatever
layout the flow holds, so a later layout comes with its own views.

Hand-off files
--------------

``make views`` writes the files below to ``build/flow/final/views`` from the
routed database, and prints their sizes. It needs the sign-off run on the same
layout (``build/signoff/full`` by default, or ``VIEWS_SIGNOFF``), and it stops
if that run read another DEF.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``comino_acq.gds``
     - layout with the decap and fill cells, SRAMs merged from the kit
   * - ``comino_acq.lef``
     - abstract: size, pins, obstructions, antenna data
   * - ``comino_acq.v``
     - final netlist, with the antenna diodes and without decap or fill
   * - ``comino_acq_scan.v``
     - scan-inserted netlist as stitched at global placement, before repair
   * - ``comino_acq_scan_chains.txt``
     - chain description, traced from the layout database
   * - ``comino_acq_slow.spef``, ``_typ``, ``_fast``
     - parasitics of the sign-off run at each corner
   * - ``comino_acq_fast_slow_1p08V_125C.lib`` and eight more
     - timing model of each mode at each corner (see Timing models)
   * - ``comino_acq_fast.sdc``, ``_slow``, ``_shift``
     - constraints of each mode, standing alone
   * - ``comino_acq_pins.rst``
     - the pin and strap tables of Placement and pins, for that layout

The scan netlist and the final netlist hold the same chains in the same order.
``make views`` traces both databases and stops if they differ. Repair after
scan stitching changed drive strengths and added buffers, so use the final
netlist for timing and layout checks and the scan netlist with its description
for test generation.

The three SPEF files are the sign-off command's own extraction of the routed
layout. The kit's extraction rules are nominal only, so sign-off takes the
slow corner's capacitance as nominal times 1.12 and the fast corner's as
nominal times 0.88, which the SPEF headers state as their capacitance unit.

Placement and pins
------------------

The pin edges follow the block's neighbours. The front end enters from the
west, the register host and the channel allocator sit to the north, and the
clocks, resets, mode pins and scan come from the south. Place the block so
that these edges face them. A mirrored placement swaps the edges, and the
east edge has no pins. Every signal pin is 0.20 um wide and reaches 0.72 um
into the block. The west pins are on Metal3 and the others on Metal4.

The abstract blocks Metal1 to Metal5 and TopMetal1 over the whole die, so you
route over the block on TopMetal2 only. It has no shape on TopMetal2 or
TopVia2. Each signal pin carries its antenna areas, so your antenna check sees
the gate area behind it.

The table below is generated from the abstract by ``scripts/pin_table.py``.
Positions are the pin centres along their edge, from the die's lower-left
corner.

.. include:: integration_pins.rst

Power
-----

The block's supply pins are the TopMetal1 straps in the second table above,
4 um wide and 75.6 um apart, running the full height of the core. Connect
them from your TopMetal2 straps with TopVia2 wherever they cross. Inside, the
straps reach the Metal1 rails of the cells and, through Metal5 straps, the
SRAMs' Metal4 supply pins.

Sign-off assumed that your TopMetal2 straps cross the block every 150 um, the
first 75 um above the core's lower edge (y = 86.34 um in die coordinates), and
fed the grid at those crossings only. That gives 281 feed points on each rail,
listed in ``signoff/comino_acq.sources.toml`` and written by
``scripts/power_sources.py``. If your straps are farther apart, the block's
drop grows and must be measured again with your pitch.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Static drop at search power, typical corner (31.3 mW in the drop
       analysis)
     - VDD
     - VSS
     - Limit
   * - Block, from the TopMetal2 crossings (sign-off V2)
     - 0.945 mV (0.07875%)
     - 0.750 mV (0.0625%)
     - 36 mV (3%)
   * - Left to the chip, down to the crossings
     - 35.055 mV (2.92125%)
     - 35.250 mV (2.9375%)
     -

The block's drop and yours add, so your grid must hold its own drop at the
crossing points within the second row for the sum to stay within 3% of
1.2 V.

At the typical corner in the fast mode, the block draws 31.4 mW during the
workload's search window, of which 8.4 mW is the clock network and 0.22 mW
the SRAMs (the sign-off power check). With no search queued and capture
stopped, the standard cells draw 1.466 mW against 31.539 mW in the search
window, which is 4.65% (the project's idle-power check, on the routed netlist
with its own extraction, against a limit of 15%). Neither figure includes the
decap leakage (see Fill and decap).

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

The table gives the latency of ``clk_core_out`` at the block's pin from the
source edge at the block's clock pin, and the mean arrival of ``clk_core`` at
the block's registers, which the port budgets count from. Both are taken with
a ``sg13g2_buf_4`` driving the source pin, 10 fF on ``clk_core_out``, the
sign-off parasitics and 5% derates (early to late), from the hand-off
constraints of each mode (V2).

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

The last column is the middle of the ``clk_core_out`` range less the mean
register arrival, so ``clk_core_out`` reaches its pin up to 0.053 ns after
the block's registers see the edge. A host register clocked through
your tree of delay D from ``clk_core_out`` therefore launches D + 0.053 ns
after the block's reference edge at the slow corner. Take that time from the
budget of the block's inputs (``reg_*``, ``peak_ready``). On the block's
outputs it adds to the setup budget and counts against hold, whose minimum
output delay is 0.

The timing models carry the same latency as a combinational arc to
``clk_core_out`` from the mode's source of ``clk_core``.

Clock switch rules
~~~~~~~~~~~~~~~~~~

The switch enables a branch only after the other has stopped, so
``clk_core`` never carries a pulse shorter than half a ``clk_pll`` period.
You must keep to the rules that the Comino-ACQ interface states in its section
Clocks and the clock switch:

* Hold ``clk_sel`` stable after every change, and after ``por_n`` rises, until
  ``STATUS`` shows the selected source active and the other one inactive.
* Stop ``clk_pll`` only while ``STATUS.TCXO_ACTIVE`` is 1 and
  ``STATUS.PLL_ACTIVE`` is 0. Set ``clk_sel`` back to 0 only after
  ``clk_pll`` runs again.
* Never assert ``por_n`` while the register host or the allocator runs on
  ``clk_core_out``, because it stops the clock at once.

A change of ``clk_sel`` takes effect within about three falling edges of each
source. ``clk_sel`` is synchronized inside on the falling edges of both
sources, so it needs no timing relation to either.

Power-up
~~~~~~~~

#. While the supplies come up, hold ``por_n`` and ``rst_n`` low, as the
   interface requires, and ``adc_rst_n`` low too, because the capture
   domain's sample counter starts from 0 only at its release. Hold
   ``test_mode`` at 0.
#. Set ``clk_sel`` to a source that runs: 1 for ``clk_tcxo`` while the PLL is
   not yet locked, or 0 for ``clk_pll``.
#. Release ``por_n``. The selected branch is enabled on the third falling edge
   of its source, and ``clk_core`` and ``clk_core_out`` start at the next
   rising edge of that source.
#. Release ``rst_n``. The core leaves reset at the second rising edge of
   ``clk_core`` after ``rst_n`` rises. ``reg_ack`` and ``peak_valid`` stay low
   until then, and a request held across the release is acknowledged at the
   fourth rising edge.
#. Release ``adc_rst_n`` once ``clk_adc`` runs. Its synchronizer needs two
   ``clk_adc`` edges.
#. Read ``STATUS`` before the first change of ``clk_sel``. To move from
   ``clk_tcxo`` to ``clk_pll``, wait until the PLL is locked, set ``clk_sel``
   to 0 and wait for ``STATUS.PLL_ACTIVE``.

``rst_n`` and ``adc_rst_n`` may later be used alone, while the rest runs. The
interface states what each does in its section Resets.

Port budgets
------------

The hand-off constraints are the committed mode constraints with every port
budget resolved on the routed tree. A budget counts from the clock pin of a
named register, the one nearest the mean clock arrival of its clock at the
slow, typical and fast corners at once. In V2 these are
``u_regs.dopp_step_q[20]$_DFF_PN0_`` for ``clk_core``, within 0.004 ns of
the mean, and ``u_capture.shift_q[17]$_DFF_PN0_`` for ``clk_adc`` and
``scan_clk``, within 0.002 ns. The files set
``set_propagated_clock [all_clocks]``, since the reference pins only mean
something on the built tree. Read them with the final netlist and the SPEF of
the corner. They use nothing beyond SDC commands and plain Tcl, and name only
ports and cell pins of the final netlist.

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

The slow mode has the same ports and shares at 38.46 ns: 15.385 ns for the
register port and the scan ports on ``clk_core``, 17.308 ns for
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

Read in a fresh OpenSTA session on the final netlist and each corner's SPEF,
the three files give no error and no unmatched name. ``make views`` reads
them with the kit's own cell views in ``libs.ref`` (revision 0.1.4) and
prints +1.060 ns setup and +0.304 ns hold for the fast mode at the slow
corner, and +0.064 ns hold for the shift mode at the fast corner. Sign-off
reads the flow platform's copies of the cell views, one revision older, and
gave +1.081 ns, +0.322 ns and +0.081 ns as the worst slacks of the same modes
and corners on the same layout, so the ``libs.ref`` views read up to
0.021 ns less.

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

At the fast corner the SRAMs take their -55 C view, the nearest one to
-40 C. Each model was written in a session of its own, with only its corner's
libraries and SPEF loaded, from its mode's hand-off constraints without their
driving cells, so an arc from an input does not count the driver twice. Each
holds every port, the setup and hold checks of the inputs, the
clock-to-output arcs and the ``clk_core_out`` arc. The arcs of ``clk_core``
are related to the port that it comes from in the mode: ``clk_pll`` in fast,
``clk_tcxo`` in slow and ``scan_clk`` in shift. The front-end inputs and
``scan_in[0]`` are related to ``clk_adc`` in fast and slow, and to
``scan_clk`` in shift. The fast and slow models hold 349 arcs each and the
shift models 350.

Because the nine files name the same cell, load one mode at a time for each
corner of your analysis, the one that the chip runs the block in.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arc at no input slew and 10 fF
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

The figures come from ``make views`` on commit f77c4bb, run on the release
layout (the DEF of V2, sha256 58081c0aa617) with the parasitics of the
release sign-off run on that layout. The fast-mode models of that run are
identical to those of V2 but for the library name. Every arc in the table
lies between the early and the late arrival that its own session timed at
the port, with 5% derates.

The writer leaves out exceptions with ``-through`` or ``-to`` (the crossing
bounds into the synchronizers and the lockup latch's path), so the models may
be tighter than the block on those paths. For those paths, time the block
from its netlist, SPEF and hand-off constraints.

Scan
----

Full scan uses eight chains on ``scan_clk``. Set ``test_mode`` to 1 for the
whole test: both clock test muxes then pass ``scan_clk``, the reset
synchronizers are bypassed, and ``rst_n`` and ``adc_rst_n`` reach the flops'
resets directly, so hold them high. ``scan_en`` at 1 shifts. Every clock
gate takes it on its test-enable pin, the five root gates and the 45 leaf
gates alike, so every branch and every gated register group runs while
shifting. ``scan_en`` drives 5,438 scan-enable pins (the 5,388 scan
flops and the 50 gates) through a buffer tree. Shift at 25 MHz.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 16 36

   * - Chain
     - In
     - Out
     - Flops (V2)
     - Notes
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 674
     - positions 1 to 129 on the capture branch, then the lockup latch
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 673
     -
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 674
     -
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 673
     -
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 674
     -
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 673
     -
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 674
     -
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 673
     -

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

   * - Flops off the chains (V2)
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

The project's scan shift run passes a walking one through every chain of the
routed netlist in simulation, 2,696 shift cycles of 40 ns in V2, and every
chain passes at its length.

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
fill cells elsewhere. ``flow/decap.tcl`` places ``sg13g2_decap_8`` and
``sg13g2_decap_4`` in the rows ahead of detailed routing, so the router treats
their Metal1 as an obstruction, and gaps of one to three sites take
``sg13g2_fill_1`` and ``sg13g2_fill_2``. The ECO stage lifts the fill while
it moves cells, then fills again with decap first. V2 holds 94,166 decap
cells (88,552 ``sg13g2_decap_8`` and 5,614 ``sg13g2_decap_4``) and 13,907
fill cells, and the sign-off DRC and LVS passed on that layout.

The kit gives no capacitance for its decap cells, so the block's decoupling
is an estimate. An ngspice run of the kit's cell netlists with the typical
models, without layout parasitics, gave 35.5 fF for each ``sg13g2_decap_8``
and 17.9 fF for each ``sg13g2_decap_4`` (the run record "Decap in the fill"),
which puts the block's decap near 3.2 nF between VDD and VSS. The decap
leakage, about 72 uW at the typical corner by the kit's Liberty, is not in
the power figures above, because the final netlist leaves out physical-only
cells. The block adds no metal fill of its own.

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
   * - Inside the SRAMs
     - DRC and LVS treat the kit's macros as black boxes. They rest on the
       kit's own verification of the macros.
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
   * - Decap capacitance and leakage
     - The kit gives no capacitance for its decap cells, so the 3.2 nF is an
       ngspice estimate, and the 72 uW of decap leakage is left out of the
       power figures, as in Fill and decap.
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
     - 24 of 18,635 compare points, ``u_metric.high_low_1_q[10]`` to
       ``[12]`` among them, rest on 64 random runs of 20,000 cycles rather
       than a proof. The routed netlist is proved equal to the synthesized
       one at every point.
   * - The PLL branch's power-on synchronizer
     - The mutant that holds the first stage of this synchronizer
       (``u_clock_switch.pll_por_meta_q``) at 1 survives the testbench,
       because the select synchronizer holds the PLL enable low through the
       same falling edges.

How the views are checked
-------------------------

``make views`` checks each view as it writes it, and fails on the first
fault:

* the sign-off run read the same DEF as the views (by its recorded digest),
* each chain is traced from ``scan_out`` to ``scan_in`` in both databases, no
  flop sits on two chains, every flop off the chains matches a scan rule, and
  the two orders agree (for V2 the description's chain lengths and end flops
  also matched those that the scan shift run traced in the final netlist),
* the abstract has the die's size, every signal pin on its edge of the port
  table on Metal2 to Metal5, supply pins on TopMetal1 alone, whole-die
  obstructions on Metal1 to Metal5 and nothing on TopMetal2 or TopVia2,
* each of the nine timing models holds every port, and its arcs to
  ``clk_core_out`` and to ``reg_ack`` from the mode's source of ``clk_core``
  lie between 0.75 times the early and 1.25 times the late arrival that the
  session timed at the port,
* each constraint file reads into a fresh OpenSTA session on the final netlist
  and one corner's SPEF with no error and no warning.

Each check was seen to fail once on a bad input. The figures in the timing
model's message below are from the layout of run S5 (commit 97a03f0). A copy
of the fast constraints with ``reg_req`` misspelt failed with ``Warning 366:
... port 'reg_rqe' not found``, and one with ``reg_wdata[*]`` misspelt failed
on an error from the reader. A fast model written from the slow corner
failed with ``clk_pll to clk_core_out is 1.810 ns in the model, against
0.722 to 0.831 ns``. An abstract with a TopMetal2 obstruction and ``rst_n``
moved off its edge failed on both, a database with one SCD pin cut failed
with ``chain 7 is open``, and a sign-off run on an earlier layout failed the
digest check.

The model check of each mode was seen to fail on the release layout, in
sessions beside the views run above. A copy of ``flow/timing_model.tcl``
that deleted the group of pin ``reg_ack`` from the shift model at the typical
corner, after writing it and before checking it, failed with ``ports missing
from the model: reg_ack``. A slow-mode model written from the fast
constraints failed with ``no arc from clk_tcxo to clk_core_out in the
model``.

Revision 1.1
------------

Revision 1.1 adds the block count of the Comino-ACQ interface (section
Revision 1.1): ``ID`` [15:8] reads 0x02, ``STATUS`` [30:28] reads the count,
and ``peak_data`` [63:61] carry the count of the block that produced each
report. It was built as an ECO on the release 1.0 layout, so for the chip it
is the same block with new meaning on three output bits. The figures in this
section come from release run V5 of revision 1.1, and ``make eco1-views``
writes its views to ``build/eco1/final/views``, with the same files and names
as for 1.0.

What stays as in 1.0
~~~~~~~~~~~~~~~~~~~~

The sign-off command's frozen check compared the revision's layout with the
1.0 layout and found every port, pin shape, pin order, the die and the core
unchanged, and no 1.0 cell moved. The abstract, the supply pins, the power
grid, the clocks, the mode constraints and the port budgets are those of 1.0,
so the placement, power, clock and constraint sections above hold for both
revisions. The block draws the same power within the figures' precision: the
idle against search power is 4.71% in revision 1.1 against 4.65% in 1.0.

The tag at the link
~~~~~~~~~~~~~~~~~~~

``peak_data`` [63:61] leave through the same head-register flops as the other
report bits, which already drove those three outputs in 1.0 with zeros, so
their clock-to-output and hold at the link are those of the rest of the bus.
The revision's path report gives, at the slow corner in the fast mode, a
worst setup slack of 1.120 ns on the three bits against 1.090 ns on the whole
bus, and at the fast corner a worst hold slack of 0.790 ns against 0.760 ns.
The Liberty models of each mode carry arcs to the three bits as to every
other output.

The allocator may use the tag only as the interface allows. Tags are told
apart only between two core resets, so your chip must reset the allocator, or
make it drop its queued reports, whenever it asserts ``rst_n``, and it must
not read two equal tags as one block when eight ``START`` commands can lie
between them.

Scan chains
~~~~~~~~~~~

The three count flops joined chain 3 just ahead of ``start_q``, and the three
report-word flops that the revision no longer reads left chain 4. Regenerate
your patterns from the revision's scan netlist and chain description.

.. list-table::
   :header-rows: 1

   * - Chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 1.0 flops
     - 674
     - 673
     - 674
     - 673
     - 674
     - 673
     - 674
     - 673
   * - 1.1 flops
     - 674
     - 673
     - 674
     - 676
     - 671
     - 673
     - 674
     - 673

``scan_en`` still reaches 5,438 scan-enable pins, since the revision adds
three scan flops and removes three.

Revision 2.0
------------

Revision 2.0 has 32 correlator taps where 1.0 and 1.1 have 26, so a search
pass tests 32 code phases of one bin in the same dwell, and a search block
covers 16 bins (the Comino-ACQ interface, section Revision 2.0). ``ID``
[7:0] reads 0x20, and everything of revision 1.1 stays. The block was laid
out anew in the same outline and pin plan. Release 2.0 is commit 00566e3,
whose release run V7 rebuilt the layout of run V6 byte for byte. The figures
in this section come from run V6 on commit cb9c333, and ``make r2-views`` writes the revision's
views to ``build/r2/flow/final/views``, with the same files and names as for
1.0.

What stays as in 1.0
~~~~~~~~~~~~~~~~~~~~

The sign-off command's frozen check compared the 2.0 layout with the 1.0
layout and found every port, pin shape and pin order, the die and the core
unchanged, so the block drops into the slot of 1.0. The supply pins, the
power grid and its feed points, the mode constraints and the port budgets
are those of 1.0, and the sections above on placement, power, clock
switching, power-up and budgets hold for 2.0. The block's own static drop
is 0.104% of 1.2 V at the workload's search power, against 0.079% for 1.0,
well inside the share of the drop that the Power section leaves to your
grid.

Power
~~~~~

At the typical corner in the fast mode the block draws 33.9 mW in the
workload's search window, against 31.4 mW in 1.0, because six more taps
accumulate in every cycle. The clock network takes 7.4 mW of it, less than
the 8.4 mW of 1.0, and the SRAMs 0.23 mW (the sign-off power check). With no
search queued and capture stopped the standard cells draw 1.503 mW against
34.377 mW, which is 4.37% (the project's idle-power check, limit 15%). The
decap leakage is not included, as for 1.0.

Clock output latency
~~~~~~~~~~~~~~~~~~~~

The clock tree of 2.0 is new, so ``clk_core_out`` and the register mean have
new latencies. They are taken as in Clocks above, from the revision's
hand-off constraints of each mode.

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
     - 2.121 to 2.411
     - 2.129
     - +0.137
   * -
     - typical
     - 1.315 to 1.505
     - 1.337
     - +0.073
   * -
     - fast
     - 0.865 to 0.996
     - 0.888
     - +0.042
   * - slow, ``clk_tcxo``
     - slow
     - 2.146 to 2.435
     - 2.154
     - +0.137
   * -
     - typical
     - 1.331 to 1.519
     - 1.352
     - +0.073
   * -
     - fast
     - 0.875 to 1.004
     - 0.897
     - +0.042
   * - shift, ``scan_clk``
     - slow
     - 2.053 to 2.311
     - 2.045
     - +0.137
   * -
     - typical
     - 1.256 to 1.423
     - 1.266
     - +0.073
   * -
     - fast
     - 0.814 to 0.926
     - 0.828
     - +0.042

``clk_core_out`` now reaches its pin up to 0.137 ns after the block's
registers see the edge at the slow corner, where 1.0 gives 0.053 ns. The
register mean moved 0.068 ns later than in 1.0 and ``clk_core_out`` 0.152 ns
later. Take the larger figure from the budget of the
block's inputs if your host or allocator runs from ``clk_core_out``. The
sign-off command's port checks passed on the revision with these latencies.

Scan chains
~~~~~~~~~~~

The chains are stitched by the same rule as in 1.0 and hold the 480 more
flops of the added taps. Regenerate your patterns from the revision's scan
netlist and chain description: each pattern needs 734 shift cycles where
1.0 needs 674.

.. list-table::
   :header-rows: 1

   * - Chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 1.0 flops
     - 674
     - 673
     - 674
     - 673
     - 674
     - 673
     - 674
     - 673
   * - 2.0 flops
     - 734
     - 733
     - 734
     - 733
     - 734
     - 733
     - 734
     - 733

``scan_en`` reaches 5,918 scan-enable pins, and every chain shifts in the
scan shift run of the final netlist.

Revision 2.1
------------

Revision 2.1 is revision 2.0 with spare cells in its free sites and one more
read-only register, ``STEPPING`` at 0x12, which tells one mask set of the
block from the next (the Comino-ACQ interface, section Revision 2.1). With
them a later fix can be made in the metal masks alone. The revision was
built on the routed 2.0 database, and no cell of 2.0 was moved, resized or
removed. The sign-off figures of 2.1 in this section come from run V8, and
``make r21-views`` writes the revision's views to ``build/r21/final/views``,
with the same files and names as for 1.0 and a spare-cell list.

What stays as in 2.0
~~~~~~~~~~~~~~~~~~~~

The sign-off command's frozen check holds the 2.1 layout to the 2.0 layout
in every port, pin shape and pin order, the outline, the place of every 2.0
cell and the clock tree, so the block drops into the slot of 2.0. The
abstract, the supply pins, the power grid and its feed points, the mode
constraints and the port budgets are those of 2.0, and the section Revision
2.0 above holds for 2.1. The timing at the ports and the latency of
``clk_core_out`` stay those of 2.0 to within the sign-off figures of run V8,
which its run record gives beside those of 2.0 from run V6: the worst setup
and hold slacks move by less than 0.001 ns (+1.042 ns in fast mode at the
slow corner, +0.090 ns hold), clk_core insertion is 2.427 / 2.450 ns at the
slow corner as in 2.0, and the workload power is 33.937 mW against 33.933
mW. The spares' leakage is in that figure; the block's leakage fell by
0.0009 mW all the same, since the spares took the place of 1,142 decap
cells.

The spares are on no scan chain, so the chain lengths and the scan-enable
load of 2.0 stay. The stepping field's decode changes the
capture logic of ``rdata_q[3:0]``, so generate the patterns of 2.1 from its
own scan netlist and chain description.

The STEPPING register
~~~~~~~~~~~~~~~~~~~~~

``STEPPING`` [3:0] reads 1 on 2.1 and one more on each metal-only revision
after it, and 2.0 reads 0 at that address. Record the value with each mask
set that you release, so that software and test can tell the dies apart.
The Comino-ACQ interface (section Revision 2.1) gives the register and what
follows the value 15.

Spare cells
~~~~~~~~~~~

The block holds 74 clusters of 14 spare cells, placed so that every
register lies within 150 um of a cluster's centre. The mix and its reasons
are in the Comino-ACQ plan (section Revision 2.1). ``make r21-views`` writes
``build/r21/final/views/comino_acq_spares.csv`` from the final DEF
(``scripts/spare_list.py``), with one row for each spare cell and each
stepping tie cell.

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

``scripts/spare_list.py`` writes the same list from the final DEF of a fix,
with the new nets of the spares that it used.

Masks of a metal-only fix
~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only fix changes only Metal1 to Metal4 and Via1 to Via3 of the
block. The base layers, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and
TopMetal2 stay as in 2.1. A net with wiring on Via4 or Metal5 (a held net)
can neither gain nor lose a pin in a fix. The metal-only stage writes the
held nets of its starting layout to
``build/r21m/flow/results/ihp-sg13g2/comino_acq/base/r21m_0_held.txt``
(``scripts/metal_route.py held``). Check the nets of a fix against this list
before you write the change file. A fix that needs a held net, or a route on
Metal5, is not metal-only, and the masks that it changes are then for the
chip to decide.

Metal-only procedure
~~~~~~~~~~~~~~~~~~~~

A fix is made in the steps below, which the rehearsal of the Comino-ACQ
plan (section Revision 2.1) went through once on the 2.1 layout.

1. Write the fix as an RTL patch and a testbench patch on the sources of
   the released revision, with a check that fails on the released revision
   and passes on the fix. Synthesis of the patched sources is the reference
   of the equivalence check.
2. Step ``STEPPING`` by one in the RTL patch, and check the new value in
   the testbench patch.
3. Choose the spares from the spare list, nearest the logic that the fix
   changes, and check their nets against the held-net list. Clock a spare
   flop by the leaf rule of the Comino-ACQ plan (section Revision 2.1),
   which may split a full leaf with the cluster's buffer. Connect the
   cluster's diode to a new net that runs far to a small input. A fix that
   takes cells from a second cluster must be timed on its own layout before
   it is taken.
4. Write the change file. Its statements (``stepping``, ``net``, ``new`` and
   ``connect``) are given in the same section of the plan, and
   ``eco/rehearsal.change`` is an example, with these lines among others:

   .. code-block:: text

      stepping 2

      net error reg:u_regs.irq_status_q[4]/Q
      new seen spare_c50_flop_0/Q
      connect spare_c50_flop_0/CLK leaf:u_regs.start_q

5. Run the stage with ``make r21m-final R21M_CHANGE=`` and the absolute
   path of the change file, or by the same recipe with another build
   folder. Read its record (``eco.txt``) for the leaf that each spare flop
   took and its distance, the used spares (``used.txt``), the routed and
   moved nets, and the antenna report.
6. Sign off with a configuration like ``signoff/comino_acq_r21_metal.toml``.
   Its ``[frozen]`` start is the final DEF of the released layout, it keeps
   the ports, pins, pin order, outline, base layers and clock tree (except
   the spares that the fix puts on the tree), and its ``layers`` are the
   held masks. Run the own checks on the new layout as ``make
   r21m-own-checks`` does, with the spare check given the used spares and
   the new ``STEPPING``, and the clock check for the load and skew of the
   leaf that changed.
7. Generate the test patterns again from the new netlist, and measure their
   coverage. A used spare flop stays off the scan chains but captures in
   every scan capture cycle, so the patterns of the released revision no
   longer match the fixed die.
8. Write the views of the new layout as ``make r21-views`` does, and time
   the chip with its Liberty models, SPEF and constraints.
9. Release the changed masks, Metal1 to Metal4 and Via1 to Via3, with the
   new ``STEPPING`` value. Run the chip's metal fill and LVS over the block
   again on them.
