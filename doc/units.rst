Comino-ACQ units and their interfaces
=====================================

The design is one flat level, ``comino_acq``. The top instantiates the units
below, the nine SRAM wrappers, the clock switch, the test muxes, the root
clock gates and the three reset synchronizers. The other synchronizers sit
inside the units that take their signals. Every signal in this document is
on ``clk_core`` unless it says otherwise. The gated branches have the phase
of the root, so signals cross between them as ordinary synchronous paths.

This document describes revision 2.1, in which TAPS, the correlator's tap
count, is 32. Each unit that depends on the tap count takes TAPS from the
top's parameter, and no signal width changes with it. Where a figure below
depends on TAPS, it gives the value at 32 taps and the rule in parentheses.
The ``STEPPING`` register of 2.1 lies wholly inside ``acq_regs`` and adds no
signal between units. In the layout its read logic and the tie cells that
hold its value are built by the base-layer stage (the Comino-ACQ plan,
section "Stepping field").

Clock branches
--------------

.. list-table::
   :header-rows: 1

   * - Branch
     - Gate instance
     - Enable flop
     - Loads
   * - ``clk_root``
     - none
     -
     - ``acq_scheduler``, the port side of ``acq_regs``, ``acq_report``, the
       enable flops, the capture handshake synchronizers
   * - ``clk_corr``
     - ``u_gate_corr``
     - ``acq_scheduler.en_corr``
     - ``acq_correlator``
   * - ``clk_replay``
     - ``u_gate_replay``
     - ``acq_scheduler.en_replay``
     - ``acq_replay``, ``acq_carrier``, ``acq_replica``, capture SRAM port
       B, code SRAMs
   * - ``clk_metric``
     - ``u_gate_metric``
     - ``acq_scheduler.en_metric``
     - ``acq_metric``, ``acq_validate``, partial-sum and non-coherent SRAMs
   * - ``clk_regfile``
     - ``u_gate_regfile``
     - ``acq_regs.en_regfile``
     - the configuration registers in ``acq_regs``
   * - ``clk_adc_root``
     - none
     -
     - front-end input registers, sample counter, capture handshake,
       capture gate enable
   * - ``clk_capture``
     - ``u_gate_capture``
     - ``acq_capture.en_capture``
     - sample packer, capture SRAM port A

``clk_root`` is the output of the test mux behind the clock switch, and
``clk_adc_root`` the output of the test mux on ``clk_adc``. The enable of a
root gate comes straight from its flop, with no logic between.

Inside the units, each register group that loads on a shared enable has a
leaf gate of its own. It is an ``acq_clock_gate`` instance named after the
group (such as ``u_report.g_store[0].u_store_gate``), clocked from the unit's
branch and with ``scan_en`` on its test-enable pin. The groups, their enables
and the groups left ungated are listed in the Comino-ACQ plan, section "Leaf
clock gates". A leaf-gated group has the phase of its branch, so the units
exchange signals with it as ordinary synchronous paths. Every unit that holds
a leaf gate takes ``scan_en`` as an input.

The scheduler raises ``en_corr``, ``en_replay`` and ``en_metric`` when a
search block starts, at least two cycles before its first ``pass_start``,
and drops them when the block ends. It also raises ``en_replay`` while
``code_host_req`` is high and ``en_metric`` while ``sums_host_req`` is high.
``acq_regs`` raises ``en_regfile`` in the cycle after it samples a write to a
configuration register, so that the register takes the data at the next
edge, while the host still holds it. Behind ``u_gate_regfile`` only the leaf
gate of the addressed word opens.

Pass command
------------

``acq_scheduler`` drives these to the datapath units. The fields are valid
with ``pass_start`` and held until the next ``pass_start``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``pass_start``
     - 1
     - pulse, start a pass
   * - ``pass_redwell``
     - 1
     - 0 for a search pass, 1 for a re-dwell pass
   * - ``pass_bin``
     - 6
     - bin of the pass, 0 to 15
   * - ``pass_window``
     - 14
     - code phase of tap 0
   * - ``pass_freq``
     - 32
     - carrier frequency word
   * - ``pass_first``
     - 1
     - search pass of the first snapshot, whose metric is written, not added
   * - ``pass_last``
     - 1
     - search pass of the last snapshot, which feeds the best-peak list
   * - ``pass_cand``
     - 2
     - index of the candidate of a re-dwell pass
   * - ``pass_rd_first``
     - 1
     - re-dwell pass of the first re-dwell snapshot, whose sums are loaded
   * - ``code_bank``
     - 1
     - code bank that the search reads
   * - ``ps_bank``
     - 1
     - partial-sum bank that the host reads, the search writing the other
   * - ``snap_len``
     - 11
     - snapshot length in words

