Revision 2.2
============

Revision 2.2 mends two restart cases of the scheduler at a capture-domain
reset and is made in the metal masks of 2.1 alone. The figures below come
from the stage's record ``build/r22/final/eco.txt``, from run V13 (``make
r22-signoff SIGNOFF_FLAGS=--record`` at commit 3b258d1, 2.1 DEF sha256
f7de6fd1c365, 2.2 DEF sha256 52257ddae06e) and from a timing session on
V13's parasitics, against run V8 of 2.1.

Cause
-----

The 2.1 scheduler arms a restart with ``busy_q && lost_event &&
capture_ahead``. The register port accepts a ``START`` at the edge that
raises ``reg_ack``, on ``SNAP_VALID`` as it stood before that edge, and
``busy_q`` rises one edge later. An event that the core sees at either of
these two edges clears ``SNAP_VALID`` too late to refuse the ``START`` and
comes before ``busy_q`` can arm the restart, so a block with ``USE_HELD``
and ``NC_COUNT`` above 1 searched the held snapshot from before the reset
with captures from after it. At the edge at which a block leaves its last
search pass for idle with an empty list, the same statement set
``restart_q`` while the ``Drain`` branch went to ``Idle``, and nothing
cleared it there, so the next ``START`` restarted and captured even with
``USE_HELD``.

Run B2 swept ``adc_rst_n`` over both places with the testbench of 2.2
(``tb/README.rst``, section "Restart edges"). On 2.1, edges h - 1 and h of
the first sweep gave a block with one capture, and edge F - 3 of the second
gave a capture in the following block. Every other edge gave a refusal, a
block with two captures, a restart or a clean end.

Fix
---

``eco/restart.patch`` arms the restart also when ``start_cmd`` meets the
event of that cycle or of the cycle before (``lost_event`` or
``snap_lost_q``), unless ``use_held`` is set with ``nc_count`` at 1, and
clears ``restart_q`` on the two branches that end a block, which are those
that set ``done_q``. It sets ``STEPPING`` to 2. The new next state of
``restart_q`` is

.. code-block:: text

   (start_q & ~(use_held_q & NC_COUNT == 1) & (lost_event | snap_lost_q))
   | (restart_next & ~done_next)

where ``restart_next`` and ``done_next`` are the inputs that 2.1 gives
``restart_q`` and ``done_q``. The patch writes the two terms as two
assignments whose order gives exactly this function in every state, so the
netlist of the spare cells can be proved equal to the RTL.

Change file
-----------

``eco/restart.change`` builds the function from nine spare cells:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Cells
     - What they make
   * - c45, beside ``u_lost_sync``
     - ``inv_0``, ``nor2_0``
     - ``lost_event`` again, from the synchronizer's output and
       ``lost_ack_q``
   * - c46, beside the scheduler
     - ``nor2_0``, ``xnor2_0``, ``nand2_0``, ``mux2_0``, ``a22oi_0``
     - the event of this cycle or the last, the ``USE_HELD`` exception, the
       ``START`` term and the inverted next state
   * - c42
     - ``inv_0``, ``inv_1``
     - the inverse of ``done_q``'s input, and the new input of
       ``restart_q``

The net of ``lost_event`` has wiring on Via4 and above, which the stage
holds, so it cannot take a new load. The change recomputes it in cluster
c45, 70 um from its source, and runs the one new net about 400 um to c46. The
``NC_COUNT == 1`` term is the decode that ``capture_ahead`` already has
(``_50726_``). The two registers that reset to 1 hold their complement, which
the change file notes.

The first build took both inverters of c46 and stopped in the scratch route:

.. code-block:: text

   [ERROR DRT-0073] No access point for spare_c46_inv_0/Y (sg13g2_inv_1). 2 pins
   have none (sg13g2_inv_1/Y FS: 1, sg13g2_inv_1/Y N: 1). Fixed metal, fill,
   blockages, neighbours or the die's edge shut them in.

The held wiring above the two cells leaves their outputs no access point. The
change file now uses the xnor2 of c46, with its second input on its tie-low
net, as one inverter, and the two inverters of c42, 96 um from ``done_q``'s
driver and 79 um from ``restart_q``, for the others.

Stage
-----

.. code-block:: text

   metal-route: 2202 nets of 38937 have wiring on the held masks
   changed 14 cells' pins, 25 nets to route, spares used: spare_c42_inv_0 spare_c42_inv_1
     spare_c45_inv_0 spare_c45_nor2_0 spare_c46_a22oi_0 spare_c46_mux2_0 spare_c46_nand2_0
     spare_c46_nor2_0 spare_c46_xnor2_0
   metal-route: 2202 nets on the held masks fixed as special wiring, 36720 other nets free to move, 24 to route
   metal-route: 2 violations of the scratch route lie between held nets only
   metal-route: wiring of 25 changed nets and 0 moved neighbours spliced
   [INFO ANT-0002] Found 0 net violations.

