The 115 MHz grade: trial at 8.695 ns, path classes and the fixes
================================================================

Release 2.0 runs ``clk`` at 8.695 ns with release 1.2's function. Before any change to the RTL
or the floorplan we ran release 1.2's design at the new period through the whole flow: the
partition to its final level (run 125) and the top to its routed and extracted level (run 126),
both at commit 18d0f40, which changes only the period, the partition's south port budgets
(4.35 ns each way) and the configurations' goals. The flow's stages ran with 8 and 12 threads.

**Placed timing.** At the slow corner with ideal clocks, scan flops, clock gates, the 5% derates
and 0.3 ns of uncertainty (``make timing-LEVEL``):

.. code-block:: text

   == tdi_slice func, slow corner, placed
   worst setup slack 0.023 ns, total negative 0.000 ns
   == surcoat_tdi func, slow corner, placed
   worst setup slack -0.018 ns, total negative -0.036 ns

Shift, capture and mbist read the same or better (+16.73 and +12.92 ns in shift). Both levels
are well within the 5% of the period (-0.43 ns) that the speed grade asks for at placement.

**Path classes.** ``make paths-LEVEL`` takes the worst setup path of every endpoint and sorts it
by the kind of its two ends. The top was also read on its clock-tree stage, with the built tree
and placement parasitics.

.. code-block:: text

   == tdi_slice func, slow corner, 3_3_detail_place, worst setup path of each of 9041 endpoints
   SRAM access                 1128         0     0.023
   inside the partition        7464         0     0.109
   ports                        449         0     1.077
   == surcoat_tdi func, slow corner, 4_cts, worst setup path of each of 10809 endpoints
   SRAM access                  654         0     0.629
   across the strip            1194         3    -0.005
   partition to top            1311        31    -0.913
   ports                        764         0     0.049
   top logic, local            6770         0     0.051
   top to partition             116         0     0.975

The worst paths of each class on the top's tree:

.. code-block:: text

   partition to top   -0.913  4883 um  u_slice0/stat_idle -> u_config_regs.run_fraction[6]$_DFFE_PN0P_/D
   across the strip   -0.005  1875 um  u_config_regs.run_fraction[11]$_DFFE_PN0P_/Q -> u_interp1.product_b[15]$_DFF_P_/D
   across the strip   -0.003  1820 um  u_out_packer.skid_valid$_DFFE_PN0P_/Q -> u_interp3.current[16]$_DFFE_PP_/D
   top logic, local   +0.051   429 um  u_drain_control.frame_slice[1]$_DFFE_PN0P_/Q -> u_realign_buffer.g_pins[1].din[52]$_DFF_P_/D
   SRAM access        +0.629   848 um  u_realign_buffer.u_realign2.u_macro/A_DOUT[63] -> u_mbist_engine.dout_capture[191]$_DFF_P_/D
   ports              +0.049  1657 um  row_sync -> u_row_sequencer.period[15]$_DFFE_PN0P_/D

The placed top's logic bunched mid-strip: the four line intakes had their median at x = 3.8 mm,
2.8 mm from ``u_slice0``'s and ``u_slice3``'s line pins, and the interpolators sat 1.3 to 1.8 mm
from the packer. The layout picture of the placed trial top is ``images/surcoat_tdi_trial_placed.png``.

**The partition closes as it is.** Run 125 went through every stage at 8.695 ns: +0.012 ns after
the clock tree, +0.077 ns after the global route's repair, +0.123 ns routed and extracted, and
+0.067 ns setup and +0.076 ns hold on its final level. Its SRAMs are clocked 1.1 ns ahead of the
registers that capture DOUT, which is what closes the SRAM read path at the new period. Its
clock report fails the new slew limit: 197.5 ps at the SRAM clock pins at the slow corner, and
148.5 ps at the registers.

**The top's routed level.** Run 126 followed the flow's stages:

.. list-table::
   :header-rows: 1

   * - stage of run 126
     - worst setup, slow corner
   * - placed, ideal clocks
     - -0.018 ns
   * - clock tree built, then repaired
     - -2.410 ns, then -0.913 ns
   * - global route, then its repair
     - -1.016 ns, then +0.018 ns
   * - the same routes after legalization and the antenna diodes
     - -2.660 ns
   * - a fresh global route of that database
     - -0.171 ns
   * - routed and extracted (``Routed, before ECO``)
     - -2.340 ns

The routed level had 157 pins over the slew limit, up to 7.28 ns. Two causes showed in them:

- Nets from the partitions' outputs. A partition drives every output through ``sg13g2_buf_2``,
  which the top's repair neither sizes nor buffers. ``u_intake1.line_data[57]``, from
  ``u_slice1``'s south edge to the intake 1.6 mm east, reached 4.69 ns of slew, and the global
  route's estimate had already put it at 3.35 ns.
- Nets that the router took far round. ``u_intake1.g_entry[1].u_entry_gate.enable`` joins cells
  within 0.55 mm and was routed over 3,881 um; ``band3_word[20]`` joins cells 0.78 mm apart and was
  routed over 3,560 um. The global route needed 20 extra passes to clear its overflow in the
  crowded middle of the strip.

The stage's own estimate after legalization and the diodes (-2.660 ns) was within 0.32 ns of
the routed figure, while a fresh global route of the same database (-0.171 ns) missed it by
2.2 ns. The miss of the stage's repair therefore comes from what follows it: legalization moved a
repair cell 367 um, onto routes that the repair never saw.

**Fixes taken into the next run** (``doc/plan.rst``, sections Timing at 115 MHz and Top regions):

