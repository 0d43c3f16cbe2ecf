Rehearsal of a metal-only revision
==================================

The rehearsal (configuration ``comino_acq_r21_metal``) proves the metal-only
stage once on the routed 2.1 database. It is not released. Its change file
``eco/rehearsal.change`` stands for a fix, and ``eco/rehearsal.patch`` and
``eco/tb_rehearsal.patch`` give the same change in the RTL and the bench
(``tb/README.rst``, section Revision 2.1). The figures below come from the
stage's record ``build/r21m/final/eco.txt`` and from run V8, the recorded
sign-off run (commit 11464c7, 2.1 DEF sha256 f7de6fd1c365, rehearsal DEF
sha256 9880ed4fa9f3).

What it changes
---------------

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
     - Connections
   * - ``STEPPING`` from 1 to 2
     - ``step_bit0_lo``, ``step_bit1_hi`` (placed in 2.1)
     - ``step_bit0`` moves to its tie-low cell, ``step_bit1`` to its tie-high
       cell
   * - ``CMD_ERROR_SEEN``, a register set by ``IRQ_STATUS.CMD_ERROR`` and
       cleared by ``rst_n``
     - ``spare_c50_flop_0``, ``spare_c50_nor2_0``, ``spare_c50_inv_0``
       (cluster c50, 85 um from ``irq_status_q[4]``)
     - clock from ``clknet_leaf_22_net2620``, the nearest clk leaf with room
       and no wiring on the held masks, its driver 102.9 um away; reset from
       the branch of ``u_scheduler.calc_sum_q[3]``; next state
       ``q OR irq_status_q[4]``
   * - ``STEPPING[8]`` reads the register: the next state of ``rdata_q[8]``
       gains ``(read of 0x12) AND q``
     - ``spare_c70_a22oi_0``, ``spare_c70_inv_0`` (cluster c70, beside
       ``rdata_q``)
     - the old input of ``rdata_q[8]`` and the decode's ``step_read_stepping``
       into the a22oi, its inverse into ``rdata_q[8]``
   * - A full correlator leaf split, as a trial of the plan's rule for a
       register whose leaves are full
     - ``spare_c25_buf2_0``, ``spare_c25_flop_0`` (input tied low, output
       open)
     - the buffer takes the place of ``qs_q[8]`` of tap 7 on
       ``clknet_leaf_56__00594_`` and drives that register and the spare flop

Bit 8 is the first free bit of ``STEPPING`` whose read-data input net has no
wiring on Metal5 or above in 2.1. ``rdata_q[4]`` and ``rdata_q[5]`` have
such wiring, and the stage would reroute the net that it takes over.

Stage
-----

.. code-block:: text

   metal-route: 2202 nets of 38937 have wiring on the held masks
   eco: changed 13 cells' pins, 22 nets to route
   metal-route: 2202 nets on the held masks fixed as special wiring, 36719 other nets free to move, 22 to route
   metal-route: 2 violations of the scratch route lie between held nets only
   metal-route: wiring of 22 changed nets and 2 moved neighbours spliced
   metal-route:   moved _09682_
   metal-route:   moved u_scheduler.pass_freq_q\[7\]
   [INFO ANT-0002] Found 0 net violations.

The two violations of the scratch route are off-grid ends of held wiring as
the scratch draws it, one unit long, between held nets; the splice takes the
held wiring from the 2.1 DEF, not from the scratch. The first change file
took the register's reset from ``start_q``'s branch, which had eight loads;
the stage now fails on a net over the library's fanout of eight, and
sign-off had failed that run's electrical check on the same pin.

Masks and frozen figures (V8)
-----------------------------

