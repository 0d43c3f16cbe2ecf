Own checks for revision 2.1: gating names, listed misses by figure, spare cells
===============================================================================

Two own checks were made stricter and one was added. The gating check now
holds every name of its rule to a flop, and sets spare flops apart. A listed
miss in ``signoff/pending`` now covers one figure of a check, not the whole
check. The new spare-cell check measures the spare clusters and stepping ties
of a final DEF.

The checks were run on the netlists and DEFs in ``build/`` of the working
tree, which are the layouts of release 2.0 (commit 00566e3) as run V7 rebuilt
them: DEF sha256 58081c0aa617 (1.0), c3cc1b2cb4d0 (1.1) and 646f25d7aeb9
(2.0). The 2.1 layout did not exist yet, so no check here was run on it. Logs
and bad inputs are kept in ``build/scratch_checks/``.

Gating check
------------

A name of an allowed group now fails by itself when no flop of the group's
kind falls under it, where before only a group that matched nothing failed.
For a recirculating group the flop must hold by a mux, and for an ungated
group it must run on an ungated clock. Seven names failed this in all six
netlists and were removed from ``scripts/check_gating.toml``, each with its
reason beside its group:

.. list-table::
   :header-rows: 1

   * - Name
     - Flops
     - Why it never holds by a mux
   * - ``u_scheduler.state_q``
     - 3
     - The next state decodes all of its bits at once.
   * - ``u_validate.count_q``, ``u_validate.judge_index_q``
     - 3, 2
     - Counts whose increment passes through exclusive-or cells, where the D
       cone is cut.
   * - ``u_replica.gen_quarter_q``, ``u_regs.block_q``
     - 2, 3 (none in 1.0)
     - The same, for a count.
   * - ``u_capture.armed_q``
     - 1
     - It enters its own idle term, so its next value can fall as it rises.
   * - ``u_regs.mem_wait_q``
     - 1
     - It is set only while clear and cleared by the memory acknowledge.

Five names fall under their group in some netlists only, and are kept under a
group key of their own, with the netlists named in the rule. Names under
``sometimes`` must still name a flop of the netlist. ``u_regs.block_q``,
which 1.0 lacks, stands under ``newer`` and may name no flop at all. So does
``u_regs.cmd_error_seen_q``, the register that the rehearsal's RTL patch adds
on the register port's ungated clock, in the interrupt status and register
port groups.

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Falls under it in
   * - ``u_scheduler.redwell_q``
     - sometimes
     - 1.0 and 1.1, not 2.0
   * - ``u_replay.slot_q``
     - sometimes
     - 1.0 synthesized and routed, 1.1 routed
   * - ``u_report.store_count_q``, ``u_correlator.dump_count_q``
     - sometimes
     - 2.0 only (32 taps)
   * - ``u_regs.block_q`` (ungated)
     - newer
     - 1.1 and 2.0
   * - ``u_regs.cmd_error_seen_q``
     - newer
     - none yet, the rehearsal's synthesized netlist

Spare flops are found by instance name (``spare_c*_flop_*``, the table
``[spares]`` of the rule). One whose clock is tied off is counted apart and
held to no group. One that a metal-only fix clocks is listed by name, because
such a fix cannot add a clock gate. Any other flop on a tie cell or a constant
fails. Every netlist of 1.0, 1.1 and 2.0 passed:

.. list-table::
   :header-rows: 1

   * - Netlist
     - sha256
     - Flops
     - Result
   * - 1.0 synthesized, ``build/flow/synth``
     - c487e875f669
     - 5,408
     - PASS
   * - 1.0 routed, ``build/flow/final``
     - 00652ec15b5c
     - 5,408
     - PASS
   * - 1.1 synthesized, ``build/eco1/synth``
     - 40d4d849e93a
     - 5,408
     - PASS
   * - 1.1 routed, ``build/eco1/final``
     - 697befc31f2f
     - 5,408
     - PASS
   * - 2.0 synthesized, ``build/r2/flow/synth``
     - 953bbe63e6ba
     - 5,888
     - PASS
   * - 2.0 routed, ``build/r2/flow/final``
     - c450efbe0676
     - 5,888
     - PASS

The check was seen to fail on copies of the rule and of the 2.0 routed
netlist:

* A rule with a misspelt name beside the right one in the interrupt status
  group. The check of release 2.0 passed it. The changed check gave
  ``recirculating name u_regs.irq_stauts_q: no flop falls under it (0 flops
  of that name)`` and FAIL.
* The rule with ``u_scheduler.state_q`` put back: ``recirculating name
  u_scheduler.state_q: no flop falls under it (3 flops of that name)`` and
  FAIL.
* The netlist with a register ``u_regs.stray_q`` clocked by a tie-low cell:
  ``u_regs.stray_q$_DFF_P_: clock tied to a constant by spare_c00_tielo_0, and
  not a spare flop`` and FAIL.