The datapath answers with two pulses:

* ``pass_acc_free``, when the last dump word of the pass has left the
  accumulators. The scheduler may raise the next ``pass_start`` in the next
  cycle.
* ``pass_decided``, when ``acq_validate`` has taken the pass's last metric
  (list insertion or re-dwell sums). It comes at most 48 cycles
  (TAPS + 16) after the pass's last sample enters the accumulators. An
  assertion in ``acq_validate`` holds that bound, timed from
  ``pass_last_sample`` (a pulse from ``acq_correlator``).

Candidates and reports
----------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (validate)
     - Meaning
   * - ``list_clear``
     - in
     - pulse at ``START`` and at the restart of a block after a
       capture-domain reset event, which empties the best-peak list
   * - ``cand_count``
     - out, 3
     - entries in the list, also read by ``acq_regs``
   * - ``cand_bins``
     - out, 4 x 6
     - bin of entry ``i`` in bits ``6i + 5`` down to ``6i``
   * - ``cand_phases``
     - out, 4 x 14
     - phase of entry ``i`` in bits ``14i + 13`` down to ``14i``
   * - ``judge_start``
     - in
     - pulse, judge the candidates and send the passing reports
   * - ``judge_done``
     - out
     - pulse, the last report is in the FIFO
   * - ``report_valid``, ``report_data``
     - out, 1 + 64
     - a report for ``acq_report``, with bits 63:61 zero
   * - ``report_ready``
     - in
     - the FIFO has room, and a report moves when valid and ready are high

``acq_report`` replaces bits 63:61 of each report that it pushes with
``block_count`` from ``acq_regs``, so a report keeps the count of the block
that pushed it while it waits in the FIFO.

Datapath links
--------------

The datapath units pass each sample along a fixed pipeline. ``acq_replay``
presents the first sample 5 cycles after ``pass_start`` and ``acq_carrier``
adds 3 cycles. ``acq_correlator`` registers the sample twice more, once in
its broadcast register and once in a copy for each group of 8 taps (four
copies at 32 taps), so the first sample enters the accumulators 10 cycles
after ``pass_start``. The correlator registers the replica once at each tap,
and ``acq_replica`` shifts its delay line one cycle after ``mixed_valid`` to
stay in step.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From
     - To
     - Meaning
   * - ``sample_valid``, ``sample_last``
     - 1, 1
     - ``acq_replay``
     - ``acq_carrier``
     - a snapshot sample, and the last one of the pass
   * - ``sample``
     - 4
     - ``acq_replay``
     - ``acq_carrier``
     - ``{fe_i, fe_q}`` as captured
   * - ``mixed_valid``, ``mixed_last``
     - 1, 1
     - ``acq_carrier``
     - ``acq_correlator``, ``acq_replica``
     - a wiped sample, and the last one of the pass
   * - ``mixed_i``, ``mixed_q``
     - 5, 5
     - ``acq_carrier``
     - ``acq_correlator``
     - ``I'`` and ``Q'``, two's complement
   * - ``replica_sin``, ``replica_cos``
     - 32, 32 (TAPS)
     - ``acq_replica``
     - ``acq_correlator``
     - replica of tap ``k`` in bit ``k``, 1 for -1
   * - ``dump_valid``, ``dump_tap``
     - 1, 6
     - ``acq_correlator``
     - ``acq_metric``
     - a dump word and its tap, tap 0 first and tap 31 last
   * - ``dump_data``
     - 64
     - ``acq_correlator``
     - ``acq_metric``
     - ``{Qc, Ic, Qs, Is}``, 16 bits each, shifted and saturated
   * - ``stream_valid``, ``stream_tap``
     - 1, 6
     - ``acq_metric``
     - ``acq_validate``
     - a metric and its tap
   * - ``stream_metric``, ``stream_nc``
     - 32, 32
     - ``acq_metric``
     - ``acq_validate``
     - the metric, and the non-coherent sum after the add
   * - ``stream_centre``
     - 1
     - ``acq_metric``
     - ``acq_validate``
     - a metric of a re-dwell pass from one of the five centre taps, 14 to
       18 (TAPS / 2 - 2 to TAPS / 2 + 2)
   * - ``stream_redwell``, ``stream_last``, ``stream_cand``,
       ``stream_rd_first``, ``stream_bin``, ``stream_window``
     - 1, 1, 2, 1, 6, 14
     - ``acq_metric``
     - ``acq_validate``
     - the pass fields of the words in the stream

