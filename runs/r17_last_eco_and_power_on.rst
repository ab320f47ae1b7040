The top's last ECO, the bench's power-on, and a trial on the late clock leaves
==============================================================================

Run 48 left the top with four sign-off misses: setup (-0.192 ns on two endpoints), ten
``scan_out`` ports with no buffer, the skew of a few port registers, and gate-level simulation
of the final netlist from one random start state. This record covers runs 49 to 57.

**Gate-level runs from seed2.** The failing runs stop at 5 ns, the first clock edge:

.. code-block:: text

   [5000] %Error: bank_datapath.sv:189: Assertion failed in
     surcoat_tdi_tb.dut.u_u_slice1.g_bank[0].u_datapath: bank_datapath 0: word written back
     more than 7 cycles after its arrival

The bench pulls ``rst_n`` low at 1 ns, and the top's ``u_core_reset_sync`` clears at once.
When its output register powered up low, though, its output does not fall, so the partition's
own ``reset_sync`` sees no falling edge and keeps its random start value up to the first clock
edge. The bank's assertion, which judges only while that reset is high, then reads the random
pipeline registers at that edge. The synthesized netlist and run 42's layout gave other start
values, which is why they passed. Nothing in the design is wrong here: in silicon the
asynchronous reset acts on its level. The bench now holds the design's assertions off
(``$assertoff``) from time zero until 30 clock cycles into the first power-on reset, and
turns them on while the reset is still held (commit 3317aff). Bench and gatesim on run 45's
netlists then passed 17 of 17 and 24 of 24 (run 50), and the partition's whole sign-off
passed again with this bench (run 52).

**The last ECO.** The worst path of run 45 ran through ``hold7741``, which a hold repair of
the patch had put on the net from ``_18312_`` when an earlier round's wires made it look
short. On run 45's extracted wires the hold path through it had 0.538 ns to spare, and the
cell itself took 0.237 ns at the fast corner and 0.672 ns at the slow one. A new stage,
``5_5_final_eco`` (``flow/scripts/surcoat_tdi/final_eco.tcl``), extracts the patched top in a
session of its own and then, in a fresh session on those SPEF files:

- takes off every delay cell on a setup-failing path whose hold slack, less the cell's fast
  delay, stays above the 0.15 ns ECO hold margin with ``test_mode`` at 0 and at 1;
- puts a ``buf_4`` at every output port that a partition pin drives. The stitch joins the
  last segment of ten chains straight to their ``scan_out`` ports, and the other fourteen had
  buffers from the repairs of long nets;
- routes the 21 touched nets among the kept wires, with one antenna round.

.. code-block:: text

   Last ECO: hold7741 removed from the path to u_config_regs.run_fraction[26]$_DFFE_PN0P_/D
     (-0.192 ns), hold 0.538 ns less 0.237 ns
   Last ECO: 10 output ports buffered
   Final: slow setup worst 0.128 ns, total negative 0.000 ns
   Final: fast hold worst 0.059 ns, total negative 0.000 ns

The stage ran twice with the same script on 8 threads (run 51, and again for the committed
commit 9b6d998), and its key, and so the final stage's, came out unchanged.

**A trial on the late clock leaves (run 53, not adopted).** The port registers' skew comes
from the top's register tree, whose leaves east of 4.4 mm hang off long wires back from the
tree's middle: ``clkbuf_leaf_105_clk_regs`` was clocked at 6.73 ns behind 1.9 mm of wire
buffers, and five leaves over the SRAM capture registers of ``u_mbist_engine`` at 5.65 to
5.89 ns behind a 0.6 mm wire, against a mean of 4.98 ns over the 204 port registers (our
own reading at the slow corner; sign-off reads 4.835 ns). In a copy of the build we let the
last ECO move each late leaf onto the tree net that put it nearest the mean, within the setup
slack of its registers, then repair hold. Seven leaves moved, the hold repair inserted 77
cells and the extracted result read:

=====================================  ==================  ==================
figure (slow corner unless named)      run 51              run 53 (trial)
=====================================  ==================  ==================
setup worst                            +0.128 ns           +0.062 ns
hold worst, fast corner                +0.059 ns           -0.008 ns
port registers over the mean + 0.5 ns  5                   2
clk registers over the mean + 1.0 ns   10                  0
=====================================  ==================  ==================

The two registers left over are pin registers of ``u_realign0`` behind the clock gate of
``u_realign_buffer.g_pins[0]``, whose subtree has no earlier net; moving the gate's clock
would take hold from the SRAM's inputs, whose budget the delay cells already fill. The
trial's hold repair also worked on the moved leaves' estimate without their new wire, and
missed by 8 ps. The trial stays out of the flow.

