ECO stage and SRAM clock taps
=============================

The flow now ends every build with an ECO stage on the routed database
(``flow/eco_*.tcl``, one session per step, between detailed routing and the
final database). It extracts the routed wires, trims the SRAM clock taps on
them, repairs timing in each mode's own constraints, routes what changed
incrementally, fills again, and writes what it changed to ``eco.txt`` beside
the final views. The stage may change nothing; its record says so when it
does.

Why a stage of its own
----------------------

The taps were tuned after the clock tree on placement estimates and checked
once more after detailed routing. On the layout of run S5 they ended 0.356 to
0.435 ns ahead of their branches, about 0.05 ns inside the 0.3 to 0.5 ns
window, and an earlier grid change had moved one out of it. The leaf clock
gates then changed the tree under every tap, and the first gated layout (run
G1, commit d69726a) showed why the old tuning could not follow:

.. code-block:: text

   clock: 14 SRAM clock pins tapped, 9 outside 0.33 to 0.47 ns ahead
   u_nc_ram A_CLK ahead of clk_metric        0.112  0.3-0.5  FAIL
   u_code_ram1 A_CLK ahead of clk_replay     0.263  0.3-0.5  FAIL
   u_cap_ram0 A_CLK ahead of clk_capture     0.285  0.3-0.5  FAIL

Three causes were found, each in the tap scripts:

* The delay model of a tap took 0.6 ns per millimetre of wire, three times
  what a 16x buffer shows on the routed layout (about 0.2 ns/mm). Every tree
  net higher up, whose wire to the macro is long, was predicted too late and
  never tried, so ``u_nc_ram`` in the south-east corner stayed on its leaf
  net 1 mm from its root gate. The model now takes 0.2 ns/mm, and each tap
  still scales it by what it measured.
* The earliest net a tap could take was the shared buffer behind its root
  gate. For the two capture macros of the lower channel even that was too
  late, so the gate's own output is now a candidate as well.
* A tap that left the shared buffer left it without loads, and the clock
  check then found a clock net without parasitics. The ECO removes such
  buffers before it routes.

The tree nets give steps of about 0.1 ns, too coarse for the window's centre.
The ECO therefore adds a finer knob that needs no new wire: the cell at the
macro pin. Each round steps every tap outside 0.40 +/- 0.015 ns (0.42 ns on
the late arrival, which carries the 5% derate) one cell along a ladder of
delays (none, ``buf_4``, ``buf_1``, then the three ``dlygate4sd`` cells),
routes the changed nets, extracts and measures, and a tap that overshoots
goes back to the best cell it had. A first try that resized the tap buffer
itself was timed on the old parasitics of its long wire, and after routing
put ``u_nc_ram`` at 0.13 ns; it was dropped.

Repair in each mode
-------------------

Timing several modes in one session mixed their clock latencies: with the
fast, slow and shift constraints loaded together, shift mode read a hold
miss of 1.7 ns that a session with shift alone did not show (+0.29 ns). Each
mode is therefore repaired in a session of its own, on the same extraction,
with setup repaired to zero slack and hold to 0.03 ns, and cells that meet
stay in place so that the rest of the routing is kept.

The first sign-off run of the gated layout (S6) failed ``electrical`` on two
nets over the 300 fF limit (328.4 fF at ``load_slew6738/X``, 307.8 fF at
``u_cap_ram1.dout_q[8]``). The flow's extraction is nominal, and sign-off takes
its capacitance 1.12 times for the slow corner, so the flow saw both nets
under the limit. The ECO's first session now also runs the design repair with
a capacitance margin of 15% and a slew margin of 10%, and the layout of run P
passed ``electrical`` and ``slack`` (28 of 28 and 69 of 69 items).