- RTL: the partitions' idle flags registered at the top, a copy of each band's fraction in its
  interpolator, the frame's words in a register of the drain, and each line intake presenting its
  words only while the frame is on its slice (the drain ORs the four).
- Floorplan: global placement holds each line intake in a 400 x 100 um box under its partition's
  line pins. A first version also held the output path and the control units in regions of
  their own and read -2.99 ns placed, with an interpolator spread over its 3.3 mm region; those
  two regions were dropped.
- Flow: a ``sg13g2_buf_8`` at each partition output, a second setup repair at the global route
  after legalization and the diodes, each SRAM's clock pins behind a buffer of their own, a diode
  beside each SRAM clock pin, and gain-sized fanout buffers at the top.

**Runs 127 to 131: the fixes, one class at a time.** Each run started from the one before, and
each stopped as soon as it showed the next cause.

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - what it showed
   * - 127, top, commit 6dc772b
     - idle flags, fraction copies and frame words registered; intakes, output path and
       control units in regions; partition outputs not yet buffered
     - placed -2.991 ns. Interpolator 0 spread over its 3.3 mm region (fraction copy to
       multiplier 3.2 mm), ``out_ready`` to the packer -0.747 ns, the frame's slice to the frame
       words -0.703 ns through a 256-bit select across the strip. Stopped after placement.
   * - 128, partition, commit 70a998f
     - SRAM clock buffers, SRAM clock diodes, the second global-route repair
     - global route +0.084 ns, routed and extracted +0.177 ns, final +0.149 ns setup and
       +0.079 ns hold. Clock report at the slow corner: registers 137.9 ps, SRAM clock pins
       55.5 ps (197.5 ps in run 125), register skew 0.360 ns.
   * - 129, top, commit 70a998f
     - intakes alone in regions, intakes gated by their own selects, partition output buffers
     - placed: every class met but ports, -0.766 ns from ``out_ready`` to the packer's skid data
       registers 1.0 to 1.6 mm away. Clock tree: ``stat_latency_max`` of ``u_slice3`` to the
       register read multiplexer -1.369 ns across 6.3 mm. Stopped in the global route.
   * - 130, top, commit 833bd4a
     - skid data loaded without ``out_ready``, clock leaves sized at 12 fF
     - the clock-tree stage stopped with ODB-1200: the tree had left ``u_realign0``'s
       ``A_BIST_CLK`` on another net than its ``A_CLK``, and the SRAM clock buffer took both.
   * - 131, top, commit f2c2c9e
     - frame error and latency flags registered with the idle flags
     - clock tree built -1.615 ns, repaired -0.005 ns. Stopped in the global route to free the
       machine for the release run.

The SRAM clock buffer now takes each net of an SRAM's two clock pins apart (commit 5e9fe0a).

**Run 128's sign-off.** ``signoff run signoff/tdi_slice.toml`` on run 128's partition ended in
``SIGNOFF FAIL tdi_slice: 29 passed; failed: record``. Every check of the design passed, slack (84
of 84 items), clocks, electrical, DRC, LVS, IR and power among them, with +0.149 ns setup, +0.079 ns
hold and 61.24 mW on the march (goal 64.3 mW). The record check failed because
``runs/signoff.csv`` still holds release 1.2's figures (period 9.523 ns, 55.88 mW, +0.708 ns), which
only a release run at the new grade records afresh.

**Run 132, the release run, stopped.** ``make release`` ran on a clean checkout of 5e9fe0a in
``/work/rel20`` (moved forward to 48a8f31 during the partition's flow, with tests and documents
only), and ``make gds-tdi_slice routed-abstract-tdi_slice gds-surcoat_tdi`` on a second clean
checkout in a folder with a longer path, started 20 s earlier. The partition's databases of the
two checkouts are equal by checksum at every stage from synthesis to the final level
(``1_synth`` 1ae6f708, ``4_cts`` 953ee029, ``5_2_detail_route`` 8727bf8f, ``6_final`` 997db369),
and equal to run 128's. The top's clock-tree stages of the two are equal too, and match run 131's
figures (-1.615 ns built, -0.005 ns repaired).

The top's global route then could not clear its overflow. A trial global route of the placed top
with three overflow passes read:

.. code-block:: text

   Metal3          674275        225338           33.42%             6 /  1 / 14514
   Metal5         1342175        507754           37.83%            10 /  1 / 35805
   Total          3609863        953011           26.40%            21 / 19 / 57992
   [INFO GRT-0018] Total wirelength: 7685186 um

against 3,781,591 um and no overflow for the trial top (run 126). The stage ran 50 extra passes,
started dropping the clock nets' routing rules, and was stopped after 1 h 10 min with the
release's time spent. The cause is the intake regions: an intake under its partition sends its
256 bits of entries across the strip to the drain, where the trial's placement sent the 64-bit
line bus, so the regions quadruple the bits that cross the strip. By data flow an intake belongs
beside the drain, which reads all four bands at once. Commit fbcd519 places the intakes by their
connections again and keeps the other fixes (run 133).

**Not done in this record.** No top of the 115 MHz grade has been routed with the fixes, signed
off or checked with the project's own checks; the release run's sign-off of the top, the flat
timing, the chain flush, the final-netlist MBIST bench, the views and the imaging power were not
reached. The stricter antenna probe was not run on a 115 MHz GDS.

**Run 133, the intakes placed by their connections.** Placed with ideal clocks, every class met
but SRAM access (-0.129 ns, four endpoints); the clock tree read -1.151 ns as built and +0.009 ns
after repair. The run was still in its global route when it was stopped; its routed timing was
not reached.

