Comino-ACQ interface
====================

``comino_acq`` captures a snapshot of front-end samples, replays it on the
core clock once for each Doppler bin of a search block, and sends the
candidates that pass its checks to the channel allocator. This document gives
what you see at its ports and registers in revision 2.2, the released
revision, and is written to be verified from. Every number
that a test needs is given once. The units behind the ports are described in
the Comino-ACQ plan, section "Units", and the signals that pass between them
in the Comino-ACQ units and their interfaces, section "Datapath links".

``TAPS`` is the number of correlator taps. It is a parameter fixed at
synthesis, 32 in revision 2.2, and ``ID`` [7:0] reads it back. ``BINS_MAX``
is floor(512 / TAPS), which is 16. Where a rule below depends on TAPS, it
gives the value at 32 taps and the rule in parentheses. Revisions 1.0 to 2.1
read differently in a few places, which the closing section, Earlier
revisions, gives in full.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_pll``
     - in
     - 1
     -
     - fast source, 120 MHz
   * - ``clk_tcxo``
     - in
     - 1
     -
     - slow source, 26 MHz, asynchronous to ``clk_pll``
   * - ``clk_sel``
     - in
     - 1
     - async
     - 0 selects ``clk_pll`` and 1 selects ``clk_tcxo`` for ``clk_core``
   * - ``por_n``
     - in
     - 1
     - async
     - power-on reset of the clock switch, active low
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the core domain, active low
   * - ``clk_adc``
     - in
     - 1
     -
     - front-end sample clock, 16.368 MHz
   * - ``adc_rst_n``
     - in
     - 1
     - async
     - reset of the capture domain, active low
   * - ``fe_i``, ``fe_q``
     - in
     - 2, 2
     - ``clk_adc``
     - front-end sample, sign and magnitude
   * - ``fe_strobe``
     - in
     - 1
     - ``clk_adc``
     - marks a cycle that carries a sample
   * - ``reg_req``, ``reg_we``
     - in
     - 1, 1
     - ``clk_core``
     - register request and write select
   * - ``reg_addr``
     - in
     - 8
     - ``clk_core``
     - register address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_core``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_core``
     - acknowledge, high for one cycle
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_core``
     - read data, valid with ``reg_ack`` and zero otherwise
   * - ``reg_irq``
     - out
     - 1
     - ``clk_core``
     - interrupt, level
   * - ``peak_valid``
     - out
     - 1
     - ``clk_core``
     - a peak report is offered
   * - ``peak_data``
     - out
     - 64
     - ``clk_core``
     - the report, zero while ``peak_valid`` is low
   * - ``peak_ready``
     - in
     - 1
     - ``clk_core``
     - the channel allocator takes the report
   * - ``clk_core_out``
     - out
     - 1
     -
     - ``clk_core`` forwarded to the register host and the allocator
   * - ``scan_clk``
     - in
     - 1
     -
     - tester clock, 25 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test, which takes the clocks from ``scan_clk`` and bypasses
       the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - ``scan_clk``
     - scan chains, which the layout stitches (``scan_out`` is low in the
       RTL)

Clocks and the clock switch
---------------------------

``clk_core`` runs from ``clk_pll`` while ``clk_sel`` is 0 and from
``clk_tcxo`` while it is 1. The switch is glitch-free. A branch is enabled on
a falling edge of its own source, and only after the other branch has been
seen off on falling edges of that source. ``STATUS.PLL_ACTIVE`` and
``STATUS.TCXO_ACTIVE`` show which branch is enabled.

After a change of ``clk_sel``, the old branch is disabled on the third
falling edge of its source, and the new branch is enabled on the third
falling edge of the new source after that. ``clk_core`` then runs from the
next rising edge of the new source. Each count starts at the first falling
edge that meets the setup time of the switch's synchronizers. A change of
``clk_sel`` just before a falling edge of the old source, or the disable of
the old branch just before a falling edge of the new source, can therefore
move a count by one edge.

You must keep to these rules:

* After every change of ``clk_sel``, and after ``por_n`` rises, ``clk_sel``
  must stay stable until ``STATUS`` shows the selected source active and the
  other inactive. A reversal before that can enable both branches at once.
  An assertion in the clock switch flags both branches enabled together.
* While ``por_n`` is low and when it rises, ``clk_sel`` must be 1 unless
  ``clk_pll`` runs, because a branch whose source is stopped never starts
  ``clk_core``.
* Once ``clk_core`` runs, you may stop ``clk_pll`` only while
  ``STATUS.TCXO_ACTIVE`` is 1 and ``STATUS.PLL_ACTIVE`` is 0. ``clk_sel``
  may return to 0 only after ``clk_pll`` runs again.
* ``por_n`` is a power-on reset. It must be low, together with ``rst_n``,
  while the supplies come up, and after that it may be asserted only while
  ``rst_n`` is low. It clears the branch enables asynchronously and can cut
  a ``clk_core`` pulse short, so it must not be asserted while the
  neighbours run on ``clk_core_out``.

``por_n`` clears both branch enables. When it rises, the branch that
``clk_sel`` selects starts from its own clock alone, so the block comes out
of power-on reset on ``clk_tcxo`` while ``clk_pll`` is stopped. The branch
is enabled on the third falling edge of its source after ``por_n`` rises,
and the first rising edge of ``clk_core`` is the next rising edge of that
source. The count starts at the first falling edge that meets the recovery
time of the switch's synchronizers, so a release of ``por_n`` just before a
falling edge can move the start by one edge. ``rst_n`` does not act on the
switch, and ``clk_core`` and ``clk_core_out`` keep running through a core
reset.

