A designed clock tree at the top, repeatable top runs, and the partition's die-area goal
=========================================================================================

Run 60 signed off the top, but its clock tree was the builder's own over the whole 7.6 mm
strip, with the realignment pins' gated branches about 0.5 ns either side of the mean and a few
leaves on long wires. The project's clock report read 1.375 ns of register skew on ``clk`` and
0.567 ns on ``tap_tck`` against its own 0.5 ns limit. This record covers runs 63 to 69.

**The partition's die-area goal.** The partition's limits now carry the goal of RTL freeze,
``die_area_um2`` at most 2,548,000. Its whole sign-off on run 55's layout passed again with it
(run 63):

.. code-block:: text

   PASS  goals        1 of 1 items passed
           die_area_um2: 2.5476e+06 (at most 2.548e+06)
   SIGNOFF PASS tdi_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

**Why the old tree spread.** We traced the core clock of the placed top (run 57's
``3_3_detail_place``). The port sits at the middle of the south edge, the four partition clock
pins sit on the partitions' south edges at x = 961, 2,874, 4,786 and 6,698 um, and the top's
4,183 registers lie in the strip between x = 20 and 6,840 um. The builder saw 923 sinks on the
root net, 51 of them clock gates, and built one tree over all of them. Three things spread the
arrivals:

- 25 lockup latches sit where their chain enters a partition, beside the partition's pin. Most
  are clocked by the gated branch of the segment before them, whose other registers can be
  1.5 to 4 mm away, for example ``u_intake3.g_entry[3].entry_clk`` from x = 2,861 to 6,818 um.
  The builder then ran a long wire to the latch.
- The builder balances a gated branch against the free registers only coarsely, so each gate's
  branch landed where its size and distance put it: the realignment pins of ``g_pins[2]`` at
  0.55 ns before the mean, some interpolator queues 0.5 ns after it.
- The 262 registers of ``tap_tck`` spread from x = 934 to 6,852 um, since the TAP's status
  registers are placed beside the MBIST results they capture. The builder's tree over the whole
  strip put them 0.57 ns apart.

**The designed tree.** The top's clock stage now has its own script
(``flow/scripts/surcoat_tdi/cts.tcl`` with ``clock_tree.tcl``):

- The core clock's root buffer sits beside the port. It drives two trunks that run 60 um below
  the partitions. Each is a binary tree whose branches are mirror images, with a ``buf_16`` at
  each node and a ``buf_8`` every 400 um between nodes. The partition trunk has four taps,
  which fall exactly under the four partition clock pins, because the partitions are evenly
  spaced about the port. The top's trunk has eight taps, one over each eighth of the strip.
- Each of the top's taps drives its region's SRAM clock pins and clock gates directly, and
  one buffer at the centre of the region's ungated registers.
- Each clock gate is placed at the centre of its registers.
- A lockup latch on a gated branch takes its region's ungated clock instead. In shift, where
  the gates are held open, this is the same clock, and the latch stays beside the partition pin
  that it feeds. Moving the latches beside their source register instead left a half-cycle path
  from the latch to the partition's scan input 0.935 ns short (first trial of run 65).
- The builder runs only below the taps, the ungated buffers and the gates (``-clk_nets``).
- Each gated or ungated branch then gets one ``buf_2`` ahead of its root for every whole 0.1 ns
  that its registers' mean arrival lies before the latest branch's mean. 263 buffers went in at
  the first round and 32 more in three rounds after it.
- The partitions' registers are aligned with the top's by the partition's insertion delay from
  its slow view (2.200 ns). Whichever side is early gets buffers at the start of its trunk. On
  the placed top the partitions' registers came out 0.07 ns after the top's, within one step,
  so neither side was delayed.
- ``tap_tck`` gets the same kind of trunk, with four taps over its registers, fed from the west
  edge.

At the clock tree stage, the branch balance printed:

.. code-block:: text

   clock_branch round 1: branch means 2.690 to 4.091 ns, 263 buffers added
   clock_branch round 5: branch means 4.040 to 4.138 ns, 0 buffers added
   test_clock_branch round 1: branch means 3.756 to 4.226 ns, 10 buffers added
   test_clock_branch round 2: branch means 4.199 to 4.226 ns, 0 buffers added
   Partition registers 4.165 ns (pins and 2.200 ns inside), top registers 4.091 ns

Two more faults came up on the way. A trunk net named as its own buffer reads in SPEF as that
buffer's pins (``STA-1652 pin clock_partitionl_run_1:12 not found``), so the trunk nets now
carry a suffix. The ECO's setup repair then crashed with a signal 11 in the global router's
callback while it swapped pins, so the top's ECO repairs setup without pin swaps (run 65).