The frozen check compares the rehearsal's final DEF with that of 2.1. It
keeps ports, pins, pin order, outline, base layers (every cell, fill
included, in its place) and clock tree, and the layers Via4, Metal5,
TopVia1, TopMetal1, TopVia2 and TopMetal2. All 13 items passed, the check
that every excepted name matches a change among them.
The clock-tree item excepts the two spare flops, the buffer and the
correlator register that the split moves behind it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - V8
   * - cells added, removed
     - exactly 2 and 2 (the stepping ties that gain and lose a connection)
     - 2, 2
   * - cells moved, resized
     - 0, 0
     - 0, 0
   * - nets rerouted
     - at most 30 (22 touched and the 2 neighbours of the recorded build,
       and a quarter more)
     - 24

The changed masks are therefore Metal1 to Metal4 and Via1 to Via3.

Clock leaves
------------

``make r21m-leaf`` times the leaf on the 2.1 and the rehearsal layouts with
each layout's sign-off parasitics (fast mode's constraints):

.. list-table::
   :header-rows: 1

   * - Leaf, corner
     - 2.1: sinks, load (fF), arrivals (ns)
     - Rehearsal: sinks, load (fF), arrivals (ns)
   * - ``clknet_leaf_22_net2620``, slow
     - 5, 22.6 to 24.9, 2.246 to 2.247
     - 6, 35.5 to 38.3, 2.279 to 2.282
   * - ``clknet_leaf_22_net2620``, fast
     - 5, 22.1 to 25.1, 0.938 to 0.939
     - 6, 33.2 to 36.7, 0.949 to 0.952
   * - ``clknet_leaf_56__00594_``, slow
     - 8, 32.8 to 36.4, 2.239
     - 7 and the buffer, 32.8 to 36.4, 2.240
   * - ``eco_corr_split`` (new), slow
     -
     - 2, 7.4 to 8.3, 2.408

The new register's leaf gains 12.9 fF, 10.5 fF of it the 103 um of new wire,
and its sinks' clock arrives 0.033 to 0.035 ns later at the slow corner. The
split puts ``qs_q[8]`` of tap 7 one buffer deeper, 0.169 ns later than its
former leaf. The clock check of each layout gives the domain's skew and
insertion:

.. list-table::
   :header-rows: 1

   * - Clock check, fast mode
     - 2.1 (V8)
     - Rehearsal (V8)
   * - insertion, latest register, slow corner (fast corner) (ns)
     - 2.427 (1.028)
     - 2.427 (1.028)
   * - skew over the registers, slow corner (fast corner) (ns)
     - 0.254 (0.113)
     - 0.253 (0.113)
   * - SRAM clock pins ahead of their branch, slow corner (ns)
     - 0.306 to 0.446
     - 0.306 to 0.446
   * - largest register clock edge, slow corner (ns)
     - 0.173
     - 0.173

Sign-off
--------

Run V8 signed the rehearsal off with ``--record`` (``make r21m-signoff``
on a clean clone of commit 11464c7): ``SIGNOFF PASS comino_acq_r21_metal: 30
passed``, with the figures of 2.1 but for the change. Setup +1.042 /
+6.057 / +3.013 ns (fast, slow and shift mode, slow corner) and
hold +0.090 ns, against +1.042 / +6.057 / +3.013 and +0.090 ns for 2.1; power
33.954 mW against 33.937 mW, of it clock power 7.445 against 7.439
mW. The first sign-off run of the rehearsal, before the stage's fanout check
and on the 13-cell clusters of a first build, failed only its electrical
check on the reset branch with nine loads (and its record, which had none
yet). The own scripts passed 10 of 10 on the rehearsal's layout with its
sign-off parasitics: size, gating on the synthesized and routed netlists,
floorplan, clock check, scan shift through the eight chains, clock switch,
four-state, idle power (4.39%) and the spare check with the change file's
spares as used (``make r21m-own-checks``, rerun on the V8 layouts after
commit a91023c, whose first run failed the floorplan and scan-shift checks
on the spare flops that are off the chains by design). The rehearsal's bench
check fails on the 2.1 sources and passes on the rehearsal's
(``tb/README.rst``).

Not checked
-----------

The rehearsal's register is on no scan chain, and no test patterns were
generated for it. The scratch route holds clock nets at the LEF's spacing,
not at their non-default rule's. No fix that needs Metal5 was built.