With ``test_mode`` at 1, ``clk_core`` and the capture clock are taken from
``scan_clk``.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer on its own clock. With ``test_mode`` at 1 the synchronizers are
bypassed.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it does
   * - ``rst_n``
     - Every core register returns to its reset value. A search stops, the
       peak FIFO is emptied, the block count returns to 0, ``SNAP_VALID`` is
       cleared, and the capture request falls, which aborts a capture under
       way. The core leaves reset at the second rising edge of ``clk_core``
       after ``rst_n`` rises, and ``reg_ack`` and ``peak_valid`` stay low
       from the assertion until then. A request held across the release is
       first sampled at the third rising edge, and ``reg_ack`` rises at the
       fourth. ``clk_core`` keeps running.
   * - ``adc_rst_n``
     - The capture domain stops. Its sample counter returns to 0, a capture
       under way is aborted without further writes to the snapshot, and its
       acknowledge falls. The capture domain holds the reset as an event
       until the core has acknowledged it, and the core sets
       ``IRQ_STATUS.SNAP_LOST`` once when it sees the event. Neither the rest
       of the reset nor its release sets it again. The core registers, the
       register port and the peak link go on working.
   * - ``por_n``
     - Both branches of the clock switch are disabled at once, so
       ``clk_core`` stops, possibly in mid-pulse. The core state is undefined
       afterwards, which is why ``rst_n`` must be low while ``por_n`` is
       asserted.

The edge counts above start at the first rising edge of ``clk_core`` that
meets the recovery time of the core's reset synchronizer. A release of
``rst_n`` just before a rising edge can therefore delay the release, the
first sample of a request and ``reg_ack`` by one edge.

You may assert ``rst_n`` only while the register host has no access
outstanding (``reg_req`` low and no ``reg_ack`` due) and the channel
allocator holds ``peak_ready`` low, or else synchronously to
``clk_core_out``, so that the assertion meets the output budgets of the
register port and the peak link. The reset reaches the port and link flops
asynchronously, with a delay that differs from flop to flop, so ``reg_ack``,
``reg_rdata``, ``peak_valid`` and ``peak_data`` fall at times that no budget
covers. A neighbour that samples them in that cycle could otherwise take a
torn report or read.

After ``rst_n`` the core registers hold the values given in Registers. The
synchronizers behind ``STATUS.ADC_IN_RESET``, ``STATUS.PLL_ACTIVE`` and
``STATUS.TCXO_ACTIVE`` are not reset by ``rst_n``, so the first access after
the release reads their live values. While the core is in reset it
acknowledges any capture-domain reset event. The core first samples the
capture domain at the third rising edge of ``clk_core`` after ``rst_n``
rises, as it does a request, so ``SNAP_LOST`` is not set for a
capture-domain reset that began before that edge.

A capture requested after ``rst_n`` waits until the capture side has seen
the request low and returned to idle (Front end and capture gives the
edges). ``CAPTURE_DONE`` and ``SNAP_VALID`` follow only a capture that
started after its request, so a short ``rst_n`` in mid-capture never hands
the capture from before the reset to the next request.

After ``adc_rst_n``:

* ``SNAP_VALID`` is cleared when the core sees the event, whether the block
  is idle, capturing or replaying, because the sample counter has lost its
  phase and a held snapshot no longer matches later captures. A ``START``
  with ``USE_HELD`` is then refused until a new capture ends.
* A capture that was under way is aborted, and it is requested again once
  the capture domain is out of reset and the event is acknowledged.
  ``CAPTURING`` stays 1 until the capture requested again ends.
* A search block restarts from its first snapshot, because the sample
  counter has lost its phase, if the core sees the event while the block
  takes or waits for a capture, at any time in the search snapshots of a
  block with ``NC_COUNT`` above 1, or in a re-dwell snapshot other than the
  last. With ``NC_COUNT`` above 1 this includes the last search snapshot,
  even where the list then ends empty. The restart takes place once the
  passes under way have ended. It empties the best-peak list and always
  captures, whatever ``CTRL.USE_HELD`` said. It is not a new ``START``, so
  the block count does not step.
* A block that sees the event at any other time goes on unchanged: with
  ``NC_COUNT`` at 1, after its capture or at any time if it uses the held
  snapshot, and with ``NC_COUNT`` above 1, after the capture of its last
  re-dwell snapshot. Its remaining passes replay the held snapshot, which is
  not written, so its reports equal those of an undisturbed run.
* A block's time begins at the edge that raises ``reg_ack`` for its
  ``START``. An event that the core sees at that edge or at the next, which
  raises ``BUSY``, came too late to get the ``START`` refused, and counts as
  seen before the block's first pass. The block restarts by the rules above,
  so with ``USE_HELD`` and ``NC_COUNT`` above 1 it captures every snapshot,
  and with ``USE_HELD`` and ``NC_COUNT`` at 1 it goes on unchanged.
  ``IRQ_STATUS.SNAP_LOST`` is set at the edge that raises ``BUSY`` or at the
  next. An event seen one edge earlier clears ``SNAP_VALID`` in time to get
  a ``START`` with ``USE_HELD`` refused.
* A block's time ends at the edge at which ``BUSY`` falls. An event that the
  core sees at that edge lets the block end, and ``IRQ_STATUS.DONE`` and
  ``IRQ_STATUS.SNAP_LOST`` are then set together, one edge after ``BUSY``
  falls. A restart never reaches the next block, which starts as after any
  other idle time.
* A capture-domain reset that begins before the core has seen the previous
  event end, a few ``clk_adc`` and ``clk_core`` cycles after its release, can
  be merged with it into one event. The core takes no capture between the
  two, so the outcome is that of a single reset.

The capture-domain reset event empties neither the peak FIFO nor the block
count.

Front end and capture
---------------------

A sample is taken at each rising edge of ``clk_adc`` with ``fe_strobe`` high.
The front end asserts it once every fourth cycle. The capture side accepts a
strobe in every cycle, which the short test runs use.

.. list-table::
   :header-rows: 1

   * - ``fe_i`` or ``fe_q``
     - Value
   * - ``2'b00``
     - +1
   * - ``2'b01``
     - +3
   * - ``2'b10``
     - -1
   * - ``2'b11``
     - -3

A sample counter in the capture domain counts every strobe modulo 16,368,
whether or not a capture is under way. Strobes at the first two rising edges
of ``clk_adc`` after ``adc_rst_n`` rises are ignored, and the counter is 0 at
the first strobe sampled from the third edge on. The count starts at the
first edge that meets the recovery time of the capture domain's reset
synchronizer, so a release just before a rising edge can move it by one
edge. Every capture starts at a strobe on which the counter is 0, so every
snapshot taken between two capture-domain resets starts at the same code
phase of a periodic signal. A capture stores ``SNAP_LEN`` words of 8
consecutive strobed samples. Sample ``n`` of the snapshot sits in word
``n / 8``, at bits ``4 * (n mod 8) + 3`` down to ``4 * (n mod 8)``, as
``{fe_i, fe_q}``.