On the same netlist with a spare flop written in, the check passed and
counted ``spare flops, clock tied off 1``, and with that flop clocked from a
clock leaf it passed and printed ``in use: spare_c00_flop_0 behind a root
gate``.

Listed misses by figure
-----------------------

A row in ``signoff/pending`` now has the key ``NAME/CHECK/FIGURE``. The key
holds no colon, since the sign-off command reads rows with a colon as its own.
The runner keeps each check's output in ``OWN_OUT/own_checks`` and reads its
FAIL lines. A failed check is a listed miss only when each of its FAIL lines
ends in ``FAIL FIGURE`` and every such figure has a row. Any other FAIL line,
a failure that names no figure, a figure without a row, a row whose figure
did not fail and a row without a figure all fail the run. The size check now
names its figure (``lower_bound``, ``upper_bound`` or ``macros``) in its FAIL
line, and the two rows became ``comino_acq/check-size/lower_bound`` and
``comino_acq_eco1/check-size/lower_bound`` with their reasons unchanged.

With the runner limited to the size check (``OWN_CHECKS=check-size``), 1.0
and 1.1 gave ``listed miss lower_bound`` and passed, and 2.0 passed the size
and gating checks with no row. The runner failed on each of these bad
inputs:

.. list-table::
   :header-rows: 1

   * - Input
     - Runner's lines
   * - A row naming ``upper_bound`` on 1.0
     - ``figure lower_bound failed and is not listed``, and the row ``which
       did not fail: remove the row``
   * - The 1.0 netlist with one SRAM macro taken out, real rows
     - ``figure macros failed and is not listed``, and the ``lower_bound``
       row did not fail
   * - The old row ``comino_acq/check-size`` without a figure
     - ``the row comino_acq/check-size ... names no figure``
   * - A row on 2.0, whose size check passes
     - ``check-size passed, but ... lists comino_acq_r2/check-size/lower_bound:
       remove the row``
   * - A netlist path that does not exist, real rows
     - ``no FAIL line names a figure`` and ``1 FAIL lines name no figure``
   * - A pending file that does not exist
     - ``check-size FAILED``
   * - The spare check on the 2.0 DEF, a row for ``distance`` alone
     - ``figure counts failed and is not listed``, the same for
       ``stepping``

With that row, the spare check on a copy that missed only the distance gave
``listed miss distance`` and the run passed.

Spare-cell check
----------------

``scripts/check_spares.py`` reads a final DEF, the kit's LEF for pin
directions and cell sizes, and its Liberty for the sequential cells. The mix,
the tie rules, the 150 um distance and the stepping names stand in
``scripts/check_spares.toml``. The number of clusters is an argument
(``--clusters``), as are the value that the stepping field must read
(``--stepping``) and the spares that a metal-only change uses (``--used``, a
file of names or a comma list). It prints a table by cluster and by type and
the stepping bits, and ends with one line ``FAIL FIGURE`` for each of the
figures ``counts``, ``ties``, ``distance``, ``stepping`` and ``used`` that
missed.

On the 2.0 final DEF it failed, as it must:

.. code-block:: text

   check_spares: counts: no spare cells: no instance is named spare_c<NN>_<kind>_<i>
   check_spares: distance: no cluster centre, so none of the 5889 registers is within reach
   check_spares: stepping: bit 0: step_bit0_hi is missing
   check_spares: FAIL counts
   check_spares: FAIL distance
   check_spares: FAIL stepping

Its parser was then tried on copies of the 2.0 DEF with 204 clusters written
in on a 130 um grid and four stepping pairs that read 1. These clusters are
not the plan's and overlap the placed cells, which this check does not look
at. On that copy it passed, with a largest distance of 146.5 um
(``u_cap_ram0.dout_q[0]`` to cluster c01), and each changed copy failed on
its own figure:

.. list-table::
   :header-rows: 1

   * - Change to the copy
     - Result
   * - None, ``--clusters 205``
     - ``204 clusters, the plan has 205`` and a line per type, FAIL counts
   * - One inverter fewer in cluster c05
     - ``cluster c05: 1 inv, the plan has 2``, FAIL counts
   * - Input B of ``spare_c00_nand2_0`` moved to the logic net ``_00001_``
     - ``on _00001_, which no tie cell drives``, FAIL ties
   * - The same, with ``--used spare_c00_nand2_0``
     - PASS
   * - Output of ``spare_c02_inv_1`` on a logic net
     - ``output drives _00001_, an unused spare's output stays open``, FAIL ties
   * - RESET_B of ``spare_c03_flop_0`` on the tie-low net
     - ``tied low ..., the plan ties it high`` and ``9 loads, more than 8``,
       FAIL ties
   * - A logic pin on a cluster's tie-low net
     - ``drives _50837_ outside its cluster``, FAIL ties
   * - 16 clusters taken out over the correlator array
     - ``803 registers lie beyond 150 um, the farthest 369.4 um``, FAIL distance
   * - Stepping ties that read 2, ``--stepping 1``
     - ``the ties give 2, the revision must read 1``, FAIL stepping
   * - Bit 1's net on both of its ties
     - ``step_bit1 is on 2 of step_bit1_hi and step_bit1_lo``, FAIL stepping
   * - ``--used`` naming a spare that does not exist
     - ``named as used, but no such spare``, FAIL used

