Own checks on corner parasitics, unmatched groups and both size bounds
======================================================================

Three of the project's own checks were changed: the clock check, the gating
check and the size check. Each was run on the 1.0 and 1.1 databases in
``build/``, which are the layouts of release run V5 (DEF sha256 58081c0aa617
and c3cc1b2cb4d0), and on the 32-tap trial synthesis of revision 2.0
(``build/r2/trial/taps32/synth``). The logs,
the copies used as bad inputs and the earlier reports are kept in
``build/checks2/``.

Clock check
-----------

The clock check read the flow's own extraction, ``6_final.spef``, at both
corners. That extraction is nominal. The sign-off command extracts the layout
again and times the slow corner at maximum RC and the fast corner at minimum
RC, and its SPEF files carry a capacitance unit of 1.12 pF and 0.88 pF. The
insertion, skew and SRAM clock leads at the slow corner were therefore figures
on nominal wires.

The check now reads each corner's SPEF from the ``parasitics`` folder of a
sign-off run, which ``CLOCK_CHECK_SIGNOFF`` names. It is ``build/signoff/full``
by default, and ``make eco1-own-checks`` passes ``build/signoff/eco1_full``.
Before the first session, ``scripts/signoff_layout.py`` must find the layout's
DEF among the run's inputs. The run of an ECO also lists the DEF that it
started from, so a session fails as well when the SPEF reader reports a net or
pin that the database lacks. A missing corner file fails the session. The
report's first line names the file that was read and its capacitance unit:

.. code-block:: text

   signoff_layout: the run in build/signoff/eco1_full (verdict FAIL) read this layout as build/eco1/final/comino_acq.def, sha256 c3cc1b2cb4d0
   clock check: fast mode, slow corner, parasitics build/signoff/eco1_full/parasitics/slow_1p08V_125C.spef (C_UNIT 1.12 PF)
     insertion, latest register                2.545    2.700  pass
     skew over the registers                   0.401    0.600  pass

The verdict FAIL of ``build/signoff/eco1_full`` comes from its ``record``
check alone, since ``runs/signoff.csv`` had no row for the revision when it
ran. Its parasitics are of the release 1.1 layout. The figures of 1.1 moved as follows, all still
within their limits:

.. list-table::
   :header-rows: 1

   * - Revision 1.1 figure (ns)
     - Flow's nominal SPEF
     - Sign-off corner SPEF
     - Limit
   * - Insertion, slow corner, fast / slow mode
     - 2.460 / 2.497
     - 2.545 / 2.584
     - 2.7
   * - Skew, slow corner
     - 0.397
     - 0.401
     - 0.6
   * - SRAM clock lead, slow corner
     - 0.338 to 0.421
     - 0.363 to 0.447
     - 0.3 to 0.5
   * - Worst SRAM read setup slack, slow corner, fast mode
     - 1.047
     - 1.059
     -
   * - Worst SRAM input hold slack, slow corner
     - 0.276
     - 0.304
     -
   * - Insertion, fast corner, fast / slow mode
     - 1.069 / 1.085
     - 1.106 / 1.124
     - 2.7
   * - Skew, fast corner
     - 0.180
     - 0.207
     - 0.6
   * - SRAM clock lead, fast corner
     - 0.141 to 0.184
     - 0.151 to 0.194
     - ahead, at most 0.5
   * - Worst SRAM input hold slack, fast corner (``u_nc_ram``)
     - 0.092
     - 0.064
     -
   * - Clock gate enable hold slack, fast corner
     - 0.216
     - 0.175
     -

The fast corner grew too, although its capacitance is scaled down, because
the sign-off extraction gives more than the flow's at nominal capacitance. A
scratch session that read the sign-off run's typical SPEF at both corners gave
an insertion of 2.493 ns at the slow corner and 1.135 ns at the fast one in
fast mode. Of the 0.085 ns added at the slow corner, about 0.033 ns comes
from the extraction and 0.052 ns from the 12% capacitance.

Revision 1.0 was not measured on corner parasitics. ``build/signoff/full``
holds no ``report.json`` and was made from an earlier 1.0 layout (133,503
components against 142,624 in the release DEF), so the check stopped at once:

.. code-block:: text

   signoff_layout: FAIL: cannot read build/signoff/full/report.json; run the sign-off command on this layout first (make signoff), or name the folder of such a run
   clock-check: FAILED, no parasitics of this layout

On the flow's nominal SPEF the 1.0 and 1.1 reports agree within 1 ps in every
insertion, skew and lead figure. The 1.0 figures on corner parasitics need a
sign-off run on the release 1.0 layout.

Gating check
------------

An allowed group of ``scripts/check_gating.toml`` that no flop fell in was
only printed as a note, so a stale or misspelt group could stand unseen and
later let a register through. Such a group now fails the check. In all five
netlists every group matched, so no verdict changed:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Flops
     - Result
   * - 1.0 synthesized, ``build/flow/synth``
     - 5,408
     - PASS
   * - 1.0 routed, ``build/flow/final``
     - 5,408
     - PASS
   * - 1.1 synthesized, ``build/eco1/synth``
     - 5,408
     - PASS
   * - 1.1 routed, ``build/eco1/final``
     - 5,408
     - PASS
   * - 2.0 trial, 32 taps
     - 5,888
     - FAIL, as before the change, then PASS with the rule below