**The rebuilt top (run 67).** From run 57's detailed placement, the top ran through the new
clock stage, global and detailed route, the ECO, the patch, the last ECO and the final stage at
commit e13569c. The partition is run 55's, unchanged.

=======================================  ==================  ==================
figure (slow corner unless named)        run 57 and 59       run 67
=======================================  ==================  ==================
clock tree stage, after repair           -0.305 ns           -0.033 ns
hold buffers of the clock tree stage     1,343               1,965
detailed route, before the ECO           -1.357 ns           -1.118 ns
after the ECO, extracted                 not kept            -0.332 ns
first patch round, routed                -1.2 to -2.7 ns     +0.142 ns
final, setup                             +0.114 ns           +0.189 ns
final, hold at the fast corner           +0.078 ns           +0.105 ns
latest register from the mean (patch)    +1.037 ns           +0.205 ns
chain heads moved by the patch           5                   0
cells (no diodes or fill)                26,289              24,698
delay cells                              4,054               2,428
standard-cell area                       611,282 um2         573,467 um2
=======================================  ==================  ==================

The project's clock report on the final database now passes at both corners:

.. code-block:: text

   Clock report of surcoat_tdi at slow_1p08V_125C, func mode, parasitics extracted, capacitance times 1.12
   clock          sinks                pins    min ns    max ns   mean ns   skew ns
   clk            registers            4183     3.755     4.171     3.969     0.416
   clk            SRAM clocks             6     2.524     2.787     2.631     0.263
   clk            tdi_slice clocks        4     1.765     1.958     1.851     0.193
   ring_clk       registers              73     1.070     1.108     1.081     0.038
   tap_tck        registers             262     3.597     4.034     3.885     0.437
   Clock report of surcoat_tdi at fast_1p32V_m40C, func mode, parasitics extracted, capacitance times 0.88
   clk            registers            4183     1.580     1.753     1.671     0.173
   tap_tck        registers             262     1.479     1.660     1.608     0.181

Routing widened the spread. On the placed estimate of the clock stage the registers of ``clk``
came within 0.307 ns and those of ``tap_tck`` within 0.078 ns. The routed trunks do not stay
mirror images: the partitions' clock pins, equal on the estimate, now differ by 0.19 ns, and
``tap_tck``'s long feed from the west edge gained most. ``clk`` keeps 0.084 ns of margin at the
slow corner and ``tap_tck`` 0.063 ns. The SRAM clock pins stay ahead of their capture registers.
The top's whole sign-off passed on this layout (run 69, with ``--record``):

.. code-block:: text

   PASS  slack        84 of 84 items passed
   PASS  clocks       38 of 38 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS surcoat_tdi: 30 passed; not applicable: frozen, rebuilt, faults, record

====================================================  ==================  ==================
sign-off figure (slow corner unless named)            run 60 (run 59)     run 69 (run 67)
====================================================  ==================  ==================
setup worst                                           +0.114 ns           +0.189 ns
hold worst, fast corner                               +0.067 ns           +0.083 ns
port-register skew, func (limit 0.5 ns)               0.254 ns            0.165 ns
port-register skew, shift (limit 1.2 ns)              0.847 ns            0.259 ns
clock-pin slew, typical corner (limit 150 ps)         105 ps              76 ps
mean register arrival of ``clk``                      4.83 ns             3.97 ns
IR drop, VDD and VSS (limit 1.2%)                     0.83%, 0.79%        0.82%, 0.74%
power, MBIST workload                                 309.4 mW            304.4 mW
wire length                                           3.57 m              3.22 m
====================================================  ==================  ==================

In shift the latest port register is now ``u_ring_node.cfg_wdata[14]``, 0.259 ns early, so the
shift figure has 0.94 ns of its 1.2 ns left. ``u_config_regs.run_fraction[5]`` hangs on its
region's tree like its neighbours. The chain flush passes on run 67's netlists with the chain
file of its final database (24 chains, 21,637 bits, 20,075 registers), and the TopMetal2 check
passes.

