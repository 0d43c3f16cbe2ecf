Floorplan and placement
=======================

These runs took the design from the first netlist to a placed layout with
scan. Timing is at the slow corner in the fast mode, with ideal clocks, scan
flops, 5% derates and the setup uncertainty.

Run A, 32 taps: a missing exception
-----------------------------------

The first placement missed by 2.30 ns on a path from the lockup latch into
``u_cap_ram0.dout_q[29]/SCD``. The latch was swapped in after the constraints
were read, so its exception matched nothing. The flow now creates the latch in
the floorplan step, before the constraints are read again. The next worst path
was a 30-gate compare chain in ``u_validate`` (-0.79 ns), which the RTL then
split into two stages.

Runs B and C, 32 taps: timing-driven placement
----------------------------------------------

With the compare split, placement missed by 0.380 ns (TNS -0.56 ns) in
``u_validate.checks_q``. Timing-driven global placement on the same netlist
gave +0.193 ns, and is kept.

Runs D and E, 26 taps: SRAM read flops
--------------------------------------

After global placement at 26 taps, 78 SRAM read outputs were over the 64 fF
limit (up to 190 fF on ``u_ps_ram0``), because the placer pulled the read
flops towards their loads and repair then buffered the long wires. Run E holds
the 320 read flops at their macro pins through global placement
(``flow/read_flops.tcl``) and releases them for detailed placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Max-cap violations after global placement
     - WNS (ns)
     - TNS (ns)
     - Utilization
   * - D
     - 78
     -
     -
     -
   * - E
     - 0
     - +0.81
     - 0
     - 54.0%

Run E's core, derived in ``flow/core.tcl``: 520,205 um2 of cells, 78,063 um2
added by scan and 1,109,710 um2 of macros make 1,707,977 um2, which at 53%
gives a core of 2,127.84 by 1,519.56 um (1.400:1). Free rows in front of the
SRAM pins: 21 in each capture channel (112.9 um), 32 below ``u_ps_ram0``, 260
or more elsewhere. Eight chains of 672 or 673 flops, the 125 capture-branch
flops at the head of chain 0 behind the lockup latch.

The trial clock tree on run E (stock builder, clusters of eight, placement
parasitics, slow corner) gave 1.66 to 2.02 ns of insertion and 0.36 ns of skew
in the fast mode, 1.67 to 2.02 ns and 0.35 ns in the slow mode. The SRAM clock
pins were only 0.05 to 0.29 ns ahead of their branch, against the planned 0.3
to 0.5 ns, and hold missed by 0.31 ns at SRAM inputs before repair (DR-6).
Both are taken up by the clock tree runs.
