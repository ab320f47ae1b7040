The top with a control copy per interpolator, a new grid and fitted wire estimates
==================================================================================

Run 29 left the top with four large misses: setup (-1.337 ns), IR (5.45% and 5.58%
against 1.2%), electrical (155 slew misses) and equivalence (two ``tool:`` rows). This record
covers the changes made against them and runs 30 to 36.

**Interpolator control.** Every one of run 29's 134 setup misses started at
``u_interp_control.head_slot``, which selected the sources and the clock-gate enables of all
four interpolators across the die. Each ``band_interp`` now holds its own ``interp_control``
(commit 9a951bc, after RTL freeze, with that report as its reason). The copies see the same
inputs, so their event-queue registers carry ``keep``; without it Yosys merged them back into
one. The shared copy now serves only the drain's queue count and the packer's flags. The bench
passes 17 of 17, and the partition's netlist, synthesised from only its own RTL, came out
identical, so its layout of run 23 stands. Its whole sign-off was run again on the new RTL
(run 31) and passed.

.. code-block:: text

   run 29: -1.337   slack (VIOLATED)   u_interp_control.head_slot to u_interp2.current[30]
   run 30: global route stage, before its repairs: slow setup worst -0.004 ns

**Grid.** Sign-off takes each partition's 64.69 mW in at one point on its centre line and
feeds each rail at the six tap points of ``[power]``. We ran drop analyses of our own with
OpenROAD's solver and the same layer resistances. On run 28's routed top, with the partitions'
power alone, setting one layer's resistance to zero at a time showed that TopMetal1 carried 39
of the 42 mV: the taps reached the TopMetal2 straps only through the 4 um TopMetal1 channel
straps, and the TopMetal2 straps were 8 um every 100 um. With run 29's power per instance and
no Liberty loaded, on run 28's placed top, the old grid gave 63.8 mV on VDD and 65.3 mV on
VSS, close to what sign-off had read on the routed level (65.4 and 66.9 mV). Grids tried in
that analysis (worst of the four partitions, VDD):

====================================================================  =========
grid                                                                  VDD (mV)
====================================================================  =========
run 28's: TopMetal2 8 um every 100 um, TopMetal1 channel straps 4 um  63.8
24 um every 60 um, a pair on the centre line, 8 um spines, 4 um       15.8
same, TopMetal1 channel straps 6 um                                   13.0
same, 7 um channel straps, 18 um spines (committed)                   9.7
====================================================================  =========

The spines leave each tap in TopMetal2 and join the first three straps of their rail; they
keep 4 um on the side of the other rail's tap, 15 um away, and widen away from it, so the two
stay 6.9 um apart. The other rail's straps are cut 6 um clear of a spine. Sign-off's grid and
IR checks on run 30's layout (run 32) read 0.83% on VDD (9.92 mV at ``u_slice0``) and 0.79% on
VSS, and the IR row left ``signoff/pending``.

**Wire estimates.** Run 30 still came back from its ECO at -1.214 ns with 5 ns of slew on
long nets, behind ``sg13g2_buf_1`` wire buffers that the ECO's second repair had sized on the
global route's estimate. A fit of the extracted capacitance of run 28's 2,383 routed nets over
200 um against their length on each layer gave:

.. code-block:: text

   layer       fitted (slow, pF/um)   platform estimate (pF/um)
   Metal2      1.53e-4                1.69e-4
   Metal3      1.75e-4                1.83e-4
   Metal4      1.51e-4                1.66e-4
   Metal5      2.24e-4                0.857e-4
   TopMetal1   1.87e-4                none

