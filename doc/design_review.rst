Comino-ACQ design review
========================

The plan was reviewed against the customer's requirements alone, by working
concrete cases through it by hand from the kit's LEF and Liberty views. The
review found eight faults (DR-1 to DR-8) and four lesser ones (L-1 to L-4), and
a second reading of the plan found four more (S-1 to S-4). Every one is fixed
in the specification, and no requirement was eased. No flow or simulation was
run for the review. Each row names the bench run or project script that covers
the case, and its result is kept in the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - The throughput figure ran from ``START`` to ``DONE`` and so included a
       4 ms capture (480,000 cycles). At 32 taps it came to
       (480,000 + 16 x 16,424) / 16 - 32 = 46,392 against the goal of
       16,392.
     - high
     - Throughput is measured on a held snapshot over at least 8 passes, and
       the capture time is a figure of its own. A search pass takes at most
       16,368 + TAPS + 20 cycles, which leaves room for the start and end of
       the block.
     - workload (``dwell_cycles``, ``taps``, ``capture_cycles``) and the
       throughput goal
   * - DR-2
     - A peak at tap 30 of bin 5 was re-dwelled with the window moved by 14
       taps, but its dump went to the same cells 160 to 191. Cell 176 took
       the metric of another phase, the peak's energy split over two cells,
       and edge taps lost non-coherent detection. Re-dwells were unbounded.
     - high
     - A re-dwell pass writes neither the partial-sum nor the non-coherent
       SRAM and adds its five centre metrics into sums of its own. Each
       candidate gets one re-dwell pass per snapshot, and only the last
       snapshot's search passes feed the best-peak list.
     - peaks (taps 0, 1, TAPS - 2, TAPS - 1 and the centre, ``NC_COUNT`` of
       4), reports and read-back sums equal to the model's
   * - DR-3
     - The capture crossing used toggles. ``adc_rst_n`` alone in pass 3
       cleared the receiver's copy, which read as a new start, and a capture
       overwrote the snapshot under the remaining 13 passes. ``rst_n`` alone
       during a capture did the reverse.
     - high
     - A four-phase level handshake. The capture side starts only from idle,
       the core acts on the acknowledge only while it requests, and on seeing
       the capture domain in reset it invalidates the snapshot and requests
       again.
     - reset_adc (``adc_rst_n`` alone in mid-replay with no port A write)
       and reset_core (``rst_n`` alone in mid-capture with no second
       capture), each with an access in the first cycle after the reset
   * - DR-4
     - Two 60 um pin-side halos covered a 70 um capture channel, so read
       flops landed up to 740 um from their pins, about 128 fF against the
       64 fF limit. The column with the code SRAMs was 1,469 to 1,569 um tall
       in a 1,515 um core.
     - high
     - Capture channels of 110 um with 15 um pin-side halos (about 20 rows),
       the code SRAMs moved to the south strip facing the replica, and a west
       column of 1,120 um.
     - floorplan check (``make check-floorplan``, free rows in each
       pin-facing gap) and the maximum capacitance report after global
       placement (``make place``)
   * - DR-5
     - The head (pin buffer, switch, test mux, root gate) takes 0.71 to
       1.2 ns at the slow corner against 0.6 ns planned, and a stock tree to
       sinks 2.3 to 2.4 mm away adds 0.70 to 0.75 ns/mm, for 2.8 to 3.4 ns of
       insertion against 2.7 ns.
     - high
     - A head budget of 0.9 ns with a NAND switch and 1.8 ns for
       distribution, with hand-placed Metal5 trunks in reserve. The tree
       builder at clusters of eight met the budget after routing, so the
       trunks were not built.
     - trial clock tree on the placed design (``make cts-trial``), then the
       clock check on the final design (``make clock-check``, insertion and
       skew at both corners in both switch positions)
   * - DR-6
     - SRAM read data arrive 6.98 ns after the clock with 5% OCV, which left
       0.81 ns, and a separate SRAM root gate took 0.6 ns of skew and 0.19 ns
       of OCV from it. About 490 SRAM inputs needed 0.7 to 1.3 ns of hold
       delay each.
     - medium
     - Each SRAM is clocked from its own logic's root gate, with its clock
       pin tapped 0.3 to 0.5 ns early, and the offset is reported beside the
       register skew. The taps are placed after the clock tree and trimmed
       on the routed, extracted layout in the ECO stage.
     - the ECO stage (``make eco``, each tap's lead in its ``eco.txt``), the
       clock check on the final design (``make clock-check``, SRAM clock
       offset), and the sign-off timing of the SRAM read and hold paths at
       both corners
   * - DR-7
     - In slow with the PLL stopped, ``rst_n`` cleared the switch or left its
       enables unknown, so ``clk_core`` stopped or was X, the core reset never
       released and the host could not read ``STATUS``.
     - medium
     - The switch has its own reset ``por_n``, and the selected branch starts
       from its own clock when it is released. ``rst_n`` no longer reaches the
       switch (S-3).
     - four-state run (``make four-state``: slow, ``clk_pll`` held low,
       ``rst_n`` pulsed mid-dwell, ``clk_core`` never X, a status read
       acknowledged within 10 ``clk_tcxo`` cycles)
   * - DR-8
     - A re-dwell refilled the delay line with a 2-cycle code read and 31
       shifts, so its first sample came 74 cycles after the last one, against
       TAPS + 24 = 56.
     - medium
     - The delay line loads in parallel from two code words, and a re-dwell
       pass starts at most 8 cycles after the decision. A search pass needs no
       load, because a pass is one code period.
     - redwell (gap before the re-dwell pass) and the assertion on the
       decision bound
   * - L-1
     - The host still holds ``reg_req`` in the cycle after ``reg_ack``, so an
       auto-increment access could be served twice.
     - low
     - The port ignores ``reg_req`` in the cycle after ``reg_ack``.
     - collisions (back-to-back auto-increment reads and writes)
   * - L-2
     - The code is 255 words and 12 chips long, and every pass crosses the
       wrap.
     - low
     - Chip counters wrap at 4,092 and window starts at 16,368.
     - peaks (a window across the wrap)
   * - L-3
     - The decision was estimated at about 46 of its 48 cycles, and a
       side-peak check that read sums back from an SRAM would miss it.
     - low
     - The side-peak check uses metrics held in registers as they stream
       past, and an assertion holds the bound of TAPS + 16.
     - redwell, and the assertion in every bench run
   * - L-4
     - The cell area may be 0.71 mm2 rather than 0.58 mm2, which grows the
       core by about 7%.
     - low
     - The outline is recomputed from the first synthesis.
     - floorplan check (utilization)
   * - S-1
     - Non-coherent sums added snapshots that started at unrelated code
       phases, because a capture started whenever it was requested. A peak
       at one tap of the first snapshot fell on another tap of the second.
     - high
     - A sample counter in the capture domain counts every strobe modulo
       16,368, whether or not a capture runs, and every capture starts when
       it is 0. A capture-domain reset restarts the block from its first
       snapshot.
     - peaks (``NC_COUNT`` of 4) and reset_adc (``adc_rst_n`` in mid-block)
   * - S-2
     - A re-dwell on one snapshot rejected signals that needed non-coherent
       integration, for example one with a secondary-code sign flip inside
       the re-dwelled snapshot.
     - high
     - Candidates are held until the end of the block and re-dwelled over
       ``NC_COUNT`` snapshots (the held last one and ``NC_COUNT - 1`` new
       captures). Five centre metrics are summed for each candidate and
       judged.
     - redwell (a sign flip in one snapshot, ``NC_COUNT`` above 1)
   * - S-3
     - Asserting ``rst_n`` cut a clock pulse short and stopped
       ``clk_core_out``, on which the register host and the channel allocator
       run.
     - high
     - A separate power-on reset ``por_n`` is the only reset of the switch.
       ``rst_n`` leaves the clock running.
     - reset_core (``clk_core_out`` running through ``rst_n``), four-state
       run
   * - S-4
     - Reversing ``clk_sel`` during a handover let each source domain act on
       a different value, and both branches ended up enabled.
     - medium
     - ``clk_sel`` must stay stable after a change until ``STATUS`` shows the
       selected source active and the other inactive. An assertion in the
       switch flags both branches enabled.
     - clock-switch run (``make clock-switch``): a sweep of the return of
       ``clk_sel`` over the handover enables both branches at 77 of 155
       return times when the rule is broken, and at none when it is kept

Review of the changed architecture
----------------------------------

Four later changes were reviewed the same way: the power-on reset ``por_n``
of the clock switch, captures aligned to the sample counter, re-dwell over
``NC_COUNT`` snapshots, and the leaf clock gates. The review worked its cases
by hand from the Comino-ACQ interface, the Comino-ACQ plan and the kit's
Liberty views, without the RTL, and simulated nothing. It found 13 faults
(C-1 to C-13). Each was then checked against the RTL. Where the RTL already behaved correctly and
only a document was silent, the document was fixed. The runs named below were
seen to fail on the RTL before the fix where the row says so.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C-1
     - A ``rst_n`` of a few ns in mid-capture in the fast mode, with
       ``CAPTURE`` in the first access, held ``cap_req`` low for about 40 ns,
       which no ``clk_adc`` edge sampled. The capture side finished the
       capture from before the reset and the core reported it for the new
       request, with stale words. The same was argued for ``CAPTURE``,
       ``SNAP_LEN`` and ``CAPTURE`` back to back.
     - high
     - The capture side drives ``cap_busy``, and the core raises ``cap_req``
       only while its synchronized ``cap_busy`` (reset to 1) and ``cap_ack``
       are 0. ``rst_n`` also sets ``cap_busy`` through a reset synchronizer
       on ``clk_adc``, so a request still in the capture side's synchronizer
       is seen low first. ``CAPTURING`` stays 1 while a request waits. The
       back-to-back case already held in the RTL, whose core waited for
       ``cap_ack`` low, and the interface now states it.
     - reset_core: a 3 ns ``rst_n`` just after a ``clk_adc`` edge at the
       61 ns rate, with ``CAPTURE`` in the first access, and back-to-back
       ``CAPTURE``, ``SNAP_LEN``, ``CAPTURE``, each snapshot searched and
       compared with the model (the first fails on the previous RTL with 78
       of 78 sums wrong). A request still in the capture side's synchronizer
       when ``rst_n`` falls is covered by the argument in the plan (section
       Crossings), not by a run.
   * - C-2
     - ``SNAP_LEN`` written during a standalone capture was accepted. The
       capture kept its length, because the scheduler loads ``snap_len`` with
       each command, but the register no longer matched the held snapshot.
     - high
     - ``SNAP_LEN`` is locked while ``CAPTURING`` is 1 as well as while
       ``BUSY`` is 1. The write is ignored and sets ``CMD_ERROR``.
     - registers: a ``SNAP_LEN`` write during a capture gives ``CMD_ERROR``
       and leaves the value (fails on the previous RTL)
   * - C-3
     - A capture-domain reset while idle left ``SNAP_VALID`` at 1, so a
       later ``START`` with ``USE_HELD`` mixed snapshots from two counter
       epochs.
     - high
     - The capture-domain reset event clears ``SNAP_VALID`` whatever the
       block is doing, and a ``START`` with ``USE_HELD`` is then refused.
     - reset_adc: ``adc_rst_n`` while idle and during replay, each followed
       by a refused ``START`` with ``USE_HELD`` (fails on the previous RTL)
   * - C-4
     - An ``adc_rst_n`` pulse inside the gap of a switch to ``clk_tcxo`` (or
       during ``por_n``) fell between two ``clk_core`` edges. The core never
       saw it, and the block added snapshots of two epochs.
     - high
     - The capture domain holds the reset as ``cap_lost`` until the core
       acknowledges it in four phases, and takes no request meanwhile. The
       core sets ``SNAP_LOST``, clears ``SNAP_VALID`` and restarts the block
       on the event.
     - clock_switch: ``adc_rst_n`` pulsed inside the gap, with no
       ``clk_core`` edge during it and the block's second capture under way;
       ``SNAP_LOST`` set, the block restarted, sums equal to the model
       (fails on the previous RTL)
   * - C-5
     - ``rst_n`` asserted asynchronously during a peak-report or register
       handshake let the port and link outputs fall at uneven times inside
       the neighbours' sampling window.
     - high
     - An interface rule instead of RTL: ``rst_n`` may be asserted only with
       no register access outstanding and ``peak_ready`` low, or
       synchronously within the output budgets. The reason is stated in the
       interface, section Resets.
     - a testbench check at every fall of ``rst_n``, which every run keeps
       (it fired once, on a draft of the 3 ns case that raised the request
       in the same time step as the reset)
   * - C-6
     - ``por_n`` asserted in a high phase cut the ``clk_core`` pulse short,
       against "the core state is kept" and the 4.17 ns narrowest pulse.
     - medium
     - An interface rule: ``por_n`` only at power-up or with ``rst_n`` low,
       and the core state is undefined after it. The plan limits the
       4.17 ns figure to changes of ``clk_sel``.
     - clock_switch and slow_start pulse ``por_n`` inside a core reset and
       check the reset values and the edge count; a testbench check flags
       ``por_n`` asserted with ``rst_n`` high (it fired on a copy of the
       clock_switch run without the ``rst_n`` assertion)
   * - C-7
     - The first ``STATUS`` or ``IRQ_STATUS`` read after ``rst_n`` had no
       specified value, nor was it said whether ``rst_n`` re-arms
       ``SNAP_LOST``.
     - medium
     - The RTL already left the three status synchronizers unreset, so the
       interface now gives every field's value after ``rst_n`` and says so.
       The core acknowledges capture-domain events while in reset, so
       ``SNAP_LOST`` is not set after ``rst_n``.
     - reset_core (first ``IRQ_STATUS`` after ``rst_n`` in mid-capture reads
       0, first ``STATUS`` in mid-dwell 0x10), slow_start (``STATUS``
       0x20), the power-up of every run (``adc_rst_n`` inside ``rst_n``,
       ``IRQ_STATUS`` 0)
   * - C-8
     - The plan allowed every re-dwell pass TAPS + 24, the interface only
       the first one.
     - medium
     - The RTL launches a later re-dwell pass as soon as the accumulators are
       free, without the decision. The plan now gives TAPS + 24 for the first
       re-dwell pass and TAPS + 20 for the others, as the interface does.
     - redwell: every pass timed against the interface's bounds; later
       intervals at least 163 cycles against 174
   * - C-9
     - ``SNAP_VALID`` was undefined across a block's own capture and after a
       change of ``SNAP_LEN``, so a 64-word snapshot could be replayed as
       2,046 words.
     - medium
     - The RTL already cleared ``SNAP_VALID`` when a capture was requested
       and set it at its end. A write that changes ``SNAP_LEN`` now clears it,
       and the interface states the whole lifecycle.
     - registers: ``SNAP_VALID`` low during a block's capture and high after
       it, kept by a write of the same length, cleared by a change with the
       ``START`` refused (fails on the previous RTL)
   * - C-10
     - The plan has no leaf-gate level, and its insertion derivation exceeds
       2.7 ns once a leaf stage is added.
     - medium
     - The plan's clock section gives the leaf level and the budget from the
       routed tree.
     - clock check on the routed layout (``make clock-check``)
   * - C-11
     - A reset released inside the synchronizer's recovery window moves the
       release by one edge, so the stated edge counts were not exact.
     - low
     - The interface counts from the first edge that meets the recovery time
       and states the one-edge spread, for ``rst_n`` and ``por_n``.
     - the reset_core and clock_switch edge counts hold the RTL, which has no
       recovery window, to the stated edges
   * - C-12
     - At power-up the PLL is stopped while ``TCXO_ACTIVE`` is 0, against
       the rule on stopping the PLL, and with ``clk_sel`` at 0 ``clk_core``
       never starts.
     - low
     - The interface requires ``clk_sel`` at 1 during and at the release of
       ``por_n`` unless ``clk_pll`` runs, and applies the PLL rule once
       ``clk_core`` runs.
     - slow_start and the four-state run (start on ``clk_tcxo`` with
       ``clk_pll`` held low)
   * - C-13
     - The plan's timing figures were still at 32 taps.
     - low
     - The plan gives 26, 42, 46 and 50 cycles, and 16,414 against 16,418.
     - workload (``dwell_cycles`` 16,408 at 26 taps) and redwell

Revision 1.1
------------

The revision's text in the interface and the plan was given, with the
customer's requirements, to a reviewer who had no part in writing it, and who
read no RTL, testbench or run. The reviewer worked concrete cases through the
text and found 17 faults (E-1 to E-17), two of them high. Each was then
checked against the patched RTL and fixed in the documents or the bench. The
RTL patch was not changed by the review.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E-1
     - Eight accepted ``START`` commands after ``rst_n``: the eighth block
       carries 0, but the interface said the ninth block wraps to 0.
       ``BLOCK`` at 0 also reads as after a reset.
     - high
     - The interface gives the eighth block 0 and the ninth 1 again, and
       says that 0 does not mean that no ``START`` was accepted.
     - reset_core (blocks case: counts 1 to 7, 0, 1 and 2) and collisions
       (``STATUS`` after thirteen ``START`` commands)
   * - E-2
     - The 1.0 testbench fails every report and ``ID`` compare on the 1.1
       RTL, and the text named no model, bench or sign-off change.
     - high
     - The reference model takes the revision as an option, ``eco/tb.patch``
       turns the bench into the revision's, and ``comino_acq_eco1`` is the
       revision's sign-off configuration with the same limits and a frozen
       table. The plan's Revision 1.1 section names them.
     - ``make eco1-bench`` and the sign-off run of ``comino_acq_eco1``;
       all twelve runs of the patched bench fail on the 1.0 RTL
   * - E-3
     - ``rst_n`` with reports queued at the allocator: the first block after
       the release carries 1 again, so two blocks one ``START`` apart share
       a tag across the reset.
     - medium
     - The interface says that tags are told apart only between two core
       resets, and that the chip must let the allocator drop its reports at
       ``rst_n``. The integration notes repeat the rule.
     - reset_core (``rst_n`` with four reports queued, FIFO empty, count 0,
       next block 1)
   * - E-4
     - A block that finds nothing sends no report, so equal tags can come
       from blocks eight ``START`` commands apart.
     - medium
     - The interface states what the allocator can and cannot infer,
       including that ranks rise strictly within a block. A wider tag would
       be a change of the requirements.
     - documents only
   * - E-5
     - The plan said both that synthesis keeps every register and that it
       drops three, and gave no ECO steps.
     - medium
     - The plan says that synthesis keeps every register that something
       reads, states what the 1.0 netlist holds for bits 63:61 (checked by
       the ECO stage, which stops otherwise), and lists the ECO steps.
     - the ECO stage's checks, and the sign-off command's equivalence and
       frozen checks on ``comino_acq_eco1``
   * - E-6
     - A report that reached the head without passing an entry would carry
       zeros, and entries keep old tags after a pop.
     - medium
     - Reports always pass through an entry, and the head takes zero when
       it loads with an empty store. The interface says so.
     - every run checks that ``peak_data`` is 0 whenever ``peak_valid`` is
       low, and every report's tag
   * - E-7
     - A ``START`` accepted with the FIFO full of the last block's reports is
       right only if ``BUSY`` falls no earlier than the last push.
     - low
     - ``BUSY`` falls at least two edges after the last push. The plan and
       the interface give the edges.
     - backpressure (four reports held, next ``START`` accepted, head keeps
       the old count)
   * - E-8
     - "The cycle of a refused ``START``" is not defined.
     - low
     - A refused ``START`` never changes the count, in any cycle of its
       access, and a ``START`` whose access meets a push is refused.
     - reset_core (refused ``START`` two cycles before, one before, on and
       one after a push)
   * - E-9
     - ``BUSY`` at 1 in the first ``STATUS`` read after ``START`` depends on
       an edge the plan did not give.
     - low
     - ``BUSY`` rises on the edge after ``reg_ack``. The promise holds for a
       read at the earliest access after the ``START``.
     - every run: a ``STATUS`` read within eight cycles of an accepted
       ``START`` must show ``BUSY``, seen to fail on an RTL copy that hid it
   * - E-10
     - The gating check and the scan chains were not updated for the new
       flops.
     - low
     - ``block_q`` is listed in the gating check's configuration and in the
       plan. The flops join the core part of the chain ahead of
       ``start_q``, and the chain lengths are in the ECO record.
     - gating check on the 1.1 synthesis and final netlist, scan shift
       through all eight chains of the 1.1 netlist, floorplan check's
       chains
   * - E-11
     - Hold from ungated ``block_q`` into leaf-gated flops was not
       mentioned.
     - low
     - The ECO repairs each mode, and the plan says so.
     - sign-off slack of ``comino_acq_eco1`` in all three modes
   * - E-12
     - ``ID`` [15:8] had no meaning, so software cannot tell whether 0x02
       is compatible.
     - low
     - The interface names it the interface revision and says what 1.0
       software sees.
     - every run reads ``ID`` as 0xC0A1_02xx
   * - E-13
     - The new meetings were in prose only.
     - low
     - The interface has a table of requests that meet for the revision.
     - documents only
   * - E-14
     - A ``CTRL`` write with ``START`` and ``CAPTURE`` set.
     - low
     - It is a ``START``, and counts if accepted.
     - registers (a ``START`` written with ``CAPTURE`` set runs a search,
       and the ``STATUS`` read right after it shows the count stepped)
   * - E-15
     - A restart after a capture-domain reset could step the count if it
       went through ``start_q``.
     - low
     - It does not: the count takes only the register port's acceptance.
       The interface says so.
     - reset_adc (restart, with ``STATUS`` compared after it)
   * - E-16
     - The first report after ``rst_n`` carries 2 when the first block
       reports nothing.
     - low
     - The interface speaks of the first block accepted after ``rst_n``.
     - documents only
   * - E-17
     - The plan cited the interface by file name.
     - low
     - It cites the document by title and section.
     - documents only

Revision 2.0
------------

The revision's text in the interface and the plan (their sections Revision
2.0) was given, with the customer's requirements, to a reviewer who had no
part in writing it. The reviewer could read the patched RTL and the kit's
views, ran no flow, simulation or sign-off, and worked the cases that the
tap count moves: the cell address at 512 entries for every ``BIN_COUNT``,
the dump and the decision bound for candidates at the edge taps and the
centre, the dwell goal with the start and end of a block, the fan-out of a
sample to 64 accumulators, the delay line's parallel load across the code
wrap, the clock tree against the insertion and skew limits, and idle power.
No fault was found in the function or its bounds at 32 taps (the decision
comes 40 cycles after the last sample against 48, and a block of 8 passes
gives a dwell overhead of 16,380 against 16,392 by the reviewer's count).
The 8 faults below are in the text and the hand-off figures. The RTL and its
patches were not changed by the review.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D-1
     - The leaf buffer's sizing took a leaf net as 20 fF with a 100 ps edge
       at the typical corner. Eight clock pins alone are 23.5 fF, and with
       50 um of wire the size-2 buffer gives 116 ps at the slow corner. No
       setting bounds the leaf wire.
     - medium
     - The plan states the pin load and the wire that the slew limit leaves
       (about 100 um). The clock check now reports the largest edge at a
       register clock pin at each corner, on sign-off's extraction.
     - clock check on the 2.0 layout; sign-off's clocks check (150 ps at the
       typical corner)
   * - D-2
     - The tap group table gave registers as cells, and one group moved
       more than the 50 um that the text said.
     - low
     - The column gives registers, and the text says 50 um in x and in y.
     - documents only
   * - D-3
     - The units table still planned 20,000 correlator cells at 32 taps,
       where the netlist has 14,149.
     - low
     - The revision's floorplan gives the placed cells of every unit in 1.0
       and 2.0, and calls the old column the estimate before synthesis.
     - documents only
   * - D-4
     - The scan chains are longer (733 or 734 flops against 671 to 676), so
       a 1.x tester program does not fit, and the clock output's latency
       changes with the new tree. Neither was stated.
     - low
     - The plan gives the chain lengths; the integration notes give the
       chain lengths and the clock output's latency of 2.0.
     - floorplan check (chain lengths); hand-off constraints of make
       r2-views
   * - D-5
     - The revision's verification named only the bench, coverage and
       mutants, not the own checks that the requirements make part of done.
     - low
     - The plan lists the own checks that run on 2.0 and where their figures
       are.
     - make r2-own-checks
   * - D-6
     - The starting utilization is 53.8% against the requirements' 53%;
       53% at 32 taps needs a core 16 um wider and 12 um taller.
     - low
     - None to the layout: the block keeps the slot of 1.0, and the locked
       die area goal holds the outline. The plan states the difference.
     - floorplan check; sign-off's goals
   * - D-7
     - Software that searched 17 to 19 bins in one block must split them,
       and the interface did not say what the split changes: the second
       block's Doppler start, its bin numbers, its block count, its own
       best list and captures.
     - low
     - The interface states each of these.
     - documents only
   * - D-8
     - The plan put five root gates behind the test mux, where four sit
       behind the core test mux and the capture gate behind the ``clk_adc``
       test mux.
     - low
     - Reworded.
     - documents only