A capture takes ``8 * SNAP_LEN`` strobes after its start, plus up to 16,368
strobes of wait for the counter to reach 0.

The request of a capture passes to ``clk_adc`` and its end passes back to
``clk_core``, as follows:

* The request rises one ``clk_core`` cycle after ``CAPTURING`` while the
  capture side is idle. Otherwise it rises at the third ``clk_core`` edge
  after the capture side returns to idle, which it does

  * right after a capture, at the third ``clk_adc`` edge after ``CAPTURING``
    falls,
  * after ``rst_n``, at the third ``clk_adc`` edge after ``rst_n`` rises,
    one edge later if the release misses the recovery time of its
    synchronizer, and as after a capture-domain reset while the core has
    still to acknowledge an event,
  * after a capture-domain reset, at the third ``clk_adc`` edge after the
    core acknowledges the event, and no earlier than the fifth ``clk_adc``
    edge after ``adc_rst_n`` rises. The core acknowledges the event one
    ``clk_core`` edge before it sets ``IRQ_STATUS.SNAP_LOST``.

* The capture takes the first strobe at counter 0 sampled from the third
  rising edge of ``clk_adc`` after the request rises.
* ``CAPTURING`` falls, and ``SNAP_VALID`` rises, at the third ``clk_core``
  edge after the second ``clk_adc`` edge that follows the last strobe.

Each crossing can add one edge of the receiving clock. A capture requested
again after a capture-domain reset is therefore armed only after the first
counter 0 that follows the release. With a strobe in every fourth cycle it
starts at the second counter 0, 16,368 strobes after the first.

Register port
-------------

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
and holds them until ``reg_ack``. ``reg_ack`` is high for exactly one cycle,
and ``reg_rdata`` carries the read data in that cycle and is zero in every
other cycle. A register access is acknowledged in the second cycle after
``reg_req`` is first sampled high. A ``MEM_DATA`` access is acknowledged
within 56 cycles (TAPS + 24) of the edge that first samples ``reg_req`` high.
The port ignores ``reg_req`` in the cycle after ``reg_ack``, because the host
sees the acknowledge only at that edge, so each request is served once. The
host may raise the next request in that cycle.

Reads of undefined addresses (0x13 to 0xFF) return zero. Writes to them and
to read-only registers are acknowledged and have no effect.

Registers
---------

Addresses are word addresses on ``reg_addr``.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0xC0A1_0220
     - [31:16] 0xC0A1, [15:8] interface revision 0x02, [7:0] TAPS (0x20)
   * - 0x01
     - ``CTRL``
     - WO, reads 0
     - 0
     - [0] ``START``, [1] ``CAPTURE``, [3] ``USE_HELD`` (see Commands)
   * - 0x02
     - ``STATUS``
     - RO
     - see Status
     - [0] ``BUSY``, [1] ``CAPTURING``, [2] ``SNAP_VALID``, [3]
       ``ADC_IN_RESET``, [4] ``PLL_ACTIVE``, [5] ``TCXO_ACTIVE``, [6]
       ``CODE_BANK``, [7] ``PS_BANK``, [10:8] ``FIFO_LEVEL``, [15:12]
       ``SNAPSHOT``, [21:16] ``BIN``, [26:24] ``CANDIDATES``, [30:28]
       ``BLOCK``
   * - 0x03
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] ``DONE``, [1] ``CAPTURE_DONE``, [2] ``REPORT``, [3] ``SNAP_LOST``,
       [4] ``CMD_ERROR``
   * - 0x04
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [4:0], one bit for each ``IRQ_STATUS`` bit
   * - 0x05
     - ``SNAP_LEN``
     - RW, locked
     - 2046
     - [10:0] snapshot length in words of 8 samples, 1 to 2046
   * - 0x06
     - ``NC_COUNT``
     - RW, locked
     - 1
     - [3:0] snapshots in a search block, 1 to 15
   * - 0x07
     - ``BIN_COUNT``
     - RW, locked
     - 16
     - [5:0] Doppler bins in a search block, 1 to 16 (BINS_MAX)
   * - 0x08
     - ``DOPP_FIRST``
     - RW, locked
     - 0
     - [31:0] carrier frequency word of bin 0
   * - 0x09
     - ``DOPP_STEP``
     - RW, locked
     - 0
     - [31:0] frequency word step from one bin to the next
   * - 0x0A
     - ``WINDOW``
     - RW, locked
     - 0
     - [13:0] code phase of tap 0 in a search pass, 0 to 16,367
   * - 0x0B
     - ``THRESHOLD``
     - RW, locked
     - 0xFFFF_FFFF
     - [31:0] candidate threshold on the non-coherent sum
   * - 0x0C
     - ``RD_THRESHOLD``
     - RW, locked
     - 0xFFFF_FFFF
     - [31:0] re-dwell threshold on the centre sum
   * - 0x0D
     - ``SHIFTS``
     - RW, locked
     - 0x10
     - [1:0] ``DUMP_SHIFT``, [5:4] ``SIDE_SHIFT``
   * - 0x0E
     - ``PRN_TAG``
     - RW, locked
     - 0
     - [5:0] tag copied into each report
   * - 0x0F
     - ``PASS_COUNT``
     - RO
     - 0
     - [15:0] passes since the last ``START``, search and re-dwell
   * - 0x10
     - ``MEM_ADDR``
     - RW
     - 0
     - [17:16] ``REGION``, [9:0] ``INDEX``
   * - 0x11
     - ``MEM_DATA``
     - RW
     -
     - the memory word at ``MEM_ADDR``, after which each access adds 1 to
       ``INDEX``
   * - 0x12
     - ``STEPPING``
     - RO
     - 0x0000_0002, fixed
     - [3:0] ``STEPPING``, the mask set

Bits that no field names read 0, and writes to them are ignored.

``ID`` [15:8] is the interface revision. It reads 0x02 from revision 1.1 on,
when the block count was added. Revision 2.0 changed only the tap count,
revision 2.1 added only ``STEPPING`` and revision 2.2 only mended two restart
cases, and all three kept it. You should take TAPS from ``ID`` [7:0] rather
than assume it, because it sets the number of bins in a block, the cells of
each bin in the sum memories and the re-dwell window.

