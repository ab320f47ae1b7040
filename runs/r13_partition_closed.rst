The partition closed, and the top's ring domain in test mode
============================================================

Both levels were rebuilt from synthesis after the SRAM wrapper's assertion change (commit
09c5f53), with the flow changes of e093f35 and 679138c: runs 22 to 24, and the whole
sign-off runs 25 and 26.

**Partition ECO.** The partition's ECO now repairs slew and load on the extracted wires
before setup and hold. Its first version (run 22) left the antenna diodes on their nets, and
the resizer took them for fanout: it put 26 buffers into 24 nets, among them two slow
``buf_1`` fanout buffers in a select net of the line drain, and the rerouted partition missed
setup by 1.153 ns:

.. code-block:: text

   1.059    8.190 ^ fanout3907/X (sg13g2_buf_1)
   1.123   10.627 ^ fanout3901/X (sg13g2_buf_1)
  -1.153   slack (VIOLATED)   u_line_drain.head_ptr[1] to u_line_drain.line_data[60]

With the diodes off their nets during the repair (run 23) it inserted one buffer, at
``u_sram2``'s address, and the partition ended at +0.438 ns setup (slow) and +0.026 ns hold
(fast) in the flow's final report. Each chain now ends in a port buffer beside its scan
output.

**Partition sign-off (run 25).** ``signoff run signoff/tdi_slice.toml`` ended in
``SIGNOFF PASS tdi_slice: 28 passed`` after 79 minutes on 6 cores, 4,765 s of it in DRC.
Electrical passed 37 of 37 items (the address slew and the five unbuffered scan outputs are
gone), slack 84 of 84 (setup +0.393 ns, hold +0.029 ns), gatesim 24 of 24, LVS, IR, power
(64.69 mW on the march) and DRC. The two electrical rows left ``signoff/pending``. A first
run of the same layout (with those rows still listed) failed electrical only because
nothing failed under them any more, and was stopped. The partition has 16,171 cells after routing (5,295 of them buffers and
delay cells, without 187 antenna diodes and the fill), 60.0% utilization and 0.433 ns of
register skew at the slow corner (``make checks-tdi_slice``).

**Top in test mode.** In run 21 the tree builder had taken the test clock mux's ``clk``
input for a sink and balanced it 7.9 ns into the core tree, so in shift and capture the ring
node ran 3.5 ns after the core registers' mean, and the ring pins, timed against the
``ring_clk`` pin, missed hold by up to 6.9 ns. The clock tree stage now moves the mux's
input up the core tree and gives each ring input ten delay cells (``flow/scripts/surcoat_tdi/test_clock.tcl``):

.. code-block:: text

   Test clock mux: core registers at 5.023 ns, ring registers 1.082 ns behind the mux input, clk input at 7.881 ns, target 3.941 ns
   Test clock mux: clk input moved from delaynet_194_clk to delaynet_224_clk, 30 buffers removed
   Test hold delay lines: 10 of 10 sg13g2_dlygate4sd3_1

The global placement stage also buffers ``test_mode``, which the flow's constraints hold
at 0, so that neither ``buffer_ports`` nor ``repair_design`` had touched its 6.8 mm net.

=============================================  ===================  ===================
top, sign-off                                  run 21               run 26
=============================================  ===================  ===================
hold/removal in shift and capture, ring pins   -6.90 ns             met
port skew of the ring node in shift (slow)     3.51 ns over mean    met
gatesim, from three random starts and all ones 23 of 24 items       24 of 24 items
setup, func, slow corner                       -0.398 ns            -1.450 ns
hold, func, fast corner                        -0.254 ns (218)      -0.091 ns (3)
slew and capacitance misses (slow)             70 and 46            139 and 56
antenna                                        pass                 1 net (ratio 297.7)
=============================================  ===================  ===================

**Top ECO.** The ECO repaired the routed top to +0.015 ns setup and +0.080 ns hold on the
extracted wires and then routed it again, after which the flow read -1.450 ns and sign-off
the same. The worst paths are the interpolators' clock-gate enables from the queue-head
select, behind wire buffers that the repair had inserted:

.. code-block:: text

   2.100   10.981 v _14809_/Y (sg13g2_nand2_2)
   2.060   13.041 v wire6353/X (sg13g2_buf_1)
   0.137   13.178 v u_interp3.u_current_gate.u_cell/GATE (sg13g2_slgcp_1)
  -1.450   slack (VIOLATED)

The repairs' new nets have no extracted parasitics, so the timer took them as ideal wires.
A trial of the ECO in a scratch folder (run 27) timed the repaired top once more on the
placement estimate of every net, which read -0.561 ns setup and -0.067 ns hold where the
extracted timing had read +0.015 ns and +0.080 ns; its second repair then stopped with
EST-0104 (inconsistent parasitics state), since OpenROAD does not mix the estimate with
parasitics read from SPEF in one session. The committed ECO is run 24's. The electrical misses
come from the same nets.

**Own checks of the top (run 24's layout).** Register skew is 0.927 ns on ``clk`` and
1.160 ns on ``tap_tck`` at the slow corner, against the check's 0.5 ns; the ring domain has
0.028 ns. Utilization is 77.3%. The top has 24,913 cells (8,980 buffers and delay cells,
without 2,065 antenna diodes), so the block has 41,084 unique and 89,597 placed cells.

**Queue depth.** With the clock trees, scan, hold and repair cells in, the routed
partition has 16,171 cells at a queue depth of 4. Depth 8 added 2,861 mapped cells at the
first synthesis (``r01_first_synthesis.rst``) and depth 2 took 1,212 away, which puts them
near 19,000 and 15,000 routed, so depth 4 is the one nearest the planned 17,000.

The top's DRC (run 26) was stopped unfinished after about an hour, to make room for the
next ECO.
