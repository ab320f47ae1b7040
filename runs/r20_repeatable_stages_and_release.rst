Repeatable stages and release 1.0
=================================

Runs 67 and 68 had repeated the top exactly, but only from run 57's placement, and run 62 had
not repeated run 57 across sessions. This record covers the first two clean checkouts of the
fixed fast-corner parasitics (runs 70 and 71, stopped), the cause of the difference between
them and its fix, and the release run from a clean checkout with a second clean rebuild beside
it (runs 72 to 77).

**Fast-corner parasitics.** ``read_extracted`` divided each corner's capacitance factor by the
previous corner's, but ``adjust_rc`` scales the extracted values each time, not the last
corner's. On the partition's run-55 layout the old procedure's fast SPEF totals 226.427 pF and
the fixed one 253.598 pF, equal to the single-corner view's (0.88 of nominal). Every stage that
extracts both corners now repairs hold on the wires that sign-off reads.

**Why two clean checkouts differed.** Runs 70 and 71 were started side by side from clean
checkouts of commit 4b44baa. Their partitions were identical up to detailed placement. From
the clock tree stage on the databases differed, although the DEF files of ``4_cts`` and
``5_1_global_route`` and the routing guides were identical. A dump of every instance in
database order showed why: both runs held the same 1,756 hold cells with the same names,
places and nets, but in a different order.

.. code-block:: text

   run 70, 4_cts, instance 88,516:  hold1782 sg13g2_dlygate4sd3_1 [571680, 994140] MX
   run 71, 4_cts, instance 88,516:  hold1774 sg13g2_dlygate4sd3_1 [544320, 994140] MX

The resizer deletes and creates objects in pointer order, and the database reuses the slots of
deleted objects, so with random addresses the same repair can leave its cells in another order.
The detailed router follows the database order. Its second track assignment pass placed 15,448
and 13,828 wires in run 70 and 15,485 and 13,861 in run 71, and every later stage differed
(setup +0.474 against +0.469 ns, hold +0.027 against +0.029 ns at the partition's final stage).
Routing each run's ``5_1_global_route`` database again reproduced that run's own counts, so the
router itself repeats on a given database.

The flow now starts OpenROAD through ``flow/openroad.sh``, which turns address randomization off
(``setarch -R``) and leaves out the variables that make and the shell set differently from one
call to the next, since the start-up heap must also be the same. Four test runs of the
partition's clock tree stage through it, from two scratch folders and with different make
variables, gave identical databases, where runs 55, 70 and 71 and one more test run, all with
random addresses, gave four different ones. The environment still counts, though: the release
checkout and the second rebuild, whose folders have paths of the same length, agreed with each
other and with run 55 at that stage, but not with the test runs from the longer scratch folders.

**The release run.** ``make release`` ran on a clean checkout of commit 304d296 with ``build/``
empty, from 21:55 to 01:43 (3 h 48 min), with the second clean checkout's ``make signoff`` beside
it at a lower priority. The partition's flow took 21 minutes and the top's 1 h 46 min, on 8
threads each. The partition's sign-off ran beside the top's flow, first recording its figures
and then at the release bars. The top's did the same after its flow, and its release run went
beside the project's checks, the final-netlist MBIST bench and the hand-off views.

.. code-block:: text

   run 72, tdi_slice  Final: slow setup worst 0.438 ns, fast hold worst 0.029 ns
   run 73, top        Routed, before the patch: slow setup worst -0.330 ns, total negative -0.998 ns
   run 73, top        Final: slow setup worst 0.138 ns, fast hold worst 0.108 ns
   run 74, tdi_slice  SIGNOFF PASS tdi_slice: 29 passed (recording the figures)
   run 74, tdi_slice  SIGNOFF PASS tdi_slice: 30 passed (release bars)
   run 75, top        SIGNOFF PASS surcoat_tdi: 30 passed (recording the figures)
   run 75, top        SIGNOFF PASS surcoat_tdi: 31 passed (release bars)

The partition came out identical to run 55's (the same GDS by ``strmcmp``), so its sign-off
figures equal run 63's. The top's flow gave run 67's figures up to its detailed route (global
route estimate -0.190 ns, routed -1.118 ns). From the ECO on, which now reads the fast corner's wires
at 0.88 of nominal, it differs: the routed level before the patch read -0.330 ns
(run 67: -0.332 ns), the patch's three rounds held setup within 0.009 ns once routed, and the
top ends with 24,645 cells (run 67: 24,698) and 2,392 delay cells (2,428).

