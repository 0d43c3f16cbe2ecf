Revision 2.1 base-layer stage
=============================

Revision 2.1 was built by a scripted stage on the routed 2.0 database that
``make r2-final`` builds (DEF sha256 646f25d7aeb9, the layout of release
2.0). It adds the ``STEPPING`` read logic and 74 spare clusters and moves,
resizes and removes no 2.0 cell. The figures below come from the stage's
record ``build/r21/final/eco.txt`` and from run V8, the recorded sign-off
run of 2.1 (commit 11464c7, DEF sha256 f7de6fd1c365), against run V7 of
release 2.0 unless a line says otherwise.

Cluster centres
---------------

``scripts/spare_sites.py`` reads the 5,888 flops of the 2.0 final DEF and
covers them greedily from candidate centres on a 10 um grid, kept 20 um
from the die edge and the macros, each reaching 140 um (Manhattan). It chose
74 centres. A first build with a reach of 145 um took 68 centres, and the
spare check then measured 153.4 um to the farthest register, since a
cluster's cells spread to one side where the free sites lie and its centre
moves with them. The reach of 140 um keeps 10 um for that shift.

.. code-block:: text

   spare-sites: 74 clusters cover 5888 registers within 139.9 um (reach 140 um)
   check_spares: 5889 registers, largest distance to a cluster centre 144.9 um
   (u_nc_ram.dout_q\[31\]$_DFF_P_ to c12), limit 150 um

The spare check counts the lockup latch as a register too, hence 5,889.

Stage
-----

``flow/r21_base.tcl`` finds the read-port flops by their RTL names, builds
the read decode of address 0x12 (six gates) in front of the inputs of
``rdata_q[3:0]`` (one ``sg13g2_a21o_1`` each, which takes the old input) and
ties each stepping bit to its pair. It then places each cluster's 14 cells at
the nearest free sites to its centre, lifting only fill and decap, ties every
input, and routes what changed incrementally. The repair sessions of 1.1
then time each mode on the stage's extraction and may only add buffers, and
the fill stage fills again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stage record
     - Sign-off (V8)
   * - cells added
     - 1,054: 18 stepping cells and 74 clusters of 14
     - 976 (goal exactly 976: the four open halves of the stepping
       pairs and the 74 diodes are not counted)
   * - cells removed, moved, resized
     - 0, 0, 0
     - 0, 0, 0
   * - nets touched, rerouted
     - 331 (296 tie nets, 35 of the stepping logic)
     - 485 rerouted (goal at most 606)
   * - fill and decap lifted
     - 1,788 (1,430 decap_8, 155 decap_4, 98 fill_1, 105 fill_2)
     -
   * - decap cells after fill
     - 88,572 (89,714 in 2.0)
     -
   * - cells added by repair
     - 0 in each mode
     -

The stage's own extraction gave the same worst slacks before and after its
repair sessions (fast mode +1.040 ns setup at the slow corner, +0.100 ns hold
at the fast corner; slow mode +6.020 ns; shift mode +3.040 ns), so repair
added nothing.

Figures of 2.0 against 2.1
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (V7)
     - 2.1 (V8)
   * - setup, fast mode, slow corner (ns)
     - +1.042
     - +1.042
   * - setup, slow mode, slow corner (ns)
     - +6.057
     - +6.057
   * - setup, shift mode, slow corner (ns)
     - +3.013
     - +3.013
   * - hold, worst mode and corner (ns)
     - +0.090
     - +0.090
   * - standard-cell area (um2)
     - 686,110
     - 699,311
   * - wire length (um)
     - 2,107,480
     - 2,119,119
   * - power, workload (mW)
     - 33.933
     - 33.937
   * - clock power (mW)
     - 7.436
     - 7.439
   * - leakage (mW)
     - 0.0793
     - 0.0784
   * - IR drop (%)
     - 0.104
     - 0.104
   * - clk_core insertion, latest register, fast / slow switch position,
       slow corner (ns)
     - 2.427 / 2.450
     - 2.427 / 2.450
   * - the same at the fast corner (ns)
     - 1.028 / 1.036
     - 1.028 / 1.036
   * - skew over the registers, slow corner (fast corner) (ns)
     - 0.256 (0.114)
     - 0.254 (0.113)
   * - SRAM clock pins ahead of their branch, slow corner (ns)
     - 0.306 to 0.446
     - 0.306 to 0.446
   * - idle against search power, typical corner, final netlist cells only
     - 4.37%
     - 4.37% (1.503 mW)

What moved, and why: nothing of 2.0 moved. The standard-cell area grows by the 1,054 cells (13,201.6 um2, 1.92% of 2.0), and the wire length by 11,639 um, the spares' tie nets and the stepping logic with the neighbours that the router moved out of their way. Setup and hold change by under 0.001 ns, since the stepping logic lies on register-port paths with 2.8 ns or more of slack. Power rises by 0.004 mW (0.01%): the clock network gains 0.003 mW from the longer wires beside it, and leakage falls by 0.0009 mW although the spares add theirs, because 1,142 decap cells fewer remain after fill (decap leaks, and the fill cells that replace it do not). The IR drop is unchanged. The clock check moves by at most 0.002 ns, within the parasitics of the neighbouring wires.

Not checked
-----------

The stage's repair and the sign-off timing judge the new logic; no path
report like that of 1.1 lists the paths through the stepping decode alone.
The decode's inputs gained one load each, which the sign-off timing covers.