**Two runs of the same top.** We ran the same commit twice at once in two build folders, on 8
threads each, from the same detailed placement (runs 67 and 68, the second at a lower
priority). We wrote DEF files of ``4_cts``, ``5_1_global_route`` (with its routing guides),
``5_2_detail_route``, ``5_3_eco``, ``5_4_patch`` and ``6_final`` from both and compared them.
All six pairs are identical, as are the final netlists. The two GDS files differ only in their
time stamps (KLayout's ``strmcmp`` finds no difference). So on this machine every top stage
repeats exactly at its pinned thread count. We did not find why run 62 differed from run 57:
those two were made in different sessions, and the difference already stood in the order of the
cells on the supply nets after the clock tree stage. Runs 67 and 68 start from run 57's
placement, not from a clean checkout, so the two clean rebuilds that end in ``SIGNOFF PASS``
are still to be shown.

**Why the routed top loses setup.** The flow's global route estimate of run 67 met setup
after its repairs (-0.190 ns), and the detailed route then read -1.118 ns on 77 endpoints. We
timed the worst endpoint in both. The last gate of the path, an ``o21ai_1`` that drives a long
net to a ``buf_8`` beside the register, saw 0.125 pF on the estimate and 0.165 pF once routed,
and its slew went from 1.87 to 2.47 ns. The estimate passed that path with 0.112 ns to spare, so
no repair touched it. The ECO's own log shows a second cause: after its first repair the global
route estimate read -0.326 ns, and with the antenna diodes in place -0.565 ns. With the designed
tree the first patch round no longer loses setup once its nets are routed (+0.142 ns against
-1.2 to -2.7 ns before). We have not changed the estimate stages themselves: a setup margin in
the global route's repair for long nets with weak drivers, and the diodes placed before that
repair, are the fixes that these figures point to, and they are not yet tried.

**Gate-level runs from random start states (run 64).** Run 48's failure at 5 ns was explained
in ``r17_last_eco_and_power_on.rst``. We checked it against the RTL and the final netlists. It
needs both the top's reset synchronizer to power up low and a partition's own to power up high;
any assertion of the partition can then fire, not only the write-back one. The bench's
``$asserton`` comes about 61 core cycles into the first reset, not 30 as that record says,
still inside the reset. Sign-off's gate-level check passed on both levels' final netlists (runs
55 and 59) with ``--seed 1`` and ``--seed 2``, which moves the random start states to seeds 4 to
9 and all ones, seven start states in all: 48 of 48 synthesized and 48 of 48 final runs on each level for each seed.

**MBIST and the TAP on the final netlists (run 66, and again on run 67).** ``make
final-mbist`` simulates the top's final netlist with the four partitions' final netlists and
the SRAM model, driven only at the ports. It passed on runs 55 and 59 and again on run 67:

.. code-block:: text

   FIGURE march_two_passes_cycles 20559
   FIGURE tap_idcode_read_cycles 320 (61 TCK)
   FIGURE tap_status_read_cycles 1145 (218 TCK)
   FIGURE tap_request_cycles 181 (34 TCK)
   FINAL MBIST PASS: 832 checks

Done is first seen 20,559 core cycles after the request's Update-DR, 73 cycles more than the
20,486 that two passes take, for the handshake, the synchronizers and the polling. The fault run
reports exactly the six macros with a stuck cell, each at its address. The whole target takes
about 100 s with its Verilator build on 2 threads. The cells are simulated from the kit's
Liberty functions. The kit's Verilog models, as they are, race in zero delay behind the clock
tree and fail the same bench. With 10 ps on each register output they pass, but a run then takes
25 to 30 minutes.

**Mutant survivors.** Six of the seven survivors now have SBY proofs that they change no
output (``make mutant-proofs``, in CI). Top 9 and partition 99 and 102 sit in the staging queue
and are invisible while it holds one word at most, which a lemma proves for every input. Top 6
can only lower bank 3's distance below bank 2's, which runs in step with it. Partition 10 only
matters during a march, when a lemma shows the banks idle. Partition 7 makes the macro read
during BIST writes, and no reader takes that word. Each proof fails on a change that must fail
it. Top 21 (``u_interp_control.idle`` in ``output_idle``) is still open: no test and no proof.
Sign-off still lists all seven, since it has no way to take a proof.

**What was not done.** The flow's fast-corner parasitics are 10.7% low: ``read_extracted``
divides each corner's factor by the one before, but ``adjust_rc`` scales from the nominal
extraction each time, so ``*_fast.spef`` carries 0.786 of nominal capacitance instead of 0.88.
Every stage that extracts both corners (ECO, patch, last ECO, final) therefore repaired and
reported hold at the fast corner on lighter wires than sign-off reads. Sign-off extracts its
own, and the single-corner views are right. The fix changes the partition's stage keys, so it
waits for the next rebuild of both levels. The estimate stages' setup margin, above, is not
tried. The clean-checkout rebuilds and ``make signoff`` end to end were not run.

**A probe with the stricter antenna deck.** Sign-off's antenna check passes, but it does not
see a net that only a higher metal joins to its diode. We ran the stricter copy of the kit's
antenna deck on run 67's GDS, once, as a probe outside the flow (about 28 minutes). It flags two
places. One lies inside ``u_realign_buffer.u_realign2``'s macro at (4,375.8, 313.4 um), with a
cumulative ratio of 215.5 against 200. The other lies at (1,465.8, 299.9 um) with 252.5, where
the database holds only filler cells. We have not explained the second, and it is listed.