Registers marked locked ignore writes while ``STATUS.BUSY`` is 1, and
``SNAP_LEN`` also while ``STATUS.CAPTURING`` is 1. Such a write is
acknowledged, has no effect and sets ``IRQ_STATUS.CMD_ERROR``.

``reg_irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE``. The OR is taken
through one flop (``irq_q`` in ``acq_regs``), so ``reg_irq`` follows a change
of either register one ``clk_core`` cycle later. A write to ``IRQ_STATUS``
takes effect at the edge that raises its ``reg_ack``, and a write to
``IRQ_ENABLE`` one edge later, because the register file's clock opens in the
cycle after the write is sampled. A read returns the registers as they stood
in the cycle before its ``reg_ack`` edge, which is the value that ``irq_q``
takes at that edge. In the cycle of ``reg_ack`` of an ``IRQ_STATUS`` read,
``reg_irq`` is therefore the OR of the read data and ``IRQ_ENABLE``.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Cause
     - First cycle in which ``reg_irq`` shows it
   * - A write that sets ``CMD_ERROR`` or clears a pending bit
     - the cycle after ``reg_ack``
   * - A write to ``IRQ_ENABLE`` that enables or disables a pending bit
     - the second cycle after ``reg_ack``
   * - A bit set by the engine (``DONE``, ``REPORT``, ``SNAP_LOST``,
       ``CAPTURE_DONE``)
     - the cycle after the bit is set, which is also the first cycle in
       which a read acknowledged then returns the bit

Status
~~~~~~

The ``STATUS`` fields read as follows after ``rst_n``. The three fields
marked live come from synchronizers that ``rst_n`` does not reset, so they
show the state of the clock switch and the capture domain from the first
access on.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - After ``rst_n``
   * - [0], [1], [2]
     - ``BUSY``, ``CAPTURING``, ``SNAP_VALID``
     - 0
   * - [3]
     - ``ADC_IN_RESET``
     - live, 1 while the capture domain is in reset
   * - [4], [5]
     - ``PLL_ACTIVE``, ``TCXO_ACTIVE``
     - live, 1 for the enabled branch and 0 for the other
   * - [6], [7]
     - ``CODE_BANK``, ``PS_BANK``
     - 0
   * - [10:8], [15:12], [21:16], [26:24], [30:28]
     - ``FIFO_LEVEL``, ``SNAPSHOT``, ``BIN``, ``CANDIDATES``, ``BLOCK``
     - 0

With the clock running on ``clk_pll`` and the capture domain out of reset,
``STATUS`` therefore reads 0x0000_0010 after ``rst_n``, and 0x0000_0020 on
``clk_tcxo``. ``IRQ_STATUS`` reads 0.

``STATUS.SNAP_VALID`` says that the snapshot memory holds a whole capture of
``SNAP_LEN`` words from the current sample counter epoch. It falls when a
capture is requested, by ``CAPTURE`` or by a search block, and rises when
that capture ends. A write that changes ``SNAP_LEN``, the capture-domain
reset event and ``rst_n`` clear it. A write of ``SNAP_LEN`` with its own
value leaves it as it is.

``STATUS.CODE_BANK`` is the code bank that the search reads, and the host
loads the other bank. ``STATUS.PS_BANK`` is the partial-sum bank that the
host reads. ``STATUS.FIFO_LEVEL`` counts the reports in the peak FIFO, 0 to
4, the one offered on ``peak_data`` included, each from its push until the
allocator takes it. ``STATUS.CANDIDATES`` gives the entries of the
best-peak list, and ``STATUS.BLOCK`` the block count (see Block count).

``STATUS.SNAPSHOT`` and ``STATUS.BIN`` give the snapshot and bin of the pass
under way (0 to 15 for ``BIN``). ``BIN`` takes the bin of a pass at the edge
at which ``PASS_COUNT`` steps for that pass, so it keeps the bin of the last
pass between passes and after a block (0 after ``rst_n``). From ``START`` to the first pass of a block ``SNAPSHOT`` reads 0,
and ``BIN`` can lie above the new ``BIN_COUNT - 1``. In re-dwell
``SNAPSHOT`` counts the re-dwell snapshots from 0, and ``BIN`` gives the bin
of the candidate under test. When a capture-domain reset restarts a block,
``SNAPSHOT`` becomes 0 at the restart (see Resets). After a block
it keeps its last value until the next ``START``. Between the snapshots of
a block, ``SNAPSHOT`` already gives the next snapshot one cycle before
``CAPTURING`` rises for its capture, while ``BIN`` still gives the last bin
of the snapshot before. To wait for a snapshot's passes, you should
therefore wait for ``CAPTURING`` to rise and fall, or for ``SNAP_VALID``,
rather than for ``SNAPSHOT`` and ``BIN`` alone.

Commands
~~~~~~~~

A write to ``CTRL`` with ``START`` set starts a search block, whatever
``CAPTURE`` says in the same write. With ``CAPTURE`` set and ``START`` clear
it starts a standalone capture. ``USE_HELD`` makes a ``START`` search the
held snapshot first (see Search block). A ``CTRL`` write with neither
``START`` nor ``CAPTURE`` set has no effect. A command is refused, with
``IRQ_STATUS.CMD_ERROR`` set and nothing else changed, when:

* ``BUSY`` or ``CAPTURING`` is 1 (a ``START`` during a search, or a capture
  during replay),
* ``SNAP_LEN`` is 0 or above 2046, ``NC_COUNT`` is 0, ``BIN_COUNT`` is 0 or
  above 16 (BINS_MAX), or ``WINDOW`` is above 16,367,
* ``USE_HELD`` is set and ``SNAP_VALID`` is 0, for ``CAPTURE`` as for
  ``START``.

``BIN_COUNT`` has six bits, so a write of 17 to 63 outside a search is
stored and reads back. While it holds such a value, every ``START`` and every
``CAPTURE`` is refused as above.

A standalone capture sets ``CAPTURING`` at once, and ``CAPTURING`` stays 1
while the request waits for the capture side to return to idle and for the
counter to reach 0. When the capture ends it sets ``SNAP_VALID`` and
``IRQ_STATUS.CAPTURE_DONE``. A block's own captures do not set
``CAPTURE_DONE``.

