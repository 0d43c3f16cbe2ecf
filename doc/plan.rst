Comino-ACQ plan
===============

Comino-ACQ searches a 4 ms snapshot of the Galileo E1 signal for the pilot
code of one satellite. The front end's samples (2-bit I and Q at 4.092 Msps on
``clk_adc``) are captured once into four two-port SRAMs and then replayed on
``clk_core``, once for each Doppler bin of a search block. In each replay pass
(a dwell) the carrier of the bin under test is wiped off, and 32 correlator
taps correlate the 16,368 samples with a sine-phased and a cosine-phased
BOC(1,1) replica at quarter-chip spacing. At the end of the pass the tap sums
are dumped, one tap a cycle, into a partial-sum SRAM and into the metric
pipeline. The metric adds the sine and cosine powers, which cancels the side
peaks half a chip out, and accumulates it into a non-coherent sum for each
code phase and bin. The strongest cells of the last snapshot become
candidates. Each candidate is dwelled again with the window centred on it, and
those that pass the threshold and side-peak checks leave as 64-bit reports on
the peak link to the channel allocator. Each report carries the count of the
search block that found it. A host controls the block through a request and
acknowledge register port.

This plan specifies revision 2.2, the released revision (commit 52a1db9),
which is revision 2.1 with a fix of the search scheduler made in the metal
masks alone. The design is one flat level, ``comino_acq``, with nine SRAM
macros in IHP SG13G2. The RTL of 2.1 synthesizes to 30,853 cells at 32 taps
(run V8), and the layout adds 1,054 cells for a stepping field that tells
one mask set from the next and for 74 clusters of spare cells, so that a
fault found after tape-out can be fixed in the metal masks alone. The block
runs at 120 MHz from ``clk_pll`` at the slow corner (1.08 V, 125 C) in the
fast mode, at 26 MHz from ``clk_tcxo`` with the PLL stopped in the slow
mode, and from ``scan_clk`` in the shift mode, all on one layout. A flat layout of this size takes minutes, whereas a hardened
correlator would add abstracts, boundary antenna work and an IR budget split
between levels, for no gain.

The layout of 2.1 is the routed layout of revision 2.0 (final DEF sha256
646f25d7aeb9), to which a base-layer stage adds the stepping field and the
spares without moving, resizing or removing a cell of 2.0 (final DEF sha256
f7de6fd1c365). What this plan says of the floorplan, placement, clock tree,
power grid and scan chains of 2.0 therefore holds for 2.1. Run V8 recorded the
figures of 2.1, and release run V9 rebuilt the layout byte for byte and signed
it off against that record (the run record "Sign-off runs", section "Run V9:
release 2.1 compared with its record").

The layout of 2.2 is the final 2.1 layout with nine spare cells and two
stepping bits reconnected in Metal1 to Metal4 by the metal-only stage (final
DEF sha256 52257ddae06e), as given under Revision 2.2. It adds, removes,
moves or resizes no cell, so what this plan says of the layout of 2.1 holds
for 2.2 outside the nets that the change routes. Run V13 recorded the
figures of 2.2 (the run record "Revision 2.2"). The timing, clock, power,
drop and scan figures of 2.2 are those of 2.1 except the worst hold slack,
+0.089 ns against +0.090 ns, the workload's power, 33.938 mW against 33.937
mW, of which the clock network 7.440 mW against 7.439 mW, and the idle power
given under Verification. The release run of 2.2, run V14, repeats the build and
sign-off on a clean clone of commit 52a1db9 and compares the figures with
the record of V13.

The behaviour at the ports and registers is specified in the
Comino-ACQ interface, and the signals between units in the
Comino-ACQ units and their interfaces. Where this plan differs from those two
documents, they are right. What revisions 2.1, 2.0 and 1.1 and release 1.0
do differently is given in the last section, Earlier revisions.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 16 40 12 12

   * - Module
     - Clock branch
     - Function
     - Cells planned
     - Cells placed
   * - ``acq_capture``
     - ``clk_capture``, ``clk_adc_root``
     - sample counter, capture handshake, packs 8 samples a word into port A
       of the four capture SRAMs
     - 500
     - 376
   * - ``acq_replay``
     - ``clk_replay``
     - reads port B, one word every 8 cycles, and presents one sample a cycle
     - 400
     - 323
   * - ``acq_carrier``
     - ``clk_replay``
     - 32-bit carrier NCO for the bin under test, and the mixer
     - 600
     - 230
   * - ``acq_replica``
     - ``clk_replay``
     - two code banks (ping-pong), chip and subcarrier generation, 32-stage
       delay line with a parallel load
     - 600
     - 627
   * - ``acq_correlator``, ``acq_tap``
     - ``clk_corr``
     - 32 taps, each with a sine and a cosine complex accumulator,
       registered sample broadcast, dump chain
     - 20,000
     - 14,149
   * - ``acq_metric``
     - ``clk_metric``
     - partial-sum writes, four squarers, sine plus cosine power,
       non-coherent read-modify-write
     - 3,500
     - 2,541
   * - ``acq_validate``
     - ``clk_metric``
     - best-peak list with one-cycle insertion, re-dwell sums, threshold and
       side-peak checks
     - 2,000
     - 3,133
   * - ``acq_scheduler``
     - ``clk_root``
     - search sequencing, re-dwell, capture requests, root clock-gate enables
     - 800
     - 941
   * - ``acq_regs``
     - ``clk_root``, ``clk_regfile``
     - register port, registers with the block count and ``STEPPING``, host
       access to the code, partial-sum and non-coherent SRAMs
     - 2,000
     - 997
   * - ``acq_report``
     - ``clk_root``
     - peak-report link with a 4-entry FIFO, each entry tagged with the
       block count
     - 400
     - 635
   * - ``acq_clock_switch``, ``acq_reset_sync``, ``acq_sync``,
       ``acq_clock_gate``, SRAM wrappers, top level
     - all
     - clock switch, test muxes, resets, synchronizers, wrappers of kit cells
       and macros
     - 200
     - 12,164 with the clock tree, scan and repair buffers

The planned cells are the estimate made before the first synthesis. The placed
cells are those of the placed 2.0 design, counted by ``make r2-unit-picture``,
which 2.1 keeps in place. Every build of 2.0 gives the same placement, but no
record in ``runs/`` keeps these counts. The synthesized correlator is smaller
than its 20,000 and the other units larger than their 11,000 together, at
about the planned total.

Every SRAM, clock gate, clock mux and synchronizer is used through a wrapper
that instantiates kit cells (``sg13g2_slgcp_1`` for the gates, plain
``sg13g2_*`` gates for the switch), so that synthesis cannot restructure the
clock logic. The read logic of ``STEPPING`` is the exception to the rule that
every cell comes from synthesis. It is added to the routed layout beside the
register port's read data, as given under Stepping field.

The block count is ``block_q`` in ``acq_regs``, three flops beside ``start_q``
on ``clk_root``, reset by the core reset. It adds 1 when the register port
accepts a ``START`` write, from the same term that sets ``start_q``, so it
steps on the edge that raises ``reg_ack`` for the write. ``STATUS`` [30:28]
reads it. ``acq_report`` takes ``block_count`` into bits 63:61 of each FIFO
entry at the push, in place of the report word's bits 63:61, and
``comino_acq`` wires it from ``acq_regs`` to ``acq_report``. The scheduler
raises ``busy_q`` on the edge after ``start_q``. Its restart after a
capture-domain reset event does not pass through ``start_q``, so it does not
step the count. Besides the restart that it arms while ``busy_q`` is set,
the scheduler of 2.2 arms ``restart_q`` when ``start_cmd`` meets the event of
that cycle or of the cycle before (``lost_event`` or ``snap_lost_q``),
unless ``use_held`` is set with ``nc_count`` at 1, and clears ``restart_q``
on the branches that end a block, those that set ``done_q``. The
Comino-ACQ interface, section "Resets", gives the rule. After the last
push of a block, ``acq_validate`` takes two edges (compare, then decide) for
each later entry of the list that it does not report, then raises
``judge_done``, and ``busy_q`` falls at the next edge. ``busy_q`` therefore
falls at least two edges after the last push, so no ``START`` can step the
count while a report of the block is still to be pushed. Nothing reads
``acq_validate``'s report bits 63:61, so synthesis removes those three flops
as dead logic. What the host and the allocator see of the count is given in
the Comino-ACQ interface, section "Block count".

Tap count
---------

TAPS is 32, the count that the requirements planned. It was set by trial
syntheses of the RTL of revision 1.1 at four tap counts, with the project's
synthesis script at the slow corner and the fast-mode constraints
(``make r2-trial``). The cell counts are those of the size check, from run T2
in the run record "Synthesis and the tap count", section "Revision 2.0".

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - TAPS
     - Cells
     - Registers
     - Against 31,000
   * - 26
     - 27,644
     - 5,408
     - -10.8%
   * - 31
     - 30,510
     - 5,808
     - -1.6%
   * - 32
     - 31,083
     - 5,888
     - +0.3%
   * - 33
     - 31,510
     - 5,980
     - +1.6%

32 is the count that comes nearest 31,000 cells, and it lies inside the
accepted range of 24 to 48. Each tap adds about 570 cells and 80 registers
(5,888 registers at 32 taps against 5,408 at 26). The 80 registers match the
four 19-bit accumulators of a tap, its two replica flops and its sine and
cosine bits of the delay line. At 32 taps one sample fans out to the 64
complex accumulators that the requirements name as a hazard, and the layout of
2.0 carries that load (see Placement by unit). ``ID`` [7:0] reads 0x20 and
``ID`` [15:8] reads 0x02.

Synthesis of the 2.1 sources folds the constant ``STEPPING`` into the read
logic of ``rdata_q`` and gives 30,853 cells (run V8), inside the size check's
27,900 to 34,100. No record traces the 230 cells between this count and the
31,083 of the 2.0 sources.

Datapath numbers
----------------

Each unit that depends on the tap count takes TAPS from the top's parameter.
The tap indices are 6 bits wide, the decision counter 7 bits and the cell
address 9 bits, and at 32 taps they reach 31, 48 and 511.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Format
   * - Front-end sample
     - 2-bit I and 2-bit Q, values +-1 and +-3, one every fourth ``clk_adc``
       cycle, marked by ``fe_strobe``
   * - Snapshot
     - 16,368 samples (one code period), 8 to a 32-bit word, 2,046 words over
       four 512x32 SRAMs
   * - Carrier
     - 32-bit phase accumulator stepped once a sample, top 3 phase bits to
       levels +-1 and +-2
   * - Wiped sample
     - 5-bit signed I and Q, largest magnitude 9 (3 x 2 + 3 x 1)
   * - Replica
     - code chip times the sine-phased or cosine-phased subcarrier, 4 samples
       a chip, delay line of 32 stages one sample apart, loaded in parallel
       from two code words
   * - Sample broadcast
     - two register levels, the first driving one copy for each group of 8
       taps, four copies of 8 taps (16 complex accumulators) each
   * - Accumulator
     - 19-bit signed, four a tap (sine I, sine Q, cosine I, cosine Q), so each
       sample feeds 64 complex accumulators
   * - Dump word
     - 64 bits a tap, four 16-bit values after a right shift of 0 to 3 with
       saturation
   * - Metric
     - Is^2 + Qs^2 + Ic^2 + Qc^2 of the dump word, 32 bits, saturating
   * - Non-coherent sum
     - 32 bits, saturating, one per cell
   * - Cell address
     - ``bin * 32 + tap``, so a block holds floor(512 / 32) = 16 bins in
       cells 0 to 511, which fill the partial-sum and non-coherent SRAMs
   * - Re-dwell centre taps
     - TAPS / 2 - 2 to TAPS / 2 + 2, taps 14 to 18

The accumulator width follows from the longest snapshot. A sum of 16,368
products of magnitude at most 9 stays within 147,312, which needs 18 bits of
magnitude, so the sums are exact in 19 bits. The code is 255 words and 12
chips long, so the chip counters wrap at 4,092 and window starts at 16,368,
and every pass crosses the wrap.

The parallel load of the delay line reads two code words. With the window's
quarter-chip offset, 32 stages span at most 9 chips from the start chip, so no
stage needs a chip beyond the 24th of the 32 that the two words hold, or the
20th of the 28 that words 255 and 0 hold at the code wrap.

The copies of the sample broadcast stay apart in synthesis, so each of the
four drives exactly 8 taps.

Dwell pipeline and decision timing
----------------------------------

A pass replays the snapshot one sample a cycle. The capture SRAMs give 8
samples a read, so replay reads one word every 8 cycles. After the last sample
the accumulators shift out through the dump chain, one tap a cycle, for TAPS
cycles. Each dump word is written to the partial-sum bank that the host does
not read and enters the metric pipeline (squarers in two stages, sum,
non-coherent read-modify-write, at most 8 stages). The pass's maximum and the
metrics two taps either side of it are held in registers as they stream past,
so the side-peak check reads nothing back from an SRAM.

.. list-table::
   :header-rows: 1
   :widths: 58 22 20

   * - Event
     - Cycles after the pass's last sample
     - At 32 taps
   * - Last dump word leaves the accumulators (``pass_acc_free``)
     - TAPS
     - 32
   * - Decision taken (``pass_decided``)
     - at most TAPS + 16
     - 48
   * - First sample of the next search pass, or of a re-dwell pass after a
       re-dwell pass
     - at most TAPS + 20
     - 52
   * - First sample of the first re-dwell pass after the search
     - at most TAPS + 24
     - 56

The decision bound of TAPS + 16 cycles, 48 at 32 taps, is held by an assertion
in ``acq_validate``. Because a full-length pass is exactly one code period,
the delay line already holds the next window's first replica samples when a
search pass ends, and the next pass needs no load. A re-dwell pass starts from
a different window, so the delay line is loaded in parallel from two code
words. Only the first re-dwell pass after the search waits for a decision,
that on the last search pass, and it starts at most 8 cycles after it. A later
re-dwell pass does not need the decision on the pass before it, because its
window is already in the best-peak list, so its delay line is loaded as soon
as the accumulators are free and it starts within TAPS + 20 cycles of the last
sample. These are the bounds in the
Comino-ACQ interface, section "Throughput". The redwell bench run times every
pass against them, and it passes on 2.1 (runs V8 and V9). Its intervals at 32
taps are kept in no record. Those measured at 26 taps are given under Release
1.0.

Throughput is measured on a held snapshot, because a capture cannot overlap
the passes that read the same snapshot. A capture takes 8 x ``SNAP_LEN``
strobes plus up to 16,368 strobes of wait for the sample counter, which at
full length is 4 to 8 ms (480,000 to 960,000 core cycles at 120 MHz). The
workload captures once, then runs a search block of at least 8 passes with
``USE_HELD`` set and ``NC_COUNT`` at 1. It prints ``FIGURE dwell_cycles N``
(core cycles from the acknowledge of ``START`` to the done interrupt, divided
by the passes), ``FIGURE taps N`` and ``FIGURE capture_cycles N``. The goal is
``dwell_cycles - taps`` of at most 16,392, that is 16,368 + 24, so a dwell may
take 16,424 cycles at 32 taps.

A next-bin pass at full length takes at most 16,368 + TAPS + 20 = 16,420
cycles, 4 under the 16,424 that the goal allows a pass on average. Those 4
cycles a search pass pay for the start of the block and for the judging and
last reports at its end. Both the pass bound and the goal grow with TAPS, so
the 4 cycles do not depend on the tap count. Only the first re-dwell pass may
use TAPS + 24, and later ones keep TAPS + 20. The workload must keep
``peak_ready`` high, because a full peak FIFO holds back ``DONE``. On 2.1 the
workload gave 16,414 dwell cycles, an overhead of 16,382 against the goal's
16,392, and 480,044 capture cycles (run V8, ``runs/signoff.csv``).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 16 24

   * - Instance
     - Kit macro (size in um)
     - Function
     - Clock branch
     - Ports
   * - ``u_cap_ram0..3``
     - RM_IHPSG13_2P_512x32_c2_bm_bist (685.49 x 219.77)
     - snapshot
     - ``clk_capture``, ``clk_replay``
     - A writes on ``clk_adc``, B reads on ``clk_core``
   * - ``u_code_ram0..1``
     - RM_IHPSG13_1P_256x16_c2_bm_bist (236.8 x 118.78)
     - PRN code, ping-pong
     - ``clk_replay``
     - host write or replica read
   * - ``u_ps_ram0..1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist (784.48 x 191.34)
     - partial sums, ping-pong
     - ``clk_metric``
     - dump write or host read
   * - ``u_nc_ram``
     - RM_IHPSG13_2P_512x32_c2_bm_bist (685.49 x 219.77)
     - non-coherent sums
     - ``clk_metric``
     - A writes, B reads, both on ``clk_core``

At the slow corner the 512-word macros give read data 6.4 to 6.7 ns after the
clock, and the 256x16 about 5.0 ns. The read margin at 120 MHz is derived
below for the worst read pin (6.645 ns from the Liberty).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - Clock period in the fast mode
     - 8.333
   * - Read data with 5% OCV (6.645 x 1.05)
     - 6.98
   * - Setup uncertainty (3%)
     - 0.25
   * - Flop setup
     - 0.30
   * - Margin with the SRAM clock pin at the register clock
     - 0.81
   * - Margin with the SRAM clock pin tapped 0.3 to 0.5 ns early
     - 1.11 to 1.31

So little is left that every read data bit is registered by a flop at the
macro's pin edge, with no logic between. The read outputs allow only 64 fF,
about 350 um of wire at 0.18 fF/um, which also keeps the flop at the pin. The
SRAM inputs need 0.85 to 1.03 ns of hold at the slow corner. Each SRAM is
therefore clocked from the same root gate as its own logic, with its clock pin
tapped 0.3 to 0.5 ns ahead of that logic's registers. The early tap widens the
read margin and takes the same amount off the hold that delay cells must make
up. The offset is reported beside the register skew. The worst setup path of
the block is an SRAM read into the flops at its pins, that of ``u_nc_ram``
with +1.042 ns in the fast mode at the slow corner on 2.0 (run V6). Run V8
gave 2.1 the same worst slack, and its worst paths are kept in no record.

The taps are placed after the clock tree on placement estimates
(``flow/cts.tcl``) and trimmed on the routed, extracted layout in the ECO
stage at the end of the flow (``flow/eco_taps.tcl``). That stage moves each
tap along its branch's tree, then steps a pad cell at the macro pin until the
pin leads by 0.42 ns on the late arrival, the middle of the window once the 5%
late derate is counted, and writes each tap's lead to ``eco.txt`` beside the
final views. The layout of 2.0, and so of 2.1, needs two changes to this, both
for the write clocks of the two lower capture SRAMs. The capture gate sits at
the upper capture channel, and those two pins are fed from the gate's own
output over some 600 um of wire, which is as early as that branch goes. Under
the tree of 2.0 the capture registers came so early that the two pins led them
by only 0.27 and 0.29 ns at sign-off's slow extraction (run R1 in
the run record "Sign-off runs"). The hook after the tree (``flow/cts_r2.tcl``)
therefore puts one ``sg13g2_buf_4`` between the capture gate and the root of
its register tree before the common hook sets the taps. The capture branch
runs on ``clk_adc``, whose 61 ns period leaves its paths far from any limit.
The ECO stage's tap session (``flow/eco_taps_r2.tcl``) then trims the taps on
the extraction with its capacitance times 1.12, as sign-off times the slow
corner, because the flow's nominal extraction had put both pins inside the
window. The run record "Clock tree of revision 2.0",
section "The capture taps", gives the figures before and after. On 2.1 the
fourteen pins lead their branches by 0.306 to 0.446 ns at the slow corner (run
V8). The base-layer stage of 2.1 does not touch a tap.