At the top, Metal5 carries nearly half the wiring, and the platform's figure for it is 2.6
times low. The top's stages now set Metal5 and TopMetal1 to the fitted nominal values
(``flow/surcoat_tdi/layer_rc.tcl``, the slow figures divided by sign-off's factor of 1.12).
The routed level before its ECO read -1.406 ns instead of -2.984 ns (run 33). The ECO's
margins also rose, to 0.1 ns of setup, 0.15 ns of hold and 30% of slew and load.

**Equivalence.** ``[[inserted]]`` now holds each partition's ``scan_in`` at 0, as the RTL
ties it, besides ``scan_en``. The partition reads that pin only in shift. On run 30's
netlists equiv and rtl then passed 6 of 6 items each (``--only equiv,rtl``), and their two
``tool:`` rows left ``signoff/pending``.

**DRC.** The top's sign-off runs the kit's main rules (``[decks] extra_rules = false``), as a
release of this size does. The extra rules took 80 minutes on the partition's 2.5 mm2, and
the top's 15.3 mm2 would take several hours.

**Run 34 and its sign-off (runs 35 and 36).** Run 33's ECO had reached +0.078 ns of setup on
the global route's estimate with the antenna diodes off their nets, and -0.575 ns once they
were back. The second session now repairs slew and load with the diodes off, puts them back,
routes globally again and only then repairs setup (commit 2c2b746):

.. code-block:: text

   Routed, before ECO: slow setup worst -1.406 ns, total negative -31.713 ns
   Repaired, before routing: slow setup worst -0.033 ns                     (extracted wires)
   Global route with the diodes, before the setup repair: slow setup worst -1.027 ns
   Global route after the second repair: slow setup worst -0.205 ns
   Final: slow setup worst -1.058 ns, total negative -2.445 ns
   Final: fast hold worst 0.038 ns

``signoff run signoff/surcoat_tdi.toml`` took 35 minutes on 10 cores (run 35). It passed 27
checks, DRC (590 rules of the main deck, no marker), LVS, IR, equiv, rtl, gatesim (24 of 24),
mutants, crossings and levels among them, and left three open:

=============  =============================================================================
check          misses
=============  =============================================================================
slack          setup -1.058 ns on 5 of 9,775 endpoints (2.446 ns in all): bits 22 and 12 of
               the band-3 word into ``u_interp3``'s queue, and the last lockup latch into
               ``u_slice3``; hold -0.022 ns at the fast corner in shift and capture, from
               ``u_config_regs.cfg_ack`` into the ring node's synchronizer (2 endpoints)
electrical     43 slew misses at the slow corner (up to 5.06 ns) and 3 capacitance misses, on
               the same long nets; two clock buffers of ``u_interp2.state_clk`` drive 16 sinks
               against 8; ``u_realign1``'s clock pins have 0.466 ns of slew at the fast corner
               against 0.38 ns
clocks         up to 437 ps of slew on 8 ``tap_tck`` clock pins at the typical corner against
               150 ps; 5 SRAM capture registers clocked up to 0.65 ns after the port
               registers' mean against 0.5 ns
=============  =============================================================================

Its record check failed only because ``runs/signoff.csv`` had no row for the top; run 36
repeated the run with ``--record``. The worst setup path shows what is left: a ``nand2_1``
drives bit 22 over 607 um to its first buffer, 3.45 ns of delay.

.. code-block:: text

   0.205    9.196 ^ _19892_/Y (sg13g2_a22oi_1)
   3.450   12.646 v _19895_/Y (sg13g2_nand2_1)
   1.628   14.275 v wire1097/X (sg13g2_buf_8)
  -1.058   slack (VIOLATED)   u_drain_control.frame_slice[1] to u_interp3.g_queue[1].entry[22]

Every miss is on a few nets or pins, which a repair on the extracted routed top, followed by
routing only the nets that it touched, would settle. The ECO instead routes the whole level
again after it repairs, and the global route's estimate still reads about 0.9 ns more
optimistic than the extracted wires on the worst paths. A second session with buffer removal
turned off in the setup repair read the same -0.205 ns at the global route and was stopped.
A third session in a scratch folder repaired the extracted routed level to -0.165 ns (one
endpoint, the lockup latch) and meant to route only the 58 nets that it touched, but the
router could not read back its own jogs at port and macro pins (DRT-1010). With those nets
routed again too (2,131 nets), detailed routing began at 364,000 violations, and the run was
stopped. It is not in the flow.

**What was not done.** The mutant survivors at the top (6, 8, 9 and 21 of all, 98 and 100 of
control) and in the partition (7 and 10 of all, 99 and 102 of control) have no better test yet; survivor 21 (``u_interp_control.idle``
stuck at 1 in ``output_idle``) is among them. The project's own clock report fails at the top:
the registers of ``clk`` arrive over 1.66 ns and those of ``tap_tck`` over 0.84 ns at the slow
corner, against its 0.5 ns limit. ``make signoff`` was not run end to end from a clean
checkout; its steps were run one by one (runs 23, 31, 34 and 36, and the own checks).
