Chain heads near the mean clock arrival, and sign-off of the clean rebuild
==========================================================================

Run 54 left the top with one open sign-off check: the skew of its port registers. This record
covers runs 58 to 62. It also covers a look at which of the flow's stages rebuild the same
layout from the same inputs.

**Which registers were over.** Sign-off compares each register on a port path with the mean
arrival of all the core clock's registers. The rule is 0.5 ns in func, capture and mbist,
and 1.2 ns in shift. A scan input feeds the first register of each chain, so in every mode
the 24 chain heads are port registers. In shift every register with an asynchronous reset is
one as well, because ``test_mode`` passes ``rst_n`` straight to them. Run 54's five worst
registers in func were the heads of chains 4, 6, 16, 17 and 18. These were SRAM capture
registers of ``u_mbist_engine`` and pin registers of ``u_realign_buffer.g_pins[0]``, 0.58 to
0.78 ns after the mean. The stitch picks each head by placement, nearest the scan input,
before the clock tree exists.

**Chain heads in the patch.** The first two rounds of the top's patch now read the routed
tree before they repair anything (``flow/scripts/surcoat_tdi/port_clocks.tcl``). Where a
chain's head is clocked more than 0.3 ns from the mean, the script looks at the chain's first
80 registers. It takes the nearest one that is on ``clk`` and clocked within 0.15 ns of the
mean. That register moves to the front: scan input, then the new head, the old head, and so
on. The register before its old place then feeds the one after it. Each link is moved at its
first private pin, so the hold buffers of a link stay with it. A synchronizer's first stage
and the register it feeds keep their places. The round's own repairs and the two later
rounds repair the moved links on their extracted wires. The chain keeps its length and its
lockup latches. The top's chain file is now written from the final database.

On the clean rebuild's ECO database (run 57's ``5_3_eco``), round 1 moved five heads:

.. code-block:: text

   Port clocks: 4159 registers on clk, late arrival 5.062 ns on average
   Port clocks: latest register u_config_regs.run_fraction\[5\]$_DFFE_PN0P_ at +1.037 ns from the mean
   Port clocks: chain 16 starts at u_intake3.g_entry\[2\].entry\[62\]$_DFF_P_ (-0.045 ns) instead of
     u_mbist_engine.dout_capture\[156\]$_DFF_P_ (+0.620 ns), which came 40 places later, 37 um away
   Port clocks: chain 17 starts at u_intake3.g_entry\[1\].entry\[60\]$_DFF_P_ (-0.061 ns) instead of
     u_mbist_engine.dout_capture\[188\]$_DFF_P_ (+0.636 ns), which came 39 places later, 28 um away
   Port clocks: chain 18 starts at u_interp3.g_queue\[1\].entry\[58\]$_DFF_P_ (-0.074 ns) instead of
     u_mbist_engine.dout_capture\[177\]$_DFF_P_ (+0.616 ns), which came 19 places later, 77 um away
   Port clocks: chain 4 starts at u_realign_buffer.pin_men\[2\]$_DFF_PN0_ (-0.120 ns) instead of
     u_realign_buffer.g_pins\[0\].addr\[6\]$_DFF_P_ (+0.601 ns), which came 2 places later, 21 um away
   Port clocks: chain 6 starts at u_mbist_engine.g_macro\[1\].group_mismatch\[5\]$_DFF_P_ (-0.120 ns) instead of
     u_realign_buffer.g_pins\[0\].din\[50\]$_DFF_P_ (+0.609 ns), which came 37 places later, 38 um away
   Port clocks: 5 chain heads moved

These are late arrivals at the slow corner. They read about 5% above sign-off's figure, which
is midway between the early and late arrivals, so the script scales its limits by 1.05. Round 2
moved no head. The patch and the last ECO ran as before (run 59):

=====================================  ==================  ==================
figure (extracted, slow unless named)  run 57              run 59
=====================================  ==================  ==================
setup worst, slow corner               +0.083 ns           +0.114 ns
hold worst, fast corner                +0.061 ns           +0.078 ns
chain heads over 0.3 ns from the mean  5                   0
latest register from the mean          +0.90 ns            +0.887 ns
=====================================  ==================  ==================

The chain flush passes on run 59's final netlists with the new chain file (24 chains, 21,637
bits).

**Sign-off of the clean rebuild.** The partition's layout from the clean checkout (run 55) had
never been signed off. Its whole sign-off passed (run 58, commit dc0d42a):

.. code-block:: text

   PASS  slack        84 of 84 items passed
   PASS  clocks       20 of 20 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS tdi_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Its setup slack is +0.393 ns against run 52's +0.453 ns on run 37. Hold is +0.029 ns, and it
