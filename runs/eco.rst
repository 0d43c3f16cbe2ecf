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

The release layout
------------------

In run V2 (commit 6b9a32a) the stage made these changes, from its record
``eco.txt``:

.. code-block:: text

   SRAM clock taps: four rounds on the tree nets, then the pad ladder
     sram_clock_tap_1 pad sg13g2_dlygate4sd1_1   -0.037 ns from the target
     sram_clock_tap_5 pad sg13g2_buf_4           -0.057 ns from the target
     sram_clock_tap_12 pad sg13g2_dlygate4sd2_1   +0.018 ns from the target
     1 clock buffers left without loads removed
   before repair            fast_slow    setup +1.050 ns  hold -0.080 ns
   before repair            fast_fast    setup +3.000 ns  hold -0.030 ns
   after repair             fast_slow    setup +1.050 ns  hold +0.270 ns
   after repair             fast_fast    setup +3.000 ns  hold +0.080 ns
   fast mode: 44 cells changed by repair
   slow mode: 17 cells changed by repair
   before repair            shift_fast   setup +3.570 ns  hold +0.000 ns
   after repair             shift_fast   setup +3.570 ns  hold +0.090 ns
   shift mode: 19 cells changed by repair
   fill: 94166 decap cells and 13907 fill cells

The taps that moved earlier took hold slack from the SRAMs' inputs, which the
repair of the same stage gave back: hold went from -0.080 to +0.270 ns at the
slow corner and from -0.030 to +0.080 ns at the fast corner, on the flow's
extraction. Setup did not move. Sign-off then read +0.081 ns of hold and
+1.081 ns of setup.

Each SRAM on the release layout, from the clock check of run V2 (fast mode;
the lead is the mean of the branch's registers less the pin's arrival, each
the middle of its early and late arrival; the slacks are the worst at the
macro's read-data outputs and its functional inputs):

.. list-table::
   :header-rows: 1

   * - SRAM, clock pin
     - Lead, slow corner (0.3 to 0.5 ns)
     - Lead, fast corner
     - Read setup, slow / fast
     - Input hold, slow / fast
   * - ``u_cap_ram0`` A / B
     - 0.395 / 0.359 ns
     - 0.169 / 0.152 ns
     - 1.064 / 5.524 ns
     - 0.545 / 0.229 ns
   * - ``u_cap_ram1`` A / B
     - 0.401 / 0.364 ns
     - 0.172 / 0.155 ns
     - 1.099 / 5.542 ns
     - 0.553 / 0.232 ns
   * - ``u_cap_ram2`` A / B
     - 0.420 / 0.338 ns
     - 0.184 / 0.145 ns
     - 1.047 / 5.519 ns
     - 0.428 / 0.157 ns
   * - ``u_cap_ram3`` A / B
     - 0.420 / 0.337 ns
     - 0.184 / 0.144 ns
     - 1.052 / 5.520 ns
     - 0.428 / 0.156 ns
   * - ``u_code_ram0`` A
     - 0.340 ns
     - 0.146 ns
     - 2.663 / 6.093 ns
     - 0.282 / 0.096 ns
   * - ``u_code_ram1`` A
     - 0.420 ns
     - 0.181 ns
     - 2.807 / 6.155 ns
     - 0.635 / 0.239 ns
   * - ``u_nc_ram`` A / B
     - 0.351 / 0.352 ns
     - 0.152 / 0.153 ns
     - 1.112 / 5.545 ns
     - 0.276 / 0.092 ns
   * - ``u_ps_ram0`` A
     - 0.391 ns
     - 0.141 ns
     - 1.233 / 5.563 ns
     - 0.350 / 0.118 ns
   * - ``u_ps_ram1`` A
     - 0.392 ns
     - 0.171 ns
     - 1.339 / 5.620 ns
     - 0.395 / 0.159 ns

Every lead lies 0.337 to 0.420 ns, at most 0.063 ns from the window's centre
and at least 0.037 ns inside its edges, against 0.05 ns inside before the
stage existed. Four pins still sit near 0.34 ns: the ladder's first step
(a ``buf_4`` pad, about 0.1 ns) overshoots them, and the tree nets offer no
step between. The taps of ``u_cap_ram0`` and ``u_cap_ram1`` port B hang on
the output of ``u_gate_replay``, which adds two loads to that gate and
slowed it by 0.13 ns, so the replay branch's registers are the latest in
the tree (``runs/clock_gating.rst``). A later change could bar that
candidate to gates with spare drive, or give the ladder a step smaller than
a ``buf_4``.

Not done by the stage: it repairs on the flow's nominal extraction, not on
sign-off's parasitics. In V2 the two agreed on the worst hold at the fast
corner (+0.080 against +0.081 ns) and on setup within 0.04 ns.