Memory access
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``REGION``
     - Memory
     - ``INDEX``
     - Data
     - Access
   * - 0
     - code, the bank that the search does not read
     - [7:0] word, [9:8] ignored
     - [15:0] chips 16w to 16w + 15, chip 16w in bit 0, [31:16] read 0
     - RW
   * - 1
     - partial sums, bank ``PS_BANK``
     - [9:1] cell, [0] half
     - ``{Qs, Is}`` in half 0, ``{Qc, Ic}`` in half 1
     - RO
   * - 2
     - non-coherent sums
     - [8:0] cell, [9] ignored
     - [31:0] sum
     - RO
   * - 3
     - none
     -
     - reads 0
     - RO

Writes to a read-only region are acknowledged, have no effect on the memory
and set ``IRQ_STATUS.CMD_ERROR``. ``INDEX`` wraps at 1,024. Region 0 stores
all 16 bits of every word, word 255 included, although the search ignores
bits 15:12 of that word. The cell of each bin and tap is given under Search
block.

Stepping
~~~~~~~~

``STEPPING`` tells one mask set of the block from the next. It reads 2 in
revision 2.2, and a later revision that changes only the metal masks steps
it and leaves ``ID`` as it is. You read it like every other register, and it
is acknowledged in the second cycle after ``reg_req`` is first sampled high.
Its value is fixed by the layout, so it does not depend on ``rst_n`` or on
any state of the block. A write to it is acknowledged, has no effect and
sets no ``IRQ_STATUS`` bit, as for the other read-only registers.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Revision
     - ``STEPPING`` reads
   * - 1.0, 1.1 and 2.0
     - 0, because 0x12 is an undefined address there
   * - 2.1
     - 0x0000_0001
   * - 2.2, the first metal-only revision of 2.1
     - 0x0000_0002
   * - each later metal-only revision of 2.1
     - one more in [3:0] than the revision before it

Software that must tell the mask sets apart reads ``ID`` first, for the
interface revision and TAPS, and then ``STEPPING``. Because every undefined
address reads 0, a ``STEPPING`` of 0 means revision 2.0 or earlier.

The four bits hold the values 1 to 15 on the base layers of 2.1, which are
revision 2.1, revision 2.2 and up to 13 metal-only revisions after it. A metal-only
revision that would need the value 16 cannot step the field in the metal
masks. That revision, like any revision that changes the base layers, sets
the field anew, and the plan of that revision says how. The tie cells that
hold the field are described in the Comino-ACQ plan, section "Stepping
field".

Rehearsal
~~~~~~~~~

The rehearsal of a metal-only revision (the Comino-ACQ plan, section
"Rehearsal", and the run record "Rehearsal of a metal-only revision") builds
a layout on 2.1 that was not released, and that neither make nor CI has
built since revision 2.2 took its place. Its ``STEPPING`` value of 2 is
therefore that of 2.2 as well, and only bit 8 tells the two apart. In the
rehearsal ``STEPPING`` [3:0] reads 2, bit 8 reads ``CMD_ERROR_SEEN``, and
bits 7:4 and 31:9 read 0. ``CMD_ERROR_SEEN`` behaves as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - ``CMD_ERROR_SEEN``
   * - ``rst_n``
     - 0
   * - ``IRQ_STATUS.CMD_ERROR`` at 1
     - 1 from the next rising edge of ``clk_core``, so every access after
       the one that set ``CMD_ERROR`` reads it as 1
   * - a write that clears ``IRQ_STATUS.CMD_ERROR``
     - stays 1 until the next ``rst_n``

The rehearsal's sources are those of 2.1 with ``eco/rehearsal.patch``, and
its testbench checks these rows. Run V8 signed the rehearsal off with that
testbench (the run record "Rehearsal of a metal-only revision", section
"Sign-off"). That the testbench fails all twelve runs on the 2.1 sources is
recorded in ``tb/README.rst`` from a bench run that has no run name.

Search
------

Code and replica
~~~~~~~~~~~~~~~~

The pilot code has 4,092 chips, in code words 0 to 255 of the bank. Word 255
holds chips 4,080 to 4,091 in bits 11:0. A chip bit of 0 is +1 and 1 is -1.
There are 4 samples a chip. A code phase ``p`` counts quarter chips, from 0
to 16,367. The replica at phase ``p`` is the chip ``p / 4`` times the
sine-phased subcarrier (+1, +1, -1, -1 for ``p mod 4`` from 0 to 3), and, for
the cosine-phased replica, times (+1, -1, -1, +1).

In a pass with window ``W``, tap ``k`` (0 to 31) correlates snapshot sample
``n`` with the replicas at phase ``(W + k + n) mod 16368``. A pass therefore
tests the code phases ``W`` to ``W + 31``, modulo 16,368, and a signal at
code phase ``P`` peaks at tap ``(P - W) mod 16368``.

Carrier wipe-off
~~~~~~~~~~~~~~~~

In a pass for bin ``b`` the frequency word is
``F = (DOPP_FIRST + b * DOPP_STEP) mod 2^32``. The phase of sample ``n`` is
``(n * F) mod 2^32``, and its top three bits ``j`` select ``c`` and ``s``.

.. list-table::
   :header-rows: 1

   * - ``j``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ``c``
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1
     - 1
     - 2
   * - ``s``
     - 1
     - 2
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1

The wiped sample is ``I' = I * c + Q * s`` and ``Q' = Q * c - I * s``.

Accumulation and dump
~~~~~~~~~~~~~~~~~~~~~

Each tap sums ``I'`` and ``Q'`` times the sine replica into ``Is`` and
``Qs``, and times the cosine replica into ``Ic`` and ``Qc``, over the
``8 * SNAP_LEN`` samples of the snapshot. The sums are exact. At the end of
the pass each sum is shifted right arithmetically by ``DUMP_SHIFT``
(rounding toward minus infinity) and saturated to -32,768 to 32,767.

The metric of a tap is ``Is^2 + Qs^2 + Ic^2 + Qc^2`` of these 16-bit values,
saturated to 2^32 - 1.

Search block
~~~~~~~~~~~~

``START`` swaps the code banks, so that the bank the host loaded is
searched, clears the best-peak list and ``PASS_COUNT``, steps the block
count and sets ``BUSY``. For each snapshot ``s`` from 0 to ``NC_COUNT - 1``:

