Antenna diodes at every hardened block pin
==========================================

The partition's GDS of commit f43a40a (run 139's layout) broke the kit's antenna rule once the
deck counted a driver or diode only from the metal that joins it: 242 on Metal3 at the gate
behind ``u_sram1.u_macro/A_ADDR[9]`` (net ``g_bank[1].u_datapath.sram_addr[9]``), against the
limit of 200. Sign-off's antenna check passed, because neither it nor the flow's
``check_antennas`` sees the metal and gates inside the SRAM, and the kit's own deck passes the
gate because the net's driver joins it on a higher metal. The flow had given a diode only to
each SRAM clock pin and, at the top, to each partition pin. Runs 147 to 154 built both levels
again from synthesis with a diode at every hardened block pin, signed them off and ran the
project's own checks. Flow stages ran with 8 threads, the partition's sign-off with 6 and the
top's with 12.

**The fix (commit 21af117).** ``flow/scripts/block_diodes.tcl`` gives every input pin of an
SRAM or partition an ``sg13g2_antennanp`` beside it, and every gate that a block output drives
one beside that gate, before the global route. Each diode names its target in a property. After
each repair at the global route, and after the ECOs' repairs, a target that the repair moved
onto a new net (a hold buffer in front of an SRAM input, say) gets a new diode, and the old one
goes. The partition's SRAMs have 286 inputs each, of which 129 are tied, so the partition
received 1,648 diodes, and 62 of them were renewed after its hold repair; the top received
2,054. The diodes lie a median of 29 um from their targets, 64 um at the 95th percentile and
130 um at most, since the SRAMs' pin edges and their halos crowd them.

**The check (commit da6772e).** ``make antenna-LEVEL`` runs the kit's deck on the level's GDS
with the same change as the probe of the earlier runs, reads every finding and fails a metal
ratio over 220 or any other finding; it lists each ratio over 200. Its self-test draws one gate
with a Metal2 line (``make antenna-selftest``, in ``make test``).

**Run 147 (the partition at commit 21af117, from synthesis).** The global route read +0.096 ns
at the slow corner and +0.099 ns once repaired, hold +0.128 ns at the fast corner. The routed
level read +0.124 ns before the ECO and the final level +0.028 ns setup and +0.053 ns hold. The
antenna check found no gate over 220 and two over 200:

.. code-block:: text

   over 200, within the 220 that may stand: gate at (330.0, 584.9) um: 200.6 from Metal2 on
   over 200, within the 220 that may stand: gate at (330.0, 582.9) um: 200.6 from Metal2 on
   ANTENNA PASS tdi_slice: 2 gates over the metal or via limit, 0 over what may stand, worst ratio 200.6

Both are the input of the hold cell ``hold3396`` (``sg13g2_dlygate4sd3_1``) on
``g_bank[2].u_datapath.head_data[27]``, a net between two registers, which the earlier layout
had at the same ratio. No SRAM or partition pin is among them.