The window holds at the slow corner, where the read path binds. At the fast
corner the same cells give about half the lead, so there the clock check
requires only that each pin stays ahead of its branch. The fast-corner leads
of 2.1 are kept in no record. Those of release 1.0 are in
the run record "ECO stage and SRAM clock taps", section "The release layout",
and run R5 gave 0.145 to 0.185 ns before the leaf gates
(the run record "Clock tree and routing", section "Runs R4 and R5: tree, taps
and shift-mode hold").

The wrappers tie the BIST inputs inactive, the bit masks to write all bits and
``A_DLY`` and ``B_DLY`` to 1. All signal pins lie on the macro's bottom edge
in Metal2, the supply pins are vertical Metal4 stripes, and the macros block
Metal1 to Metal4.

Clocking
--------

Clocks and modes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 44 16 24

   * - SDC name
     - Source
     - Period (ns)
     - Modes
   * - ``clk_pll``
     - port ``clk_pll``
     - 8.333
     - fast, slow, shift
   * - ``clk_tcxo``
     - port ``clk_tcxo``
     - 38.46
     - fast, slow, shift
   * - ``clk_core``
     - generated behind the switch from ``clk_pll`` (fast) or ``clk_tcxo``
       (slow), or behind the test mux from ``scan_clk`` (shift)
     - 8.333, 38.46, 40
     - fast, slow, shift
   * - ``clk_core_out``
     - generated on output port ``clk_core_out``
     - as ``clk_core``
     - fast, slow, shift
   * - ``clk_adc``
     - port ``clk_adc``
     - 61.09
     - fast, slow
   * - ``scan_clk``
     - port ``scan_clk``
     - 40
     - shift

The modes are ``fast`` (``clk_core`` from ``clk_pll``, the main mode),
``slow`` (``clk_core`` from ``clk_tcxo``, PLL stopped) and ``shift`` (scan
shift). Each mode has its own SDC, arranged by clock and then by interface.
Setup uncertainty is 3% of each clock's period and hold uncertainty 50 ps. In
fast and slow, case analysis on the switch's branch enables leaves one source
on ``clk_core``. In shift the SDC defines ``scan_clk`` and, for the switch's
own flops, ``clk_pll`` and ``clk_tcxo``. The library gives every cell a fanout
limit of 8, and the constraints hold every net to it with
``set_max_fanout 8``, clock nets included. No design rule of 2.0 or 2.1
differs from 1.0, so neither revision adds a constraint file.

Clock switch
~~~~~~~~~~~~

The clock switch is a glitch-free mux built from kit NAND gates. ``clk_sel``
is synchronized into each source domain on the falling edge, and each branch
is enabled only after the other has been seen off, so a change of ``clk_sel``
leaves no pulse on ``clk_core`` narrower than half a ``clk_pll`` period (4,166
ps low and 4,167 ps high on the simulator's 1 ps grid). An assertion in the
switch flags both branches enabled together.

The power-on reset ``por_n`` clears both branch enables asynchronously and is
seen by the switch alone. An assertion in a high phase of ``clk_core`` cuts
that pulse short, so the core state is undefined after ``por_n``, and
``por_n`` is asserted only at power-up or while ``rst_n`` holds the core in
reset. Keeping the state through ``por_n`` would need the enables cleared
through a falling-edge stage while the source runs, which the switch does not
have. When ``por_n`` rises, the branch that ``clk_sel`` selects starts from
its own clock, so the block comes out of power-on reset on ``clk_tcxo`` with
the PLL stopped. ``rst_n`` does not act on the switch, so ``clk_core`` and
``clk_core_out`` keep running through a core reset. The rules on holding
``clk_sel`` stable and on stopping the PLL are stated in the
Comino-ACQ interface, section "Clocks and the clock switch", and the host must
follow them.

On the routed layout the switch's logic keeps this property, but the clock
itself is not exactly symmetric. The cells of the switch and of the tree delay
rising and falling edges differently, so the low phase of a steady ``clk_pll``
arrives 61 ps narrower at the root of ``clk_core`` and 19 ps narrower at
``clk_core_out`` at the slow corner (4,105 and 4,147 ps against 4,166 ps, run
K2 in the run record "Clock switch at gate level",
section "Run K2: revision 2.1"). No pulse of the switched run is narrower than
the steady clock's at any point. This distortion is added by the block to the
duty-cycle budget of ``clk_pll`` at the chip, and it stands in
``signoff/pending`` as a listed miss of the gate-level run's half-period
figure. It lies within the cells' minimum pulse widths, whose checks reported
no violation.

Test muxes and root gates
~~~~~~~~~~~~~~~~~~~~~~~~~

Behind the switch a test mux selects ``scan_clk`` when ``test_mode`` is 1, and
``clk_adc`` has its own test mux. Root clock gates sit right behind the test
muxes, so the idle-power target is met by stopping whole branches.

.. list-table::
   :header-rows: 1
   :widths: 18 20 26 36

   * - Branch
     - Gate
     - Enable flop
     - Serves
   * - ``clk_root``
     - none
     -
     - ``acq_scheduler``, the port side of ``acq_regs``, ``acq_report``, the
       enable flops, the capture handshake synchronizers, ``clk_core_out``
   * - ``clk_corr``
     - ``u_gate_corr``
     - ``acq_scheduler.en_corr``
     - ``acq_correlator``
   * - ``clk_replay``
     - ``u_gate_replay``
     - ``acq_scheduler.en_replay``
     - ``acq_replay``, ``acq_carrier``, ``acq_replica``, capture SRAM port B,
       code SRAMs
   * - ``clk_metric``
     - ``u_gate_metric``
     - ``acq_scheduler.en_metric``
     - ``acq_metric``, ``acq_validate``, partial-sum and non-coherent SRAMs
   * - ``clk_regfile``
     - ``u_gate_regfile``
     - ``acq_regs.en_regfile``
     - configuration registers
   * - ``clk_adc_root``
     - none
     -
     - sample counter, capture handshake, capture gate enable
   * - ``clk_capture``
     - ``u_gate_capture``
     - ``acq_capture.en_capture``
     - sample packer, capture SRAM port A

Each enable comes straight from its flop, with no logic between. The gate's
clock arrives at the head of the tree, about 1.8 ns ahead of the launching
flop's clock at the leaves, which leaves the enable path about 6.3 ns at 120
MHz after setup uncertainty. ``clk_core_out`` is taken from ``clk_root`` and
driven to the north edge, so the register host and the channel allocator can
run on ``clk_core``. Its latency at the pin in each mode is stated in the
Comino-ACQ integration notes, section "Clocks".

Leaf clock gates
~~~~~~~~~~~~~~~~

Inside the units, every register group of four bits or more that loads on a
shared enable, and does not load in every cycle, has a leaf gate of its own.
The leaf gates are ``acq_clock_gate`` instances like the root gates, with
``scan_en`` on the test-enable pin, and sit behind the unit's root gate or on
``clk_root`` and ``clk_adc_root``. A gated group is written without a hold
branch, so its flops take D in every cycle in which the gate opens. Where a
group also has a synchronous clear, the clear is part of the enable. The RTL
has 46 leaf gates, and synthesis keeps 45 of them, because the 7-bit counter
behind the decision-bound assertion feeds nothing else and is removed with its
gate.

.. list-table::
   :header-rows: 1
   :widths: 14 38 10 38

   * - Unit
     - Group (gates)
     - Bits
     - Enable
   * - ``acq_regs``
     - each configuration word from ``IRQ_ENABLE`` to ``PRN_TAG`` (11)
     - 4 to 32
     - ``addr_q`` equal to the word's address, behind ``u_gate_regfile``
   * - ``acq_regs``
     - read data
     - 32
     - ``req_q``, ``ack_q`` or ``mem_wait_q``
   * - ``acq_report``
     - each FIFO entry (3)
     - 64
     - a push with the write pointer on the entry
   * - ``acq_report``
     - head data
     - 64
     - ``peak_ready`` while the head is valid, else a non-empty store
   * - ``acq_scheduler``
     - plan, pass command, pass count, snapshot length
     - 22, 58, 16, 11
     - state Plan, ``launch``, START or ``launch``, START or CAPTURE
   * - ``acq_scheduler``
     - Doppler multiplier
     - 79
     - ``busy_q`` or START, and the multiplier keeps its holds
   * - ``acq_validate``
     - fields of each list entry (4)
     - 52
     - ``insert_q`` with ``beats_q`` of the entry, no ``list_clear``
   * - ``acq_validate``
     - re-dwell sums of each candidate (4)
     - 160
     - ``stream_centre`` with the candidate's index
   * - ``acq_validate``
     - judge checks, report
     - 7, 64
     - state Compare, state Decide with every check passed
   * - ``acq_metric``
     - pass context, stream word, partial-sum write data
     - 27, 79, 64
     - first dump word, ``valid_4_q``, ``dump_valid``
   * - ``acq_replica``
     - chip count, first window word, next code word, host write data
     - 12, 16, 16, 16
     - pass start or a chip end, fetch stage 3 of each word, a host launch
   * - ``acq_replay``
     - word count, read address
     - 11, 12
     - pass start or a read slot, a read slot outside the pass start
   * - ``acq_correlator``
     - dump word
     - 70
     - ``dump_take_q``
   * - ``acq_capture``
     - sample count, last word index (on ``clk_adc_root``)
     - 14, 11
     - ``strobe_q``, a request seen while idle
   * - ``acq_capture``
     - packer, write word (behind ``u_gate_capture``)
     - 42, 41
     - ``take``, ``take`` with a full word

The narrowest gated groups are the 4-bit ``NC_COUNT`` and ``SHIFTS`` words.
``acq_validate`` also gates the 7-bit counter behind its decision-bound
assertion, which synthesis removes with the assertion.

A leaf gate's clock pin is earlier in the tree than its flops, and sign-off
times the gating check, so each enable comes from a flop or from a flop
through one or two gates. Three enables are longer. ``launch`` decodes the
scheduler state, the multiplier's zero test and ``pass_acc_free`` in three
levels, because the pass command must load in the cycle in which the pass
starts. The capture packer's ``take`` decodes the handshake state and the
sample count in about four levels on the 61 ns ``clk_adc``. Where a decode
could move a cycle earlier it was moved: ``acq_metric`` decodes the re-dwell
centre taps a stage ahead into ``stream_centre``, and the configuration words
decode only the address, because ``u_gate_regfile`` already opens for one
cycle on the registered ``en_regfile``.

Three enables rest on what a group holds while its gate stays shut. The head
data of the report link is zero whenever the head is not valid, the read data
of the register port is zero whenever ``reg_ack`` is low, and the multiplier
has nothing to load while the scheduler is idle. The partial-sum write data
also takes re-dwell words, which the RAMs never write.

Groups that are not gated keep their hold muxes or run on an ungated clock:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Group
     - Reason
   * - accumulators, carrier phase, replay sample shifter, replica delay line
     - load in every cycle of a pass, and hold only between passes behind
       their root gate
   * - pipeline stages, sample broadcast, SRAM read flops, register port
       sampling, front-end registers
     - load in every cycle
   * - running maximum (``best_nc_q``, ``best_tap_q``)
     - the enable is its own 32-bit compare, with a new metric in every cycle
       of a dump
   * - SRAM address flops
     - each bank's address loads from the dump, the search or the host as the
       arbiter decides in the same cycle
   * - replica code word (``gen_word_q``)
     - the load decodes the 12-bit chip count in the cycle of the line shift
   * - ``MEM_ADDR`` pointer
     - loads on a write of ``MEM_ADDR`` and steps on each ``MEM_DATA`` access,
       a decode of the sampled port fields
   * - interrupt status
     - each bit sets on a one-cycle event and must see every cycle
   * - scheduler state, capture handshake, register port and report link
       control, root gate enables
     - run on ``clk_root`` or ``clk_adc_root`` while every branch is stopped
   * - best-peak list valid bits and count, judge state in ``acq_validate``
     - state that the list and judge state machines step under their own
       decodes
   * - synchronizers, reset synchronizers
     - sample an asynchronous level in every cycle
   * - clock switch flops
     - run on the source clocks, ahead of every gate
   * - control groups and counts of three bits or fewer, such as the block
       count ``block_q`` on ``clk_root`` and the correlator's dump count
       ``dump_count_q``
     - a gate costs more than the hold it replaces

The block count is a group of three bits, below the four bits of the rule, so
it holds on ``clk_root``. The tag bits of the FIFO entries are written behind
the entries' own leaf gates. At 32 taps the dump count stops at 32 after its
last tap, so its top bit holds a 1 between dumps through a multiplexer, where
at 26 taps it stays 0 and synthesis ties it off.

``scripts/check_gating.py`` holds a gate-level netlist to this rule. It
follows each flop's clock through buffers and inverters to the first gate,
finds the flops whose D passes their own Q through a mux or an and-or, and
fails on such a flop, or on a flop of an ungated clock, outside the groups
that ``scripts/check_gating.toml`` allows with their reasons, and on a leaf
gate with fewer than four flops. Every name of an allowed group must match a
flop of its kind, so a stale or misspelt name fails. Names that hold in some
netlists only stand under a key of their own with the netlists named, and
names of registers that older revisions lack (``u_regs.block_q``) may match
nothing. Spare flops are found by name and counted apart while their clock is
tied off, and a spare flop that a metal-only fix clocks is listed by name,
because such a fix cannot add a clock gate. Any other flop on a tie cell or a
constant fails. The figures of the synthesized netlist are in
the run record "Clock gating", section "After: leaf gates in the RTL", and
those of 2.1 in the run record "Own checks for revision 2.1: gating names,
listed misses by figure, spare cells",
section "Revision 2.1 and the rehearsal".

Clock tree
~~~~~~~~~~

The cells that the tree is built around are fixed by the RTL and the hooks:
the clock switch and the core test mux, four root gates behind that mux and
the capture gate behind the ``clk_adc`` test mux, the 45 leaf gates behind the
root gates, the SRAM clock pins tapped ahead of their branch's registers, and
the switch's own flops on short drivers of their own from the source pins,
because the tree builder would otherwise balance them against the whole
``clk_pll`` tree. The tree builder fills in the distribution between those
cells, and it was given its settings from the leaf load.

Most of the clock power is in the leaf level. A breakdown by cell of the 1.1
layout's power on the workload's search window gave 5.4 of its 8.5 mW in the
790 buffers and inverters that drive registers and SRAM clock pins (a count
that no record keeps), and 2.5 mW of that is the buffers' internal power,
mostly in sizes 4, 8 and 16 that the tree builder chose for wire lengths that
a leaf does not have (the run record "Clock tree of revision 2.0",
section "Where the power goes"). A leaf net carries eight register clock pins
of 2.9 fF each at the typical corner (``sg13g2_sdfrbpq_1``), 23.5 fF before
its wire. The library's size-2 buffer gives an edge of 150 ps, the sign-off
limit at register clock pins at the typical corner, only at about 43 fF at the
slow corner, so eight pins leave room for about 100 um of leaf wire. Sizes 4,
8 and 16 are kept for the upper levels, whose nets are hundreds of microns
long. A leaf cluster stays at eight sinks, the fanout limit, and the tree was
designed around that limit rather than by relaxing it. In
``flow/config_r2.mk`` the tree builder is given:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Setting
     - Value and reason
   * - ``-sink_clustering_size``
     - 8, the fanout limit
   * - ``-sink_clustering_buffer``
     - ``sg13g2_buf_2``, the leaf size with the least clock power of the
       trials, whose register edges stay inside the slew limit. The clock
       check reports the largest edge
   * - ``-tree_buf``
     - ``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16`` for the
       levels above the leaves
   * - ``-max_skew``
     - 0.3 ns, half the limit, which leaves room for routing

The trials behind these settings were judged at the clock tree stage, and the
chosen one and the settings of 1.0 through routing, on one placement of 2.0
(``make r2-clock-trial``). Their figures are in
the run record "Clock tree of revision 2.0",
section "Trials at the clock tree stage", and in its
section "Through routing". Cluster drivers of size 1 gave edges of 189 ps at
the slow corner and more power, with 1,640 drivers against 918. A bound of 60
um on a cluster's span, tried without inverters, gave 1,471 clusters and more
power, and upper levels of sizes 4 and 8 only gave more cells and more power.
On the workload the chosen tree draws 18.4% less clock power per register than
the tree of 1.1 (1.263 against 1.548 uW, run V6), above the 15% that was
asked. On 2.1 the clock network draws 7.439 mW of the workload's 33.937 mW at
the typical corner (run V8).

The size-2 cluster drivers cost about 0.06 ns of insertion against the
settings of 1.0 and give slower edges. The largest edge at a register clock
pin is 107 ps at the typical corner on 2.0 (run V6), inside the limit of 150
ps, and 0.173 ns at the slow corner on 2.1 (run V8,
the run record "Rehearsal of a metal-only revision", section "Clock leaves").

Clock tree budget
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part of the ``clk_core`` tree, slow corner
     - ns
   * - Head (pin buffer, switch, test mux, root gate), from the Liberty
     - 0.9
   * - Distribution to the leaves
     - 1.8
   * - Insertion delay from the block pin, limit
     - 2.7
   * - Skew over the registers, limit
     - 0.6

Both limits hold in both switch positions and at every corner. The root sits
at the south edge near x = 1,334 um, and the farthest registers (the west end
of ``u_ps_ram0``'s read flops) are about 2.6 mm of Manhattan wire away.

The first estimate took 0.69 ns/mm for the distribution and kept hand-placed
Metal5 trunks in reserve. The routed tree of release 1.0 without leaf gates
ran at about 0.43 ns/mm (2.03 ns at 2.6 mm, less the 0.9 ns head, on run R5 in
the run record "Clock tree and routing"). The leaf gates add one stage for the
flops behind them. An ``sg13g2_slgcp_1`` and the buffer below it take 0.42 to
0.48 ns at the slow corner and 0.19 to 0.22 ns at the fast corner. No record
gives that stage alone. The budget with leaf gates is therefore

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Leaf-gated path to the farthest register, slow corner
     - ns
   * - Head (pin buffer, switch, test mux, root gate)
     - 0.9
   * - Distribution, 2.6 mm at 0.43 ns/mm
     - 1.12
   * - Leaf gate and the buffer below it
     - 0.48
   * - Insertion delay
     - 2.50
   * - With the 5% late derate
     - 2.63

An ``sg13g2_slgcp_1`` has one drive strength and reaches the 150 ps clock slew
limit at about five flops, so every leaf gate with more flops gets a buffer
tree of its own from the tree builder, which balances the gated sinks against
the ungated ones. The distribution stays within its budget, so the Metal5
trunks were not built.

On the routed layout the clock check measures the insertion and the skew in
both switch positions, on sign-off's own extraction of each corner. On 2.1
(run V8) they are:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Slow corner
     - Fast corner
   * - Insertion, latest register, fast / slow switch position (limit 2.7 ns)
     - 2.427 / 2.450 ns
     - 1.028 / 1.036 ns
   * - Skew over the registers (limit 0.6 ns)
     - 0.254 ns
     - 0.113 ns
   * - SRAM clock pins ahead of their branch (0.3 to 0.5 ns)
     - 0.306 to 0.446 ns
     - ahead

Insertion keeps 0.250 ns to its limit and skew 0.346 ns. The figures of 2.0
differ from these by at most 0.002 ns
(the run record "Revision 2.1 base-layer stage",
section "Figures of 2.0 against 2.1").

The leaf gates' enables are launched by flops of the same clock. A leaf gate's
clock pin is one stage earlier than its flops, so its enable has about 6.3 ns
for logic in fast mode at the slow corner (8.333 ns, less 0.25 ns of
uncertainty, 0.6 ns of skew at the limit, 0.45 ns for the leaf stage, 0.12 ns
of variation, 0.39 ns clock to output and about 0.2 ns of setup), some 0.4 ns
less than the same logic into a flop. At the fast corner an enable that comes
straight from a flop holds while the launching flop's clock leads the gate's
by less than about 0.26 ns. Hold repair pads the enables beyond that, and
sign-off times the gating checks of every gate in every mode.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 30 38

   * - Reset
     - Domain
     - Release
     - Alone, in short
   * - ``rst_n``
     - core
     - two-flop synchronizer on ``clk_core``
     - core registers to reset values, search and capture request stop,
       clock keeps running
   * - ``adc_rst_n``
     - capture
     - two-flop synchronizer on ``clk_adc``
     - capture aborted, sample counter to 0, core keeps working and sees
       ``SNAP_LOST``
   * - ``por_n``
     - clock switch
     - in the switch, on falling edges of the selected source
     - both branches off, ``clk_core`` stops, core state undefined, only at
       power-up or with ``rst_n`` low

Each reset is asserted asynchronously. With ``test_mode`` at 1 the
synchronizers are bypassed. While the core is in reset, ``reg_ack`` and
``peak_valid`` stay low and the root gates are closed. Because the port and
link flops fall asynchronously, the interface lets ``rst_n`` be asserted only
while no register access is outstanding and ``peak_ready`` is low, or
synchronously to ``clk_core_out`` within the output budgets, rather than
giving those flops a synchronous reset of their own. ``rst_n`` also reaches
the capture domain through a third reset synchronizer, on ``clk_adc``, which
only sets the capture side's busy level (see Crossings). The exact behaviour
of each reset alone, in mid-capture and in mid-replay, is specified in the
Comino-ACQ interface, section "Resets", and the testbench checks it from
there.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Signal
     - From, to
     - Scheme
   * - ``cap_req``
     - core, capture
     - level, two-flop synchronizer
   * - ``snap_len``
     - core, capture
     - qualified by ``cap_req``, held stable while it is high
   * - ``cap_ack``, ``cap_busy``
     - capture, core
     - levels, two-flop synchronizers
   * - ``cap_lost``, ``lost_ack``
     - capture, core and back
     - four-phase levels, two-flop synchronizers
   * - ``adc_in_reset`` (``STATUS.ADC_IN_RESET`` only)
     - capture, core
     - two-flop synchronizer, not reset by ``rst_n``
   * - snapshot data
     - capture, core
     - through the capture SRAMs, read only after ``cap_ack``
   * - ``clk_sel`` and the switch's cross enables
     - async, ``clk_pll`` and ``clk_tcxo``
     - synchronizers on the falling edge in each source domain
   * - branch enables to ``STATUS.PLL_ACTIVE`` and ``STATUS.TCXO_ACTIVE``
     - ``clk_pll`` and ``clk_tcxo``, core
     - two-flop synchronizers on ``clk_root``
   * - ``rst_n``, ``adc_rst_n``
     - async, own domain
     - asynchronous assertion, synchronized release
   * - ``rst_n`` to the capture side's busy level
     - async, capture
     - asynchronous assertion, release synchronized on ``clk_adc``
   * - ``por_n``
     - async, clock switch
     - asynchronous clear of the switch's flops

The capture handshake uses levels in four phases, because toggles make false
events when one side alone is reset. The capture side starts only on a request
seen while it is idle, raises ``cap_ack`` at the end of the snapshot and drops
it when the request falls. The core acts on ``cap_ack`` only while its own
request is high.

The fourth phase must also survive a reset of the core, which drops
``cap_req`` for as little as a few nanoseconds, less than a ``clk_adc``
period. The capture side therefore drives ``cap_busy``, which is 1 from the
moment it sees a request until it has seen the request low and returned to
idle, and also while it holds ``cap_lost``. The core raises ``cap_req`` only
while its synchronized ``cap_busy`` and ``cap_ack`` are 0. The core's
synchronizer of ``cap_busy`` resets to 1, and ``rst_n`` also sets ``cap_busy``
itself until two ``clk_adc`` edges after its release, so a request that was
raised just before a core reset and is still in the capture side's
synchronizer is seen low before the next one. ``CAPTURING`` stays 1 while a
request waits. ``snap_len`` is loaded in the scheduler with each accepted
command, before the request rises, and the ``SNAP_LEN`` register is locked
while ``CAPTURING`` is 1.

A capture-domain reset sets ``cap_lost``, which stays up until the capture
side sees the core's ``lost_ack`` with its request low. The core sets
``SNAP_LOST``, clears ``SNAP_VALID``, withdraws the request and raises
``lost_ack`` when it sees ``cap_lost`` rise, and lowers ``lost_ack`` when it
falls. The event is thus seen even when it falls entirely in a clock-switch
gap or while ``por_n`` stops ``clk_core``, and the capture side accepts no
request while ``cap_lost`` is 1. While the core is in reset, ``lost_ack`` and
the core's synchronizer of ``cap_lost`` read 1, so the core acknowledges an
event without reporting it. A second capture-domain reset that begins before
the core has seen ``cap_lost`` fall can be merged with the first, which is
harmless because the core takes no capture until it has seen ``cap_lost``
fall. A reset of either side alone therefore returns the handshake to idle,
never starts a capture over a snapshot that is being replayed, and never
reports a capture that started before its request.


Floorplan
---------

Outline
~~~~~~~

The core is a 1.4:1 rectangle, wider east to west, sized so that standard
cells and macros fill 53% of it. Before the first synthesis it was estimated
as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item, estimate before the first synthesis
     - Value
   * - Standard-cell area before scan
     - 0.58 to 0.71 mm2
   * - Macro area (five 2P 512x32 at 0.1507, two 256x16 at 0.0281, two
       512x64 at 0.1501)
     - 1.110 mm2
   * - Core area at 53%
     - 3.19 to 3.43 mm2
   * - Core width, sqrt(1.4 x area)
     - 2,113 to 2,193 um
   * - Core height, width / 1.4
     - 1,509 to 1,566 um
   * - Core, rounded up
     - 2,120 to 2,200 um by 1,515 to 1,570 um

The outline was then recomputed from the first synthesis of release 1.0, at 26
taps with scan flops included (run E in
the run record "Floorplan and placement", section "Runs D and E, 26 taps: SRAM
read flops"), and frozen with the 1.0 RTL. It is the outline of every revision
since.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item, from the first synthesis at 26 taps
     - Value
   * - Standard cells
     - 520,205 um2
   * - Scan replacement, 5,378 flops
     - 78,063 um2
   * - Macros
     - 1,109,710 um2
   * - Cells and macros
     - 1,707,977 um2
   * - Core area at 53%
     - 3,222,599 um2
   * - Core, 1.4:1
     - 2,127.84 by 1,519.56 um
   * - Die, with a 10 um margin on each side, on the row grid
     - 2,148.00 by 1,542.24 um

The outline is held as ``CORE_OUTLINE`` in ``flow/config.mk``, which
``flow/config_r2.mk`` includes. A later netlist changes the utilization, not
the outline. On every run, ``flow/core.tcl`` prints the derivation for the
netlist that it is given, then the frozen outline and the starting utilization
that results, and the floorplan check fails if the placed core differs from
the frozen outline.

The block takes the slot of release 1.0 in the chip, so the outline stayed
when the tap count went to 32. With the 32-tap netlist the flow's core step
gives a starting utilization of 53.8%, and placement reaches 55%. At sign-off
the utilization of 2.1 is 55.9% (699,311 um2 of standard cells and 1,109,710
um2 of macros in a core of 3,233,381 um2, run V8), against 55.5% for 2.0 (run
V6). The requirements' 53% would need a core about 16 um wider and 12 um
taller, which the chip's slot for the block does not allow, so the outline
stays as frozen and the die area goal of the limits holds it.

Macros
~~~~~~

Coordinates are from the core's lower-left corner at 2,120 by 1,515 um. The
floorplan script scales them to the frozen outline and snaps them to the site
and row grid, keeping the macros on the north and east edges flush with them.
Only R0 and MX are used. In R0 a macro's pins face south, and in MX north.

.. list-table::
   :header-rows: 1
   :widths: 26 14 24 36

   * - Macro
     - Orientation
     - Lower-left (um)
     - Pins face
   * - ``u_cap_ram0``
     - MX
     - (0, 0)
     - north, into the lower capture channel
   * - ``u_cap_ram1``
     - R0
     - (0, 330)
     - south, into the lower capture channel
   * - ``u_cap_ram2``
     - MX
     - (0, 570)
     - north, into the upper capture channel
   * - ``u_cap_ram3``
     - R0
     - (0, 900)
     - south, into the upper capture channel
   * - ``u_ps_ram0``
     - R0
     - (0, 1,323)
     - south
   * - ``u_ps_ram1``
     - R0
     - (1,335, 1,323)
     - south
   * - ``u_code_ram0``
     - MX
     - (740, 0)
     - north, toward the replica
   * - ``u_code_ram1``
     - MX
     - (997, 0)
     - north, toward the replica
   * - ``u_nc_ram``
     - MX
     - (1,434, 0)
     - north

The capture SRAMs form a west column 1,120 um tall (four macros of 219.77 um,
two channels of 110 um and a 20 um gap between backs), which leaves 203 um
below ``u_ps_ram0``'s pins for its read flops and logic. On the frozen outline
the partial-sum SRAMs top out at 1,518.1 um, 1.4 um below the core's top edge,
and ``u_ps_ram1`` and ``u_nc_ram`` end less than 0.5 um inside the east edge.
The macros, pins, keep-outs, SRAM read flops, scan chains and power grid are
placed by the same hooks in every revision, since none of them takes the tap
count as a setting.

Channels and halos
~~~~~~~~~~~~~~~~~~

Each capture channel is 110 um tall and holds the read flops of both macros at
their pins, with the tie cells. A pin-side halo of 15 um on each macro leaves
80 um, which is 21 rows of 3.78 um, so every read output carries only a short
stub. Backs of macros keep 20 um and other pin edges 60 um. This layout
answers the Comino-ACQ design review, row DR-4, in which two 60 um halos had
filled a 70 um channel. The read flops are held at their macro pins through
global placement (``flow/read_flops.tcl``) and released for detailed
placement, because the placer otherwise pulled them towards their loads and
put 78 read outputs over their 64 fF limit (runs D and E in
the run record "Floorplan and placement").

Pin edges
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Ports
     - Place
   * - west
     - ``fe_i``, ``fe_q``, ``fe_strobe``, ``clk_adc``, ``adc_rst_n``
     - mouth of the lower capture channel (y 220 to 333 um)
   * - north
     - ``reg_*``, ``peak_*``, ``clk_core_out`` (143 pins)
     - between the partial-sum SRAMs (x 784 to 1,343 um), 30 um clear of
       each, about 3.5 um a pin
   * - south
     - ``clk_pll``, ``clk_tcxo``, ``clk_sel``, ``por_n``, ``rst_n``,
       ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
       (24 pins)
     - between ``u_code_ram1`` and ``u_nc_ram`` (x 1,238 to 1,442 um), 30 um
       clear of each, with the clock switch, test muxes and root gates just
       inside

Sign-off's frozen check found the ports, pins, pin order and outline of the
2.0 layout equal to those of 1.0 (run V6), and those of 2.1 equal to those of
2.0 (run V8).

Placement by unit
~~~~~~~~~~~~~~~~~

.. image:: placement_units_r2.png
   :width: 100%

The picture is the placed design of 2.0 coloured by unit
(``make r2-unit-picture``, from ``scripts/unit_picture.py``), which 2.1 keeps
in place. Cells that synthesis named after their register take that register's
unit, and the others take the unit of the nets and named cells around them.
Grey cells are the clock tree, repair buffers, tap cells and the few cells
that no unit claims. The cells of each unit are given under Units, and the
centres of the units and of the tap groups in the placed design (die
coordinates, the core starting 10 um in) are:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Unit
     - Centre (um)
   * - ``u_correlator``
     - (1,235, 564)
   * - ``u_validate``
     - (1,441, 1,076)
   * - ``u_metric``
     - (1,076, 1,111)
   * - ``u_regs``
     - (1,143, 1,103)
   * - ``u_scheduler``
     - (1,128, 999)
   * - ``u_report``
     - (1,218, 1,440)
   * - ``u_replica``
     - (1,222, 673)
   * - ``u_capture``
     - (438, 858)
   * - ``u_replay``
     - (429, 848)
   * - ``u_carrier``
     - (1,005, 953)
   * - other (top level, clock and reset cells, scan and repair buffers)
     - (1,095, 788)

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Taps
     - Registers
     - Centre (um)
   * - 0 to 7
     - 624
     - (906, 749)
   * - 8 to 15
     - 624
     - (1,011, 429)
   * - 16 to 23
     - 624
     - (1,378, 456)
   * - 24 to 31
     - 624
     - (1,655, 573)

The correlator fills the centre as a row-major band between the capture
channels' mouths and the code SRAMs, since every tap takes the sample and the
replica in every cycle. The band keeps the order of the data flow. Samples
leave the replay unit in the capture channels, pass the carrier mixer and
enter the band at tap 0 beside the replica, with the sample broadcast
registered twice on the way, and the dump chain brings the sums back to tap 0
and on to the metric under ``u_ps_ram0``. The correlator holds 14,149 cells
and spans the core from the capture column to about x = 1,840 um. The metric
sits under ``u_ps_ram0``, and validate sits east of the metric, under
``u_ps_ram1``'s pins. The report FIFO sits under the north pins, between the
partial-sum SRAMs. Replay and carrier sit east of the capture channels, and
the replica above the code SRAMs.

The strip east of the band, about 290 um wide between ``u_ps_ram1`` and
``u_nc_ram``, stays empty. No unit has most of its nets there. The metric
drives both SRAMs at its edges but sits under ``u_ps_ram0``, by tap 0's end of
the dump chain, which carries most of its nets. Spreading the band into the
strip would lengthen the sample broadcast and the leaf wires of the clock
tree, which carry most of its power, for no timing gain, because the worst
setup path is the non-coherent SRAM's read into the flops at its pins (+1.042
ns on 2.0 in run V6, and the same worst slack on 2.1 in run V8). The global
route of 2.0 used 28.6% of Metal2, 20.5% of Metal3, 20.2% of Metal4 and 10.1%
of Metal5, with one overflowing cell on Metal3 that detailed routing resolved
(run V6). Neither the centre's density nor its congestion limits timing, so
the logic is left where the placer puts it. The strip is left to the router
and to repair. The outline is frozen, so the core cannot shrink into it.

The 74 spare clusters of 2.1 lie in free sites spread over the whole core,
placed by the distance rule under Spare cells. The layout picture
``doc/layout.png`` marks them.

Power grid
----------

Standard-cell rails are on Metal1 and join TopMetal1 straps 4 um wide, 75.6 um
apart, which run north to south and are the block's supply pins. TopMetal2
belongs to the chip. Metal5 carries horizontal straps over the SRAMs, where
they cross the macros' Metal4 supply pins and join the TopMetal1 straps.
Signals are routed on Metal2 to Metal5 (Metal1 holds the cell pins and rails),
and over a macro only Metal5 is free, so the straps there leave tracks between
them.

The SRAM supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) are vertical Metal4
stripes over the macro's height, but ``VDD!`` covers only the 38.8 um next to
the pin edge (47.0 um on the two-port macros) and ``VDDARRAY!`` the rest. The
Metal5 straps are therefore placed for each macro, so that a VDD and a VSS
strap cross each of the two bands.

The core grid has no Metal5 straps over the standard cells, although the first
plan had them. A trial with 1.6 um straps every 75.6 um left the static drop
where it was (0.04% of the supply, almost all of it in the Metal1 rails and
their via stacks), took 4.6% of the Metal5 tracks and moved an SRAM clock tap
out of its window. These figures are kept in no record.

The chip's TopMetal2 straps are assumed to cross the block every 150 um, the
first 75 um above the core's lower edge, and sign-off feeds the grid at those
crossings only (281 points on each rail, written by
``scripts/power_sources.py``). The static drop must stay within 3% of the
supply on each rail (36 mV at 1.2 V) from those feed points, at the power of
the workload's search window. On 2.1 it is 0.104% (1.246 mV, run V8), the same
as on 2.0.

Decoupling
~~~~~~~~~~

Every gap in the rows that takes one holds a decap cell of the kit
(``sg13g2_decap_8`` or ``sg13g2_decap_4``), and gaps of one to three sites
hold plain fill. The decap is placed before detailed routing
(``flow/decap.tcl``), so that the router treats its Metal1 as an obstruction.
The ECO stage at the end of the flow lifts it while it moves cells and fills
again with decap first, and so does the base-layer stage of 2.1, which lifted
1,788 fill and decap cells for its new cells and left 88,572 decap cells after
its fill, against 89,714 in 2.0
(the run record "Revision 2.1 base-layer stage", section "Stage").

The kit gives no capacitance for these cells. An ngspice estimate of 35.5 fF
for each ``sg13g2_decap_8`` and 17.9 fF for each ``sg13g2_decap_4`` put the
total at 3.16 nF on layout D of the run record "Decap in the fill",
section "Results", which had 92,035 decap cells. The total was not computed
again for the 2.0 or 2.1 layouts, whose decap counts are 2.5% and 3.8% lower,
so take 3.2 nF as an estimate of release 1.0 and somewhat high for 2.1.

The decap leakage, about 72 uW at the typical corner by the Liberty for the
cells of release run V2, is left out of the power figures, because the final
netlist holds no physical-only cells
(the run record "Release 1.0 measurements", section "Idle power"). It was not
computed for 2.1. Note that the run record "Revision 2.1 base-layer stage"
explains the 0.0009 mW fall in leakage from 2.0 to 2.1 by the fewer decap
cells, which disagrees with their leakage being left out. No run has settled
which holds.

The first plan had kept plain fill only, on a report that the decap breaks the
Metal1 spacing rule when it is placed after routing. That fault did not show
on this layout, and placing the decap ahead of routing leaves no room for it
(the run record "Decap in the fill", section "Fault not reproduced").

Scan
----

Full scan uses eight chains of near-equal length, stitched by location after
the first global placement. Each flop is swapped for its scan twin of the same
size (``sg13g2_sdfrbpq_1`` or ``_2``, ``sg13g2_sdfrbp_1`` or ``_2``) after
macro placement. In shift both clock test muxes select ``scan_clk``, and every
clock gate takes ``scan_en`` on its test-enable pin, so all branches run while
shifting. The chains of 2.0 and 2.1 hold the 480 registers of the six added
taps besides those of 1.0: 734 flops on chains 0, 2, 4 and 6 and 733 on
chains 1, 3, 5 and 7, in 2.0 and 2.1 alike (run V11, the run record
"Hand-off views of the four layouts", section "Scan"). Run V10 gave the same
lengths for 2.1. The scan shift run passes through all eight chains on the
layouts of runs V6 and V8. On 2.1 ``scan_en`` reaches 5,918 of the 5,992 scan-enable pins, all but
those of the 74 spare flops (run V8, the run record "Own checks for revision
2.1: gating names, listed misses by figure, spare cells", section "Spare
flops in the floorplan check and scan shift run").

Three groups of flops stay off the chains:

* The clock switch's flops run on the falling edges of ``clk_pll`` and
  ``clk_tcxo`` and hold the branch enables. Shifting them would change the
  clock that the chains shift on.
* The reset synchronizers' flops are bypassed when ``test_mode`` is 1, so
  nothing they hold is observed, and they are cleared asynchronously from the
  reset pins.
* The 74 spare flops of 2.1 have their ``CLK``, ``SCE`` and ``SCD`` tied
  low, so they neither shift nor capture, and the chains of 2.0 stay as they
  are. A spare flop that a metal-only fix uses stays off the chains too (see
  Scan test after a fix).

A chain that crosses from the ``clk_adc`` branch to the ``clk_core`` branch
gets a lockup latch, because the two trees are not balanced against each
other. Chain 0 carries the capture branch's flops at its head, behind that
latch. No chain ends on the first stage of a synchronizer, so that
``scan_out`` never comes from a flop that samples an asynchronous signal.

Stepping field
--------------

``STEPPING`` at address 0x12 reads the mask set of the block in bits 3:0,
which is 2 in revision 2.2 and 1 in revision 2.1 (the Comino-ACQ interface,
section "Stepping"). In the RTL it is a constant in the read multiplexer of
``acq_regs``. In the layout each bit ``k`` of the field has its own pair of tie cells,
``step_bit<k>_hi`` (``sg13g2_tiehi``) and ``step_bit<k>_lo``
(``sg13g2_tielo``), placed side by side next to the gate that reads the bit.
The bit's net ``step_bit<k>`` is on one cell of the pair, and the output of
the other cell stays open. Revision 2.1 puts bit 0 on its tie-high cell and
bits 1 to 3 on their tie-low cells, so the field reads 1. A later revision
steps the field by moving the net of each bit that changes to the other cell
of its pair. That moves one short connection beside the pair, in the metal
masks only, and no cell. Revision 2.2 moves ``step_bit0`` to its tie-low
cell and ``step_bit1`` to its tie-high cell, so the field reads 2. The four
bits hold 2.1, 2.2 and up to 13 later metal-only revisions, the next of
which reads 3.

The base-layer stage builds the register's read logic in front of the inputs
of ``rdata_q[3:0]``, from the read-word branch of ``rdata_q`` in the RTL. The
old input of each of these four flops passes through an added
``sg13g2_a21o_1``, which ORs in the bit while the port reads address 0x12, so
no 2.0 cell is replaced.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Instance
     - Cell
     - Output
   * - ``step_address_high_zero_gate``
     - ``sg13g2_nor3_1``
     - ``addr_q[7:5]`` all 0
   * - ``step_address_low_zero_gate``
     - ``sg13g2_nor3_1``
     - ``addr_q[3]``, ``addr_q[2]`` and ``addr_q[0]`` all 0
   * - ``step_read_port_free_gate``
     - ``sg13g2_nor4_1``
     - none of ``ack_q``, ``ack_prev_q``, ``mem_wait_q`` and ``we_q``
   * - ``step_read_host_idle_gate``
     - ``sg13g2_a22oi_1``
     - no host memory acknowledge (``code_req_q`` with
       ``u_replica.host_stage_q[2]``, ``sums_req_q`` with
       ``u_metric.host_stage_q[2]``)
   * - ``step_read_word_gate``
     - ``sg13g2_and4_1``
     - ``req_q`` with the port free, no host memory acknowledge and
       ``addr_q[7:5]`` zero
   * - ``step_read_stepping_gate``
     - ``sg13g2_and4_1``
     - the above with ``addr_q[4]`` and ``addr_q[1]`` set and the other low
       address bits zero, a read of 0x12
   * - ``step_rdata_next<k>_gate``, ``k`` from 0 to 3
     - ``sg13g2_a21o_1``
     - old input of ``rdata_q[k]``, or the read of 0x12 with
       ``step_bit<k>``
   * - ``step_bit<k>_hi`` and ``step_bit<k>_lo``, ``k`` from 0 to 3
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - the bit

These are 18 cells of 177.8 um2 in all. The tie pairs exist only in the
layout. Synthesis sees a constant and folds it, so it has no tie cell to merge
or remove, and the stage marks the tie cells dont_touch for its own repair
sessions. The equivalence check takes each tie cell as a constant and proves
the final netlist equal, register by register, to the synthesis in which the
constant was folded, so it compares the stepping bits. The Comino-ACQ design
review, row F-6, gives a copy of the 2.1 final DEF with ``step_bit0`` moved to
its tie-low cell that failed the check on ``rdata_q[0]``. No record under
``runs/`` keeps that run. A metal-only revision that steps the field changes
the constant by an RTL patch of its own, and the synthesis of that patch is
the reference for its layout.

A layout built anew from the RTL has no tie pairs until the base-layer stage
runs on it after routing. The stage finds the register port's flops by name on
any routed database, so it can be run again, but its decode is a copy of the
read-word branch of ``rdata_q`` made by hand and must follow every change to
that branch. Tie pairs written into the RTL behind a wrapper of kit cells, as
the clock gates are, with the bit chosen by a parameter and kept through
synthesis by dont_touch, would make the RTL's read multiplexer the decode.
That is not built in 2.1.

A stepping change moves the four ``step_bit<k>`` nets, so none of them may
have wiring on Via4 or above, which the metal-only stage cannot route again.
The spare check fails on such wiring (see Verification). The base-layer stage
does not keep its nets below Metal5 by force. In the first build of the stage
(see Spare cells), four nets of the decode had wiring on Metal5 or Via4
(``step_address_high_zero``, ``step_read_host_idle``, ``step_read_port_free``
and ``step_read_word``). These are figures of the review of 2.1 on that build
(the Comino-ACQ design review, row F-7), not measured again on the released
layout. A stepping change leaves the decode as it is. A fix that reads a
decode net, as the rehearsal reads ``step_read_stepping``, is bound by the
held-net rule under Masks of a metal-only fix.

Spare cells
-----------

The spares are placed in 74 clusters of 14 cells. The mix follows the
functions that the 2.0 netlist uses most, with one cell of each function
rather than one of each cell, because a fix is usually one or two gates and an
inverter turns one function into the next.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 22 38

   * - Cell
     - In a cluster
     - In 74 clusters
     - In the 2.0 netlist
     - Reason
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 74
     - 5,771
     - the design's register, with asynchronous reset and scan input
   * - ``sg13g2_inv_1``
     - 2
     - 148
     - 3,898
     - completes most other functions (OR from the NOR, AND from the NAND,
       XOR from the XNOR, AND-OR from the a22oi), and a fix often needs two
   * - ``sg13g2_nand2_1``
     - 1
     - 74
     - 2,284
     - NAND, and AND with an inverter
   * - ``sg13g2_nor2_1``
     - 1
     - 74
     - 1,023
     - NOR, and OR with an inverter
   * - ``sg13g2_a22oi_1``
     - 1
     - 74
     - 5,328
     - the most used gate, AND-OR for a new term or enable
   * - ``sg13g2_mux2_1``
     - 1
     - 74
     - 6 ``mux2`` cells, all in clock, test and reset bypass logic
     - a select between an old and a new value in one cell
   * - ``sg13g2_xnor2_1``
     - 1
     - 74
     - 3,369, and 1,548 ``xor2_1``
     - compares and counter bits
   * - ``sg13g2_buf_2``
     - 1
     - 74
     - 1,331, the most used repair size and the clock tree's leaf driver
     - drives a run back from the cluster or a new load, and splits a full
       clock leaf for a spare flop (see Metal-only stage)
   * - ``sg13g2_antennanp``
     - 1
     - 74
     - 9, placed by the router
     - a diode that a fix connects to a long new net, because the
       metal-only stage adds no cell
   * - ``sg13g2_tielo``
     - 3
     - 222
     -
     - the 21 pins tied low, at most 8 loads each, the library's fanout
       limit
   * - ``sg13g2_tiehi``
     - 1
     - 74
     -
     - the flop's ``RESET_B``
   * - All
     - 14
     - 1,036
     -
     -

The counts of the 2.0 netlist were taken from the final netlist of 2.0 when
the mix was chosen, and no record keeps them. Two of the most used cells of
2.0 have no spare of their own. Every one of the 3,843 ``sg13g2_buf_1`` (also
a count that no record keeps) was placed by repair, by the scan-enable
buffering or at a port, and the ``sg13g2_buf_2`` stands in for them. An
``sg13g2_o21ai_1`` (3,509 in 2.0, likewise) is built from the cluster's NOR,
an inverter and the NAND. A fix may also connect a spare input to its
cluster's tie-high net, as the rehearsal does.

A cluster takes about 176.0 um2, and the 74 clusters take 13,023.8 um2, which
is 1.90% of the 686,110 um2 of standard cells in 2.0 (run V6). With the 177.8
um2 of the stepping field the stage adds 13,201.6 um2, 1.92% of 2.0 (run V8,
the run record "Revision 2.1 base-layer stage", section "Figures of 2.0
against 2.1"). Their number follows from the distance below.

The first build of the stage on the 2.0 final DEF had clusters of 13 cells,
with an ``sg13g2_buf_4`` and no diode. The review of 2.1 measured that build
and the rehearsal built on it (the
Comino-ACQ design review, section "Revision 2.1"), and its findings F-1 and
F-4 gave the clusters their ``sg13g2_buf_2`` and their diode. A figure below
that is marked as of the first build was not measured again on the released
layout.

Unused spares
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Pins of an unused spare
     - Connection
   * - every gate input, and the diode's pin
     - tied low by a tie-low cell of its cluster
   * - flop ``CLK``, ``D``, ``SCE``, ``SCD``
     - tied low by a tie-low cell of its cluster
   * - flop ``RESET_B``
     - tied high by the cluster's tie-high cell
   * - every output
     - open

In scan shift the spare flop's clock stays low. It is on no scan chain, so the
chain lengths of 2.0 stay as they are. It is not reset, and its state after
power-up and after any reset is unknown, but no cell reads it. It is not a
sink of any clock tree until a fix uses it. Sign-off's frozen check of the
clock tree counts every added flop, so the configuration excepts the 74 spare
flops by name with that reason. The gating check counts a spare flop whose
clock is tied off apart from the gated groups. The spares are in the final
netlist, so their leakage is in the power figures.

The stage marks every spare and every stepping tie cell dont_touch as it adds
them, and each of its repair sessions marks every cell that it starts with, so
no optimizer of the stage can size, move or remove them. Note that the mark
does not stay in the final database, because each repair session clears it on
the cells that it started with. No optimizer runs after the stage, and the
metal-only stage runs none, but a flow that runs one on the 2.1 database must
mark the spares again first.

Distance to a cluster
~~~~~~~~~~~~~~~~~~~~~

A fix takes a signal from its net out to a cluster, passes it through one or
two spare gates, and brings the result back to a register, so it adds two wire
runs of the distance to a cluster to its path. Every register of 2.0 must
therefore lie within a distance whose added delay a path can afford at 8.333
ns. The estimate below uses the slow corner's Liberty tables (interpolated in
input edge and load), an input edge of 0.2 ns, and the flow's layer RC for the
run (2.54 ohm/um of Metal2 and 0.183 fF/um of Metal3, the larger of each). It
adds the delay that the outward run's load puts on an ``sg13g2_sdfrbpq_1``
output, the Elmore delay of each run, and a spare ``sg13g2_nand2_1`` at the
cluster followed by a spare ``sg13g2_inv_1`` that drives the run back into a
flop's ``D`` pin (2.6 fF).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Distance to the cluster (um)
     - Wire, each way (fF)
     - Delay added by the fix (ns)
   * - 100
     - 18.3
     - 0.40
   * - 150
     - 27.4
     - 0.50
   * - 200
     - 36.6
     - 0.61
   * - 300
     - 54.8
     - 0.82
   * - 400
     - 73.1
     - 1.04

At 150 um the wire RC itself is 6 ps each way, and the delay is that of the
gates charging the wire. The worst setup slack of 2.0 is +1.042 ns (fast mode,
slow corner, run V6), on the read flops of the non-coherent SRAM, which a fix
does not usually touch. A two-gate fix 150 um away costs about half of it, so
a fix fits even on the worst path with room for the logic that it changes,
where at 400 um it would take all of it. The paths that a fix usually touches
have more room. On sign-off's timing of the 2.0 layout the inputs of the
register port's read data have at least 1.92 ns (2.79 to 3.08 ns for bits 0 to
8) and ``IRQ_STATUS.CMD_ERROR`` has 4.16 ns. These slacks were read from the
sign-off timing of 2.0 when the bound was chosen, and no record keeps them.
With the technology LEF's RC, which gives about half the capacitance, the fix
at 150 um costs 0.34 ns, so the estimate errs on the safe side. It is an
estimate only. The timer judges every fix on its own extracted layout.

The largest distance is therefore 150 um (Manhattan, from a register's centre
to a cluster's centre, the mean of its cells' centres).
``scripts/spare_sites.py`` chooses the centres from the 2.0 final DEF by a
greedy cover of its 5,888 registers. The candidates lie on a 10 um grid, 20 um
clear of the die edge and of the macros, and each reaches 140 um. It takes the
candidate that reaches most of the registers still uncovered until none is
left, which gave 74 centres. The stage places each cell of a cluster at the
free sites nearest its centre and lifts only fill and decap, so a cluster's
centre moves when the free sites lie to one side of it. The 10 um between the
reach and the limit covers that shift. A placement at a reach of 145 um took
68 centres and measured 153.4 um on its final DEF, which is why the reach is
140 um. ``scripts/check_spares.py`` measures the distance on each final DEF.
On 2.1 every register lies within 144.9 um of a cluster's centre, the farthest
being ``u_nc_ram.dout_q[31]`` to cluster c12
(the run record "Revision 2.1 base-layer stage", section "Cluster centres").

The bound of 150 um holds for the nearest cluster only. A cluster has one cell
of most kinds, so a fix that needs more cells of a kind than a cluster has, or
a register and a read path, takes cells from a second cluster, as the
rehearsal takes c50 and c70 and revision 2.2 takes c45, c46 and c42. In the
first build the second cluster lay up to 505.2 um from a register
(``u_nc_ram.dout_q[31]``), with a median of 134.9 um, and 1,854 registers
lay farther than 150 um from their second cluster (the Comino-ACQ design
review, row F-2). By the table above 400 um alone costs
about the worst setup slack of 2.0. The estimate therefore does not cover a
fix that reaches a second cluster, and such a fix must be timed with the
sign-off timing of its own layout before it is taken, as the rehearsal and
2.2 were. This stays a limit of 2.1 and 2.2.

Sources and layout
------------------

Sources
~~~~~~~

The RTL and testbench of release 1.0 in ``rtl/`` and ``tb/`` are frozen, and
every later revision is a set of patches in ``eco/`` on a copy of them.
``make r21-sources`` copies ``rtl/`` and ``tb/`` to ``build/r21/src`` and
applies, in this order:

* ``eco/rtl.patch`` and ``eco/tb.patch``, the block count and tag of
  revision 1.1,
* ``eco/taps.patch``, which sets TAPS from 26 to 32 in
  ``rtl/comino_acq.sv``, and ``eco/tb_taps.patch``, the testbench's own
  patch for 32 taps (revision 2.0),
* ``eco/stepping.patch``, which adds ``STEPPING`` to the read multiplexer of
  ``acq_regs`` as a constant of value 1, and ``eco/tb_stepping.patch``,
  which adds the testbench's checks of the register and removes none.

Each patch must apply without fuzz, so a patch that no longer fits the frozen
files stops the build. Synthesis of these sources folds the constant into the
read logic of ``rdata_q``, and that netlist is the reference of the
equivalence check for the 2.1 layout.

``make r22-sources`` writes the sources of 2.2 to ``build/r22/src`` in the
same way. It applies the patches of 2.1 and then ``eco/restart.patch``,
which mends the scheduler's restart as given under Units and sets
``STEPPING`` to 2, and ``eco/tb_restart.patch``, the testbench's checks of
the restart edges (see Verification). Synthesis of these sources is the
reference of the equivalence check for the 2.2 layout.

Layout
~~~~~~

The layout of 2.1 is built in two steps. The first is the flow of 2.0, RTL to
GDS from the sources of 2.0 (the patch chain above without the stepping
patches), with the settings of ``flow/config_r2.mk``. That file includes
``flow/config.mk``, the settings of release 1.0, and overrides them only where
2.0 differs: the tree builder's settings, the hook ``flow/cts_r2.tcl`` after
the tree and the tap session ``flow/eco_taps_r2.tcl`` of the ECO stage. Every
flow target has an ``r2-`` twin that runs it in ``build/r2/flow``. The second
step is the base-layer stage below, on the final database of the first.
The layout of 2.2 takes a third step, the metal-only stage with
``eco/restart.change`` on the final 2.1 database (see Revision 2.2).

Because 2.1 is built on the routed 2.0 database and not from its own
synthesis, the layout holds the cells of the 2.0 netlist and the 1,054 cells
of the stage. The equivalence check proves that layout's netlist equal,
register by register, to the synthesis of the 2.1 sources.

Base-layer stage
~~~~~~~~~~~~~~~~

``make r21`` runs the stage on a copy of the 2.0 final database, each step a
session of its own that writes its database and appends to the stage's record
(``eco.txt`` beside the final views). No cell of 2.0 is moved, resized or
removed. A new cell goes into the free sites nearest its place, where only
fill and decap are lifted, and the fill step fills what is left.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Step
     - What it does
   * - sites
     - ``scripts/spare_sites.py`` writes the cluster centres from the 2.0
       final DEF (``make r21-sites``).
   * - base
     - ``flow/r21_base.tcl`` finds the register-port flops by name, adds the
       stepping field's read logic and tie pairs beside ``rdata_q``, then
       each cluster about its centre with its ties, marks the spares and the
       tie pairs dont_touch, and routes the touched nets with incremental
       global routing and detailed routing.
   * - repair
     - In each mode, fast, slow and shift, in a session of its own, times
       the extracted layout at the slow and fast corners and repairs setup
       and hold to a margin of 0.03 ns, as the ECO stage of revision 1.1
       does. The 2.0 cells are
       marked so that the repair can only add buffers, which go into free
       sites like the stage's cells.
   * - fill
     - Fills the lifted sites with decap and fill cells again.
   * - finish
     - Writes the final database, DEF, netlist and GDS (``make r21-final``).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure of the stage
     - Value
   * - Cells added
     - 1,054 (18 of the stepping field, 1,036 in the clusters)
   * - Cells moved, resized or removed
     - 0
   * - Nets touched by the change
     - 331 (296 tie nets of the clusters, 35 of the stepping field)
   * - Cells added by repair
     - 0 in each mode

The 296 tie nets are those of the four tie cells of each cluster. The 35 nets
of the stepping field are its 14 new nets, the 4 read-data inputs that it
takes over and the 17 flop outputs that its decode reads. The stage's own
extraction gave the same worst slacks before and after its repair sessions, so
repair added nothing. The run record "Revision 2.1 base-layer stage",
section "Stage", gives the fill and decap that the stage lifted and put back
and the slacks of each mode.

The revision is signed off by ``signoff/comino_acq_r21.toml``
(``comino_acq_r21``), which includes the locked limits and names the 2.1
design and testbench. Its ``[frozen]`` table starts from the 2.0 final DEF as
the router wrote it and keeps the ports, pins, pin order, outline, placement
and clock tree. No 2.0 cell is replaced, so only the 74 spare flops are
excepted, from the clock-tree item. Its goals are:

.. list-table::
   :header-rows: 1
   :widths: 26 20 34 20

   * - Goal
     - Bound
     - Reason
     - Run V8
   * - ``cells_added``
     - exactly 976
     - the 1,054 added cells less the four unused halves of the stepping
       pairs, which connect to nothing, and less the 74 spare diodes, which
       sign-off counts with the physical cells
     - 976
   * - ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0
     - no 2.0 cell changes
     - 0, 0, 0
   * - ``nets_rerouted``
     - at most 606
     - the 331 touched nets and the 154 neighbours that the router moved in
       the recorded build, 485 in all, and a quarter more, so a stage that
       disturbs more of the 2.0 wiring than the recorded build fails
     - 485
   * - ``bench_taps``
     - exactly 32
     - as in 2.0
     - 32

The bound of ``cells_added`` was given here as exactly 1,050, the 1,054 added
cells less the four unused halves. That figure is wrong, because sign-off
counts the 74 spare diodes with the physical cells and leaves them out of
``cells_added``. The configuration and run V8 hold 976.

The figures of 2.0 must hold on 2.1: setup and hold in every mode at both
corners, insertion, skew and the SRAM clock taps by the clock check, idle
power and static IR drop. On run V8 they held. Setup and hold moved by under
0.001 ns, since the stepping logic lies on register-port paths with 2.8 ns or
more of slack, and the clock check by at most 0.002 ns
(the run record "Revision 2.1 base-layer stage",
section "Figures of 2.0 against 2.1").

Metal-only fixes
----------------

Masks of a metal-only fix
~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only fix may change Metal1 to Metal4 and Via1 to Via3. Cont and the
base layers below it never change. Via4, Metal5, TopVia1, TopMetal1, TopVia2
and TopMetal2 are held, because the grid's straps and the long routes lie
there.

A net with wiring on Via4 or Metal5 (a held net) may neither gain nor lose a
pin in a fix, because the stage routes every changed net again from the start,
and the stage fails on that change. ``scripts/metal_route.py`` with its
command ``held`` lists the held nets of the stage's starting DEF, and the
stage writes the list to ``r22_0_held.txt`` among its results
(``r21m_0_held.txt`` in the rehearsal). On the 2.1 layout 2,202 of the
38,937 nets are held
(the run record "Rehearsal of a metal-only revision", section "Stage"). In the
first build, of the registers, clock gates and latches of 2.0, 466 had a held
``D`` net, 726 a held ``Q`` net and 1,495 a held clock leaf, and the inputs of
11 of the 32 read-data flops (``rdata_q`` bits 4, 5, 11, 12, 13, 15, 19, 20,
23, 24 and 27) were held (the Comino-ACQ design review, row F-3). On the
2.1 layout the rehearsal found the inputs of bits 4 and 5 held again, and
the other counts were not taken again. A fix on such a pin has no metal-only
path in 2.1 or 2.2. Keeping a changed net's held wiring and routing again
only its part on Metal1 to Metal4 would open most of them, and that is not
built. A fix that only reads a held net can compute its value again in spare
cells from nets that are not held, as 2.2 does for ``lost_event``.

When a fix's route needs Metal5, you first choose another spare, another clock
leaf or another read-data bit whose nets are not held. If none serves, the fix
is no longer metal-only on Metal1 to Metal4. Its configuration must then name
the masks that it changes, a full metal set for a route on Metal5, and that is
a decision for the chip. Held wiring over a spare can also leave its output
pin without an access point, and the stage then stops in its scratch route.
Another spare that makes the same function serves. In 2.2 both inverters of
cluster c46 were shut in, so the change uses the cluster's
``sg13g2_xnor2_1`` as an inverter and the inverters of cluster c42 (the run
record "Revision 2.2", section "Change file").

In the stage's scratch route the held nets are fixed wiring without their
non-default rule, so a new wire may pass a clock trunk at the LEF's spacing
rather than at the wider spacing of the trunk's rule. Sign-off's routing check
also holds nets with a non-default rule to the LEF's spacing only, and it says
so in its report. This stays open (the Comino-ACQ design review, row F-8).

Metal-only stage
~~~~~~~~~~~~~~~~

The stage reads a change file, which says which spares are used, which pins
they drive and read, and which tie each stepping bit takes. It reconnects
those pins on the routed database, routes again only the nets that it touched,
and never adds, removes, moves or resizes a cell, fill included.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Statement of the change file
     - Meaning
   * - ``stepping N``
     - puts each stepping net on the tie cell of its pair that gives ``N``
   * - ``net NAME PIN``
     - names the net that is on ``PIN`` now
   * - ``new NAME PIN``
     - puts a new net on the free output ``PIN`` of a spare
   * - ``connect PIN NET``
     - moves ``PIN`` to a named net, or with ``leaf:REGISTER`` to the
       nearest clock leaf like that register's

A pin is written as the instance and the pin joined by a slash, or with the
prefix ``reg:`` and a register's RTL name in place of the instance
(``reg:u_regs.irq_status_q[4]`` and ``Q``, for example, in the rehearsal). A
pin may leave only a net that a tie cell drives or a net that the change file
has named. The stage fails on a net that the change leaves with more than
eight loads, the library's fanout limit, and on a changed net with wiring on
the held masks. With ``leaf:REGISTER`` the stage takes the leaf nearest the
flop with the same root and depth as the named register's, with fewer than
eight sinks and no held wiring, and the stage record gives its driver's
distance.

A spare flop is clocked from the first of these leaves that serves:

1. the nearest leaf of its domain's root at the leaf depth with room and no
   held wiring, whose driver lies within 150 um of the flop
   (``leaf:REGISTER``),
2. the nearest full leaf without held wiring, split by the cluster's
   ``sg13g2_buf_2``. The buffer's input takes the place of one of the leaf's
   sinks, and the buffer drives that sink and the spare flop, which are
   then one level deeper and one buffer delay later than the rest of the
   leaf. The change file writes the split with ``net``, ``new`` and
   ``connect`` statements.

If neither serves, the fix is not metal-only. The stage does not enforce the
150 um of the first rule. Read the distance in the stage record, and write a
split when it is larger. A split is needed most in the correlator domain,
where in the first build 318 of the 322 leaves carried eight sinks. The 2.1
layout has 933 clock leaves, of which 519 have fewer than eight sinks and 332
of those have no held wiring. A new leaf cannot usually be hung one level
higher, because 165 of the 178 nets above the leaves are held. These leaf
counts were taken on the layouts when the rule was written, and no record
keeps them.

The stage adds no diode and runs no antenna repair, because either would be a
new cell. A new net that runs far to a small gate input can break the antenna
ratio. The metal layers allow 200 times the gate area, which for the input of
an ``sg13g2_inv_1`` or the ``CLK`` of the spare flop is about 240 um of
minimum-width wire on one layer. A fix with such a net connects its cluster's
``sg13g2_antennanp`` to it in the change file. The stage's antenna report and
sign-off's antenna check judge the result.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Step
     - What it does
   * - held
     - ``scripts/metal_route.py`` lists the held nets of the starting DEF.
   * - change
     - ``flow/metal_eco.tcl`` applies the change file to the starting
       database, checks that no cell was added, removed, moved or resized,
       takes the wires off every net whose pins changed, and writes the
       patched DEF.
   * - route
     - In a scratch copy every held net is fixed special wiring, and every
       other net may be moved by the router below Metal5.
       ``flow/metal_route.tcl`` routes it with Metal4 as the top layer and
       no antenna repair.
   * - splice
     - ``scripts/metal_route.py`` puts the new wiring of the changed nets
       and of the nets that the router moved into the patched DEF. It fails
       on a net left unrouted, on held-mask wiring in a net that changed,
       and on any violation of the scratch route that is not between two
       held nets. Those come from the held wiring drawn as special shapes,
       which the splice does not use.
   * - load
     - ``flow/metal_load.tcl`` reads the spliced DEF into a database of its
       own and reports antennas. A violation is left for sign-off to fail.
   * - finish
     - Writes the reports, the final views and the used spares
       (``used.txt``).

Each fix is signed off by a configuration of its own, as 2.2 and the
rehearsal are below. Its ``[frozen]`` table starts from the released
layout's final DEF and keeps the ports, pins, pin order, outline, base
layers and clock tree, and its ``layers`` are the held masks. The clock-tree item excepts only the spare
flops and buffers that the fix puts on the tree and the registers that a split
leaf moves behind its buffer, with that reason.

Scan test after a fix
~~~~~~~~~~~~~~~~~~~~~

A spare flop that a fix uses stays on no scan chain, because its ``SCE`` and
``SCD`` stay tied low and the chains of 2.1 are not changed. It is clocked
from a leaf of the tree, which carries ``scan_clk`` through the ``clk_core``
test mux in test mode, so it captures in every scan capture cycle and can feed
scan flops (the rehearsal's feeds ``rdata_q[8]``). Its state is then unknown
to test-pattern generation unless the patterns reset it through ``rst_n``. The
capture function of the scan flops that a fix touches also changes. The test
patterns of 2.1 must therefore be generated again from the netlist of each
metal-only revision, and their coverage measured again (the
Comino-ACQ design review, row F-5). The scan shift run of the own checks runs
on the netlist of each metal-only revision, 2.2 and the rehearsal, whose
chains are those of 2.1.

Revision 2.2
~~~~~~~~~~~~

``make r22-final`` applies ``eco/restart.change`` to the final 2.1
database by the stage above and writes the layout of 2.2
(``comino_acq_r22``) to ``build/r22/final``. The change file steps the field
to 2 (see Stepping field) and builds the new next state of ``restart_q``
from nine spares:

.. code-block:: text

   (start_q & ~(use_held_q & NC_COUNT == 1) & (lost_event | snap_lost_q))
   | (restart_next & ~done_next)

where ``restart_next`` and ``done_next`` are the inputs that 2.1 gives
``restart_q`` and ``done_q``.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Part of the change
     - Connections
   * - ``lost_event`` again
     - ``spare_c45_inv_0`` and ``spare_c45_nor2_0`` of cluster c45, beside
       the core's synchronizer of ``cap_lost``, from that synchronizer's
       output and ``lost_ack_q``
   * - the event of this cycle or the last, the ``USE_HELD`` exception and
       the ``START`` term
     - ``spare_c46_nor2_0``, ``spare_c46_xnor2_0`` (an inverter, with its
       second input on the cluster's tie-low net), ``spare_c46_nand2_0``
       with the ``NC_COUNT == 1`` decode that ``capture_ahead`` already
       has, and ``spare_c46_mux2_0``, of cluster c46 beside the scheduler
   * - the new next state
     - ``spare_c46_a22oi_0``, with ``spare_c42_inv_0`` for the inverse of
       ``done_q``'s input and ``spare_c42_inv_1`` into ``restart_q``'s
       ``D``, both of cluster c42

The 25 nets that the stage routes anew on Metal1 to Metal4 are the 9 new
ones, the 2 stepping bits, the 8 nets that the change reads and the 6 tie
nets that the spares leave. The router moved no neighbouring net, and no
register joins the clock tree (run V13). The worst setup path into
``restart_q``, in a timing session of its own with the parasitics of run V13
(fast mode, slow corner, no derates), runs through ``done_q``'s next state
and three spare cells with 4.030 ns of slack, and the hold slack into
``restart_q`` at the fast corner is 0.394 ns (the run record "Revision 2.2",
section "Timing of the new logic").

Its configuration ``signoff/comino_acq_r22.toml`` starts its ``[frozen]``
table from the 2.1 final DEF as the router wrote it, keeps the ports, pins,
pin order, outline, base layers and the whole clock tree, and holds the
layers Via4 to TopMetal2. It bounds ``cells_moved`` and ``cells_resized`` at
0 and ``nets_rerouted`` at 31, the 25 nets and a quarter more, and holds
``cells_added`` and ``cells_removed`` at exactly 2 each, for the tie cells
of the two stepping bits, as in the rehearsal. Run V13 passed every item.
``make r22-signoff`` signs off 2.2 and runs its own checks and views, and
``make signoff`` includes it.

Rehearsal
~~~~~~~~~

The rehearsal ``comino_acq_r21_metal`` applies ``eco/rehearsal.change`` to the
2.1 layout once, to prove the metal-only stage. It is not released, and since
2.2 neither make nor CI builds it, but its files stay in the tree. Its
sources in ``build/r21m/src`` are those of 2.1 with ``eco/rehearsal.patch``,
which sets ``STEPPING`` to 2 and adds ``CMD_ERROR_SEEN`` at ``STEPPING[8]``,
and ``eco/tb_rehearsal.patch``, whose checks expect both, so they fail on 2.1.
``CMD_ERROR_SEEN`` is a register on ``clk`` and ``rst_n`` of ``acq_regs``,
reset to 0 and set while ``IRQ_STATUS.CMD_ERROR`` is 1 (``cmd_error_seen_q |
irq_status_q[4]``).

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Part of the change
     - Connections
   * - ``STEPPING`` from 1 to 2
     - ``step_bit0`` moves from its tie-high cell to its tie-low cell, and
       ``step_bit1`` from its tie-low cell to its tie-high cell.
   * - the register
     - ``spare_c50_flop_0`` of cluster c50, near ``irq_status_q``, clocked
       from ``clknet_leaf_22_net2620``, the nearest leaf like that of
       ``start_q`` (5 sinks before and 6 after, its driver 102.9 um away),
       and reset from the branch of the core reset that feeds
       ``u_scheduler.calc_sum_q[3]``, which has room for a load
       (``start_q``'s branch has eight)
   * - its next state
     - ``spare_c50_nor2_0`` of the flop's output and ``irq_status_q[4]``,
       then ``spare_c50_inv_0`` into the flop's ``D``
   * - the read into ``rdata_q[8]``
     - ``spare_c70_a22oi_0`` of the 0x12 read decode with the flop's
       output, and of the old input of ``rdata_q[8]`` with the cluster's
       tie-high net, then ``spare_c70_inv_0`` into ``rdata_q[8]``'s ``D``
   * - a split leaf in the correlator domain
     - ``spare_c25_buf2_0`` takes the place of
       ``u_correlator.g_group[0].g_tap[7].u_tap.qs_q[8]`` on
       ``clknet_leaf_56__00594_``, a full leaf 9.9 um from cluster c25 (a
       distance that no record keeps), and
       drives that register and ``spare_c25_flop_0``, whose ``D`` stays tied
       low and whose output stays open

The read gives the old input, or the read of 0x12 with the flop's output. Bits
4 and 5 could not carry the new bit, because the nets into their read-data
flops are held. The nets into ``rdata_q[8]`` and the other nets of the change
are not. The split leaves the function as it is. It tries the second leaf rule
in the domain where the first rarely serves, and the rehearsal's sign-off and
clock check measure the skew that it adds. The run record "Rehearsal of a
metal-only revision" gives the nets that the change routed and moved, the
scratch route's violations, the antenna check, the clock leaves before and
after, and the figures of the rehearsal against 2.1.

Its configuration ``signoff/comino_acq_r21_metal.toml`` bounds ``cells_moved``
and ``cells_resized`` at 0, and ``nets_rerouted`` at 30, the 22 touched nets
and 2 moved neighbours of the recorded build and a quarter more (run V8 gave
24). ``cells_added`` and ``cells_removed`` are each exactly 2, because
sign-off counts a cell with no connection as absent, so the two tie cells that
the stepping nets now reach count as added and the two that they left as
removed. Its base-layer item holds every cell in its place, and its clock-tree
item excepts the two spare flops and the buffer that the change puts on the
tree, and the correlator register that the split moves behind that buffer. The
frozen check passed all 13 items in run V8, so the rehearsal changed only
Metal1 to Metal4 and Via1 to Via3. ``make r21m-signoff`` builds and signs off
the rehearsal by targets of its own, outside ``make signoff``.

Verification
------------

The specification and a bit-exact Python reference model come first. The model
generates the test inputs (synthetic PRN codes and noisy snapshots with
planted peaks) into ``tests/cases/``. The self-checking testbench
``comino_acq_tb`` is written from the Comino-ACQ interface alone and compares
the peak reports and the read-back sums with the model's. The workload runs at
full snapshot length. The other runs use a short snapshot and a strobe in
every ``clk_adc`` cycle, to stay within the run-time budget.

The reference model takes the tap count and the revision as options, and gives
the tag of each report, the block count in ``STATUS`` and the ``ID`` byte.
``make cases-r2`` has it generate the cases at 32 taps into
``tests/cases/taps32``, with the block-count case of revision 1.1. The
generator checks each case's plan at the tap count, for example that the edges
case finds its candidates at taps 0, 1, 30 and 31, and that the wrap case's
window crosses the end of the code.

The testbench of 2.1 is the frozen testbench with ``eco/tb.patch``,
``eco/tb_taps.patch`` and ``eco/tb_stepping.patch`` applied. It reads TAPS
from ``ID``, takes the bin count, the cell count and the cycle bounds from it,
and stops when TAPS lies outside 24 to 48. It loads its inputs from
``tests/cases/taps32`` when TAPS is not 26, and names the command that
regenerates them when they are missing or were made for another tap count. Its
collisions run waits until the second capture of its search has been taken
before it reads the first snapshot's partial sums, because ``STATUS.SNAPSHOT``
steps one cycle before ``CAPTURING`` rises, and a poll in that cycle would
start the reads too early. It reads ``STEPPING`` after power-up and after
every reset, and again across writes to it. The
Comino-ACQ testbench, section "Revision 2.1", gives each check and the fault
that it was seen to fail on. The testbench of 2.2 adds
``eco/tb_restart.patch``, whose checks of ``STEPPING`` 2 and of the restart
edges in the reset_adc run (below) fail on 2.1 (the Comino-ACQ testbench,
section "Revision 2.2").

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bench run
     - What it covers
   * - workload
     - held snapshot, at least 8 passes, throughput figures, search and idle
       windows marked for the power run
   * - reset_adc, reset_core
     - each reset alone in mid-capture and in mid-replay, with an access in
       the first cycle after it ends, ``clk_core_out`` running through
       ``rst_n``, a restart of the block after a capture-domain reset,
       ``SNAP_VALID`` cleared by a capture-domain reset while idle or
       replaying, a 3 ns ``rst_n`` in mid-capture at the 61 ns ``clk_adc``
       rate with ``CAPTURE`` in the first access, ``CAPTURE``, ``SNAP_LEN``
       and ``CAPTURE`` back to back, and the first ``STATUS`` and
       ``IRQ_STATUS`` reads after ``rst_n``, and in 2.2 ``adc_rst_n`` swept
       over the edges around the acknowledge of a ``START`` with
       ``USE_HELD`` and around the end of a block with an empty list
   * - peaks, list
     - peaks planted at taps 0, 1, TAPS - 2, TAPS - 1 and the centre, a
       window across the code wrap, ``NC_COUNT`` of 4, list order and ties
   * - redwell
     - the time of every pass and of the first re-dwell, a secondary-code
       sign flip in one snapshot with ``NC_COUNT`` above 1, a side peak that
       the side-peak check rejects
   * - collisions, backpressure, registers
     - register and memory collisions, back-to-back auto-increment access,
       refused commands, ``SNAP_LEN`` locked during a capture, ``SNAP_VALID``
       through a block's capture and ``SNAP_LEN`` writes, link backpressure
       during a dump, a full peak FIFO
   * - clock_switch, slow_start
     - ``clk_sel`` switched both ways during a search with reports equal to
       an unswitched run, a start in slow with ``clk_pll`` held low, the edge
       on which ``clk_core`` starts after ``por_n`` (pulsed with ``rst_n``
       low), an ``adc_rst_n`` pulse inside the gap of a switch with the block
       restarted after it
   * - scan_mode
     - the functional logic clocked from ``scan_clk`` with the reset
       synchronizers bypassed

``make r21-bench`` runs the sign-off command's lock, design and bench checks
on the configuration ``comino_acq_r21``, and ``make r21-mutants`` adds
coverage and mutants. The configuration includes the same limits as 1.0, so
the bench, coverage and mutant bars are the same, and its goal holds the
bench's tap figure at exactly 32. In run V8 all twelve runs passed, lines were
99.33% covered (1,188 of 1,196) and branches 98.73% (468 of 474), and 29 of 30
mutants were caught, 20 of 20 in control logic
(``runs/signoff_r21_figures.json``). The survivor is the stuck
``u_clock_switch.pll_por_meta_q`` (``runs/signoff_r21_report.txt``), which no
port can show in a run that starts with ``por_n`` low. ``make r22-bench``
and ``make r22-mutants`` do the same on ``comino_acq_r22`` with the
testbench of 2.2. In run V13 lines were 99.67% covered and branches 99.16%,
and 29 of 30 mutants were caught, 20 of 20 in control logic, with the same
survivor.

The project's own scripts cover what the sign-off command does not measure.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Script
     - What it checks
   * - size check
     - the synthesized cell count within 27,900 to 34,100, 10% either side
       of the planned 31,000
   * - clock gating check
     - every register group that loads on a shared enable behind a leaf gate,
       with the allowed exceptions, on the synthesized and the routed
       netlist (see Leaf clock gates)
   * - floorplan check
     - utilization, free rows in each pin-facing gap (fails on zero), halos,
       pin sides, macro orientation, routing layers, scan chains, with spare
       flops set apart by name (in CI)
   * - trial clock tree
     - insertion, skew and SRAM clock offset on the first placed database,
       at the slow corner in both switch positions, before routing starts
   * - four-state run
     - no unknown control output after reset, and no unknown bit in read
       data or in a report, in slow with ``clk_pll`` held low and ``rst_n``
       pulsed mid-dwell
   * - clock-switch run
     - the switch moved both ways inside one pass in Icarus Verilog on the
       RTL, no pulse on ``clk_core`` under half a ``clk_pll`` period
       (4,166 ps low, 4,167 ps high), every report of two
       search blocks equal to an unswitched run (the second block starts
       while the first block's reports wait in the FIFO), and a sweep of an
       early return of ``clk_sel`` at four phases of ``clk_tcxo``
   * - gate-level clock-switch run
     - the same testbench on the routed netlist with sign-off's delays at
       the slow and fast corners (``make clock-switch-gates``), every pulse
       held to the steady clock's at the switch output, the ``clk_core``
       root and ``clk_core_out``, and to half a ``clk_pll`` period
   * - clock check
     - insertion, skew and SRAM clock offset on the routed design with
       sign-off's extraction of each corner, both switch positions, slow and
       fast corners
   * - idle power
     - standard-cell power with no search queued and capture stopped, at most
       15% of the workload's search power, fast mode, typical corner
   * - scan shift
     - a pattern shifted through every chain, with spare flops set apart by
       name
   * - spare check
     - the spare clusters and stepping ties of a final DEF (below)

The trial clock tree is a stage of the flow (``make cts-trial``). The other
scripts are the eleven own checks of 2.1, the gating check counting once for
the synthesized and once for the routed netlist, and ``make r21-own-checks``
runs them on the 2.1 layout after the sign-off run whose extraction the clock
check and the gate-level run read. ``make r22-own-checks`` runs them on the
2.2 layout in the same way. 2.1 and 2.2 have no placement of their own, so
their floorplan check reads the placed DEF of 2.0. ``make r21m-own-checks``
runs the same checks but the gate-level run on the rehearsal. A failed check
is a listed miss only when each of its FAIL lines names a figure that has a
row in ``signoff/pending``, keyed by the configuration, the check and the figure
joined by slashes, and any other failure fails the run (the run record "Own
checks for revision 2.1: gating names, listed misses by figure, spare cells",
section "Listed misses by figure"). On the layouts of run V8, and again in
release run V9, 2.1 passed 10 of 11 with the gate-level run's ``half_period``
figure a listed miss (see Clock switch), and the rehearsal passed 10 of 10.
In run V13, 2.2 passed 10 of 11, the gate-level run failing only on its
``half_period`` figure, which ``signoff/pending`` lists for 2.2 as for 2.1.
The idle ratio of 2.1 is 4.56% with every cell of the layout (1.570 mW idle,
release run V12), against the limit of 15%, and 4.37% with the cells of the
final netlist alone (1.503 mW idle, run V8). That of 2.2 is 4.56% (1.571
against 34.451 mW) and 4.37% with the cells of the final netlist alone (run
V13).

``scripts/check_spares.py`` reads a final DEF and the plan's numbers in
``scripts/check_spares.toml``, counts the spares by cluster and type, checks
the ties of every unused spare, reads the stepping field from its ties, and
measures the largest distance from a register to a cluster's centre. It fails
on:

* a count other than the mix above in each of the 74 clusters (figure
  ``counts``),
* a tie-low cell with more than 8 loads, or an unused spare that is not tied
  as above or whose output drives a net (``ties``),
* a register farther than 150 um from a cluster (``distance``),
* a stepping value other than the revision's, 1 for 2.1, and 2 for 2.2 and
  the rehearsal (``stepping``),
* a spare named as used that does not exist (``used``),
* a spare's tie net or a ``step_bit<k>`` net with wiring on Metal5 or above
  (``held``).

On 2.2 and the rehearsal it is given the spares that the change used. On
2.1 it passed with a largest distance of 144.9 um, and none of its 300 tie and stepping nets
has held wiring (run V8). A copy of the rehearsal's DEF with a Via4 added to
``step_bit0`` failed on ``held``. Its other failures on bad inputs are in
the run record "Own checks for revision 2.1: gating names, listed misses by
figure, spare cells", section "Spare-cell check".

CI runs on every landing and checks the documents, the benches of 1.0, 1.1
and 2.1, and the bench, coverage and mutants of 2.0 and 2.2. It
then runs the flow of 2.0 through global placement with the equivalence proof,
and the size, gating, early sign-off, floorplan and grid, scan-shift,
clock-switch and four-state checks on 2.0 (``make ci``). The base-layer stage
runs only after routing, so CI has no placed design of 2.1 or 2.2 of its own.

Earlier revisions
-----------------

Release 1.0 and revisions 1.1, 2.0 and 2.1 stay buildable from the same
checkout. Their sources, patches and layout settings are frozen, ``make
final``, ``make eco1-final``, ``make r2-final`` and ``make r21-final`` build
their layouts byte for byte as released, and ``make signoff`` signs off all
five revisions. Each revision below is described by what differs from the
one after it. What the earlier revisions read differently at the ports and
registers is given in the Comino-ACQ interface, section
"Earlier revisions".

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 48

   * - Revision
     - Commit
     - Runs
     - Layout
   * - 2.2
     - 52a1db9
     - V13 (record)
     - the 2.1 layout with ``eco/restart.change`` (metal-only stage)
   * - 2.1
     - b50a54f
     - V8 (record), V9 (release)
     - the 2.0 layout with the stepping field and spares (base-layer stage)
   * - 2.0
     - 00566e3
     - V6 (record), V7 (release)
     - built anew from RTL in the outline and pins of 1.0
   * - 1.1
     - 65a6ba5
     - V4 (record), V5 (release)
     - a functional ECO on the routed 1.0 layout
   * - 1.0
     - 6b9a32a
     - V2 (record and release), V3
     - built from RTL

Revision 2.1
~~~~~~~~~~~~

Revision 2.1 behaves as 2.2 except in the scheduler's two restart cases
(the Comino-ACQ interface, section "Restart cases before 2.2") and reads 1
in ``STEPPING``. Its layout is the one that 2.2 starts from, and its sources
are those of 2.2 without ``eco/restart.patch`` and ``eco/tb_restart.patch``
(``make r21-sources`` writes them to ``build/r21/src``).

Revision 2.0
~~~~~~~~~~~~

Revision 2.0 has the function of 2.1 without ``STEPPING``. Address 0x12 is
undefined in 2.0 and reads 0, so 2.0 reads as stepping 0. Its layout is the
layout that 2.1 starts from, without the base-layer stage, so it has no
stepping tie pairs, no read decode of 0x12 and no spare cells, and a fault in
it cannot be fixed in the metal masks alone. Its sources are those of 2.1
without ``eco/stepping.patch`` and ``eco/tb_stepping.patch``
(``make r2-sources`` writes them to ``build/r2/src``), and its synthesis gives
31,083 cells.

Revision 2.0 was the first layout at 32 taps and the first with the clock tree
under Clock tree, both built anew from synthesis in the frozen outline and pin
plan of 1.0. It is signed off by ``signoff/comino_acq_r2.toml``, which names
the patched design and its testbench and includes the same limits. Its
``[frozen]`` table holds the ports, pins, pin order and outline to those of
the 1.0 layout, and not the placement, because every cell is placed anew. Its
goals hold the bench's tap figure at exactly 32, the dwell overhead and the
die area. ``make r2-bench`` and ``make r2-mutants`` run its bench, coverage
and mutants on ``comino_acq_r2``, and the 26-tap inputs in ``tests/cases``
stay as they are for 1.0 and 1.1. The own checks of 2.0 are nine
(``make r2-own-checks``), without the spare check and the gate-level
clock-switch run. The gate-level run was made on 2.0 once, as run K1, before
its half-period figure existed, and judged the pulses against the steady clock
only (the run record "Clock switch at gate level",
section "Run K1: revision 2.0").

The figures of 2.0 (run V6, and V7 on the same layout) that differ from those
of 2.1:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - 2.0 (V6)
     - 2.1 (V8)
   * - Synthesized cells
     - 31,083
     - 30,853
   * - Standard-cell area (um2), utilization at sign-off
     - 686,110, 55.5%
     - 699,311, 55.9%
   * - Wire length (um)
     - 2,107,480
     - 2,119,119
   * - Workload power, of it clock (mW)
     - 33.933, 7.436
     - 33.937, 7.439
   * - Skew over the registers, slow (fast) corner (ns)
     - 0.256 (0.114)
     - 0.254 (0.113)
   * - Decap cells after fill
     - 89,714
     - 88,572
   * - Narrowest low pulse at ``clk_core_out``, slow corner (ps)
     - 4,145 (run K1)
     - 4,147 (run K2)

Setup (+1.042 / +6.057 / +3.013 ns in the fast, slow and shift modes), hold
(+0.090 ns), insertion, the SRAM clock leads, the static drop and the idle
ratio (4.37%, final netlist cells only) are the same. On the RTL the clock-switch run of 2.0 gave the
narrowest pulses of 4,167 ps high and 4,166 ps low and seven identical reports
of two blocks (the run record "Release 1.0 measurements", which holds the
measurements of 1.0, 1.1 and 2.0).

Revision 1.1
~~~~~~~~~~~~

Revision 1.1 has 26 correlator taps, so ``ID`` reads 0xC0A1_021A, a search
block covers 19 bins and its datapath numbers are those of release 1.0 below.
It has the block count and the tag of 2.1 in the same bits, and no
``STEPPING``. Its layout is a functional ECO on the routed 1.0 database. The
1.0 sources stay as they are, the change is kept as ``eco/rtl.patch`` and
``eco/tb.patch``, which the build applies to a copy under ``build/eco1/src``,
and the ECO stage starts from the final database of ``make final``.

Synthesis keeps every register that something reads under its RTL name, even
one that holds a constant. The 1.0 netlist therefore holds all 64 bits of the
three FIFO entries and of the head register, and the head's read multiplexer
for bits 63:61, with the entries' bits fed by ``acq_validate``'s constant
report bits. This was read off the 1.0 final netlist before the ECO was
written, and the ECO stage checks it again. It stops unless each entry's tag
input is on the net of the matching ``acq_validate`` flop. The head loads only
from the entries, and takes zero when it loads with an empty store, so the tag
needs no new flop in the FIFO or the head. The ECO removes the three
``acq_validate`` flops that 1.1 no longer reads, as synthesis does.

``make eco1`` runs the stage on a copy of the 1.0 final database, each step a
session of its own that writes its database and appends to the stage's record.
The cells of the 1.0 layout are never moved. A new cell goes into the nearest
free sites beside the cells that it joins, where only fill and decap are
lifted, and the fill step fills what is left over.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Step
     - What it does
   * - edit
     - Finds the 1.0 registers by name. Adds the three count flops as scan
       flops beside ``start_q``, each on the nearest ``clk_root`` leaf that
       stays within the fanout limit of eight, and inserts them in the scan
       chain just ahead of ``start_q``. Adds the increment, moves the nine tag
       inputs of the FIFO entries to the count, removes the three unread
       ``acq_validate`` flops from their chains and their tie cell, and
       patches the ``rdata_q`` inputs of bits 8, 9 and 28 to 30 with a decode
       of ``ID`` and ``STATUS`` reads. Then routes the touched nets with
       incremental global routing and detailed routing.
   * - repair
     - In each mode, fast, slow and shift, times the extracted layout at the
       slow and fast corners and repairs setup and hold to a margin of
       0.03 ns. The 1.0 cells are marked so that the repair can only add
       buffers, which go into free sites like the edit's cells.
   * - fill
     - Fills the lifted sites with decap and fill cells again.
   * - finish
     - Writes the final database, DEF, netlist and GDS as for 1.0.

The new logic is written by hand from the patched RTL. The sign-off command's
equivalence check compares the ECO's final netlist, register by register, with
the synthesis of the patched RTL, and its frozen check compares the final
layout with the 1.0 one. The stage added 23 cells (22 written by hand and one
repair buffer), removed 4, moved none and routed 80 nets again
(the run record "Revision 1.1 ECO", section "Synthesized difference").

The three new flops join the core part of chain 3 ahead of ``start_q``, so no
chain passes between clock domains at them and no chain ends on them. The
three removed flops leave chain 4, which closes up behind them, so the chains
hold 671 to 676 flops. Every new path starts and ends at a register inside the
block. The ``START`` decode that sets ``start_q`` also feeds the count's
increment. The count drives the nine tag inputs of the FIFO entries, and the
read multiplexer of ``rdata_q`` for bits 28 to 30. The ``ID`` bits 8 and 9
change only their constant term in that multiplexer. The ports keep the
registers that bound their budgets in 1.0 (``addr_q``, ``we_q`` and
``wdata_q`` on the register port's inputs, ``rdata_q`` and ``ack_q`` on its
outputs, and the head register on the peak link), so the port budgets see no
new path. The count is launched from ungated ``clk_root`` leaves and captured
behind the FIFO's and the read data's leaf gates, whose clocks arrive later,
so these paths are checked for hold in all three modes, and repaired where
they miss. ``make eco1-paths`` reports the worst paths through the added
cells.

The reference model gives the revision's tags, count and ``ID`` byte, the 1.1
testbench runs the same twelve runs, and ``tests/cases/rev1_1`` holds the test
inputs that only the revision needs. The revision is signed off by
``signoff/comino_acq_eco1.toml``, which includes the same limits, names the
patched design and its testbench, takes the synthesis of the patched RTL as
the reference netlist, and holds the 1.0 layout's ports, pins, pin order,
outline and placement frozen. Its goals bound the cells that the ECO adds,
removes, moves and resizes, and the nets it routes again. The synthesized
netlist has 27,644 cells, 10.8% under the planned 31,000 and under the size
check's 27,900, which stands as a listed miss of 1.1 in ``signoff/pending``,
since the revision keeps its tap count.

Release 1.0
~~~~~~~~~~~

Release 1.0 has the function of 1.1 without the block count. ``ID`` reads
0xC0A1_011A, and report bits 63:61 come from ``acq_validate``'s constant
report bits. Its RTL and testbench are the frozen sources in ``rtl/`` and
``tb/``, and its layout is built from them by ``make final`` with the settings
of ``flow/config.mk``.

The tap count of 1.0 was set from the first synthesis, which kept every
register and still held about 3,400 hold multiplexers that the leaf gates
later replaced. It gave 34,306 cells at 32 taps, 32,249 at 28 and 31,150 at
26, so TAPS was set to 26, the value in the accepted range of 24 to 48 that
came nearest 31,000 cells (the run record "Synthesis and the tap count"). With
the leaf gates the 1.0 RTL synthesizes to 27,630 cells, 10.9% under the
planned 31,000, which stands as a listed miss of 1.0 in ``signoff/pending``.
At 26 taps one sample fans out to only 52 complex accumulators, so the fan-out
hazard of 64 accumulators was not exercised on a 1.0 layout.

No field width differs between 26 and 32 taps. The numbers that do are:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - 26 taps (1.0, 1.1)
     - 32 taps (2.0, 2.1)
   * - Dump, cycles after the last sample (``pass_acc_free``)
     - 26
     - 32
   * - Decision, at most TAPS + 16 cycles after the last sample
     - 42
     - 48
   * - First sample of the next search pass, at most TAPS + 20
     - 46
     - 52
   * - First sample of the first re-dwell pass, at most TAPS + 24
     - 50
     - 56
   * - Next-bin pass at full length, at most 16,368 + TAPS + 20
     - 16,414
     - 16,420
   * - Dwell cycles that the goal allows, 16,392 + TAPS
     - 16,418
     - 16,424
   * - Complex accumulators fed by each sample, 2 x TAPS
     - 52
     - 64
   * - Delay-line stages, loaded in parallel from two code words
     - 26
     - 32
   * - Sample broadcast copies, one for each group of 8 taps
     - 4 (taps 8, 8, 8, 2)
     - 4 (taps 8, 8, 8, 8)
   * - Bins per block, floor(512 / TAPS), and cells used
     - 19, cells 0 to 493
     - 16, cells 0 to 511
   * - Re-dwell centre taps, TAPS / 2 - 2 to TAPS / 2 + 2
     - 11 to 15
     - 14 to 18

At 26 taps the last copy of the sample broadcast drove 2 taps, so the load of
the final group grew fourfold at 32 taps and the others kept theirs. The 19
bins of 26 taps left cells 494 to 511 of the sum SRAMs unused. The workload
gave 16,408 dwell cycles at 26 taps, the same overhead of 16,382 as at 32. On
the redwell run's cases at ``SNAP_LEN`` 16 (128 samples) and TAPS 26 the first
re-dwell pass came at least 172 and 175 cycles after the first sample of the
last search pass (limit 178), and every other interval, re-dwell to re-dwell
included, at least 163 (limit 174). No record keeps these intervals.

The clock tree of 1.0 has the same fixed cells as that of 2.0, but the tree
builder chose its own cell sizes (1 to 16) for clusters of eight, with
``-max_skew`` 0.3 ns, and 1.0 has neither ``flow/cts_r2.tcl`` nor
``flow/eco_taps_r2.tcl``. The ECO stage of 1.0 trimmed the SRAM taps on the
flow's nominal extraction, and two taps of the capture SRAMs' read ports hang
on the output of ``u_gate_replay``, which made the replay branch the latest in
the tree (the run record "ECO stage and SRAM clock taps",
section "The release layout"). Sign-off's extraction of each corner gave these
figures for 1.0 (run V6, on the layout of V2), where the figures of 1.1 differ
by at most 0.001 ns:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Slow corner
     - Fast corner
   * - Insertion, fast / slow switch position
     - 2.545 / 2.584 ns
     - 1.106 / 1.124 ns
   * - Skew over the registers
     - 0.401 ns
     - 0.208 ns
   * - SRAM clock pins ahead of their branch
     - 0.362 to 0.447 ns
     -

On the flow's nominal extraction the clock check of run V2 had given 2.460 /
2.497 ns and 0.397 ns, and leads of 0.337 to 0.420 ns. The clock network of
1.1 drew 8.372 mW on the workload, 1.548 uW a register (run V4).

.. image:: placement_units.png
   :width: 100%

The picture is the placed design of 1.0 coloured by unit
(``make unit-picture``). The correlator taps fill the centre between the
capture channels' mouths and the code SRAMs. The metric sits north of them,
beside ``u_ps_ram0`` and under the scheduler and the register port, and
validate sits east of the metric towards ``u_ps_ram1``. The report FIFO sits
under the north pins, between the partial-sum SRAMs. The east third between
``u_ps_ram1`` and ``u_nc_ram`` holds few cells, because the placer pulls the
metric towards the taps and ``u_ps_ram0``, which carry most of its nets,
rather than towards ``u_nc_ram`` in the south-east corner, so about 0.9 mm lie
between the non-coherent SRAM's read flops and the metric. This is the order
of the data flow from the taps through the metric and validate to the
peak-report link. Into the metric, validate and report, the worst setup slacks
are 1.30 to 1.53 ns on the flow's extraction of the release layout (run V2),
0.25 to 0.48 ns more than the worst SRAM read path (+1.05 ns). These slacks
are kept in no record. Global routing found Metal2 at 27% and the other layers
at 19% or less, without overflow (the run record "Sign-off runs",
section "Runs V1 and V2: the release layouts"). In 1.0 the worst setup path of
the fast mode is a capture SRAM's read into its read flops, +1.081 ns at
sign-off on ``u_cap_ram0`` (run V2). This plan had called the non-coherent
SRAM's read the worst setup path of 1.0 as well, and
the run record "Sign-off runs" says the same in its section on run V6, but the
excerpt of run V2 shows the capture SRAM's path, so that statement was wrong
for 1.0.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Unit
     - Cells placed, 1.0
   * - ``u_correlator``
     - 11,511
   * - ``u_validate``
     - 3,149
   * - ``u_metric``
     - 2,528
   * - ``u_regs``
     - 983
   * - ``u_scheduler``
     - 898
   * - ``u_report``
     - 630
   * - ``u_replica``
     - 582
   * - ``u_capture``
     - 366
   * - ``u_replay``
     - 323
   * - ``u_carrier``
     - 243
   * - other (top level, clock and reset cells, scan and repair buffers)
     - 11,301

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Taps
     - Registers in 1.0
     - Centre in 1.0 (um)
     - Centre in 2.0 (um)
   * - 0 to 7
     - 624
     - (892, 760)
     - (906, 749)
   * - 8 to 15
     - 624
     - (1,056, 477)
     - (1,011, 429)
   * - 16 to 23
     - 624
     - (1,383, 453)
     - (1,378, 456)
   * - 24 to 31
     - 156 (taps 24 and 25)
     - (1,580, 471)
     - (1,655, 573)

The six taps of 2.0 complete the fourth group of eight at the east end of the
band, where the placer put them with no guidance, and the other groups stay
within 50 um of their 1.0 places in x and in y. Like those of 2.0, the placed
counts of 1.0 (``make unit-picture``) are kept in no record.

The 1.0 layout has 27,630 synthesized cells, 629,802 um2 of standard cells
(``runs/signoff.csv``, where the run record "Sign-off runs" gives 629,800) and
a utilization of 53.8% at sign-off, and its eight chains hold 673 or 674
flops. Its worst slacks at sign-off are +1.081 / +4.607 / +3.066 ns in the
fast, slow and shift modes and +0.081 ns of hold, its static drop is 0.079%,
and its idle ratio 4.65% (1.466 against 31.539 mW, run V2). Its 94,166 decap
cells leak the 72 uW given under Decoupling, and the 3.2 nF given there is the
estimate of layout D, an earlier build of 1.0. On the RTL the clock-switch run
of 1.0 compared one report, and that of 1.1 and later seven reports of two
search blocks (the run record "Release 1.0 measurements").