Figures of the top from sign-off, flat timing and the clock report, run 69 (on run 67) against
run 75 (on run 73):

==========================================  ==============  ==============
figure                                      run 69          run 75
==========================================  ==============  ==============
setup slack, slow corner (ns)               +0.189          +0.138
hold slack, fast corner (ns)                +0.083          +0.085
port-register skew, func / shift (ns)       0.165 / 0.259   0.171 / 0.271
clock-pin slew (ps)                         76              77
IR drop, VDD / VSS                          0.82% / 0.74%   0.82% / 0.74%
power (mW)                                  304.4           304.5
standard-cell area (um2)                    573,467         572,365
flat timing, setup / hold (ns)              +0.189 / +0.038 +0.138 / +0.038
own clock report, clk / tap_tck, slow (ns)  0.416 / 0.437   0.377 / 0.406
==========================================  ==============  ==============

The chain flush passed through all chains of both levels (24 chains, 21,637 bits and 20,075
registers through the top), the TopMetal2 check passed, and the final-netlist MBIST bench
passed its 832 checks, with two passes taking 20,559 cycles to done and the six injected
faults reported at their macros and addresses. ``make views`` wrote every hand-off view with
its manifest, and ``make views-check`` passed in every mode at both corners, with the views' setup within 6 ps of flat timing, and read both LEFs back.

**The second clean rebuild.** The second checkout (runs 76 and 77, at a path of the same
length) gave databases identical byte for byte to the release run's at every stage of both
levels but one, and GDS files that differ only in their time stamps (``strmcmp`` finds no difference).
One stage left a trace of the old cause: the top's ``5_1_global_route`` databases differ in one
entry of an internal list, with identical DEF files and routing guides, and the databases are
identical again from the detailed route on. Its ``make signoff`` took 3 h 35 min at a lower
priority. Its sign-off read the same figures and ended in ``SIGNOFF PASS tdi_slice: 30 passed``
(with the extra DRC rules) and ``SIGNOFF PASS surcoat_tdi: 31 passed`` (run 77).

**Top mutant 21.** The mutant holds ``u_interp_control.idle`` at 1 in ``output_idle``. Every use
of ``output_idle`` is combined with all four partitions' idle flags in the same cycle, and a run
start or a march also needs no run active. Outside a run the interpolator is always empty, so
the only way to see the mutant is a status read during a run, in a cycle where all partitions
are idle, every intake is empty, the drain is idle, the packer is empty and the interpolator
still holds a column. A cover on a cut of the top's output path, with the partitions' buses
left free and the round shortened to 2 words, reached that state at step 81 (19 s, SBY): one of
the last groups of a round reaches its intake a cycle late, its event lands with the queue
empty and leaves a gap in the column stream, and ``out_ready`` falls for a cycle with the gap
inside the pipeline. So the other three terms do not imply the interpolator's idle flag at
that cut.

The real partitions did not deliver a group late after word 0 of a round in any run we made.
Probes in a scratch copy of the testbench, over the 12 runs of the bench, 3 more bursty seeds
and a workload run with buses 1 to 3 skewed by 30 cycles, found every group after word 0 in its
intake at least 8 cycles before its frame could start, and the state above was never reached.
The mutated RTL passed all 12 runs. A proof would need the partitions' drain rate, which the
specification does not state, as an assumption, or the whole top with its four partitions; a
top-side proof with that assumption (ABC PDR) gave no result in 20 minutes. The mutant stays
a survivor with neither a test nor a proof.

**What was not done.** The global route estimate still misses the routed top by 0.93 ns; no
fix was tried. The release's top was not probed with the stricter antenna deck. The mutant
survivors other than 21 are unchanged and proven as before.