The 2.0 trial failed on one register outside the allowed groups:

.. code-block:: text

   check_gating: u_correlator.dump_count_q: 1 flops hold by a recirculating mux outside the allowed groups

At 32 taps the dump count stops at 32 after its last tap, so its top bit
holds a 1 between dumps through a multiplexer. At 26 taps the count stops at
26 and that bit stays 0, which synthesis ties off. The name was added to the
group of small control counts, whose gate would cost more than the hold it
replaces, and the check then passed on the synthesized and routed netlists
of 2.0. The check judges groups, not single names, because one name can hold
in one synthesis and not in the next (``u_replay.slot_q`` holds in the 1.1
routed netlist but not in the synthesized one). Seven names of the
recirculating groups match no holding flop in any of the five netlists:
``u_scheduler.state_q``, ``u_validate.count_q``, ``u_validate.judge_index_q``,
``u_capture.armed_q``, ``u_regs.mem_wait_q``, ``u_replica.gen_quarter_q`` and
``u_regs.block_q``. They are still listed, a weakness of the rule that the
group-level check does not catch.

Size check
----------

The size check bounded the synthesized cell count only from above (34,100,
10% over the planned 31,000). It now holds the count to 27,900 to 34,100, the
same 10% on both sides. Both releases lie below the lower bound, and that
miss is true of them:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Against 31,000
     - Before
     - Now
   * - 1.0 synthesized
     - 27,630
     - -10.9%
     - PASS
     - FAIL
   * - 1.1 synthesized
     - 27,644
     - -10.8%
     - PASS
     - FAIL
   * - 2.0 trial, 32 taps
     - 31,083
     - +0.3%
     - PASS
     - PASS

Listed misses
-------------

A failing own check now shows as a listed miss when ``signoff/pending`` holds
a row with the key ``NAME/CHECK``, where NAME is the revision's sign-off
configuration (``comino_acq``, ``comino_acq_eco1``). The runner prints the
row's reason, counts the check apart and does not fail. An unlisted failure
still fails, and so does a listed check that passes, until its row is removed.
With scratch rows in a file under ``build/checks2/runner`` the runner printed:

.. code-block:: text

   own-checks: check-size listed miss: 27,644 synthesized cells, 10.8% under the planned 31,000 (release 1.1)
   own-checks: comino_acq_eco1: 0 of 1 passed, listed miss: check-size
   own-checks: check-gating passed, but build/checks2/runner/pending_gating lists it as a miss: remove the row comino_acq/check-gating

``signoff/pending`` now holds the rows ``comino_acq/check-size`` and
``comino_acq_eco1/check-size`` with the figures above, so ``make own-checks``
and ``make eco1-own-checks`` show the size check as a listed miss and pass
on their other checks, and CI runs the size check on revision 2.0 alone.
With ``--release`` the sign-off command refuses ``--only`` at once (``a
release runs every check: drop --only``), so whether such a row counts in a
release verdict is seen only in a whole release run; the run record Sign-off
runs says what the release run gave.

Seen to fail
------------

Each changed check was run on bad inputs, all of them copies under
``build/checks2``:

* Clock check, a run folder whose parasitics lack the fast corner's SPEF:
  ``clock check: cannot read .../fast_1p32V_m40C.spef`` in the fast-corner
  sessions, then ``clock-check: FAILED``.
* Clock check, the 1.0 database against ``build/signoff/eco1_full``, which
  lists the 1.0 DEF as its starting layout: the layout match passed, and each
  session failed on ``clock net clknet_leaf_2__00608_ has no parasitics`` and
  on the reader's complaints (``net _01368_ has no pin
  eco1_rdata_next8_gate:B_N``).
* Clock check, a copy of the slow SPEF with one pin that the layout lacks:
  ``the parasitics do not fit the layout``, while the figures themselves
  passed.
* Gating check, a copy of the rule with an extra ungated group
  ``u_regs.no_such_q``: ``ungated group ['u_regs.no_such_q']: no flop falls in
  it`` and FAIL.
* Size check, copies of the 2.0 trial netlist with inverters and buffers taken
  out or unloaded buffers added: 27,899 and 34,101 cells fail, 27,900 and
  34,100 pass.

Run V6 then ran the changed clock check on the release 1.0 layout with the
parasitics of its own sign-off run. It gave the figures of 1.1 within 1 ps:
insertion 2.545 and 2.584 ns and skew 0.401 ns at the slow corner, 1.106 and
1.124 ns and 0.208 ns at the fast corner, and SRAM clock leads of 0.362 to
0.447 ns.

Not checked here: the remaining own checks (floorplan, scan shift, clock
switch, four-state run and idle power), which did not change and were not
run again for this record.