1. A capture is taken, except for ``s = 0`` with ``USE_HELD`` set, which
   uses the held snapshot. ``SNAP_VALID`` falls when the capture is
   requested and rises when it ends, so after the block the last capture is
   the held snapshot.
2. For each bin ``b`` from 0 to ``BIN_COUNT - 1`` a search pass runs with
   window ``WINDOW``. The dump word of tap ``k`` goes to cell ``32 * b + k``
   (``TAPS * b + k``) of the partial-sum bank that the host does not read.
   The metric goes to the same cell of the non-coherent sums. It is written
   for ``s = 0`` and added with 32-bit saturation for later snapshots.
3. After the last pass of the snapshot the partial-sum banks swap, so the
   host reads the sums of the snapshot just finished. A swap due at the edge
   at which the core sees a capture-domain reset event that restarts the
   block still takes place, and no later swap takes place until the restart
   (see Resets).

With ``BIN_COUNT`` at 16 a block writes all 512 cells of each memory. Cells
from ``32 * BIN_COUNT`` up are not written by the block. You reach the cells
through ``MEM_DATA`` at these indices:

.. list-table::
   :header-rows: 1
   :widths: 12 24 40 24

   * - ``REGION``
     - Memory
     - ``INDEX`` of bin ``b``, tap ``k``
     - With ``BIN_COUNT`` at 16
   * - 1
     - partial sums
     - ``64 * b + 2 * k`` for ``{Qs, Is}``, one more for ``{Qc, Ic}``
     - 0 to 1,023
   * - 2
     - non-coherent sums
     - ``32 * b + k``
     - 0 to 511

In the passes of the last snapshot, the largest non-coherent sum of the pass
(the lowest tap among equals) is a candidate when it is at least
``THRESHOLD``. Its phase is ``(WINDOW + k) mod 16368``. The best-peak list
keeps four candidates in falling order of their sum. A new candidate goes
ahead of the first entry with a smaller sum, and one that is not larger than
the last entry of a full list is dropped.

To search the whole code you can step ``WINDOW`` by 32 from one block to the
next, modulo 16,368. The code period is 511.5 windows long, so 512 blocks
cover it, and the last one (``WINDOW`` at 16,352) overlaps the first by 16
phases.

Re-dwell and reports
~~~~~~~~~~~~~~~~~~~~

Each candidate is then dwelled again over ``NC_COUNT`` snapshots, first the
held last snapshot and then ``NC_COUNT - 1`` new captures. In each snapshot
every candidate, in list order, gets one re-dwell pass at its bin with
window ``(phase - 16) mod 16368`` (``TAPS / 2`` below the phase), so the
candidate sits at tap 16. The metrics of taps 14 to 18 (``TAPS / 2 - 2``
to ``TAPS / 2 + 2``) are added, with 32-bit saturation, into five sums
``S0`` to ``S4`` of the candidate.

A re-dwell pass writes neither the partial sums nor the non-coherent sums,
and re-dwell snapshots do not swap the partial-sum banks. After a block
without a restart, ``PS_BANK`` is therefore its value at ``START`` toggled
``NC_COUNT`` times. A block whose best-peak list is empty after its last
search pass takes no re-dwell capture and ends there.

A candidate is reported when its centre sum ``S2``

* is at least ``RD_THRESHOLD``,
* is at least each of ``S0``, ``S1``, ``S3`` and ``S4``,
* and ``S0`` and ``S4``, the cells half a chip either side, are each at most
  ``S2 >> SIDE_SHIFT``.

Reports leave in list order. After the last report is in the peak FIFO,
``BUSY`` falls (Tags gives the edges from the last push), and
``IRQ_STATUS.DONE`` is set one edge after ``BUSY`` falls.

Peak report link
----------------

A report moves in each cycle in which ``peak_valid`` and ``peak_ready`` are
both high. ``peak_valid`` stays high and ``peak_data`` stable until then. The
FIFO holds four reports. When it is full, reporting waits, and ``DONE`` waits
with it. Each report pushed sets ``IRQ_STATUS.REPORT``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [13:0]
     - code phase of the candidate
   * - [19:14]
     - bin, 0 to 15
   * - [25:20]
     - ``PRN_TAG``
   * - [57:26]
     - centre sum ``S2``
   * - [59:58]
     - rank in the best-peak list
   * - [60]
     - ``S2`` saturated
   * - [63:61]
     - block count of the report

The block count lets the channel allocator tell the reports of one search
block from those of the next. ``BUSY`` falls after the last report of a
block is in the peak FIFO (see Tags), and does not wait for the allocator
to take it, so reports of block N can still wait in the FIFO, or in the
allocator's own queue, when block N + 1 starts.

Block count
~~~~~~~~~~~

The block count is three bits wide, and ``STATUS.BLOCK`` reads it. ``rst_n``
sets it to 0. Each accepted ``START`` adds 1 modulo 8, so the reports of the
first block accepted after ``rst_n`` carry 1, the eighth block's carry 0 and
the ninth block's carry 1 again. ``STATUS.BLOCK`` also reads 0 after
``rst_n``, so 0 does not mean that no ``START`` was accepted since the reset.

Only the register port's acceptance of a ``CTRL`` write with ``START`` set
steps the count, whatever ``CAPTURE`` says in the same write. A refused
``START`` never changes the count, in any cycle of its access. A standalone
capture does not count, and neither does the restart of a block after a
capture-domain reset event, because it is not a new ``START``.

The count steps on the rising edge of ``clk_core`` that raises ``reg_ack``
for the accepted ``START`` write. ``BUSY`` rises one edge later. The register
port serves one access at a time, and the next access is taken no earlier
than two edges after that ``reg_ack``. Every ``STATUS`` read after the
``START`` write therefore returns the new count, and one at the earliest
access after it returns ``BUSY`` at 1.

Tags
~~~~

A report takes the count when it is pushed into the peak FIFO, and keeps it
while it waits there. Every report passes through the FIFO's storage before
it reaches ``peak_data``, so none takes a tag by another way.
``peak_data`` is zero in every cycle in which ``peak_valid`` is low, bits
63:61 included.