``pass_last_sample`` comes one cycle after the last sample enters the
accumulators. The word of tap ``k`` is on ``dump_*`` ``k + 1`` cycles after
``pass_last_sample``, and ``pass_acc_free`` comes 31 cycles (TAPS - 1) after
it. The stream follows the dump by 5 cycles, and ``pass_decided`` comes 40
cycles (TAPS + 8) after ``pass_last_sample``. ``acq_metric`` takes the pass
fields with the dump word of tap 0 and holds them for the stream, because
the next ``pass_start`` can come before a pass has left the metric pipeline.

``acq_metric`` writes the dump word of tap ``k`` in a search pass for bin
``b`` to cell ``32 * b + k`` (``TAPS * b + k``) of the partial-sum bank that
the host does not read, and the non-coherent sum to the same cell of
``u_nc_ram``. With 16 bins a block fills cells 0 to 511 of both.

The units drive the SRAM wrappers from flops and take the read data straight
from the wrapper's output flops. Several wrappers of one kind share a bus,
with the wrapper with index ``r`` on its own slice.

.. list-table::
   :header-rows: 1

   * - Unit
     - Signals
     - Slice of wrapper ``r``
   * - ``acq_capture``
     - ``cap_wr_en[3:0]``, ``cap_wr_addr[8:0]``, ``cap_wr_data[31:0]``, on
       ``clk_capture``
     - ``wr_en`` bit ``r``, one shared address and shared write data
   * - ``acq_replay``
     - ``cap_rd_en[3:0]``, ``cap_rd_addr[8:0]``, ``cap_rd_data[127:0]``
     - ``rd_en`` bit ``r``, ``rd_data`` bits ``32r + 31`` down to ``32r``,
       one shared address
   * - ``acq_replica``
     - ``code_en[1:0]``, ``code_we[1:0]``, ``code_addr[15:0]``,
       ``code_wr_data[15:0]``, ``code_rd_data[31:0]``
     - address bits ``8r + 7`` down to ``8r``, read data bits ``16r + 15``
       down to ``16r``, shared write data
   * - ``acq_metric``
     - ``ps_en[1:0]``, ``ps_we[1:0]``, ``ps_addr[17:0]``,
       ``ps_wr_data[63:0]``, ``ps_rd_data[127:0]``
     - address bits ``9r + 8`` down to ``9r``, read data bits ``64r + 63``
       down to ``64r``, shared write data
   * - ``acq_metric``
     - ``nc_rd_en``, ``nc_rd_addr[8:0]``, ``nc_rd_data[31:0]``,
       ``nc_wr_en``, ``nc_wr_addr[8:0]``, ``nc_wr_data[31:0]``
     - ports B and A of ``u_nc_ram``

Commands and status
-------------------

