Document check
==============

``make check-docs`` runs ``scripts/check_docs.py``, the first step of
``make ci``. It reads ``README.rst``, every ``doc/*.rst`` and ``runs/*.rst``,
``tb/README.rst`` and ``tools/README.rst``, and fails on any of these:

* a docutils message at warning level or above, with each include resolved
  from the folder of its file, or a file that cannot be read or parsed,
* a citation of a record by quoted title and section, or of a project
  document by its title with a quoted section or a design review row, that
  names a title, heading or row that does not exist,
* a path in double backquotes that names a repository folder or a top-level
  file and is neither tracked by git nor present (paths under ``build/`` are
  skipped),
* a name after ``make`` in double backquotes that is not a target of
  ``Makefile`` or ``tools/flow.mk``, read from their text.

In the README and the documents of ``doc/`` other than the design review,
a record cited without its quoted title fails as well. In ``runs/`` and in
the design review such a mention is counted and printed as not checked,
since the records are kept as written. The script prints the counts of each
file as it goes and ends with one line, ``check-docs: PASS`` or
``check-docs: FAIL`` with the counts.

Seen to fail
------------

The check was run on a scratch copy of the working tree without
``build/``, first as it was, then with these changes:

* a paragraph and a heading added to ``tb/README.rst`` with a record title
  that does not exist, a section that the sign-off record lacks, a plan
  section that does not exist, a design review row beyond the last, a
  missing flow script, a misspelt make target and a heading whose underline
  is too short,
* the include of ``doc/integration.rst`` pointed at a file that does not
  exist,
* ``tools/README.rst`` replaced by a file that is not UTF-8.

.. code-block:: text

   check-docs: doc/integration.rst: 1 rst messages, citations 11 (8 failed, 0 not checked), paths 10 (0 failed, 7 under build/ skipped), make targets 12 (0 failed): FAIL
   check-docs:   doc/integration.rst: rst: doc/integration.rst:82: (SEVERE/4) Problems with "include" directive path: InputError: [Errno 2] No such file or directory: 'doc/integration_pin.rst'.
   check-docs: tb/README.rst: 1 rst messages, citations 5 (4 failed, 0 not checked), paths 32 (1 failed, 13 under build/ skipped), make targets 25 (1 failed): FAIL
   check-docs:   tb/README.rst: rst: tb/README.rst:717: (WARNING/2) Title underline too short.
   check-docs:   tb/README.rst:711: no run record is titled "Sign-off run"
   check-docs:   tb/README.rst:712: run record "Sign-off runs" has no section "Run V10"
   check-docs:   tb/README.rst:713: Comino-ACQ plan has no section "Spare cell"
   check-docs:   tb/README.rst:713: row F-12 is not a row of the design review
   check-docs:   tb/README.rst:714: ``flow/no_such_step.tcl`` is neither tracked nor present
   check-docs:   tb/README.rst:714: make target r21-view is in neither Makefile nor tools/flow.mk
   check-docs: tools/README.rst: FAIL, cannot read: 'utf-8' codec can't decode byte 0xff in position 13: invalid start byte

.. list-table::
   :header-rows: 1

   * - File
     - As copied
     - With the changes
   * - ``tb/README.rst``
     - ok, 1 citation, 31 paths, 24 make targets
     - FAIL, 1 rst message and 6 failed references
   * - ``doc/integration.rst``
     - FAIL, 8 citations in the old form
     - FAIL, the same and the missing include
   * - ``tools/README.rst``
     - ok, 53 paths, 4 make targets
     - FAIL, cannot read
   * - Summary line
     - FAIL, 9 failures in 2 of 28 files
     - FAIL, 18 failures in 4 of 28 files

The copy failed before the changes because ``doc/integration.rst`` and
``doc/plan.rst`` were being rewritten at the time and still held citations in
the old form or named a record without its quoted title. Every other file passed, the records under ``runs/`` among
them.

Not checked
-----------

* Citations that do not use the quoted form, such as a plan section named
  without the document title, are not recognised. In ``runs/`` the four
  citations of a record by its title without quotes, the plan section and
  the testbench section that two records name, and the idle power record
  that one names were checked by hand, and each resolves.
* Paths without a slash, other than the top-level files, such as a report
  named beside its record, and paths shortened with ``...``.
* Log lines in code blocks, and make targets named outside double
  backquotes.
* Targets made by make functions other than ``addprefix`` and
  ``addsuffix``. Such a target would fail the check, not pass it.

Tried from a clean checkout
---------------------------

The README was followed on a clone of commit 2d6dd28 with an empty
``build/`` folder. ``make -n`` still runs a recipe line that names
``$(MAKE)``, and the stage targets call make again for each layout, so
in the clone (and only there) every ``$(MAKE)`` of ``Makefile`` and
``tools/flow.mk`` was replaced by ``$(DRY_SUBMAKE)``, and each target was
tried with ``make -n DRY_SUBMAKE=make``. The recursive lines are then
printed and not run.

.. list-table::
   :header-rows: 1

   * - Target
     - Empty ``build/``
     - With three placeholder files
   * - ``ci``, ``check-docs``, ``r2-final``, ``r21-bench``,
       ``r21-mutants``, ``r21-views``, ``signoff``
     - exit 0
     - not needed
   * - ``all``, ``picture``, ``r21-final``, ``r21-signoff``,
       ``r21m-final``, ``r21m-signoff``
     - exit 2, no rule for ``6_final.odb`` of the 1.0 or 2.0 layout
     - exit 0 (137, 31, 28, 50, 56 and 77 lines)

The six targets that stop do so because the final database of the 1.0 and
2.0 layouts is written by a recursive make of the layout flow, which a dry
run does not enter. With empty files in place of the two ``6_final.odb``
files and the 2.0 ``6_final.def`` under ``build/``, every target that the
README names resolves. An earlier dry run of the same 13 targets, against
the build folder of run V10 on commit ede254c, exited 0 for each without
placeholders.

The dry run shows that the targets and their inputs exist. It does not show
that the recipes succeed, which the sign-off runs and CI show.

README of release 2.1.1
-----------------------

The README was cut from 239 to about 125 lines for release 2.1.1, and the
full command table, the sign-off rule and the V12 DRC item moved to the
release notes, section "Release 2.1.1". The short README was then tried on
a clone of commit d255c54 in a session that had no part in writing it,
starting from the README alone and following only its pointers. The trial
had to find how to build and sign off 2.1.1, what is signed off and what is
open, and compared each open item of the README with the release notes. Only ``make
check-docs`` was run there (PASS, 310 citations). No build was started from
the README. Run V12 is the evidence that ``make signoff`` works from a
clean clone.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Found
     - Change
   * - "Run V8 signed off revision 2.1", where V8 recorded it and its own
       scripts failed until later commits
     - V8 named as the run that recorded the figures
   * - "The commits after 550b64c change documents and records only",
       while they add the report excerpt script and its make target
     - stated in the README and the release notes
   * - ``make r21-final`` alone fails on an empty build folder, since no
       rule of it builds the 2.0 layout
     - ``make r2-final r21-final r21-signoff`` in the README, and the
       order stated in the release notes
   * - ``make r21-views`` reads a sign-off run that it does not make
     - the README names ``make r21-signoff``, which writes the views
   * - ``$FLOW_HOME``, ``$PDK_ROOT``, ``patch`` and the sign-off command's
       constraint procedures not described
     - described
   * - "about 1 GB" for the build folder, backed by no run
     - 11 GB, the size of the V12 build folder
   * - no run time and no pass criterion for ``make signoff``
     - about an hour, exit 0 with four SIGNOFF PASS lines and only the
       listed misses
   * - the 173 ps clock edge read as a violation of the 150 ps limit
     - the corner of the limit named
   * - cells added given as 1,054 from V8, where sign-off counts 976
     - both counts named
   * - the skew of 0.254 ns is the own clock check's, not sign-off's
       ``clock_skew_ns`` (0.346 ns over every clock)
     - the row names the clock check
   * - "5 root and 45 leaf gates" credited to V12, whose record gives
       50 gates
     - 50 gates
   * - open items of the release notes not in the README: spares by name,
       scan netlists through their chains, GDS by digest, idle count in
       total, cause delays, model groups, row F-7, the open items of 1.1
     - each given a line in the README, and the items of 1.1 chained in
       the release notes
   * - the re-dwell item of 2.0 named as an item of 2.1
     - corrected
   * - an unfinished sentence in the run table's notes, and an unclear
       commit of run K2
     - rewritten

Not changed: the rule that the README's open items take one line each
leaves their reasons to the release notes, so a reader still needs one hop
for each reason.

Interface of release 2.1.1
--------------------------

The Comino-ACQ interface was read against the RTL of 2.1 for rules that it
left open, gave in two ways or gave wrongly. Fifteen such points were
found. Each was settled from the RTL, which did not change, and the
interface now gives each of these rules once. The integration notes, the plan and the
units document point to it where they had repeated a rule.

Three runs in the simulator checked the new rules on copies of the 2.1
sources of commit ecefc50. Their scratch testbenches and probes are not part
of the repository or of CI.

* Run D1 measured the edge counts of the sample counter, the capture
  crossing and the clock switch in a small testbench of its own, in 60 runs
  with clock periods of 8.334, 38.46 and 61.09 ns and five sets of clock
  phases (one with ``clk_core`` on ``clk_tcxo``, one with periods of 8.6,
  39.4 and 58.222 ns). Every count was as the interface now gives it, and
  none depended on the phases. The cases one edge later, where an edge
  misses a synchronizer's setup or recovery time, cannot show in a
  zero-delay simulation and rest on reading the RTL.
* Run D2 ran the 12 runs of the testbench with print-only probes added to a
  copy of the RTL, and all passed. It added three scratch tests and two
  scratch cases, one whose best-peak list stays empty and one in which only
  the first of four candidates is reported.
* Run D3 read the changed interface against the RTL once more and placed a
  capture-domain reset at four edges around an accepted ``START`` with
  ``USE_HELD``, in a small testbench of its own with ``SNAP_LEN`` at 1,
  ``NC_COUNT`` at 2 and ``BIN_COUNT`` at 1.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Point
     - Settled by
   * - ``CTRL`` write with neither ``START`` nor ``CAPTURE``, ``CAPTURE``
       with ``USE_HELD``, bits that no field names, ``CAPTURE_DONE`` only
       from a standalone capture, memory indices and bits, origin of the
       ``MEM_DATA`` bound
     - reading ``acq_regs``, ``acq_scheduler``, ``acq_replica`` and
       ``acq_metric``
   * - ``FIFO_LEVEL``, ``SNAPSHOT`` and ``BIN`` outside the passes, no
       re-dwell after an empty list, ``PS_BANK`` toggles, ``DONE`` one edge
       after ``BUSY``
     - D2, and reading for a restart in re-dwell
   * - ``BUSY`` falls 2 + 2k edges after the last push, where k is the
       number of list entries after the last one reported
     - D2 for k of 0, 1 and 3, reading for k of 2
   * - ``CAPTURING`` through an aborted capture, origin of the sample
       counter, crossing times of a capture, edge counts of the clock switch
     - D1, and reading for the later snapshots of a block and for the
       request after ``rst_n``

Three more points came out of runs D2 and D3:

* The interface said that a block restarts after a capture-domain reset
  only when it still has a capture to take. The RTL restarts a block with
  ``NC_COUNT`` above 1 at any time in its search snapshots, the last one
  included, even where the list then ends empty. The interface, section
  "Resets", now gives the cases as the RTL has them.
* An event that the core sees at the edge at which such a block ends with an
  empty list leaves the restart pending, and the next ``START`` then
  captures its first snapshot even with ``USE_HELD`` set. D2 placed the
  event at six successive edges around the end of a block, and one of them
  showed the fault. With the event one edge earlier the block restarted at
  once, and one edge later nothing followed.
  The fault is listed in the release notes, section "Open items of 2.1.1",
  and no committed test covers it.
* An event that the core sees at the edge that acknowledges an accepted
  ``START``, or at the next edge, does not restart the block, because the
  scheduler arms a restart only while ``BUSY`` is 1. In D3 the event one
  edge before the acknowledge got the ``START`` refused, the two edges
  above gave a block with one capture, taken after its held first snapshot,
  and one edge later gave a restart with two captures. The fault is listed
  with the one above, and no committed test covers it.

Revision 2.2 mends both faults, and its testbench covers both (the run
record "Revision 2.2"). Both items left the open items with it.

Run D3 also found sentences of the first change that were ambiguous or
gave a rule twice (the restart cases, the crossing after a capture-domain
reset, ``USE_HELD`` with ``CAPTURE`` in the register table and in Requests
that meet, the bank swap at a restart, the order of the last push and
``BUSY``), and these were rewritten.

A third reading of the interface against the RTL, without a simulation,
found three more sentences that could be read two ways (the swap at the
edge at which the core sees the event, ``BUSY`` with a full FIFO, and the
edge at which ``BIN`` changes), and these were made exact. It found no
wrong edge count and confirmed both faults by reading.

A fourth reading, of the return of the capture side to idle after
``rst_n``, replaced "no earlier than the third ``clk_adc`` edge" by the
edge itself. The capture side's busy level is set by ``rst_n`` through a
two-flop synchronizer on ``clk_adc`` (``u_core_capture_reset_sync``), so it
is held at 1 through the first two ``clk_adc`` edges after the release and
takes its own next state from the third, or from the fourth where the
release misses the synchronizer's recovery time. A capture cut by ``rst_n``
has its request low from the fall of ``rst_n``, and the capture side's
request synchronizer has seen it low by the second of those edges, so the
armed, capturing, finishing and acknowledge terms are all 0 at the third.
Only the term of a capture-domain reset event can then hold the level,
until the core's acknowledge is seen. This was read from the RTL of 2.1
and not simulated.