**Sign-off.** The partition's whole sign-off ran again with the new bench on run 37's layout
(run 52, commit 3317aff) and passed, with the same figures as run 46. It ran in a checkout
without the locked limit files beside it, so its lock check did not apply; run 54 and CI
compare them:

.. code-block:: text

   SIGNOFF PASS tdi_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults

Run 49, a whole run of the top on run 45's layout at commit ca7f6ea, was stopped when the
last ECO replaced that layout. The first run on run 51's layout started while run 52 was still
writing its report, so the top's LVS found no sign-off of the partition and ended in an error,
and a second start was stopped so that the figures could be recorded. Run 54 is the third
start, at commit a45124d with ``--record``:

.. code-block:: text

   PASS  slack        84 of 84 items passed, 538 s
   PASS  electrical   37 of 37 items passed
   PASS  gatesim      24 of 24 items passed
   OPEN  clocks       30 of 38 items passed
         fail port_skew/func/slow_1p08V_125C/clk: 0.78109 ns (at most 0.5),
              u_mbist_engine.dout_capture[177]$_DFF_P_/CLK at 5.617, mean 4.836; 5 of 204 over
         fail port_skew/shift/slow_1p08V_125C/clk: 1.5739 ns (at most 1.2),
              u_config_regs.run_fraction[5]$_DFFE_PN0P_/CLK at 6.409, mean 4.835; 7 of 641 over
   SIGNOFF OPEN surcoat_tdi (not signed off): 29 passed; open: clocks; not applicable:
     frozen, rebuilt, faults, record

=================================  ==========================  ==========================
check                              run 48 (run 45's layout)    run 54 (run 51's layout)
=================================  ==========================  ==========================
setup, slow corner                 -0.192 ns on 2 endpoints    +0.188 ns, every mode
hold, fast corner                  +0.044 ns                   +0.044 ns
electrical                         10 ports without a buffer   pass
gatesim                            12 of 24                    24 of 24
clocks                             open                        open, the same figures
DRC, LVS, IR, mutants, coverage    pass                        pass
verdict                            FAIL                        OPEN
=================================  ==========================  ==========================

The own checks on run 51 (``make -k checks-tdi_slice checks-surcoat_tdi flat-timing
checks-selftest``): flat timing across the hierarchy now passes in every mode at both corners
(setup +0.188 ns, hold +0.021 ns), the chain flush passes at both levels (24 chains and 21,637
bits through the top), TopMetal2 spacing passes, every self-test fails on its damaged input,
and the top's clock report still fails (2.103 ns on ``clk``, 0.638 ns on ``tap_tck``).

**A clean rebuild of both levels (runs 55 to 57).** While the sign-off ran, both levels were
built again from a clean checkout of commit 9b6d998 on 8 threads. Every stage key of the
partition was the same as for run 37, and its databases were identical up to detailed
placement, but the clock tree stage gave a different tree, so the partition came out close to
run 37 but not the same:

.. code-block:: text

   3_3_detail_place.odb   md5 f2fa1b93 in both
   4_cts.odb              md5 33add1a4 (run 55), ab49118a (run 37)
   run 55  Final: slow setup worst 0.438 ns, fast hold worst 0.026 ns
   run 37  Final: slow setup worst 0.498 ns, fast hold worst 0.025 ns

The top then stopped in its ECO (run 56), at the end of an incremental global route that
followed the first repair, after a cell had been moved by 371 um:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion.
   Error: eco_route.tcl, 81 GRT-0116

The full route before it had no overflow, and the script routes the whole level again right
after, so both incremental routes now allow congestion and only report it (commit 9f59dc7).
The top went on from its ECO on run 55's partition (run 57), and the patch ran in one piece
with its three rounds for the first time:

==========================  ==================  ==================  ==================
figure                      round 1             round 2             round 3
==========================  ==================  ==================  ==================
setup before, routed (ns)   -0.583              -0.079              +0.113
nets routed again           1,660               80                  2
clock buffers added         10                  1                   0
==========================  ==================  ==================  ==================

The last ECO found no delay cell to take off, buffered eleven ``scan_out`` ports, and the final
stage read +0.083 ns of setup at the slow corner and +0.061 ns of hold at the fast one. The
port registers' skew is of the same kind as in run 51 (our reading: five registers over the
mean by up to 0.74 ns). No sign-off was run on runs 55 and 57: the partition's takes about two
hours, and the top's needs it first. The signed-off figures above are those of run 37's and
run 51's layouts, which a clean checkout rebuilds only to within the clock tree stage's
variation.