Revision 2.1 and the rehearsal
------------------------------

On the 2.1 netlists the gating check failed at first on the synthesized
2.1 netlist: ``recirculating name u_replay.lane_q: no flop falls under it (3
flops of that name)``. The 2.1 synthesis builds that lane count without its
hold multiplexer, while every other netlist keeps it, so the name moved to
the group's ``sometimes`` list with that reason. The check then passed on
all ten netlists of the working tree at commit e6714f8: 1.0, 1.1 and 2.0 as
above, and the synthesized and routed netlists of 2.1 and of the rehearsal.
On the routed rehearsal it counted 72 spare flops with their clock tied off
and two in use, ``spare_c50_flop_0`` on an ungated clock (``CMD_ERROR_SEEN``)
and ``spare_c25_flop_0`` behind the correlator's root gate (the split
leaf's trial). ``u_regs.cmd_error_seen_q`` is a register of the rehearsal's
synthesized netlist and falls under its groups there; in the routed netlist
it is the spare flop, and the rule's ``newer`` entry notes its absence.

The spare check passed on the final DEFs of 2.1 (74 clusters, stepping 1,
largest distance 144.9 um, ``u_nc_ram.dout_q[31]`` to cluster c12) and of the
rehearsal (stepping 2, with the spares of its change file as used). It gained
a figure, ``held``: the tie nets of the spares and the nets of the stepping
bits, which a metal-only fix moves, may have no wiring on Metal5, Via4 or
above, since the metal-only stage reroutes no such net. Both DEFs have none
(300 such nets on 2.1). A copy of the rehearsal's DEF with a Via4 added to
``step_bit0`` failed with ``held: step_bit0 has wiring on Metal5 or above``
and ``FAIL held``.

The metal-only stage itself fails on a net that a change leaves with more
than eight loads, the library's fanout limit. The rehearsal's first change
file took the reset from ``start_q``'s branch, which had eight loads; the
stage then stopped with ``FAIL: net5054 has 9 loads, over the library's
fanout limit of 8``, and the change file now takes the reset branch of a
nearby scheduler register, which has room. The first sign-off run of the
rehearsal, before that check, had failed its electrical check on the same
pin.

Spare flops in the floorplan check and scan shift run
-----------------------------------------------------

The first own checks of run V8 failed the floorplan check and the scan shift
run on both layouts: ``74 scan flops are on no chain`` and ``scan_en reaches
5918 scan enables of 5992``, the spare flops that stay off the chains by
design. The floorplan check also read the routed DEF of 2.1, whose clock
tree it takes for branches that the chains cross without a lockup latch.
Both scripts now set spare flops apart by name, and 2.1 and the rehearsal,
which have no placement of their own, read the 2.0 placed DEF for the
floorplan check (commit a91023c). Each was then seen to fail on a stray scan
flop that is not a spare: the scan shift run on the rehearsal's netlist with
an unconnected ``stray_flop`` gave ``1 scan flops on no chain, first
stray_flop`` and FAIL, and the floorplan check on the 2.0 placed DEF with
the same flop added gave ``1 scan flops are on no chain``, ``scan_en reaches
5918 scan enables of 5919`` and 2 failed.

Results on the recorded layouts
-------------------------------

Rerun on the layouts and sign-off parasitics of run V8 after commits a91023c
and b50a54f:

.. list-table::
   :header-rows: 1

   * - Layout
     - Result
   * - 2.1 (``make r21-own-checks``)
     - 10 of 11 passed, listed miss ``clock-switch-gates`` on its figure
       ``half_period`` (``runs/clock_switch_gates.rst``, run K2)
   * - rehearsal (``make r21m-own-checks``)
     - 10 of 10 passed

Not checked
-----------

The names under ``newer`` are not caught when misspelt in a netlist that
lacks the register. In one that has it, a misspelt name leaves the register
outside every group, and the check fails. The changed runner has read the
output of every own check of 2.1 and the rehearsal (above), and of 1.0, 1.1
and 2.0 in release run V9 (8 of 9, 8 of 9 and 9 of 9, the size check's
``lower_bound`` a listed miss of 1.0 and 1.1), but only the size check's and the gate-level
clock switch run's FAIL lines name a figure; a failure of any other check
fails the run whatever its rows.
