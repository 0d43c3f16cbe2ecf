Clock tree and routing
======================

Figures are from the router's own extraction unless a run says otherwise.

Run R1: feeding the SRAM taps
-----------------------------

The SRAM clock pins must lead their branch's registers by 0.3 to 0.5 ns
(DR-6). Feeding the taps straight from a root gate loaded the weak gate with
six long wires: the replay and metric branches came 1.7 ns late and skew rose
to 2.34 ns. Taps on the SRAM's own tree path were too late where the replay
branch is three levels deep. One shared ``sg13g2_buf_8`` behind each gate,
which drives only that branch's SRAM taps, kept the branches balanced (0.45 ns
skew with derates at placement).

Run R2: first full layout
-------------------------

Global route had no overflow (usage 11%, tightest gcell 113% at the west
front-end pins), detailed route ended with 0 violations, and one antenna diode
was added. Setup +1.05 ns, TNS 0. The sign-off subset failed one item:

.. code-block:: text

   FAIL electrical 27/28: port_buffers: scan_in[0], scan_out[0..3], (scan_out[6..7]) straight to flops

Scan stitching now buffers every port that it rewires.

Run R3: tap tuning on global-route estimates (rejected)
-------------------------------------------------------

Global-route estimates read the long tap wires slower than extraction, so
taps tuned on them ended 0.05 to 0.16 ns ahead after routing. Repeater chains
on the taps made them slower still. Both were dropped. The taps are now tuned
on placement estimates in the tree step, then timed again on extracted wires
after detailed routing (``flow/route_trim.tcl``).

Runs R4 and R5: tree, taps and shift-mode hold
----------------------------------------------

The repair constraints of R5 leave ``scan_en`` and ``test_mode`` free and
add ``scan_clk`` beside the functional clocks, so that hold repair sees the
shift paths. The thinnest hold before that change was +0.002 ns on a
shift-mode path.

.. list-table::
   :header-rows: 1

   * - Figure
     - R2
     - R5
   * - Global-route overflow
     - 0
     - 0
   * - Detailed-route violations
     - 0
     - 0
   * - Hold buffers (tree + global route)
     - 98
     - 474 + 19
   * - Setup, fast, slow corner (sign-off subset)
     - +1.089 ns
     - +1.116 ns
   * - Hold, worst mode and corner (sign-off subset)
     - +0.081 ns
     - +0.054 ns
   * - Insertion, fast / slow mode, slow corner
     - 1.54-2.03 / 1.57-2.08 ns
     - 1.56-1.98 / 1.60-2.03 ns
   * - Skew, slow corner (with derates)
     - 0.248 (0.495) ns
     - 0.176 (0.43) ns
   * - SRAM clock lead, slow corner
     - 0.320-0.516 ns
     - 0.354-0.433 ns
   * - Cell area
     - 652,750 um2
     - 655,064 um2

The stock tree meets the insertion limit of 2.7 ns and the skew limit of
0.6 ns after routing, so the planned Metal5 trunks were not built. At the
fast corner the same tap cells lead by only 0.145 to 0.185 ns. The 0.3 to
0.5 ns window is derived at the slow corner, where the read path binds, and
is judged there. At the fast corner the pins only need to stay ahead.

The clock check was seen to fail on a placed database with routed
parasitics (765 nets unannotated), on a dangling leaf buffer left after a tap
moved, and on a copy of the capture test mux that the tree builder made.