``acq_regs`` serves the register port on ``clk_root``. It passes the
commands that it accepts to the scheduler and the block count to
``acq_report``, and it reads the status of the other units into ``STATUS``
and ``IRQ_STATUS``. Every pulse below lasts one cycle and comes from a flop.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From
     - To
     - Meaning
   * - ``start_cmd``
     - 1
     - ``acq_regs``
     - ``acq_scheduler``
     - pulse for each accepted ``START``, at the edge that raises
       ``reg_ack``
   * - ``capture_cmd``
     - 1
     - ``acq_regs``
     - ``acq_scheduler``
     - pulse for each accepted standalone ``CAPTURE``
   * - ``use_held``
     - 1
     - ``acq_regs``
     - ``acq_scheduler``
     - ``USE_HELD`` of the last ``CTRL`` write with ``START`` set, valid
       with ``start_cmd``
   * - ``snap_len_changed``
     - 1
     - ``acq_regs``
     - ``acq_scheduler``
     - pulse for each accepted write that changes ``SNAP_LEN``
   * - ``block_count``
     - 3
     - ``acq_regs``
     - ``acq_report``
     - accepted ``START`` commands since ``rst_n``, modulo 8, stepped with
       ``start_cmd``
   * - ``busy``, ``capturing``, ``snap_valid``, ``adc_in_reset``
     - 1 each
     - ``acq_scheduler``
     - ``acq_regs``
     - the ``STATUS`` bits of the same names
   * - ``snapshot``, ``pass_count``
     - 4, 16
     - ``acq_scheduler``
     - ``acq_regs``
     - ``STATUS.SNAPSHOT`` and ``PASS_COUNT``
   * - ``pass_bin``, ``code_bank``, ``ps_bank``
     - 6, 1, 1
     - ``acq_scheduler``
     - ``acq_regs`` and the datapath
     - ``STATUS.BIN``, ``STATUS.CODE_BANK`` and ``STATUS.PS_BANK``
   * - ``done_event``, ``capture_done_event``, ``snap_lost_event``
     - 1 each
     - ``acq_scheduler``
     - ``acq_regs``
     - pulses that set ``IRQ_STATUS.DONE``, ``CAPTURE_DONE`` and
       ``SNAP_LOST``
   * - ``fifo_level``
     - 3
     - ``acq_report``
     - ``acq_regs``
     - reports in the FIFO, 0 to 4
   * - ``report_event``
     - 1
     - ``acq_report``
     - ``acq_regs``
     - pulse in the cycle after each push, which sets ``IRQ_STATUS.REPORT``
   * - ``pll_active``, ``tcxo_active``
     - 1, 1
     - clock switch
     - ``acq_regs``
     - the branch enables, on the falling edges of ``clk_pll`` and
       ``clk_tcxo``

``acq_regs`` takes ``pll_active`` and ``tcxo_active`` through a two-flop
synchronizer that ``rst_n`` does not reset. ``done_event`` comes with the
fall of ``busy``, and ``capture_done_event`` with the rise of ``snap_valid``
at the end of a standalone capture.

Configuration
-------------

``acq_regs`` drives ``dump_shift`` (2), ``side_shift`` (2), ``threshold``
(32), ``rd_threshold`` (32) and ``prn_tag`` (6) to the datapath, and the
search settings (``snap_len``, ``nc_count``, ``bin_count``, ``dopp_first``,
``dopp_step``, ``window``) to the scheduler. They cannot change during a
search.

Host memory port
----------------

``acq_regs`` turns ``MEM_DATA`` accesses into requests on one of two ports,
``code_host_*`` to ``acq_replica`` for region 0 and ``sums_host_*`` to
``acq_metric`` for regions 1 and 2.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``*_host_req``
     - 1
     - level, held until ``*_host_ack``
   * - ``*_host_we``
     - 1
     - write (code only)
   * - ``*_host_region``
     - 1
     - sums port only, 0 for partial sums and 1 for non-coherent sums
   * - ``*_host_index``
     - 10
     - ``INDEX`` of ``MEM_ADDR``
   * - ``*_host_wdata``
     - 16
     - code word to write
   * - ``*_host_ack``
     - 1
     - pulse, done, with the read data valid in this cycle
   * - ``*_host_rdata``
     - 32
     - read data

The unit gives the SRAM to the host in any cycle that its own pass does not
use it. ``acq_replica`` reaches only the bank that the search does not read,
and ``acq_metric`` reads partial sums only from bank ``ps_bank``. The code
port uses ``INDEX[7:0]``, and the sums port has no write. A request is taken
at the first edge at which it is high and the unit is free, and
``*_host_ack`` comes 3 cycles later. A non-coherent read is taken only while
no search word is in the metric pipeline ahead of its write, so it returns
the sum after the read-modify-write.

Capture handshake
-----------------

``acq_scheduler`` drives ``cap_req`` (a level, from a flop) and
``snap_len``, which it loads with each accepted command and which stays
stable while ``cap_req`` is high. In the capture domain ``acq_capture`` sees
``cap_req`` through a two-flop synchronizer, starts only on a request seen
while idle, and waits for the sample counter to be 0. It raises ``cap_ack``
at the end of the snapshot and drops it when the request falls. A request
that falls during a capture aborts it.