The 25 nets are the 9 new ones, the two stepping bits, the 8 nets that the
change reads (``restart_q``'s former input among them) and the 6 tie nets
that the spares leave. The router moved no neighbour. The global route of
the changed nets took 2,534 um on Metal2 to Metal4. As in the rehearsal, the
two violations of the scratch route are off-grid ends of held wiring, which
the splice takes from the 2.1 DEF.

Timing of the new logic
-----------------------

A session on the 2.2 DEF with V13's parasitics and the fast mode's
constraints, without sign-off's derates, timed the paths into
``restart_q``. The latest runs through ``done_q``'s input and three of the
new cells:

.. code-block:: text

     3    0.029    0.480    0.467    5.049 ^ _50712_/Y (sg13g2_o21ai_1)
     1    0.017    0.204    0.282    5.331 v spare_c42_inv_0/Y (sg13g2_inv_1)
     1    0.015    0.250    0.320    5.651 ^ spare_c46_a22oi_0/Y (sg13g2_a22oi_1)
     1    0.017    0.148    0.206    5.857 v spare_c42_inv_1/Y (sg13g2_inv_1)
                                     4.030   slack (MET)

The earliest path into ``restart_q`` at the fast corner comes from
``snap_lost_q`` with 0.394 ns of hold slack.

Sign-off (V13)
--------------

Run V13 gave ``SIGNOFF PASS comino_acq_r22: 30 passed``. The frozen check
passed on ports, pins, pin order, outline, base layers, clock tree and the
layers Via4 to TopMetal2, the proof of the routed netlist against the 2.2 RTL
passed with the same 24 compare points on random cycles as 2.1 (all in
``u_metric``), and the bench, coverage and mutants ran with the testbench of
2.2.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1 (V8)
     - 2.2 (V13)
   * - Setup slack, fast / slow / shift mode, slow corner (ns)
     - +1.042 / +6.057 / +3.013
     - +1.042 / +6.057 / +3.013
   * - Hold slack, worst (ns)
     - +0.090
     - +0.089
   * - Power (mW)
     - 33.937
     - 33.938
   * - Cells added, removed, moved, resized
     -
     - 2, 2, 0, 0
   * - Nets rerouted
     -
     - 25 (bound 31)
   * - Coverage, lines and branches
     - 99.33%, 98.73% (V12)
     - 99.67%, 99.16%
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20, the same survivor

The own checks passed 10 of 11 on 2.2 with the layouts' sign-off parasitics:
size, gating on the synthesized and routed netlists, floorplan, clock check
(insertion 2.427 ns, skew 0.254 ns, SRAM clock pins 0.306 to 0.446 ns ahead
of their branch, all at the slow corner and equal to 2.1's), scan shift
through the eight chains, clock switch, four-state, idle power (4.56%) and
the spare check with the nine spares as used. The gate-level clock switch
failed on its half_period figure exactly as on 2.1 (4,105 ps low at the
clk_core root at the slow corner), since the change leaves the clock tree
whole. V13 ran before ``signoff/pending`` listed that figure for 2.2,
which it does since commit 52a1db9, so ``make r22-signoff`` ended with exit
2 on that check alone. The views of 2.2 were written
and passed every check of the recipe.

Release run (V14)
-----------------

Run V14 (``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=2`` on a clean
clone of commit 52a1db9, 91 minutes, exit 0) rebuilt the 2.2 DEF byte for
byte (52257ddae06e) with the four earlier layouts and compared the figures
of 2.2 with the record of V13:

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS comino_acq_r22: 31 passed; not applicable: rebuilt, levels, faults
   own-checks: comino_acq_r22: 10 of 11 passed, listed miss: clock-switch-gates

The views of 2.2 passed every check of the recipe, the spare list among them
(1,044 spare and stepping tie cells in 74 clusters). Its DRC ran without the
kit's extra rules, which sign-off leaves out of a release run of this size.

Not checked
-----------

No test patterns were generated for the new logic, which the scan chains
reach only through ``restart_q``. The scratch route holds clock nets at the LEF's
spacing, not at their non-default rule's. The report excerpts under
``runs/`` are written from the release run, because V13 ran in a build
folder reached through a link, and its survivor line holds a path that the
excerpt script refuses.