**Run 148 (the partition's sign-off, recorded).** ``SIGNOFF FAIL tdi_slice``: 28 passed and
electrical failed on one pin.

.. code-block:: text

   FAIL  electrical   29 of 37 items passed, 316 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew4079/X 368.5 fF (at most 300)

The ECO's ``repair_design`` had split a net whose four ``sg13g2_nor4_1`` loads lie 0.8 mm apart
with a ``sg13g2_buf_1`` (``load_slew4079``), sized on an estimate of a net that is routed only
after the repair. Routed, it needed 24 antenna diodes, and it drove 368.5 fF. Commit 40d2c87
leaves ``sg13g2_buf_1`` out while the ECO's repair runs, and the same repair then put a
``sg13g2_buf_8`` there.

**Run 149 (the top at commit 21af117, on run 147's views).** Stopped in its ECO once run 150
had changed the partition's views. Its figures show the top's route with the diodes: the tree
stage read +0.001 ns, the global route -1.258 ns before and +0.012 ns after its repairs and its
full route again without overflow, and the routed level -0.721 ns before the ECO, where run 142
had read -0.974 ns.

**Run 150 (the partition at commit 40d2c87, from its ECO).** The ECO added the same five cells
(two SRAM input buffers, their two diodes and the split's buffer, now ``sg13g2_buf_8``) and
routed the level again. The final level reads -0.005 ns setup in the flow's own report at the
slow corner and +0.053 ns hold at the fast corner, with no pin over its capacitance limit.
The antenna check gives the same two gates of ``hold3396`` at 200.6 and nothing else over 200.

**Run 151 (the partition's sign-off of run 150, recorded).** ``SIGNOFF PASS tdi_slice: 29
passed``. Setup +0.050 ns at the slow corner and hold +0.053 ns at the fast corner, 61.72 mW on
the march (goal 64.3 mW), 404,970 um2 of standard cells (395,403 um2 in run 144, the diodes
in), IR drop 0.046%, coverage 100% of lines and branches, mutants 27 of 30 and 18 of 20 in
control with run 144's survivors. DRC ran the kit's main rules, as in run 144.

.. code-block:: text

   figure                                  run 144 (run 139's layout)   run 151 (run 150's layout)
   setup, slow corner                      +0.248 ns                    +0.050 ns
   hold, fast corner                       +0.059 ns                    +0.053 ns
   power on the march                      61.55 mW                     61.72 mW
   standard-cell area                      395,403 um2                  404,970 um2
   antenna check, worst gate               241.2 (probe, run 139)       200.6

The project's clock report of run 150 reads a register skew of 0.238 ns and a clock-pin slew of
147.7 ps at the slow corner, against the report's limit of 150 ps (137.5 ps on run 139). The
chain flush passes (6 chains, 4,354 bits, 3,962 registers in chain order).

**Run 152 (the top at commit 40d2c87, from its clock tree on run 150's views).** The tree
stage read -0.077 ns once repaired. The global route read -2.906 ns, -0.522 and -0.057 ns after
its two repairs, and -0.144 ns on its full route after the diodes, without overflow. The routed
level read -0.819 ns before the ECO (-5.514 ns in all), +0.017 ns after the ECO's repair and
+0.076 ns after its second. The ECO's antenna rounds went from 104 nets to 1 and to 0. The patch
reached +0.171 ns in its first round, and the final level reads +0.173 ns setup at the slow
corner and +0.064 ns hold at the fast corner. The last ECO buffered 24 output ports and routed
56 nets again. The top received 2,054 block diodes.

**Run 153 (the top's sign-off of run 152, recorded).** ``SIGNOFF PASS surcoat_tdi: 30 passed``,
with setup +0.173 ns at the slow corner, hold +0.063 ns at the fast corner, 291.81 mW on the
march (goal 302.7 mW) and 554,420 um2 of standard cells.

**Run 154 (the project's own checks of the final layouts of runs 150 and 152).** The top's
antenna check passed with four gates over 200 and none over 220: the partition's two gates of
``hold3396`` at 200.6, and two at 200.1 from Metal4 at (3838.8, 103.2) and (3838.8, 104.9) um
in the top's own wiring, the input of the inverter ``_23349_`` on ``net1984``, which the repair
buffer ``wire1984`` drives from 1.0 mm away. TopMetal2 spacing, the chain flush
(24 chains, 21,973 bits, 20,411 registers in chain order), the final-netlist MBIST bench (832
checks) and the checks' self-tests passed. The top's clock report failed at the slow corner:

.. code-block:: text

   clk            registers            4515     3.790     4.159     3.946     0.369     157.9
   CLOCK FAIL surcoat_tdi slow_1p08V_125C: clk slew 157.9 ps at the registers is over the limit of 150 ps

The worst pins are four intake entry registers on ``clknet_4_7_0_u_intake3.g_entry[0].entry_clk``,
whose ``sg13g2_buf_8`` sits 380 um to the west of them along the ADC edge. A ``sg13g2_buf_16``
on ``clknet_4_2__leaf_u_intake0.g_entry[3].entry_clk`` gave 152.4 ps to three registers 500 um
to its east while its fourth lies 420 um to its west, and a third leaf gave 144.2 ps. Run 142
had read 149.2 ps at the top's registers. Flat timing, the hand-off views and the imaging
power were not run on run 152's layout.

**The fix (commit 13bae4a).** The top's last ECO reads the slew at every register clock pin on
the extracted wires and puts the pins over 142.5 ps (95% of the report's limit) behind an
``sg13g2_buf_4`` at their centre. The last ECO starts from the patched database, so only that
stage and the final one ran again.

**Run 155 (the top's last ECO at commit 13bae4a, on run 152's patched database).** The ECO found
11 clock pins over 142.5 ps on three leaf nets and gave each group a buffer. With the other
repairs of the stage as before, it routed 62 nets again; one antenna round added diodes on 23
nets and the second found none. The final level reads +0.173 ns setup and +0.064 ns hold, as in
run 152.

.. code-block:: text

   clock report, top, slow corner         run 152            run 155
   clk register skew                      0.369 ns           0.472 ns
   clk clock-pin slew at the registers    157.9 ps           139.0 ps
   latest clk register                    4.159 ns           4.263 ns

The buffers delay their 11 registers by about 0.1 ns, which takes the register skew to 0.472 ns
against the report's limit of 0.5 ns. At the fast corner the report reads 0.230 ns and 74.8 ps.

**Run 156 (the top's sign-off of run 155, recorded).** ``SIGNOFF PASS surcoat_tdi: 30 passed``.
Setup +0.173 ns at the slow corner, hold +0.063 ns at the fast corner, 291.81 mW on the march
(goal 302.7 mW), 554,459 um2 of standard cells, utilization 77.0%, IR drop 0.78% on VDD and
0.68% on VSS, coverage 100% of lines and 99.6% of branches, mutants 28 of 30 and 18 of 20 in
control, port-register skew 0.206 ns and clock-pin slew 100.5 ps at sign-off's corner, 28,021
placed cells. DRC ran the kit's main rules.

**Run 157 (the project's own checks of the final layouts of runs 150 and 155).** The steps of
``make signoff`` after the sign-offs, each on its own:

.. code-block:: text

   make clock-report-surcoat_tdi                               pass
     top, slow corner: clk register skew 0.472 ns, slew 139.0 ps; tap_tck 0.261 ns, ring_clk 0.074 ns
     top, fast corner: clk 0.230 ns, 74.8 ps
   make tm2-spacing-surcoat_tdi final-flush-surcoat_tdi        pass
     TopMetal2 spacing: 70 wide parts, 0 close pairs
     chain flush: 24 chains, 21,973 bits, 20,411 registers in chain order
   make antenna-surcoat_tdi (scripts/antenna_strict, 4 threads) ANTENNA PASS, 4 gates over 200, worst 200.6
   make flat-timing                                            setup +0.173 ns, hold +0.048 ns
                                                               (port path), register paths +0.060 ns
   make final-mbist final-mbist-selftest                       FINAL MBIST PASS: 832 checks
   make views views-check                                      VIEWS PASS in every mode at both corners
   make power-imaging power-table                              imaging 54.42 mW and 259.19 mW
   make checks-selftest                                        every check fails on its damaged input

The antenna check of the top reads the same four gates as run 154. ``make checks-tdi_slice`` ran
again on run 150's layout and passed with the figures of runs 150 and 151: register skew
0.238 ns and clock-pin slew 147.7 ps at the slow corner (0.110 ns and 56.4 ps at the fast one),
no TopMetal2, the chain flush (6 chains, 4,354 bits, 3,962 registers) and the antenna check
(the two gates of ``hold3396`` at 200.6).

**Before and after.** Runs 144 to 146 against the layouts with the block diodes:

.. code-block:: text

                                   runs 144 to 146              runs 151, 156, 157
   partition setup / hold          +0.248 / +0.059 ns           +0.050 / +0.053 ns
   top setup / hold                +0.165 / +0.074 ns           +0.173 / +0.063 ns
   flat setup / hold               +0.165 / +0.045 ns           +0.173 / +0.048 ns
   power on the march              61.55 / 290.96 mW            61.72 / 291.81 mW
   standard cells, partition/top   395,403 / 546,782 um2        404,974 / 554,459 um2
   clock report slew, part./top    137.5 / 149.2 ps             147.7 / 139.0 ps
   antenna check, worst gate       241.2 (probe)                200.6

**Not checked or not done.** The four gates over 200 stay misses against the technology LEF's
limit, within the 220 that may stand; no diode was added for them. No ``make signoff`` or
``make release`` on one clean checkout produced these layouts and sign-offs; they come from runs
150 to 157, each started on its own, and the top's last ECO ran on run 152's patched database.
Sign-off at the release bars was not run, and DRC judged the kit's main rules only at both
levels. The gap between the top's last global route and its routed level (-0.144 against
-0.819 ns before the ECO) was not studied, nor why the tree builder leaves leaf buffers hundreds
of microns from their registers along the ADC edge.