draws 64.69 mW. The top's whole sign-off on run 59 (commit 3ad71e3) first ended in ``SIGNOFF
FAIL``, but every port-skew item passed. The clocks check failed only on the pending row,
which no longer matched a miss. With that row removed, the whole run passed (run 60, commit
9d959f1):

.. code-block:: text

   PASS  slack        84 of 84 items passed
   PASS  clocks       38 of 38 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS surcoat_tdi: 30 passed; not applicable: frozen, rebuilt, faults, record

====================================================  ==================  ==================
sign-off figure (slow corner unless named)            run 54 (run 51)     run 60 (run 59)
====================================================  ==================  ==================
setup worst                                           +0.188 ns           +0.114 ns
hold worst, fast corner                               +0.044 ns           +0.067 ns
port-register skew, func (limit 0.5 ns)               0.781 ns            0.254 ns
port-register skew, shift (limit 1.2 ns)              1.574 ns            0.847 ns
register skew on clk (clock_skew_ns)                  2.070 ns            1.375 ns
IR drop, VDD and VSS (limit 1.2%)                     0.83%, 0.79%        0.83%, 0.79%
power, MBIST workload                                 309.5 mW            309.4 mW
====================================================  ==================  ==================

In func the port register furthest from the mean is now ``u_row_sequencer.periods_to_start[14]``,
0.254 ns early. In shift it is ``u_config_regs.run_fraction[5]``, 0.847 ns late behind the
same long wire as before, with 0.35 ns left. The mutant survivors are the same as before
(6, 9 and 21 at the top; 7, 10, 99 and 102 in the partition).

**The chain flush in chain order.** Before this, the flush compared only each chain's output
with its input after the listed number of shifts. It therefore passed run 59's netlists with
the chain file of the stitched database, whose first five heads the patch had since moved.
The bench now also reads the output of every scan register that the chain file lists, at
eight cycles in a row. It expects at each register the bit that went in at that register's
place. Two registers listed the wrong way round hold the same bit at a given cycle half the
time, so a single reading would miss such a swap in one case out of two; eight readings miss
it in one case out of 256. On run 59
the flush passes with the chain file of the final database: 24 chains, 21,637 bits at the
outputs and 20,075 registers in order. With the stitched database's file it fails on chains
4, 6, 16, 17 and 18, exactly the five whose heads moved. Its self-test in CI now also swaps
two neighbouring registers of the partition's chain 2 in the chain file, and the flush must
fail on that chain alone.

**The project's clock report** still fails at the top, on its own 0.5 ns limit. It reads
1.375 ns of register skew on ``clk`` and 0.567 ns on ``tap_tck``, against 2.103 and 0.638 ns
on run 51. The earliest registers are the pin registers of ``u_realign_buffer.g_pins[2]``,
behind their clock gate, 0.53 ns before the mean. The latest are the few leaves on long wires,
up to 0.85 ns after it. The gated branches of the realignment pins sit either side of the
mean: the tree builder balances gated branches only coarsely. This limit is the project's own,
not the specification's. Sign-off's port-register rule is met with the margins above.

**Which stages rebuild exactly.** An earlier record said that the partition's clock tree stage
gave a different tree from the same input. That was read from the databases' checksums, and
it was wrong. We ran the partition's ``4_cts`` four more times from run 55's detailed placement,
twice on 8 threads and twice on 1. We wrote each result as DEF and compared the files. All
four DEF files are identical, to each other and to runs 37 and 55. The binary databases of
runs made on 1 thread differ from each other all the same, so a checksum of the database says
nothing here. ``5_1_global_route`` also matches run 37's, in DEF and in its routing guides.
``5_2_detail_route`` run twice more on 4 threads gave run 55's DEF exactly. Run 37's detailed
route, made in an earlier session from the same key, DEF and guides, differs from all three.
That layout therefore came from a routing that no run on this machine gives today. We have not
found the cause.

The top behaves differently (run 62). We ran its ``4_cts``, ``5_1_global_route`` and
``5_2_detail_route`` again on 8 threads from run 57's detailed placement. The clock tree and
the global route came out with the same cells, nets, placement and routing guides. Their DEF
files differ only in the order in which cells are listed on the supply nets. The detailed
route then differs: the rerun's layout has 101 antenna diodes where run 57's has 113, and
different wires. So a clean checkout does not rebuild the top of runs 57 and 59 exactly, even
on this machine. The top signed off here is run 59, whose stages up to the ECO are those of
run 57. Another rebuild would need its own sign-off run. The partition's layout of run 55
rebuilds exactly on this machine.