Revision 2.1
------------

The review of revision 2.1 was independent of the writing of the revision.
It read the customer's requirements, the sections Revision 2.1 of the
interface and the plan, the stage scripts, the spare check, the patches, the
change file and both sign-off configurations, and tested its cases on the
final DEFs of the first build of 2.1 and of the rehearsal. It ran the
equivalence check on a copy of the 2.1 DEF with a wrong stepping tie, and
the structure and equivalence checks on the rehearsal. It ran no full
sign-off, no clock check and no test-pattern generation, and it did not
measure the rehearsal's timing on sign-off's extraction, the SRAM tap
window, the NDR spacing of the rehearsal's wiring or a fix that needs
Metal5. It found 11 faults (F-1 to F-11), one of them high, and confirmed
the first build's spare mix and area, the tie-low fanout, the spare leakage
(about 2% of the idle leakage of 2.0) and the tied pins of every unused
spare. Rows that stay open say so.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F-1
     - A spare flop could only join a leaf of its register's root and depth
       with fewer than eight sinks and no held wiring. In the correlator 3
       of 322 leaves qualified, and the nearest lay a median 676 um from a
       spare flop, with no bound on distance, load or skew.
     - high
     - Partly fixed. The cluster's buffer is now an ``sg13g2_buf_2``, the
       leaf-driver size and the most used repair size (1,331 in 2.0). A fix
       can split a full leaf with it, the buffer taking one sink's place and
       driving that sink and the spare flop one level deeper. The plan gives
       the leaf counts and the rule, which takes a leaf with room whose
       driver is within 150 um, else splits the nearest full leaf without
       held wiring, else finds no metal-only fix. Still open, the stage
       enforces no distance bound beyond that written rule.
     - the rehearsal's split of ``clknet_leaf_56__00594_`` by
       ``spare_c25_buf2_0`` for ``spare_c25_flop_0`` in the correlator
       domain, its sign-off and its clock check
   * - F-2
     - The bound of 150 um held for the nearest cluster only. A fix that
       needs two cells of a kind takes a second cluster, up to 505.2 um away
       (median 134.9 um), and 1,854 registers lie farther than 150 um from
       theirs.
     - medium
     - Documented, and open as a limit. The plan gives the second-cluster
       figures, and a fix that reaches a second cluster must be timed with
       the sign-off timing of its own layout.
     - the rehearsal's sign-off timing, whose fix takes c50 and c70
   * - F-3
     - A held net can neither gain nor lose a pin, which shuts out 466
       ``D`` nets, 726 ``Q`` nets, 1,495 registers on held leaves and 11 of
       the 32 read-data inputs.
     - medium
     - Documented, and open. The plan gives the counts. Keeping the held
       wiring and routing again only the part on Metal1 to Metal4 is not
       built.
     - documents only, and the held-net list of each stage run
   * - F-4
     - The metal-only stage runs no antenna repair and the clusters had no
       diode, while one small gate input allows about 240 um of new wire on
       one layer.
     - medium
     - Fixed. Each cluster has an ``sg13g2_antennanp``, tied low like the
       other inputs, that a fix moves onto a long new net. The stage still
       runs no antenna repair, and its antenna report and sign-off's antenna
       check judge the result.
     - the spare check (one diode in each cluster), the rehearsal's antenna
       report and sign-off's antenna check
   * - F-5
     - A used spare flop is a non-scan flop that captures in scan capture
       through the ``clk_core`` test mux and feeds a scan flop (the
       rehearsal's feeds ``rdata_q[8]``), so the patterns of 2.1 no longer
       match a fixed die.
     - medium
     - Documented. The plan and the integration notes say that a used spare
       flop stays off the chains and that the test patterns are generated
       again for each metal-only revision.
     - scan shift run on the rehearsal's netlist (``make
       r21m-own-checks``), chains unchanged
   * - F-6
     - The tie pairs and the read decode exist only in the layout stage. A
       layout built anew from the RTL drops them, and the hand-made decode
       must follow every change to the read branch.
     - medium
     - Documented, and open. A new layout from the RTL runs the same
       base-layer stage after routing, which finds the flops by name on any
       routed database. Tie pairs in the RTL behind a wrapper of kit cells
       are not built.
     - equivalence check: a copy of the 2.1 DEF with ``step_bit0`` on its
       tie-low cell failed on ``rdata_q[0]``
   * - F-7
     - Nothing kept the tie nets and the stepping nets below Metal5, and
       4 of the 14 new stepping-logic nets had wiring on Metal5 or Via4.
     - low
     - Partly fixed. The spare check fails (figure ``held``) on a spare's
       tie net or a stepping bit's net with wiring on Metal5 or above. The
       four held nets are decode nets, which a stepping change does not
       move. The stage does not route those nets below Metal5 by force.
     - spare check: a copy of the rehearsal's DEF with a Via4 added to
       ``step_bit0`` failed on ``held``
   * - F-8
     - The scratch route draws held clock nets without their non-default
       rule, so a new wire may pass a clock trunk at the LEF's spacing.
     - low
     - Documented, and open. Sign-off also checks nets with a non-default
       rule at the LEF's spacing and says so in its report.
     - documents only
   * - F-9
     - The ``nets_rerouted`` bounds were twice the touched nets, not a
       measured figure, and the rehearsal did not keep the clock tree.
     - low
     - Fixed. Each bound is the stage's measured count of the recorded
       build with a margin that the configuration states. The rehearsal
       keeps ``clock_tree`` and excepts only the spare flops and the buffer
       that the change puts on the tree and the register that the split
       moves behind the buffer, with the reason.
     - sign-off's frozen check of ``comino_acq_r21`` and
       ``comino_acq_r21_metal``
   * - F-10
     - The integration notes had nothing on 2.1 and no metal-only procedure
       for the chip.
     - low
     - Fixed. The integration notes have a section Revision 2.1 with the
       spare list, the held-net list, the masks and the procedure.
     - documents only
   * - F-11
     - The interface did not say what follows ``STEPPING`` 15.
     - low
     - Fixed. The interface says that the four bits hold 2.1 and up to 14
       metal-only revisions after it, and that a revision past 15, or one
       that changes the base layers, sets the field anew.
     - documents only
