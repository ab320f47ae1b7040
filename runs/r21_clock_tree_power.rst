Clock-tree power and release 1.1
================================

Release 1.1 is about power. Sign-off's power figure on the march (two MBIST passes, typical
corner) was 64.69 mW for ``tdi_slice`` (run 74) and 304.47 mW for ``surcoat_tdi`` (run 75), and
its goals are now 58.2 and 274.0 mW, 10% under release 1.0. This record covers where the power
went, the clock trees designed at both levels, the hold margin, two trials on the top's global
route, the release runs, the views check, release 1.1 itself and a rebuild of release 1.0 (runs
78 to 106), and the stricter antenna probe of the new top.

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
     - ``tdi_slice`` 1.1, run 101
     - ``surcoat_tdi`` 1.0, run 75
     - ``surcoat_tdi`` 1.1, run 102
   * - clock buffers
     - 1,300 ``buf_16``
     - 228 ``buf_8``, 284 ``buf_4``, 633 ``buf_2``, 1 ``buf_16``
     - 1,802 ``buf_16``, 57 ``buf_8``, 305 ``buf_2``
     - 459 ``buf_8``, 442 ``buf_4``, 693 ``buf_2``, 32 ``buf_16``
   * - dummy loads on the clock nets
     - 260
     - 0
     - 142
     - 0
   * - buffers from the port to a register
     - 13 to 19
     - 10 to 16
     - 21 to 30
     - 20 to 29
   * - clock net capacitance, typical (wire and pins)
     - 58.87 pF (22.33 and 36.54)
     - 38.13 pF (21.36 and 16.76)
     - 95.25 pF (47.85 and 47.40)
     - 63.19 pF (41.17 and 22.02)
   * - register clock-pin slew, typical, max and mean
     - 108 and 23 ps
     - 88 and 58 ps
     - 77 and 25 ps
     - 102 and 62 ps
   * - the same at the slow corner
     - 151 and 36 ps
     - 145 and 91 ps
     - 103 and 39 ps
     - 164 and 99 ps
   * - register skew (project's clock report), slow and fast
     - 0.433 and 0.182 ns
     - 0.384 and 0.158 ns
     - 0.377 and 0.163 ns
     - 0.301 and 0.154 ns
   * - clock gates' spread, slow and fast
     - 1.014 and 0.451 ns
     - 0.690 and 0.285 ns
     - 1.081 and 0.429 ns
     - 0.564 and 0.237 ns

The partition's tree now has fewer buffers, and smaller ones, with three levels fewer, and a
third less capacitance: the buffer inputs that the ``buf_16`` put on the tree are gone. The
slowest clock pin stays under sign-off's 150 ps at the typical corner, with room, and only just
under it at the slow one, where the leaves were chosen for 115 ps. The routed skew is wider than
the clock stage's estimate of 0.165 ns, because a ``buf_2`` leaf feels a detour in its wire more
than a ``buf_16`` did, but it is still 0.05 ns tighter than release 1.0's.

The 1.1 columns are release 1.1's layouts (runs 99 and 100) on their sign-off parasitics; the
earlier release run of runs 94 and 95 had the same buffer counts in the partition, and at the
top 1,625 buffers in place of 1,626 and 63.56 pF. The pictures show the clock nets of the routed
levels, release 1.0's first (runs 72 and 73) and then release 1.1's (runs 99 and 100).

.. image:: images/tdi_slice_clock_1_0.png
   :alt: the partition's clock nets after routing, release 1.0, run 72

.. image:: images/tdi_slice_clock.png
   :alt: the partition's clock nets after routing, release 1.1, run 99

.. image:: images/surcoat_tdi_clock_1_0.png
   :alt: the top's clock nets after routing, release 1.0, run 73

.. image:: images/surcoat_tdi_clock.png
   :alt: the top's clock nets after routing, release 1.1, run 100

The top's ``buf_16`` are its trunk nodes, kept from release 1.0. Its skew figures count the top's
registers of ``clk``. On ``tap_tck`` the top reads 0.285 and 0.124 ns (0.406 and 0.173 ns in
1.0) and on ``ring_clk`` 0.075 and 0.033 ns (0.038 and 0.019 ns).

**Hold margin.** The flow repairs hold to 0.15 ns at both corners. In release 1.0 the
partition's fast-corner hold read 0.148 ns on the clock stage's estimate, 0.037 ns at the global
route, 0.030 ns routed and 0.029 ns at the final stage and in sign-off (runs 72 and 74). The
estimate stages thus lose about 0.12 ns to the routed wires, and the routed flow agrees with
sign-off to the picosecond. Lowering the margin would leave routed hold negative, so it stays.
Release 1.1's partition reads 0.142 ns on the clock stage's estimate, 0.139 ns at the global
route, 0.021 ns routed before its ECO and 0.070 ns at the final stage (run 89), and sign-off 0.070 ns (run 91).
In release 1.1 itself the same stages read 0.142, 0.139, 0.075 and 0.077 ns (run 99), and
sign-off 0.077 ns (run 101). The routed figure moves with the route by 0.05 ns from one run to
the next, which is less than the margin that the estimate loses, so the margin stays at 0.15 ns.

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

The top's sign-off was probed with ``signoff run --only slack,electrical,clocks,antenna,power``
on run 90's layout (run 92) while the release run waited for the partition's sign-off. It read
+0.203 ns of setup and +0.087 ns of hold, 39.66 mW of the top's own power and 0.279 and 0.145 ns
of register skew, and it failed the electrical check on two counts:

- ``scan_in[5]`` and ``scan_in[9]`` meet their first scan registers with no buffer. The stitch
  joins a chain's first register straight to its scan input, and in release 1.0 a hold cell
  stood between on every chain; this time two chains needed none.
- the reset of the TAP's data register reached 2.626 ns of slew at 15 pins at the slow corner,
  against 2.507 ns.

The release run was stopped there. The top's last ECO now repairs both faults (commit 4a716a9):
a buffer at each input port that reaches logic without one, and a ``buf_4`` before the loads of
a net that are over 95% of the cells' slew limit on the extracted wires. Run 93 ran that stage
and the final stage again on run 90's patched level. It added the buffer before the 15 reset
pins and port buffers at ``scan_in[5]`` and ``scan_in[9]``, routed 54 nets again with no antenna
fault left after two rounds, and the final stage's report shows no pin over its slew limit, with
setup at +0.203 ns and hold at +0.063 ns at the fast corner.

**The release run of 1.1 (runs 94 to 97).** ``make release`` on a clean checkout of commit
2822226 with ``build/`` empty started at 12:26 and ended at 15:36 (3 h 10 min). The partition's
databases came out identical to run 89's at every stage, and the top's to run 90's at its
detailed route and its patch (``5_2_detail_route``, ``5_4_patch``), compared by checksum; the
top's last ECO then made run 93's repair.

.. code-block:: text

   run 94, tdi_slice  Final: slow setup worst 0.662 ns, fast hold worst 0.070 ns
   run 95, top        Global route repaired: slow setup worst -0.800 ns
   run 95, top        Routed, before ECO: slow setup worst -1.118 ns, total negative -5.500 ns
   run 95, top        Final: slow setup worst 0.203 ns, fast hold worst 0.063 ns
   run 96, tdi_slice  SIGNOFF PASS tdi_slice: 29 passed (recording the figures)
   run 96, tdi_slice  SIGNOFF PASS tdi_slice: 30 passed (release bars)
   run 97, top        SIGNOFF PASS surcoat_tdi: 30 passed (recording the figures)
   run 97, top        SIGNOFF PASS surcoat_tdi: 31 passed (release bars)
   checks             clock report, TopMetal2 and chain flush pass at both levels
   checks             SCAN FLUSH PASS: 24 chains, 21637 bits checked at the outputs, 20075 registers in chain order
   flat timing        every mode and corner passes: setup +0.203 ns, hold +0.165 ns slow and +0.051 ns fast
   final-mbist        FINAL MBIST PASS: 832 checks, also with six injected stuck cells
   views-check        VIEWS FAIL surcoat_tdi func slow_1p08V_125C: hold 0.263 ns on the views, 0.165 ns flat: +0.098 ns, over the tolerance of 0.030 ns
   power-imaging      tdi_slice 49.43 mW, surcoat_tdi 232.27 mW

Both levels signed off, met their power goals and passed the release bars, and every project
check passed but the views check. ``make release`` therefore ended with an error (below), and
release 1.1 was made from a new release run (runs 99 to 102).

**The views check (run 98).** The views check times the top on the partition's Liberty view with
the hand-off constraints, and the partition's own paths on its netlist, and compares the worse
of the two with flat timing. Flat timing counts the port budgets from the register nearest the
mean clock arrival of all registers, the partitions' too, while the hand-off constraints, like
sign-off, count them from the top's own registers, so a port path reads differently in the two.
The check allowed for that in setup (0.45 ns) but compared hold over all paths within 0.03 ns,
since on release 1.0's layouts no port path set the hold. On run 95 one does: ``scan_in[5]``,
through the port buffer that the last ECO gave it, to ``u_mbist_engine.dout_capture[43]`` reads
0.165 ns of hold in flat timing at the slow corner, where the hand-off constraints read 0.263 ns:
the port's budget starts from a clock arrival of 3.731 ns in flat timing and of 3.830 ns under
the hand-off constraints, against the same capture at 4.192 ns.

The check now compares hold apart for paths from input ports, with the setup tolerance, and for
all other paths, within 0.03 ns; flat timing writes both figures (commit c19ba3d). Run 98
ran flat timing and the views check again on the release run's build with that check:

.. code-block:: text

   mode, corner     port hold: views  flat   diff      register hold: views  flat   diff
   func slow                   0.263  0.165  +0.098                   0.263  0.264  -0.001
   func fast                   0.078  0.051  +0.027                   0.070  0.069  +0.001
   shift slow                  0.260  0.165  +0.095                   0.263  0.263  +0.000
   shift fast                  0.078  0.051  +0.027                   0.070  0.069  +0.001

Every session passes, capture and mbist as func. The check's own test now also raises flat
timing's register-path hold by 0.1 ns, and gives it a row from before the change, and the
check fails on both (``make views-selftest``). The run's failure stays on record as run 97's
views check.

**Release 1.1 (runs 99 to 102).** ``make release`` on a clean checkout of commit cfd3c3e, whose
flow stages are those of commit 2822226 and whose views check compares port and register hold
apart, with ``build/`` empty, started at 16:05 and ended at 19:03 (2 h 57 min). Its databases equal
runs 94's and 95's through the detailed placement at both levels, by checksum. From the
partition's clock-tree stage on they differ: the stage gave the same cells in another database
order, which the router then followed, and the partition's clock reached its registers 0.067 ns
earlier inside at the slow corner (2.133 against 2.200 ns in the top's clock-tree log). The top
balances its trunks against that figure, so its tree and everything after it differ too. The
partition's clock-tree stage, run four more times in a scratch folder on run 99's placement
with the same flow, gave run 94's database every time, so the difference came
from the run and not from the inputs; what made run 99's differ was not found. The only lines of the
two clock-tree logs that differ are the order in which the SRAM clock pins are handed up the
tree: ``flow/scripts/cts.tcl`` takes the SRAM clock nets in the order of ``lsort -unique`` over
their Tcl handles, and a handle's text holds the object's address, which can change from one
run to the next; the heap use of the tool's threads is a likely source, which was not shown. The same kind of sort is in ``clock_balance.tcl``,
``surcoat_tdi/cts.tcl``, ``surcoat_tdi/clock_tree.tcl`` and ``scan_stitch.tcl``. Sorting by
name would remove it; that changes every stage from the clock tree on and was not made in this
release.

.. code-block:: text

   run 99,  tdi_slice  Final: slow setup worst 0.576 ns, fast hold worst 0.077 ns
   run 100, top        Global route repaired: slow setup worst -2.458 ns
   run 100, top        Routed, before ECO: slow setup worst -3.902 ns, total negative -61.856 ns
   run 100, top        Extracted 5_3_eco: slow setup worst -0.763 ns
   run 100, top        Extracted 5_4_patch_1, _2, 5_4_patch: slow setup worst -0.006, +0.228, +0.236 ns
   run 100, top        Final: slow setup worst 0.235 ns, fast hold worst 0.088 ns
   run 101, tdi_slice  SIGNOFF PASS tdi_slice: 29 passed (recording the figures)
   run 101, tdi_slice  SIGNOFF PASS tdi_slice: 30 passed (release bars)
   run 102, top        SIGNOFF PASS surcoat_tdi: 30 passed (recording the figures)
   run 102, top        SIGNOFF PASS surcoat_tdi: 31 passed (release bars)
   checks              clock report, TopMetal2 and chain flush pass at both levels
   checks              SCAN FLUSH PASS: 24 chains, 21637 bits checked at the outputs, 20075 registers in chain order
   flat timing         every mode and corner passes: setup +0.235 ns, hold +0.235 ns slow and +0.067 ns fast
   final-mbist         FINAL MBIST PASS: 832 checks, also with six injected stuck cells
   views-check         VIEWS PASS in every mode and corner at both levels, and both LEFs
   power-imaging       tdi_slice 49.44 mW, surcoat_tdi 232.29 mW

The top's routed level started further from closure than in run 95 (-3.902 against -1.118 ns
before the ECO), and the ECO and the three rounds of the patch brought it to +0.236 ns, so the
last repairs carry more of the top's closure than the records of run 95 show. Its flat hold is
set by the same port path as in run 95, ``scan_in[5]`` to ``u_mbist_engine.dout_capture[43]``.

.. code-block:: text

   mode, corner     port hold: views  flat   diff      register hold: views  flat   diff
   func slow                   0.327  0.235  +0.092                   0.263  0.264  -0.001
   func fast                   0.111  0.068  +0.043                   0.077  0.083  -0.006
   shift slow                  0.322  0.235  +0.087                   0.263  0.264  -0.001
   shift fast                  0.111  0.067  +0.044                   0.077  0.083  -0.006

.. list-table:: Release 1.0 against release 1.1, sign-off's figures
   :header-rows: 1

   * - figure
     - ``tdi_slice`` 1.0, run 74
     - ``tdi_slice`` 1.1, run 101
     - ``surcoat_tdi`` 1.0, run 75
     - ``surcoat_tdi`` 1.1, run 102
   * - power on the march (mW), goals 58.2 and 274.0
     - 64.69
     - 55.88 (-13.6%)
     - 304.47
     - 263.14 (-13.6%): 39.63 own and 4 x 55.88
   * - power in imaging (mW)
     - 57.64
     - 49.44 (-14.2%)
     - 274.22
     - 232.29 (-15.3%): 34.53 own and 4 x 49.44
   * - clock power on the march (mW)
     - 13.81
     - 5.28
     - 11.35
     - 5.30
   * - setup and hold slack (ns)
     - +0.393, +0.029
     - +0.708, +0.077
     - +0.138, +0.085
     - +0.235, +0.111
   * - setup slack in shift (ns)
     - +15.67
     - +15.99
     - +12.71
     - +11.89
   * - port-register skew (ns), clock-pin slew (ps)
     - 0.217, 108
     - 0.095, 88
     - 0.271, 77
     - 0.245, 102
   * - register skew on ``clk`` (project's clock report), slow and fast (ns)
     - 0.433, 0.182
     - 0.384, 0.158
     - 0.377, 0.163
     - 0.301, 0.154
   * - standard-cell area (um2), utilization
     - 444,523, 60.0%
     - 392,961, 57.9%
     - 572,365, 77.1%
     - 504,311, 76.7%
   * - cells after routing (no SRAMs, diodes or fill)
     - 16,171
     - 15,504
     - 24,645
     - 23,612
   * - IR drop, VDD and VSS
     - 0.077%
     - 0.047%
     - 0.82%, 0.74%
     - 0.71%, 0.61%
   * - ``line_cycles``, ``latency_max``
     - 2,166, 7
     - 2,166, 7
     - 2,166, 7
     - 2,166, 7

The imaging figures come from ``make power-imaging`` after each release run; the top's own share
is its total less four times the partition's imaging figure. The clock power row is sign-off's
clock group. Mutants and coverage read as in release 1.0 (the RTL and the bench are the same): 28
of 30 and 18 of 20 in the partition, 27 of 30 and 20 of 20 at the top, with the same survivors,
and 100% of lines and branches in the partition, 100% and 99.8% at the top. The top's
port-register figure is its shift mode's (0.144 ns in func, capture and mbist); in run 97 it
was 0.141 ns, and the limit in shift is 1.2 ns. The earlier release run (runs 96 and 97) read
55.87 and 263.14 mW on the march, 49.43 and 232.27 mW in imaging, +0.716 and +0.203 ns of
setup.

.. list-table:: Power by cell class on the march, release 1.1 (mW)
   :header-rows: 1

   * - class
     - ``tdi_slice``, run 101
     - ``surcoat_tdi`` own cells, run 102
   * - SRAMs
     - 37.34 (4)
     - 28.00 (3)
   * - clock buffers
     - 5.23 (228 ``buf_8``, 284 ``buf_4``, 633 ``buf_2``, 1 ``buf_16``)
     - 5.19 (457 ``buf_8``, 450 ``buf_4``, 699 ``buf_2``, 25 ``buf_16``)
   * - clock dummy loads
     - 0
     - 0
   * - registers and latches
     - 10.87 (3,961)
     - 5.56 (4,518)
   * - data buffers and inverters
     - 1.47
     - 0.67
   * - logic
     - 0.72
     - 0.08
   * - hold delay cells
     - 0.20 (1,838)
     - 0.04 (1,970)
   * - clock gates
     - 0.05 (30)
     - 0.09 (51)
   * - total
     - 55.88
     - 39.63, and 4 x 55.88 for the partitions: 263.14

``scripts/power_breakdown.py`` counts a cell as a clock buffer by its name, so the top's counts
here include the buffers of its trunks and taps and differ a little from the tree counts above,
which ``scripts/clock_tree_stats.tcl`` takes by tracing the nets. The clock buffers' power fell
from 13.76 to 5.23 mW in the partition (with the dummy loads) and from 11.24 to 5.19 mW at the
top; the registers' power, almost all of it in their clock pins, stayed where it was.

**Placed timing (runs 103 and 104).** ``make timing-LEVEL`` on release 1.1's placement, with
ideal clocks at the slow corner and before hold repair: the
partition reads +0.851 ns of setup in func, capture and mbist and +16.73 ns in shift, the top
+0.063 ns and +11.55 ns, and hold before repair is -0.698 ns at both levels. Runs 5 and 6, on the
floorplan of commit 8097bd5, had read +0.272 and +0.035 ns. The same stages on run 94's and 95's
placement, which is identical, gave the same figures.

**Release 1.0 rebuilt (runs 105 and 106).** A clean checkout of release 1.0's commit b75152b ran
``make signoff`` beside release 1.1's run, at the lowest priority, in a folder of the same path
length as release 1.0's. Its databases equal runs 72's and 73's through the detailed placement
and differ from the clock-tree stage on, as above. Both levels sign off, and sign-off's record
check, which compares the figures with release 1.0's ``runs/signoff.csv``, passes: the
partition reads +0.430 ns of setup, +0.027 ns of hold and 64.68 mW (release 1.0: +0.393 ns,
+0.029 ns, 64.69 mW), and the top +0.287 ns, +0.077 ns and 304.41 mW (+0.138 ns, +0.085 ns,
304.47 mW), with ``SIGNOFF PASS tdi_slice: 30 passed`` and ``SIGNOFF PASS surcoat_tdi: 31
passed``. The project's checks, flat timing (+0.287 ns of setup, +0.036 ns of hold), the
final-netlist MBIST bench and release 1.0's views check pass on it as well. It ran from 16:08 to
18:38. Release 1.0's commit therefore still builds and signs off, though not bit for bit.

**Antenna probe.** The stricter copy of the kit's antenna deck ran on the release run's top GDS
(run 95, about 25 minutes with four threads), and before that on run 90's, as a probe outside the
flow. Both give the same single place, and nothing in the top's own cells: one gate inside
``u_sram0``'s macro in each partition, at (393.2, 1,039.7 to 1,042.3 um) in the partition's
coordinates, with a cumulative ratio of 239.8 against 200 from Metal4 up. Its two poly shapes
make 0.20085 um2, the gate area that the SRAM's LEF gives for ``A_CLK`` and ``A_BIST_CLK``. The
net is the SRAM's clock, ``clknet_leaf_2_clk``: a ``buf_8`` of the tree 245 um to the east
drives both clock pins and two alignment buffers, and the router took the SRAM's side of it 246
um along Metal3 and 55 um down Metal4, joining the driver's side only through a 1 um jog on
Metal5. Up to Metal4, therefore, about 48 um2 of metal (the ratio times the gate area) hang on
that gate with no diffusion joined. The stricter copy differs from the kit's deck in just this:
it counts a diode or a driver only from the layer that joins it, where the kit's deck counts it
on every layer. Sign-off's antenna check and the flow's repair pass the net. The probe of run 67,
whose partition release 1.0 kept, found 252.5 at another gate inside ``u_sram3`` and 215.5
inside a realignment SRAM at the top; the second is gone in run 95.

The probe ran again on release 1.1's top GDS (run 100, 20 minutes with four threads). It flags
the partition's gate at the same place with the same ratio, 239.8, and one gate at the top: the
clock input gate inside the realignment SRAM ``u_realign1``, at (3,286.9 to 3,287.1, 342.9 to
345.5 um), of the same shape, with 214.9 up to Metal3 and 220.5 from Metal4 up. Its net,
``clknet_2_0__leaf_clock_toplrr_net``, runs from a ``buf_8`` about 250 um away (at 3,529.9,
487.6 um) to both SRAM clock pins, three pad buffers and one more clock buffer; its route was
not traced. So the marker at a realignment SRAM comes and goes with the route (run 67 had one,
run 95 none, run 100 one), and the SRAM clock pins are where this deck finds its faults. A diode
beside each SRAM clock pin, or a leaf buffer beside the SRAM, would clear them; neither is in
this flow.

**What was not done.** The sort of the SRAM clock nets and the other lists taken in handle order
(above) was left as it is, so a rebuild of release 1.1 is not promised to repeat runs 99 and 100
bit for bit. The partition's ECO repairs antennas only where it routes again, and a level that
its repair leaves alone keeps whatever the detailed route left (run 88 kept one net at a ratio
of 283 against 200). The RTL clock gating of the datapath registers, worth an estimated 7 mW a
partition on the march, was not tried. The trials of the tree were judged at the clock tree
stage on placement parasitics, and only runs 79 and 80 and the release runs were taken to the
final stage.