``BUSY`` falls at least two edges after the last report of a block is
pushed (exactly two when the last candidate of the list is reported), and a
``START`` is refused while ``BUSY`` is 1. Every report of block N therefore
carries block N's count, even when it leaves after block N + 1 has started,
and even when the FIFO is full of block N's reports at that ``START``. A
report is pushed only while ``BUSY`` is 1, so a ``START`` whose access meets
a push is refused and leaves the tag of the report as it is. No report of a
block is pushed before its last capture ends, so a restart after a
capture-domain reset never leaves reports from before and after it under one
tag.

``rst_n`` empties the peak FIFO, so reports still queued are lost, and sets
the count to 0 in the same cycle. ``peak_valid`` stays low until the first
report of a block accepted after the release.

What the allocator can infer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two reports with different tags come from different blocks. Two reports with
equal tags come from the same block only if fewer than eight ``START``
commands were accepted between them and no ``rst_n`` came between them,
because the count wraps after eight blocks and restarts at ``rst_n``. A block
that finds nothing sends no report, so the link alone does not show how many
blocks lie between two reports. The reports of one block leave in list
order, so their rank (bits 59:58) rises strictly within a block. A report
with the same tag as the one before it and a rank that is not higher starts
a new block.

``rst_n`` is not seen on the link. The chip that asserts it must also let
the allocator drop or close the reports that it holds, for example by
resetting the allocator with the core, because the reports of the first block
after the release carry 1 again.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Host access to the code memory during a search
     - Both are served, in any order, because the host reaches only the bank
       that the search does not read.
   * - Host read of partial sums during a search
     - Served at once from bank ``PS_BANK``, in any order with the search's
       writes to the other bank. The banks swap after the last pass of each
       search snapshot, as Search block gives, and an access after the swap
       reads the newer sums.
   * - Host read of non-coherent sums during a dump
     - The non-coherent read-modify-write goes first. The host read is
       served in the first cycle that the dump leaves the memory free, and
       acknowledged within the bound given under Register port.
   * - Peak FIFO full at a report
     - The report waits, and ``DONE`` with it. No report is lost.
   * - ``START`` during a search, ``CAPTURE`` during a capture or a search
     - Refused, with ``CMD_ERROR`` set.
   * - ``START`` refused during a search, in any cycle of a push
     - The count and the tag of the pushed report do not change.
       ``CMD_ERROR`` is set.
   * - ``START`` accepted with reports of the last block in the FIFO, the
       FIFO full included
     - The queued reports keep the last block's count, and the new block's
       reports carry the new count.
   * - ``STATUS`` read after an accepted ``START``
     - Returns the new count, and ``BUSY`` at 1 at the earliest access.
   * - ``CTRL`` write with ``START`` and ``CAPTURE`` set
     - A ``START``, which counts if it is accepted.
   * - Locked register written during a search, or ``SNAP_LEN`` during a
       standalone capture
     - Ignored, with ``CMD_ERROR`` set.
   * - ``SNAP_LEN`` changed, then ``START`` with ``USE_HELD``
     - The write clears ``SNAP_VALID``, so the ``START`` is refused and
       ``CMD_ERROR`` set.
   * - ``CAPTURE`` right after a capture ends, or in the first access after
       ``rst_n``
     - Accepted unless ``USE_HELD`` is set while ``SNAP_VALID`` is 0, as it
       is after ``rst_n``. The request waits until the capture side is idle
       (Front end and capture gives the edges), and the capture starts at the
       next counter 0.
   * - Capture-domain reset during a search, or while ``clk_core`` is
       stopped by a clock switch
     - As in Resets. The event is held until the core sees it.
   * - ``rst_n`` with reports in the FIFO
     - The reports are lost, the count reads 0, and the first block accepted
       after the release reports with 1.
   * - Two ``IRQ_STATUS`` events in one cycle, or an event and a clearing
       write
     - Each bit is set by its own event. A clearing write clears only the
       bits it names, and an event in the same cycle wins.
   * - ``STEPPING`` read during a search or a capture, or in the first
       access after ``rst_n``
     - Reads 0x0000_0001, as at any other time.
   * - Write to ``STEPPING`` during a search or a capture
     - Acknowledged, with no effect and no ``IRQ_STATUS`` bit set, as at any
       other time.

Throughput
----------

A pass takes at most ``8 * SNAP_LEN + 52`` core cycles (``TAPS + 20``) from
its first sample to the first sample of the next pass on the same snapshot,
which is 16,420 at full snapshot length. Only the first re-dwell pass waits
for the decision on the last search pass, and its first sample comes at most
``8 * SNAP_LEN + 56`` cycles (``TAPS + 24``), 16,424 at full length, after
the first sample of that search pass. Every later re-dwell pass keeps the
bound of ``8 * SNAP_LEN + 52``, because its window is known before the
decision on the pass before it. The decision on a pass (its list insertion,
or its re-dwell sums) is made at most 48 core cycles (``TAPS + 16``) after
its last sample.

At full snapshot length a pass covers 32 code phases of one bin in at most
16,420 core cycles, which is 136.8 us at 120 MHz. A block of 16 bins
searches the 512 cells of one window in 16 passes for each snapshot.

``PASS_COUNT`` steps a fixed number of cycles before the first sample of
each pass, so the time between two of its steps is the time between the
first samples of the two passes.