``acq_capture`` drives three more levels, each from a flop.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``cap_busy``
     - 1 while the capture side sees a request, is not idle or holds
       ``cap_lost``, and while the core reset (taken into ``clk_adc`` by
       ``u_core_capture_reset_sync``) and the two ``clk_adc`` edges after its
       release last
   * - ``cap_lost``
     - set by the capture domain's reset and cleared when ``lost_ack`` is
       seen high with the request low. No request is taken while it is 1.
   * - ``capture_ready``
     - cleared by the capture domain's synchronized reset and set one
       ``clk_adc`` cycle after that reset ends

The scheduler sees ``cap_ack``, ``cap_busy``, ``cap_lost`` and
``capture_ready`` through two-flop synchronizers. Those of ``cap_busy`` and
``cap_lost`` reset to 1, and that of ``capture_ready`` has no core reset, so
``STATUS.ADC_IN_RESET`` (the inverse of the synchronized ``capture_ready``)
is right at the first access after a core reset. ``lost_ack`` is a flop that
follows the synchronized ``cap_lost`` and resets to 1, and ``acq_capture``
sees it through a two-flop synchronizer.

The scheduler raises ``cap_req`` only while the synchronized ``cap_ack``,
``cap_busy`` and ``cap_lost`` are 0, and acts on ``cap_ack`` only while
``cap_req`` is high. A rise of the synchronized ``cap_lost`` is the
capture-domain reset event. On it the scheduler drops ``cap_req``, clears
``SNAP_VALID``, sets ``SNAP_LOST``, restarts a block in the cases that the
Comino-ACQ interface, section "Resets", gives (``capture_ahead``), and
requests the capture again once ``cap_lost`` and ``cap_busy`` are low.
``snap_len_changed`` from ``acq_regs`` also clears ``SNAP_VALID``.

SRAM wrappers
-------------

Each wrapper ties the BIST inputs to 0, the bit masks to all ones and
``A_DLY`` and ``B_DLY`` to 1. It registers every read data bit in a flop
named ``dout_q``, with no logic between the macro pin and the flop. Every
wrapper has one read port, and its read data is valid in the second cycle
after the address.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Ports
   * - ``acq_ram_cap``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - ``wr_clk``, ``wr_en``, ``wr_addr[8:0]``, ``wr_data[31:0]``,
       ``rd_clk``, ``rd_en``, ``rd_addr[8:0]``, ``rd_data[31:0]``
   * - ``acq_ram_nc``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - as ``acq_ram_cap``, both ports on one clock
   * - ``acq_ram_code``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - ``clk``, ``en``, ``we``, ``addr[7:0]``, ``wr_data[15:0]``,
       ``rd_data[15:0]``
   * - ``acq_ram_ps``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - ``clk``, ``en``, ``we``, ``addr[8:0]``, ``wr_data[63:0]``,
       ``rd_data[63:0]``

``en`` with ``we`` low is a read, and ``en`` with ``we`` high is a write. In
the two-port macros port A writes and port B reads.

Earlier revisions
-----------------

Revision 2.0 has the units of 2.1 without the ``STEPPING`` read in
``acq_regs``. Revisions 1.0 and 1.1 have 26 taps, which changes these
figures:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - 32 taps (2.0, 2.1)
     - 26 taps (1.0, 1.1)
   * - ``replica_sin`` and ``replica_cos`` width
     - 32
     - 26
   * - Taps in each sample copy of ``acq_correlator``
     - 8, 8, 8, 8
     - 8, 8, 8, 2
   * - ``pass_acc_free`` after ``pass_last_sample`` (TAPS - 1)
     - 31
     - 25
   * - ``pass_decided`` after ``pass_last_sample`` (TAPS + 8)
     - 40
     - 34
   * - Decision bound after the last sample (TAPS + 16)
     - 48
     - 42
   * - Centre taps flagged by ``stream_centre``
     - 14 to 18
     - 11 to 15
   * - Bins in a block, and cells used at that count
     - 16, cells 0 to 511
     - 19, cells 0 to 493

Revision 1.0 also has no ``block_count``. Its ``acq_report`` stores each
report as ``acq_validate`` gives it, with bits 63:61 zero.

The rehearsal of a metal-only revision, which is not released, adds one
register to ``acq_regs``, ``cmd_error_seen_q`` on its ``clk`` and ``rst_n``,
read at ``STEPPING`` [8] (the Comino-ACQ interface, section "Rehearsal").
It adds no signal between units.
