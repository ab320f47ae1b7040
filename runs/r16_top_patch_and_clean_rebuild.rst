The top's patch on its extracted routed level, and a rebuild from a clean checkout
==================================================================================

Run 34 left the top 1.058 ns short of setup, with 43 slew and 3 load misses on a few long
nets, two clock buffers over the fanout limit, slow clock edges on eight TAP registers and
on ``u_realign1``, and 0.022 ns of hold missing in shift and capture. Each of them sits on a
few nets, but the top's ECO routes the whole level again after it repairs, and its estimate
reads about 0.9 ns more optimistic than the extracted wires. This record covers a new stage
that repairs the extracted routed level and routes only what it touched (runs 41 to 45), the
first ``make signoff`` from a clean checkout (runs 37 to 40) and the sign-off runs that
followed (runs 46 to 48).

**Clean rebuild.** ``make signoff`` ran from a clean checkout of commit c2b10f1 (runs 37 and 38
for the two levels' flows). Both levels went to GDS and views in 1 h 25 min on 8 threads, and
sign-off passed the partition (run 39, 27 checks, DRC with the extra rules among them). The
rebuild did not give the layouts of runs 23 and 34, which were made at earlier commits and
carried through later ones by our stage keys. The partition came out with more setup slack
than run 23, and the top with less hold:

.. code-block:: text

   run 37, tdi_slice  Final: slow setup worst 0.498 ns, fast hold worst 0.025 ns
   run 38, top        Final: slow setup worst -0.813 ns, total negative -1.670 ns
   run 38, top        Final: fast hold worst -0.288 ns, total negative -8.085 ns

From here on the partition's figures are those of run 37's layout, which the repository
builds, and the top's patch was taken on to run 38's top.

**Why the router rejected its own wires.** The earlier attempts to route only the repaired
nets (``r15_top_control_copies_and_grid.rst``) failed with DRT-1010 at pin-access jogs and
then with over 350,000 violations after the first optimization iteration, 67,620 of them
minimum-area ones on Metal2. Both ran the
extraction in the session that routed. Extraction rewrites the wires of its session and
drops the router's patches, which is also why the final stage writes its database before it
extracts. The patch therefore extracts in a session of its own and reads the SPEF files into
a fresh session of the routed database. No DRT-1010 has been seen since, and the detailed
router routed the touched nets among the kept wires of all others, from a few thousand
violations in its first iteration down to none in every round.

**The patch stage.** ``5_4_patch`` (``flow/scripts/surcoat_tdi/patch.tcl``) runs three rounds,
each an extraction session and a repair session (``patch_round.tcl``):

- a lockup latch whose clock arrives over 0.5 ns after that of its nearest lockup latch on
  the same clock takes that latch's clock net. ``scan_lockup_23`` was clocked from the
  register tree over four wire buffers, 1.8 ns (run 34) or 2.5 ns (run 38) later than
  ``scan_lockup_22`` beside it, and its half-cycle path into ``u_slice3`` missed by 0.17 ns.
  Its old wire buffer, which then drove nothing, is removed;
- a clock buffer over the fanout limit, or whose far sinks see more slew than the limits
  (150 ps at the typical corner on register clock pins, about 0.17 ns at the slow corner, and
  the SRAMs' 0.38 ns at the fast corner), gets a twin of its size beside the far group of
  its sinks, split at the widest gap;
- slew and load are repaired with the antenna diodes on their nets and the fanout limit
  lifted, then setup, hold, and hold again with ``test_mode`` at 1, where the ring node runs
  on ``clk`` and the core's handshake into its synchronizer is a path within ``clk``;
- a driver still over its slew or load limit on the extracted wires becomes a ``buf_16``, or
  gets one beside it (beside the pin for a partition output). The resizer sizes its repairs
  on its own estimate, and a few long nets carry several times that once routed
  (``band3_word[12]`` has 0.73 pF on 0.8 mm), so it does not see them as violations;
- only new, resized, moved or reconnected cells are placed, and only their nets are routed
  again, with up to three rounds of antenna repair.

Each later round repairs the nets that the round before made, which it could time only as
ideal wires.

**Runs.** Slew and load misses are counted by the final stage's report at the slow corner
(sign-off counted the same 43 and 3 on run 34).

===  =================================  =============  =============  ===========  ===========
run  patch                              round 1,       final setup    final hold   slew / load
                                        routed (ns)    (ns)           fast (ns)    misses
===  =================================  =============  =============  ===========  ===========
34   none (the ECO's output)            none           -1.058         +0.038       43 / 3
41   one round, diodes off, run 34      none           -0.036         +0.036       24 / 10
42   two rounds (3266d83), run 34       -2.743         +0.137         +0.005       18 / 14
43   small buffers left out, run 38     -1.324         -1.100         +0.052       13 / 0
44   delay cells left out too, run 38   -1.228         -0.382         +0.059       0 / 0
45   third round on run 44 (c8b90ac)    -1.228         -0.192         +0.059       0 / 0
===  =================================  =============  =============  ===========  ===========

Run 41 was a trial in a scratch folder. Taking the antenna diodes off their nets during the
repair dropped the extracted wires of every net that carried one, so the repair saw those
nets as short and left 24 slew misses. Run 42 repaired with the diodes on, and the first
round put ``buf_1`` cells onto nets of up to 0.6 pF that it timed as ideal; the second round
resized them and met setup. Run 43 left ``buf_1`` and ``buf_2`` out, and the resizer took
``dlygate4sd3_1`` delay cells as its next buffers, two in series on a select net
(1.19 and 1.36 ns):

.. code-block:: text

   1.186    8.911 ^ fanout7733/X (sg13g2_dlygate4sd3_1)
   1.355   10.266 ^ fanout7732/X (sg13g2_dlygate4sd3_1)
  -1.100   slack (VIOLATED)   u_drain_control.frame_slice[0] to u_realign_buffer.g_pins[2].din[20]

Run 44 also leaves the delay cells out until the hold repair, and puts a ``buf_16`` at the
partition output pins whose long nets read up to 4.1 ns of slew in run 43. It left no slew or
load miss, but its second round came back at -0.382 ns, behind a hold delay cell that the
test-mode hold repair had put onto a path from ``u_slice3/stat_idle`` into the configuration
registers. A third round repaired 29 nets and came back at -0.192 ns (run 45), and a fourth
repaired 24 and came back at -0.210 ns, so the stage runs three rounds (commit c8b90ac). The
third and fourth rounds ran as separate sessions on run 44's database, with 6 and 8 threads,
and the third round's database was then taken as the stage's output under its new key; the
stage has not been run in one piece with three rounds. The final stage, GDS and views were run on it.
Run 45's worst path still runs through a hold delay cell:

.. code-block:: text

   0.672   10.030 ^ hold7741/X (sg13g2_dlygate4sd3_1)
  -0.192   slack (VIOLATED)   u_slice3/stat_idle to u_config_regs.run_fraction[26]

**Sign-off.** The partition's whole sign-off passed on run 37's layout with the testbench of
commit 731b4f6 (run 46, ``SIGNOFF PASS tdi_slice: 27 passed``, setup +0.453 ns, hold
+0.028 ns). The top's ran on run 45's layout (run 48) and on run 42's (run 47):

=============  ==================================  ==================================
check          run 47 (patch on run 34)            run 48 (patch on run 38, run 45)
=============  ==================================  ==================================
slack          setup +0.161 ns, hold +0.024 ns,    setup -0.192 ns on 2 endpoints,
               met in every mode                   hold met in every mode
electrical     18 slew and 14 load misses          10 ports without a buffer only
clocks         port skew 0.63 ns (5 registers)     port skew 0.78 ns (5 registers),
                                                   1.57 ns in shift against 1.2 ns
gatesim        24 of 24                            12 of 24
mutants        27 of 30, 20 of 20                  27 of 30, 20 of 20
DRC, LVS, IR   pass                                pass
=============  ==================================  ==================================

Run 48's gate-level runs of the final netlist fail from one random start state (seed2): the
partition's write-back assertion in ``u_slice1`` bank 0 fires at 5 ns, in the first clock
cycle, and the bench stops there. The runs of the synthesized netlist pass, and so did every
run on run 42's layout (run 47); run 40 failed the same way on run 38's top before the
patch. We have not found why these netlists differ there. The assertion is not held off
until the partition's reset has been seen, and changing it would rebuild the partition's
flow, so it was not done in this run.
The ten ``scan_out`` ports were driven straight from partition pins in run 36 too, under the
electrical row that then covered the slew misses.

The own checks on run 45 (``make -k checks-surcoat_tdi flat-timing checks-selftest``): the
chain flush passes (24 chains, 21,637 bits), TopMetal2 spacing passes, every self-test fails on
its damaged input, the clock report fails (register skew 2.103 ns on ``clk`` and 0.638 ns on
``tap_tck`` against 0.5 ns) and flat timing reads -0.271 ns of setup at the slow corner in
func, capture and mbist, with hold met.

**What is still open.** The first round of every run lost 1.2 to 2.7 ns once its new nets
were routed, and only the later rounds brought most of it back. The test-mode hold repair
puts delay cells onto paths that are critical for setup in the functional mode, which it
does not time in that session. The stage has no check that its last
round's routed result meets timing before the final stage; the final stage's report and
sign-off are that check. The port registers' skew (five SRAM capture registers behind a
1.2 mm clock wire) and the project's own clock skew report are not addressed by the patch.