The workload run of the testbench times a search on the held snapshot from
its ``START`` to ``DONE`` and divides by its passes. Run V8 recorded 16,414
cycles a pass on revision 2.1, which is 16,382 above the tap count against
the specification's limit of 16,392, and run V9 compared the figure with
that record and passed (the run record "Sign-off runs", section "Run V8:
revision 2.1 and its rehearsal recorded", and the run record "Sign-off
runs", section "Run V9: release 2.1 compared with its record").

Earlier revisions
-----------------

Revisions 1.0 to 2.1 behave as the sections above describe, except for the
items in this table and the two restart cases of the subsection Restart
cases before 2.2. Their testbenches verify against it.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Item
     - 2.1
     - 2.0
     - 1.1
     - 1.0
   * - ``ID``
     - 0xC0A1_0220
     - 0xC0A1_0220
     - 0xC0A1_021A
     - 0xC0A1_011A
   * - ``ID`` [15:8], interface revision
     - 0x02
     - 0x02
     - 0x02
     - 0x01
   * - ``ID`` [7:0], TAPS
     - 0x20 (32)
     - 0x20 (32)
     - 0x1A (26)
     - 0x1A (26)
   * - ``STEPPING`` at 0x12
     - 0x0000_0001
     - 0, undefined address
     - 0, undefined address
     - 0, undefined address
   * - ``STATUS`` [30:28]
     - block count
     - block count
     - block count
     - 0
   * - ``peak_data`` [63:61]
     - block count of the report
     - block count of the report
     - block count of the report
     - 0
   * - BINS_MAX, and ``BIN_COUNT`` after ``rst_n``
     - 16
     - 16
     - 19
     - 19
   * - ``BIN_COUNT`` that a command accepts
     - 1 to 16
     - 1 to 16
     - 1 to 19
     - 1 to 19
   * - ``STATUS.BIN`` and report bits [19:14]
     - 0 to 15
     - 0 to 15
     - 0 to 18
     - 0 to 18
   * - Cell of bin ``b``, tap ``k``
     - ``32 * b + k``
     - ``32 * b + k``
     - ``26 * b + k``
     - ``26 * b + k``
   * - Cells written with ``BIN_COUNT`` at BINS_MAX
     - 0 to 511
     - 0 to 511
     - 0 to 493
     - 0 to 493
   * - ``REGION`` 1 ``INDEX`` of bin ``b``, tap ``k``, half 0
     - ``64 * b + 2 * k``
     - ``64 * b + 2 * k``
     - ``52 * b + 2 * k``
     - ``52 * b + 2 * k``
   * - Code phases of a search pass with window ``W``, modulo 16,368
     - ``W`` to ``W + 31``
     - ``W`` to ``W + 31``
     - ``W`` to ``W + 25``
     - ``W`` to ``W + 25``
   * - Re-dwell window of a candidate at phase ``p``, and its tap
     - ``(p - 16) mod 16368``, tap 16
     - ``(p - 16) mod 16368``, tap 16
     - ``(p - 13) mod 16368``, tap 13
     - ``(p - 13) mod 16368``, tap 13
   * - Taps added into ``S0`` to ``S4``
     - 14 to 18
     - 14 to 18
     - 11 to 15
     - 11 to 15
   * - Decision after the last sample, ``TAPS + 16``
     - 48
     - 48
     - 42
     - 42
   * - Pass at full length, first sample to first sample,
       ``16,368 + TAPS + 20``
     - 16,420
     - 16,420
     - 16,414
     - 16,414
   * - First re-dwell pass at full length, ``16,368 + TAPS + 24``
     - 16,424
     - 16,424
     - 16,418
     - 16,418
   * - ``MEM_DATA`` acknowledge, and a non-coherent read during a dump,
       ``TAPS + 24``
     - 56
     - 56
     - 50
     - 50
   * - Workload cycles a pass, measured
     - 16,414 (V8)
     - 16,414 (V6)
     - 16,408 (V6)
     - 16,408 (V6)

The measured figures are those of the record in ``runs/signoff.csv``. Run V6
recorded 1.0, 1.1 and 2.0 and run V8 recorded 2.1, and run V9 compared all
four with that record.

Restart cases before 2.2
~~~~~~~~~~~~~~~~~~~~~~~~

Revisions 1.0 to 2.1 share one scheduler, which departs from Resets at two
edges of a capture-domain reset event:

* An event that the core sees at the edge that raises ``reg_ack`` for an
  accepted ``START``, or at the next edge, does not restart the block. A
  block started so with ``USE_HELD`` and ``NC_COUNT`` above 1 searches the
  snapshot held from before the reset first and new captures after it,
  which start at another code phase.
* A block with ``NC_COUNT`` above 1 whose list is empty after its last
  search pass, and which ends at the edge at which the core sees the event,
  keeps the restart for the next ``START``. That block restarts once before
  its first pass and captures its first snapshot even with ``USE_HELD``
  set. ``rst_n`` clears the pending restart.

Revision 2.1
~~~~~~~~~~~~

Revision 2.1 differs from 2.2 in ``STEPPING``, which reads 1, and in the
restart cases above.

Revision 2.0
~~~~~~~~~~~~

Revision 2.0 differs from 2.1 only in ``STEPPING``. Address 0x12 is
undefined there, so it reads 0, and a write to it is acknowledged and has no
effect, as in 2.1. A ``STEPPING`` of 0 after an ``ID`` of 0xC0A1_0220 is
therefore revision 2.0.

Revision 1.1
~~~~~~~~~~~~

Revision 1.1 has the function of 2.0 with 26 taps in place of 32, and no
``STEPPING``. The table gives the value of every rule in which TAPS enters.
Only ``ID`` [7:0] tells 1.1 from 2.0. At the bounds a pass of 2.0 or 2.1
tests 23% more code phases a second than the 26 phases in 16,414 cycles of
1.1.

Software written for 1.1 or 1.0 that searches 17 to 19 bins in one block
must split them over two blocks on 2.0 and 2.1, and a split block is two
searches. Take a 1.1 block of 19 bins. The first block takes bins 0 to 15
from ``DOPP_FIRST``, and the second must be started with ``DOPP_FIRST``
raised by 16 times ``DOPP_STEP`` and ``BIN_COUNT`` at 3. Its reports give
bins 0 to 2, not 16 to 18, so you add 16 to the bin field of its reports.
The two blocks carry different block counts in bits 63:61, each keeps its
own best-peak list, and up to 8 reports can come where one block gave at
most 4. With ``NC_COUNT`` above 1, each block takes its own captures after
its first snapshot, so the later snapshots of the second block are other
samples than those of the first, even with ``USE_HELD`` set, which spares
only the first capture of a block.

Revision 1.0
~~~~~~~~~~~~

Revision 1.0 is revision 1.1 without the block count. ``ID`` [15:8] reads
0x01, and ``STATUS`` [30:28] and ``peak_data`` [63:61] read 0, so Block
count, Tags and What the allocator can infer do not apply. ``rst_n``
empties the peak FIFO as in the later revisions. Revision 1.1 added only
these two fields, which read 0 in 1.0, so software written for 1.0 that
ignores them runs unchanged on 1.1 once it accepts either interface
revision. Software that uses the tags must check for interface revision
0x02.
