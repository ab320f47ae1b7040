Clock-tree power and release 1.1
================================

Release 1.1 is about power. Sign-off's power figure on the march (two MBIST passes, typical
corner) was 64.69 mW for ``tdi_slice`` (run 74) and 304.47 mW for ``surcoat_tdi`` (run 75), and
its goals are now 58.2 and 274.0 mW, 10% under release 1.0. This record covers where the power
went, the clock trees designed at both levels, the hold margin, two trials on the top's global
route, the release runs (runs 78 to 93) and the stricter antenna probe of the new top.

**Where the power went.** ``scripts/power_breakdown.py`` sorts sign-off's table of instance
power by cell class. On release 1.0 the partition's clock buffers drew more than its registers,
and the top's too.

.. list-table:: Power by cell class on the march, release 1.0 (mW)
   :header-rows: 1

   * - class
     - ``tdi_slice``, run 74
     - ``surcoat_tdi`` own cells, run 75
   * - SRAMs
     - 37.34 (4)
     - 28.00 (3)
   * - clock buffers
     - 12.95 (1,300 ``buf_16``)
     - 11.00 (1,822 ``buf_16``, 47 ``buf_8``, 305 ``buf_2``)
   * - clock dummy loads
     - 0.81 (260)
     - 0.24 (149)
   * - registers and latches
     - 10.98 (3,961)
     - 5.62 (4,518)
   * - data buffers and inverters
     - 1.46
     - 0.64
   * - logic
     - 0.75
     - 0.08
   * - hold delay cells
     - 0.35 (2,093)
     - 0.04 (2,392)
   * - clock gates
     - 0.05 (30)
     - 0.10 (51)
   * - total
     - 64.69
     - 45.73, and 4 x 64.69 for the partitions: 304.47

In the imaging window (the first output line of the workload run, ``make power-imaging``) the
partition drew 57.64 mW, with 11.45 mW in its clock buffers and 12.58 mW in its registers, and
the top 274.22 mW with each partition at its imaging figure.

The SRAMs are fixed by the workload. Of the rest, the clock network was the largest share:
1,300 ``sg13g2_buf_16`` and 260 dummy loads in the partition (12.95 and 0.81 mW), 2,174
buffers at the top with its trunks and pads (11.00 mW) and 149 dummy loads (0.24 mW). The registers' own power is almost all
clock-pin power. Hold cells drew 0.35 mW in the partition, too little to matter for power.
``scripts/register_activity.py`` groups the registers by name and clock. In the partition
about 1,290 flops of the bank datapaths (capture, ``sram_din``, the three pipeline stages and
their addresses) sit on the free-running clock, never change on the march and change on about
40% of imaging cycles. Gating them by their valid bits would save an estimated 7.0 mW a
partition on the march and 3.5 mW in imaging, and the top's candidates about 3.3 and 2.9 mW.
That is an RTL change under the locked bench, and this release does without it.

**The builder's trees.** Left to its defaults, the builder had put a ``buf_16`` at every point of
every tree (its log names ``buf_16`` as root, sink and characterization buffer). On the partition's placed
level the clock group of ``report_power`` (placement parasitics, an activity of 0.1, every gate
open) read 29.7 mW with that tree. The trials of run 78 changed one thing at a time at the
partition's clock tree stage:

.. list-table:: Partition clock tree trials, clock tree stage, slow corner, placement parasitics
   :header-rows: 1

   * - tree
     - clock group (mW)
     - clock buffers
     - register skew (ns)
     - latest register (ns)
     - hold cells
   * - release 1.0 (run 72's stage)
     - 29.7
     - 1,300 ``buf_16``, 260 dummy loads
     - 0.389
     - 2.539
     - 1,756
   * - ``buf_8`` branches, ``buf_4`` leaves, no dummy loads, buffer every 100 um
     - 19.8
     - 1,304
     - 0.452
     - 2.751
     - 1,849
   * - the same, leaves sized at 16 fF per drive unit
     - 12.4
     - 1,304
     - 0.594
     - 2.799
     - 1,515
   * - the same, a buffer every 150, 200 or 300 um
     - 11.5, 11.1, 9.2
     - 1,201, 1,165, 969
     - 0.648, 0.555, 0.520
     - 2.512, 2.444, 2.211
     - 1,436, 1,376, 1,342
   * - every 300 um, leaves aligned in each tree, registers split off branch nodes (run 79)
     - 10.4
     - 969 and 400 ``buf_2`` pads
     - 0.165
     - 2.301
     - 1,545
   * - the same, leaves aligned within 0.2 ns (run 80)
     - 9.9
     - 969 and 207 pads
     - 0.220
     - 2.270
     - 1,517

The clock group here counts every gated tree as running, so it is larger than on the march.
Runs 79 and 80 went to the final stage: sign-off's power check read 56.66 and 56.15 mW on the
march and 49.73 and 49.41 mW in imaging, and the routed register skew was 0.264 and 0.312 ns
(the flow's own extraction). The flow keeps run 79's 0.1 ns, for the skew.

Two things set the skew. Sizing a leaf to its load puts a ``buf_2`` on four registers and a
``buf_4`` on eight, and each tree then differs a little from leaf to leaf, and the builder hangs
some registers directly on a branch node, a whole level earlier than their neighbours. The
flow now gives those registers a leaf buffer of their own, and then aligns the leaves of each
tree the way the top already aligned its branches, a ``buf_2`` ahead of a leaf for each whole
0.1 ns that its registers are early, before it aligns the branches of the clock gates and the
ungated tree. The builder already places each clock gate at the root of its own tree. The
gates' own arrivals still spread over 0.6 ns, because a gate's tree is as deep as its register
count needs (five levels below the MBIST gate, three below a queue gate), and only the
registers behind them need to line up.

At the top the builder works below the designed trunks in the same way. A first trial of
sizing the trunks as well (run 81) read the core trunk's nets without their wire at that point
of the stage and put ``buf_2`` along it (377 ps of slew, registers at 5.8 ns), so the trunks keep
release 1.0's ``buf_8`` runs and ``buf_16`` nodes, and only the eight region node buffers, which
drive one tree root each, are sized for their loads (run 82). Run 81 also aligned every ungated
leaf of the top in one group (435 pads). Leaves now group under the cell that the builder's tree
hangs from.

The first release run (runs 85 to 87) failed the partition's electrical check twice over. With
a buffer every 300 um the builder drove the 16 leaves of each small gated tree straight from its
root (29 pins at 16 against the fanout limit of 8), and the ties, shared in name order, had
joined one SRAM's delay pin with the next SRAM's BIST byte-mask pins 1.5 mm away, whose slew
reached 0.39 ns at the fast corner against 0.38 ns. The flow now splits a builder's buffer over
the fanout limit by location, and a macro's tied pins share ties only among themselves.

**The trees as built.** ``scripts/clock_tree_stats.tcl`` counts the clock network of each final
level from the port down, on sign-off's extracted parasitics.

.. list-table:: Clock trees of the final levels, sign-off's parasitics
   :header-rows: 1

   * - figure
     - ``tdi_slice`` 1.0, run 74
     - ``tdi_slice`` 1.1, run 91
     - ``surcoat_tdi`` 1.0, run 75
     - ``surcoat_tdi`` 1.1, run 90 (probe)
   * - clock buffers
     - 1,300 ``buf_16``
     - 228 ``buf_8``, 284 ``buf_4``, 633 ``buf_2``, 1 ``buf_16``
     - 1,802 ``buf_16``, 57 ``buf_8``, 305 ``buf_2``
     - 458 ``buf_8``, 441 ``buf_4``, 694 ``buf_2``, 32 ``buf_16``
   * - dummy loads on the clock nets
     - 260
     - 0
     - 142
     - 0
   * - buffers from the port to a register
     - 13 to 19
     - 10 to 16
     - 21 to 30
     - 20 to 30
   * - clock net capacitance, typical (wire and pins)
     - 58.87 pF (22.33 and 36.54)
     - 38.14 pF (21.38 and 16.77)
     - 95.25 pF (47.85 and 47.40)
     - 63.55 pF (41.38 and 22.17)
   * - register clock-pin slew, typical, max and mean
     - 108 and 23 ps
     - 90 and 58 ps
     - 77 and 25 ps
     - 110 and 62 ps
   * - the same at the slow corner
     - 151 and 36 ps
     - 147 and 91 ps
     - 103 and 39 ps
     - 169 and 99 ps
   * - register skew (project's clock report), slow and fast
     - 0.433 and 0.182 ns
     - 0.383 and 0.160 ns
     - 0.377 and 0.163 ns
     - 0.279 and 0.145 ns
   * - clock gates' spread, slow and fast
     - 1.014 and 0.451 ns
     - 0.686 and 0.284 ns
     - 1.081 and 0.429 ns
     - 0.518 and 0.206 ns

The partition's tree now has fewer buffers, and smaller ones, with three levels fewer, and a
third less capacitance: the buffer inputs that the ``buf_16`` put on the tree are gone. The
slowest clock pin stays under sign-off's 150 ps at the typical corner, with room, and only just
under it at the slow one, where the leaves were chosen for 115 ps. The routed skew is wider than
the clock stage's estimate of 0.165 ns, because a ``buf_2`` leaf feels a detour in its wire more
than a ``buf_16`` did, but it is still 0.05 ns tighter than release 1.0's.

.. image:: images/tdi_slice_clock_1_1.png
   :alt: the partition's clock nets after routing, run 89

.. image:: images/surcoat_tdi_clock_1_1.png
   :alt: the top's clock nets after routing, run 90

The top's ``buf_16`` are its trunk nodes, kept from release 1.0. Its skew figures count the top's
registers of ``clk``. On ``tap_tck`` the top reads 0.334 and 0.127 ns (0.406 and 0.173 ns in
1.0) and on ``ring_clk`` 0.073 and 0.033 ns (0.038 and 0.019 ns).

**Hold margin.** The flow repairs hold to 0.15 ns at both corners. In release 1.0 the
partition's fast-corner hold read 0.148 ns on the clock stage's estimate, 0.037 ns at the global
route, 0.030 ns routed and 0.029 ns at the final stage and in sign-off (runs 72 and 74). The
estimate stages thus lose about 0.12 ns to the routed wires, and the routed flow agrees with
sign-off to the picosecond. Lowering the margin would leave routed hold negative, so it stays.
Release 1.1's partition reads 0.142 ns on the clock stage's estimate, 0.139 ns at the global
route, 0.021 ns routed before its ECO and 0.070 ns at the final stage (run 89), and sign-off 0.070 ns (run 91).

**The global route's miss at the top.** Release 1.0's top read -0.190 ns of setup on the global
route's estimate after its repair and -1.118 ns once routed. The records named two fixes, and
both were tried on run 82's clock tree:

- a setup margin of 0.3 ns in the global route's repair (run 83) left the estimate at
  -7.970 ns after the repair, against -1.278 ns before it, and was stopped;
- the antenna diodes placed before the repair (run 84) ended the repair's incremental global
  route with overflow, and the stage failed.

Neither is kept. With the new trees the release run's top read -0.800 ns on the estimate after
the repair and -1.118 ns routed (run 90), a gap of 0.32 ns instead of 0.93 ns, and the ECO and the
patch brought it to +0.203 ns.

**The release runs.** Runs 85 to 87 were the first ``make release`` of the new trees. Their top
read -7.284 ns on the global route's estimate after the repair and -7.406 ns routed; its ECO
brought that back to +0.289 ns on the estimate, and the run was stopped for the partition's
failures above. Run 88 fixed those and showed one more: routing left two of ``u_sram2``'s data
pins over their slew limit (0.663 ns against 0.595 ns at the slow corner), and the ECO's
``repair_design`` judged its buffers on its own estimate and inserted none. The ECO now puts a
``buf_4`` beside each SRAM input over 95% of its limit on the extracted wires.

Runs 89 to 92 are ``make release`` on a clean checkout of commit 8f3838c, started at 09:12.

.. code-block:: text

   run 89, tdi_slice  Final: slow setup worst 0.662 ns, fast hold worst 0.070 ns
   run 90, top        Global route repaired: slow setup worst -0.800 ns
   run 90, top        Routed, before ECO: slow setup worst -1.118 ns, total negative -5.500 ns
   run 90, top        Final: slow setup worst 0.203 ns, fast hold worst 0.097 ns
   run 91, tdi_slice  SIGNOFF PASS tdi_slice: 29 passed (recording the figures)

.. list-table:: Release 1.0 against the release run of 1.1, sign-off's figures
   :header-rows: 1

   * - figure
     - ``tdi_slice`` 1.0, run 74
     - ``tdi_slice`` 1.1, run 91
     - ``surcoat_tdi`` 1.0, run 75
     - ``surcoat_tdi`` 1.1, run 90 (probe)
   * - power on the march (mW)
     - 64.69
     - 55.87 (-13.6%)
     - 304.47
     - 263.14 (-13.6%): 39.66 own and 4 x 55.87
   * - power in imaging (mW)
     - 57.64
     - 49.43 (-14.2%)
     - 274.22
     - not run
   * - clock power on the march (mW)
     - 13.81
     - 5.28
     - 11.35
     - 5.34
   * - setup and hold slack (ns)
     - +0.393, +0.029
     - +0.716, +0.070
     - +0.138, +0.085
     - +0.203, +0.087
   * - port-register skew (ns), clock-pin slew (ps)
     - 0.217, 108
     - 0.103, 89
     - 0.271, 77
     - 0.140, 110
   * - standard-cell area (um2), utilization
     - 444,523, 60.0%
     - 392,994, 57.9%
     - 572,365, 77.1%
     - not read
   * - IR drop
     - 0.077%
     - 0.047%
     - 0.82%
     - not run

The top's figures come from ``signoff run --only slack,electrical,clocks,antenna,power`` on run
90's layout while the release run waited for the partition's sign-off. That probe failed the
electrical check on two counts, so run 92 would have failed too:

- ``scan_in[5]`` and ``scan_in[9]`` meet their first scan registers with no buffer. The stitch
  joins a chain's first register straight to its scan input, and in release 1.0 a hold cell
  stood between on every chain; this time two chains needed none.
- the reset of the TAP's data register reached 2.626 ns of slew at 15 pins at the slow corner,
  against 2.507 ns.

The top's power in the probe counted the partitions at nothing, since the partition's sign-off
had not finished, so the total above adds four times run 91's figure. The release run was
stopped there, and release 1.1 is not made.

The top's last ECO now repairs both faults (commit 4a716a9): a buffer at each input port that
reaches logic without one, and a ``buf_4`` before the loads of a net that are over 95% of the
cells' slew limit on the extracted wires. Run 93 ran that stage and the final stage again on
run 90's patched level. It added the buffer before the 15 reset pins and port buffers at
``scan_in[5]`` and ``scan_in[9]``, routed 54 nets again with no antenna fault left after two
rounds, and the final stage's report shows no pin over its slew limit, with setup at +0.203 ns
and hold at +0.063 ns at the fast corner. Sign-off was not run on run 93.

**Antenna probe.** The stricter copy of the kit's antenna deck was started on run 90's GDS and
was stopped unfinished with the release run, so the new top is not probed.

**What was not done.** Release 1.1 is not made: the fix of the top's two electrical faults needs
a new release run. The imaging power of the top, its IR drop, the project's checks, the
final-netlist MBIST bench and the views were not run on the new layouts. The partition's ECO
repairs antennas only where it routes again, and a level that its repair leaves alone keeps
whatever the detailed route left (run 88 kept one net at a ratio of 283 against 200). The RTL
clock gating of the datapath registers, worth an estimated 7 mW a partition on the march, was
not tried. The trials of the tree were judged at the clock
tree stage on placement parasitics, and only runs 79 and 80 and the release runs were taken to
the final stage.
