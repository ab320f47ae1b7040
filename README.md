# SURCOAT-TDI

SURCOAT-TDI is the digital time-delay-integration engine of a four-band CMOS satellite imager, in IHP SG13G2. It adds the eight TDI stage samples of every ground line into 16-bit sums, delays the leading bands so that all four bands of a line leave together, shifts each band cross-track by its sub-pixel fraction and sends the co-registered lines to the serializer. Four copies of the hardened partition `tdi_slice` (four 1024x64 SRAMs each) sit under the top `surcoat_tdi` (three more SRAMs, the row sequencer, realignment, interpolation, output, the configuration ring node and the TAP).

![surcoat_tdi after routing at 8.695 ns, run 155 (this commit): the four partitions along the north edge, the three realignment SRAMs and the top's logic, gathered mid-strip, in the strip below](runs/images/surcoat_tdi_final_r155.png)

The design at this commit is the 115 MHz grade of release 1.2's function: `clk` at 8.695 ns in func, capture and mbist, with LINE_COUNT and IDCODE `32'h25C7D001` in `rtl/` and `tb/`, and the same macros, partition outline and port budgets in nanoseconds. It holds two mends of the core reset. The partition's quiet count after a core reset counts only cycles with `adc<p>_ready` high, so a march accepted in the discard restarts it and no beat of an old row is taken into a new run (commit d5f39de, `make discard-march`). The TAP captures MBIST_STATUS only while its copy of the core's synchronized reset, which a core reset clears at once, shows the core running, so no capture reads done with cleared fail flags (commits d5f39de and a42cee5, `make tap-status-reset`). Every input pin of an SRAM or partition has an antenna diode beside it, and so has every gate that a block output drives (commit 21af117), and the project's antenna check counts the ratios on the GDS with the metal and gates inside the macros (commit da6772e, `make antenna-LEVEL`). Both levels were laid out again with the diodes and signed off at the locked limits: `SIGNOFF PASS tdi_slice: 29 passed` on run 150's layout (run 151) and `SIGNOFF PASS surcoat_tdi: 30 passed` on run 155's (run 156), with setup slack of +0.050 and +0.173 ns at the slow corner and hold slack of +0.053 and +0.063 ns at the fast corner. The project's own checks of those layouts pass (run 157): the clock reports, TopMetal2 spacing, the antenna check (worst ratio 200.6, none over 220), the chain flush, flat timing across the hierarchy (+0.173 ns setup, +0.048 ns hold), the final-netlist MBIST bench, the hand-off views and their check, and the imaging power. These are separate runs of the stages and checks, not one `make signoff` on a clean checkout. Release 2.0 is not made: no release run, and so no sign-off at the release bars and no side-by-side table of releases 1.2 and 2.0, was done at this commit. The last release is release 1.2 at 105 MHz.

The work so far, in the order of the speed grade's plan (design specification, sections Timing at 115 MHz and Top regions; review findings S1 to S5 in `doc/design_review.rst`):

| step | state | run |
|---|---|---|
| trial of release 1.2's design at 8.695 ns, path classes (`make paths-LEVEL`) | done: placed +0.023 ns (partition) and -0.018 ns (top); top after its tree -0.913 ns; top routed -2.340 ns | 125, 126 |
| RTL at the cause | partitions' idle, frame error and latency flags registered at the top; each interpolator's own fraction copy; the frame's words registered in the drain; each intake gated by its own frame select; the packer's skid data loaded without `out_ready`; RUN_ACTIVE waits for the last descriptor (S1). Every change names its report in its commit, and the bench, coverage and mutants pass (top 28 of 30 and 19 of 20, partition 28 of 30 and 18 of 20) | 127 to 131 |
| top floorplan by data flow | intakes held under their partitions quadrupled the bits that cross the strip and overflowed the global route (7.69 m of wire against 3.78 m); the intakes are placed by their connections again, and the top so placed was routed in run 142 | 132, 133, 142 |
| global route against routed timing | causes found on the trial top: partition outputs behind `sg13g2_buf_2` (4.7 ns of routed slew), and legalization moving repair cells onto routes the repair never saw (+0.018 ns repaired, -2.660 ns after legalization, -2.340 ns routed). Fixed by a `sg13g2_buf_8` at every partition output and a second setup repair after legalization and the diodes. The partition's estimate came within 0.1 ns of its routed figure (+0.084 against +0.177 ns). The top's did not: its last full global route read -0.278 ns and the routed level -0.974 ns before the ECO (run 142) | 126, 128 |
| deterministic flow | handle sorts replaced by name sorts; the partition's databases of two clean checkouts in folders of different path lengths are equal by checksum at every stage, and so are the top's clock-tree stages | 132 |
| SRAM clock pins | a buffer beside each SRAM's clock pins; partition clock-pin slew at the SRAMs 66.9 ps at the slow corner (197.5 ps in the trial) | 128, 157 |
| antenna diodes at hardened blocks | a diode beside every input pin of an SRAM or partition and beside every gate that a block output drives, renewed after each repair (`flow/scripts/block_diodes.tcl`); the antenna check on the GDS (`make antenna-LEVEL`) reads 200.6 at worst, at a hold cell's input inside the partition, against the limit of 200 and the 220 that may stand, where run 139's partition read 241.2 at an SRAM address pin; no SRAM or partition pin is over 200 | 147 to 157 |
| clock report slew | the project's clock report fails a clock-pin slew over 150 ps at each corner; the top's last ECO puts register clock pins over 142.5 ps behind a leaf buffer (run 152 read 157.9 ps); at the slow corner the top reads 139.0 ps and the partition 147.7 ps | 128, 152, 155, 157 |
| open test items | LINE_COUNT's window pinned on both sides (`make line-count-window`); top mutant 21 proven under a stated output-path contract (`make output-idle-proof`, the contract checked on all 12 bench runs by `make output-idle-contract`); review case S1 as its own bench (`make start-after-run`) | |
| the top's global route | overflow from the gain-sized fanout buffers, which spread 4,913 nets across the strip (5.68 m of wire against 3.45 m without them), removed at the top (commit 24033a2); one full route of the level after the last repair, since the incremental route after a repair stopped on overflow that the full route clears (commit b64f374) | 134 to 142 |
| sign-off of both levels | `SIGNOFF PASS` at both levels at 8.695 ns, and the project's own checks pass on the same layouts (runs 151, 156, 157). Run 143, the top's first recorded sign-off, failed drc when the kernel stopped a deck for memory while a CI run shared the machine, and lvs and levels on run 140's partition report; run 148, the partition's first with the diodes, failed electrical on one buffer's load | 139 to 157 |
| release 2.0 (a release run on a clean checkout) | not done | |

Release 1.2 (105 MHz) is commit 4f2bcd9, with release 1.1's partition and frozen top and the LINE_COUNT ECO on the routed top (`runs/r22_line_count_eco.rst`). It is built by `make release` on a clean checkout of that commit. Under today's lock its own `signoff lock` fails on `tb/surcoat_tdi_tb.sv` and `tb/final/final_mbist_tb.sv`, because its `tb/` holds those files unpatched and applies the patches to copies. Its figures against release 1.1's:

| figure | release 1.1 (runs 99 to 102) | release 1.2 (runs 119 to 124) |
|---|---|---|
| sign-off of the top | `SIGNOFF PASS surcoat_tdi: 30 passed`, 31 at the release bars (run 102) | `SIGNOFF PASS surcoat_tdi_line_count: 31 passed`, 32 at the release bars (run 124) |
| power on the march, goal 274.0 mW | 263.14 mW (run 102) | 263.23 mW (run 124) |
| power in imaging | 232.29 mW | 232.40 mW (`make eco-power-imaging` at commit 4f2bcd9) |
| setup and hold slack | +0.235 and +0.111 ns | +0.234 and +0.120 ns |
| setup slack in shift | +11.89 ns | +11.89 ns |
| flat timing, worst setup and hold | +0.235 and +0.067 ns | +0.234 and +0.079 ns |
| port-register skew and clock-pin slew | 0.245 ns and 102 ps | 0.237 ns and 102 ps |
| register skew, clock report, slow and fast | 0.301 and 0.154 ns (run 100) | 0.292 and 0.154 ns (run 123) |
| IR drop, VDD | 0.71% | 0.71% |
| standard-cell area and utilization | 504,311 um2, 76.7% | 507,234 um2, 76.7% |
| placed cells and registers (sign-off's count) | 25,501 and 4,493 | 25,689 and 4,509 |
| `line_cycles` and `latency_max` | 2,166 and 7 | 2,166 and 7 |
| mutants caught, all and control | 27 of 30 and 20 of 20 | 27 of 30 and 19 of 20, every survivor in release 1.1's logic and none in the new logic |
| scan chains | 24 chains of 836 or 837 registers | 24 chains of 836 to 845 registers (1.08%) |
| ECO goals |  | no cell moved, 256 added, 79 removed, 0 resized, 637 nets rerouted |
| IDCODE and LINE_COUNT | `32'h15C7D001`, 0x09 reads 0 | `32'h25C7D001`, LINE_COUNT at 0x09 |

Release 1.1 lowered power against release 1.0 with the same RTL, bench, targets, uncertainty, derates and port budgets, on the same die and partition outline: 55.88 mW for `tdi_slice` and 263.14 mW for `surcoat_tdi` on the march, 13.6% under release 1.0 at both levels, mostly from the clock trees, now designed for power at both levels (`runs/r21_clock_tree_power.rst`). Release 1.0 is commit b75152b (runs 72 to 75), and a clean checkout of it signs off both levels again (runs 105 and 106). The table sets releases 1.0 and 1.1 side by side.

| figure | release 1.0 | release 1.1 |
|---|---|---|
| `tdi_slice` power on the march, goal 58.2 mW in 1.1 | 64.69 mW (run 74) | 55.88 mW, -13.6% (run 101) |
| `tdi_slice` power in imaging | 57.64 mW (run 74's layout) | 49.44 mW, -14.2% (run 99's layout) |
| `surcoat_tdi` power on the march, goal 274.0 mW in 1.1 | 304.47 mW (run 75) | 263.14 mW, -13.6% (run 102) |
| `surcoat_tdi` power in imaging | 274.22 mW (run 75's layout) | 232.29 mW, -15.3% (run 100's layout) |
| clock buffers' power on the march, partition and top's own | 13.76 and 11.24 mW, dummy loads in (runs 74, 75) | 5.23 and 5.19 mW (runs 101, 102) |
| setup and hold slack, partition | +0.393 and +0.029 ns (run 74) | +0.708 and +0.077 ns (run 101) |
| setup and hold slack, top | +0.138 and +0.085 ns (run 75) | +0.235 and +0.111 ns (run 102) |
| setup slack in shift, partition and top | +15.67 and +12.71 ns (runs 74, 75) | +15.99 and +11.89 ns (runs 101, 102) |
| flat timing across the hierarchy, worst setup and hold | +0.138 and +0.038 ns (run 75's layouts) | +0.235 and +0.067 ns, register paths +0.083 ns (runs 99, 100) |
| port-register skew and clock-pin slew, partition and top | 0.217 ns, 108 ps and 0.271 ns, 77 ps (runs 74, 75) | 0.095 ns, 88 ps and 0.245 ns, 102 ps (runs 101, 102) |
| register skew, project's clock report, slow and fast | partition 0.433 and 0.182 ns, top 0.377 and 0.163 ns (runs 74, 75) | partition 0.384 and 0.158 ns, top 0.301 and 0.154 ns (runs 99, 100) |
| IR drop, partition and top (VDD, VSS) | 0.077%; 0.82% and 0.74% (runs 74, 75) | 0.047%; 0.71% and 0.61% (runs 101, 102) |
| standard-cell area and utilization, partition and top | 444,523 um2, 60.0%; 572,365 um2, 77.1% (runs 74, 75) | 392,961 um2, 57.9%; 504,311 um2, 76.7% (runs 101, 102) |
| cells after routing, partition and top | 16,171 and 24,645 (runs 72, 73) | 15,504 and 23,612 (runs 99, 100) |
| `line_cycles` and `latency_max` | 2,166 and 7 (runs 74, 75) | 2,166 and 7 (runs 101, 102) |
| mutants caught, partition and top | 28 of 30 and 18 of 20; 27 of 30 and 20 of 20 (runs 74, 75) | the same, with the same survivors (runs 101, 102) |
| chain flush, final-netlist MBIST and TAP bench | pass: 24 chains, 21,637 bits; 832 checks (runs 74, 75) | pass: the same counts (runs 99, 100) |
| views check | pass (runs 72, 73) | pass, with the hold of port paths and of register paths compared apart (runs 99, 100) |
| sign-off | `SIGNOFF PASS` at both levels, and at the release bars (runs 74, 75) | `SIGNOFF PASS` at both levels, and at the release bars (runs 101, 102) |
| stricter antenna probe (outside sign-off) | run 67's GDS: 252.5 inside a partition SRAM, 215.5 inside a top SRAM | run 100's GDS: 239.8 at the clock gate of `u_sram0` in the partition, 220.5 at the clock gate of the realignment SRAM `u_realign1` at the top |

The RTL is frozen at commit 09c5f53. Later RTL changes need a reason from a report, a review or a failing test, named in the commit message. Commit 9a951bc gave each interpolator its own copy of the interpolator control, for the setup misses of run 29, and releases 1.1 and 1.2 changed no RTL of the frozen design. For the 115 MHz grade, commit 70e0a2e applied release 1.2's patches to `rtl/` and `tb/`, and commits 37af61a, 261dee7, f18a3ef, 833bd4a and f2c2c9e change the RTL for the path classes and the review finding that each names.

## Targets and results

The first column gives the 115 MHz grade at this commit, whose two levels were laid out in runs 150 and 155 (the top's last ECO on run 152's patched database), signed off in runs 151 and 156, and checked by the project's own scripts in run 157, each run on its own rather than in one release run. The other columns give the releases signed off at 105 MHz, release 1.1's figures against release 1.0's. Release 1.2's ECO changes the top's timing, power, area, cell and chain figures, which the table at the top gives for the ECO'd top (runs 123 and 124), and leaves the partition and the top's placement of release 1.1 as they are; release 1.2's release run rebuilt both with the same databases and figures (runs 119 to 122). Figures name the run of `runs/runs.rst` that made them. Runs 99 to 102 are release 1.1's release run, `make release` on a clean checkout of commit cfd3c3e: run 99 the partition's flow, run 100 the top's, run 101 the partition's sign-off (recorded, then at the release bars) and run 102 the top's, with the project's own checks, the final-netlist MBIST bench, the hand-off views with their check and the imaging power after them. Runs 72 to 75 are release 1.0's in the same order. Runs 103 and 104 are placed timing on release 1.1's placement, and runs 105 and 106 the rebuild of release 1.0. Timing is on extracted wires at the slow corner (1.08 V, 125 C) for setup and at both corners for hold, with propagated clocks, 5% derates and the specification's uncertainty.

| target (specification) | 115 MHz grade, this commit | release 1.1 | release 1.0 |
|---|---|---|---|
| `clk` 105 MHz (9.523 ns), modes func, capture, mbist | `clk` at 8.695 ns (115 MHz): tdi_slice: sign-off's slack check passes in every mode at every corner (84 of 84 items), worst setup slack +0.050 ns; surcoat_tdi: the same (84 of 84), +0.173 ns, and +0.173 ns across the hierarchy (`make flat-timing`) (runs 151, 156, 157) | tdi_slice: sign-off's slack check passes in every mode at every corner (84 of 84 items), worst setup slack +0.708 ns; surcoat_tdi: the same (84 of 84), +0.235 ns, and +0.235 ns across the hierarchy (`make flat-timing`) (runs 99 to 102) | the same checks pass; +0.393 and +0.138 ns, +0.138 ns across the hierarchy (runs 72 to 75) |
| placed timing at the slow corner within about 5% of the period (ideal clocks) | tdi_slice +0.091 ns in func, capture and mbist, +16.64 ns in shift; surcoat_tdi +0.014 ns and +10.22 ns, with hold left to the later stages (run 154, `make timing-LEVEL` on these layouts' placed levels, as in run 146) | tdi_slice +0.851 ns in func, capture and mbist, +16.73 ns in shift; surcoat_tdi +0.063 ns and +11.55 ns (runs 103, 104) | tdi_slice +0.272 ns and +16.43 ns; surcoat_tdi +0.035 ns and +13.19 ns (runs 5, 6 at commit 8097bd5, `runs/r03_placed_timing.rst`) |
| scan shift at 25 MHz (40 ns) | setup slack +7.40 ns at the top's sign-off (+15.71 ns in the partition); hold in shift met at every corner (+0.063 ns at the top's fast corner) (runs 151, 156) | setup slack +11.89 ns at the top's sign-off (+15.99 ns in the partition); hold in shift met at every corner (+0.111 ns at the top's fast corner) (runs 101, 102) | +12.71 ns (+15.67 ns); +0.085 ns (runs 74, 75) |
| hold at slow and fast, 50 ps uncertainty | tdi_slice +0.053 ns at the fast corner, met in every mode; surcoat_tdi met in every mode at every corner, +0.063 ns at the fast corner, and +0.048 ns across the hierarchy on a port path (register paths +0.060 ns) (runs 151, 156, 157) | tdi_slice +0.077 ns at the fast corner, met in every mode; surcoat_tdi met in every mode at every corner, +0.111 ns at the fast corner, and +0.067 ns across the hierarchy, on a path from `scan_in[5]` (register paths +0.083 ns) (runs 99 to 102) | +0.029 ns; +0.085 ns, and +0.038 ns across the hierarchy (runs 74, 75) |
| clock trees: port registers within 0.5 ns of the mean arrival (1.2 ns in shift), clock-pin slew 150 ps | sign-off's clocks check passes at both levels; top port registers at most 0.206 ns from the mean, clock-pin slew 100.5 ps; partition 0.090 ns and 90.3 ps (runs 151, 156). The project's clock report reads register skew of 0.472 ns on `clk`, 0.261 ns on `tap_tck` and 0.074 ns on `ring_clk` at the top at the slow corner (0.230, 0.108 and 0.036 ns at the fast one), against its own 0.5 ns limit, and 0.238 ns (0.110 ns) in the partition; its clock-pin slew at the slow corner is 139.0 ps at the top's registers and 147.7 ps in the partition, against its limit of 150 ps (run 157) | sign-off's clocks check passes at both levels; top port registers at most 0.144 ns from the mean in func, capture and mbist and 0.245 ns in shift, clock-pin slew 102 ps; partition 0.095 ns and 88 ps (runs 101, 102). The project's clock report reads register skew of 0.301 ns on `clk`, 0.285 ns on `tap_tck` and 0.075 ns on `ring_clk` at the top at the slow corner (0.154, 0.124 and 0.033 ns at the fast one) against its own 0.5 ns limit, and 0.384 ns (0.158 ns) in the partition (runs 99, 100) | top 0.171 and 0.271 ns, 77 ps; partition 0.217 ns and 108 ps; clock report 0.377, 0.406 and 0.038 ns (0.163, 0.173 and 0.019 ns), partition 0.433 ns (runs 74, 75) |
| one line of all bands per 2,560 cycles | 2,166 cycles (runs 151, 156) | 2,166 cycles (`FIGURE line_cycles`, workload run) (runs 101, 102) | 2,166 cycles (runs 74, 75) |
| every word back in its bank within 7 cycles | 7 cycles longest, and the RTL assertion held in every run (runs 151, 156) | 7 cycles longest (LATENCY register after the workload), and the RTL assertion held in every run (runs 101, 102) | 7 cycles (runs 74, 75) |
| partition utilization 56% | 58.4% final with the clock tree, hold and repair cells and the block diodes (runs 150, 151) | 56% after detailed placement, 57.9% final with the clock tree, hold and repair cells (standard cells and macros over the core) (runs 99, 101) | 56.0% and 60.0% (runs 72, 74) |
| partition outline | the same die and core (runs 150, 151) | die 1,882.56 x 1,353.24 um, core 1,869.12 x 1,338.12 um (2.50 mm2), within the die-area goal of 2,548,000 um2 (runs 99, 101) | the same (runs 72, 74) |
| top outline about 4:1, channels of 30 um at most | the same die and channels; utilization 77.0% (runs 155, 156) | die 7,659.84 x 1,992.06 um (3.85:1, see `runs/r11_top_route.rst`), channels 29.76 um; utilization 76.7% (runs 100, 102) | the same die and channels; 77.1% (runs 73, 75) |
| about 17,000 cells a partition, 13,500 at the top, 30,500 unique, 81,500 placed | sign-off's placed-cell count, which is not the flow's count of the other columns: 17,630 a partition and 28,021 at the top, 45,651 unique, 98,541 placed, with the diodes at the hardened block pins (1,648 a partition, 2,054 at the top) counted in (runs 151, 156) | 15,504 a partition and 23,612 at the top after routing (clock trees, scan, hold and repair cells in; antenna diodes and fill out), 39,116 unique, 85,628 placed (design specification, section Cell counts) (runs 99, 100) | 16,171 and 24,645, 40,816 unique, 89,329 placed (runs 72, 73) |
| staging-queue depth, planned 4, 2 to 8 accepted | 4, the same RTL of the queue | 4, the depth nearest 17,000 cells a partition (`runs/r01_first_synthesis.rst`); no queue ever holds more than one word, proven for every input (`make mutant-proofs`) (runs 1, 99) | the same RTL (runs 1, 72) |
| 24 scan chains within 2%, lockup latches at clock-tree changes | 24 chains of 850 or 851 scan registers (0.12%), 25 lockup latches; the chain flush passes on the final netlists (6 chains, 4,354 bits and 3,962 registers in the partition; 24 chains, 21,973 bits and 20,411 registers through the top) (run 157) | 24 chains of 836 or 837 scan registers (0.12%), 25 lockup latches; each chain's first register within 0.3 ns of the mean clock arrival; the chain flush passes on the final netlists, at the outputs and at every listed register in chain order (6 chains, 4,355 bits and 3,961 registers in the partition; 24 chains, 21,637 bits and 20,075 registers through the top) (runs 99, 100, `make checks-LEVEL`) | the same counts (runs 72, 73) |
| MBIST March C- over 19 macros, 1 to 1,023 passes, through the TAP | `make final-mbist` passes on the final netlists of both levels (832 checks, 20,559 cycles from the request to done), and sign-off's gate-level runs pass (24 of 24 at both levels) (runs 151, 156, 157) | on the final netlists of both levels with no RTL, driven only at the ports: two passes over all 19 macros with every fail flag and first failing address read back through the TAP, six injected stuck cells reported at their macros and addresses, a start with 0 passes and one during imaging refused, 1,023 passes accepted (`make final-mbist`, 832 checks, 20,559 cycles from the request to done; two passes take 20,486 cycles, 195 us at 105 MHz); also in RTL and in sign-off's gate-level runs (24 of 24 at both levels) (runs 99 to 102) | the same (runs 72 to 75) |
| mutants caught, 85% of 30 and 70% of 20 in control | tdi_slice 27 of 30 (90%) and 18 of 20 (90%); surcoat_tdi 28 of 30 (93%) and 18 of 20 (90%); each survivor has a proof in `make mutant-proofs` (runs 151, 156) | tdi_slice 28 of 30 (93%) and 18 of 20 (90%); surcoat_tdi 27 of 30 (90%) and 20 of 20 (100%); six of the seven survivors are proven to change no output (`make mutant-proofs`), top 21 is open (runs 101, 102) | the same (runs 74, 75) |
| coverage, 90% of lines and branches | tdi_slice 100% and 100%, surcoat_tdi 100% and 99.6% (runs 151, 156) | tdi_slice 100% and 100%, surcoat_tdi 100% and 99.8%, with the exclusions and reasons in `signoff/*.toml` (runs 101, 102) | 100% and 100%; 100% and 99.8% (runs 74, 75) |
| static IR drop under 2% per rail at 1.25 times the heavier workload (1.2% at the top and 0.4% in the partition at 1.0 times) | MBIST is still the heavier workload; the partition drops up to 0.046% at 61.72 mW, and the top 0.78% on VDD and 0.68% on VSS at 291.81 mW (runs 151, 156) | MBIST is the heavier workload (`runs/r10_power_workload.rst`); the partition drops up to 0.047% at 55.88 mW, and the top 0.71% on VDD and 0.61% on VSS at 263 mW, each partition counted with its own run's power, fed at its six taps a rail (`runs/r15_top_control_copies_and_grid.rst`) (runs 101, 102) | 0.077% at 64.69 mW; 0.82% and 0.74% at 304 mW (runs 74, 75) |
| routing, DRC, LVS, GDS, hand-off views | every sign-off check passes at both levels, DRC with the kit's main rules at both (the partition's extra rules stopped on sign-off's time limit in run 140, `runs/r24_core_reset_and_top_route.rst`); the hand-off views of both levels and their check pass (runs 151, 156, 157) | tdi_slice: every sign-off check passes, DRC (with the extra rules in the recorded run) and LVS among them; surcoat_tdi: every sign-off check passes, routing, grid, macros, parasitics, antenna, LVS and DRC among them (the kit's main rules; the extra rules are left out, as at a release of this size); the hand-off views of both levels with their manifest and timing check (`make views`, `make views-check`, `doc/integration.rst`) (runs 99 to 102) | the same (runs 72 to 75) |
| power (release 1.1's goals, typical corner, the march) | the grade's goals, release 1.2's energy a cycle at 115 MHz plus 5%: tdi_slice 61.72 mW (goal 64.3 mW), surcoat_tdi 291.81 mW (goal 302.7 mW); imaging window 54.42 and 259.19 mW (`make power-imaging`) (runs 151, 156, 157) | tdi_slice 55.88 mW (goal 58.2 mW), surcoat_tdi 263.14 mW (goal 274.0 mW), judged by sign-off; imaging window 49.44 and 232.29 mW (`make power-imaging`) (runs 99 to 102) | 64.69 and 304.47 mW; 57.64 and 274.22 mW (runs 74, 75) |

The top's clock tree is our own (`flow/scripts/surcoat_tdi/clock_tree.tcl`, design specification, section Clock tree). The builder's tree over the whole 7.6 mm strip had left the top's registers spread over 1.375 ns. Now each clock has a trunk along the strip whose halves are mirror images, with taps under the partitions' clock pins and over eight regions of the top's logic. The builder works only below the taps and the clock gates, and every gated and ungated branch is delayed at its root to the latest branch's mean arrival. On run 67 the top's registers arrived within 0.42 ns of each other, the shift port-register figure fell from 0.847 to 0.259 ns, and hold repair needed 1,626 fewer delay cells (`runs/r19_designed_top_clock_tree.rst`). In release 1.1 the builder's trees below the taps and in the partition are sized for their loads (`flow/scripts/clock_sizing.tcl`, `flow/scripts/clock_balance.tcl`), and the top's registers arrive within 0.281 ns of each other (run 100). The top's last two stages repair its extracted routed level and route only the nets they touch: the patch (`5_4_patch`, three rounds, which also gives a scan chain a new first register where the stitched one is clocked too far from the mean) and the last ECO (`5_5_final_eco`, which also buffers input ports that reach logic directly, loads near their slew limit, and register clock pins over 95% of the clock report's 150 ps).

## Known weaknesses

- Release 2.0 (115 MHz) is not made. Both levels are signed off at 8.695 ns (runs 151 and 156) and the project's own checks pass on those layouts (run 157), but the layouts, sign-offs and checks are separate runs: no `make signoff` or `make release` on one clean checkout has given them, and sign-off at the release bars was not run.
- The partition's DRC runs the kit's main rules only, as the top's does (runs 144 and 151). In run 140 the extra rules' deck extra4 had not finished after sign-off's 180 minutes, where release 1.1's partition ran every extra deck in about 80 minutes. The cause was not found, and no extra rule is judged on this layout.
- The antenna check (`make antenna-LEVEL`, outside sign-off) finds two gates over the technology LEF's limit of 200 in the partition's GDS of run 150, both at 200.6 from Metal2 at the input of the hold cell `hold3396` (`sg13g2_dlygate4sd3_1`) on `g_bank[2].u_datapath.head_data[27]`, a net between two registers, and the top's GDS of run 155 adds two at 200.1 from Metal4 at (3838.8, 103.2) and (3838.8, 104.9) um, the input of the inverter `_23349_` on `net1984`, which the repair buffer `wire1984` drives from 1.0 mm away. All are within the 220 that may stand, so the check passes; they are misses against 200, and no diode was added for them.
- The top's and the partition's clock-pin slew at the slow corner, 139.0 and 147.7 ps in the project's clock report (run 157), stand close to its limit of 150 ps, and the top's register skew at 0.472 ns close to its limit of 0.5 ns. The top reached its figure only through the last ECO's leaf buffers, which delay 11 intake entry registers by about 0.1 ns; the tree builder still places some leaf buffers hundreds of microns from their registers along the ADC edge (run 152), and the tree itself was not changed.
- Placing each line intake under its partition, as the speed grade's plan first asked, sent 256 bits an intake across the strip in place of the 64-bit line bus, and the global route could not clear its overflow (run 132). The intakes are placed by their connections again (commit fbcd519); the top's logic therefore still gathers mid-strip, with the line buses and the partitions' status wires crossing the strip, and the partition outputs buffered at their pins.
- `runs/signoff.csv` holds the figures of runs 151 and 156, each recorded by `signoff run --record`, not by a release run.
- The proof for top mutant 21 (`make output-idle-proof`) rests on an assumption that the specification gives no figure for: a drain round's groups after word 0 are complete in their intake when their frame could start. The bench's 12 runs keep it with at least 8 cycles to spare (`make output-idle-contract`). Sign-off's mutant check sets a mutant aside only on a proof without assumptions; its sample at this commit does not draw mutant 21.
- The S1 bench (`make start-after-run`) and the output-path contract read a few of the design's internal signals to find their decision edges, so a rename there stops their build; and the S1 bench plans its edges from the request-path latencies as built, which the specification does not state.
- The global route's estimate of the top had missed its routed setup by 0.32 to 1.44 ns at 105 MHz (runs 95 and 100); at 8.695 ns one cause was found on the trial top and fixed in the flow. On run 152 the last full global route still read -0.144 ns and the routed level -0.819 ns before its ECO (run 142: -0.278 and -0.974 ns), which the ECO and the patch on extracted wires closed; the cause of that gap was not studied.
- The final-netlist MBIST bench is zero-delay and 2-state, with cell functions from Liberty, and the full 1,023 passes were not simulated.
- An earlier release run of 1.1's flow (runs 94 to 97, commit 2822226) signed off both levels and ended with an error on the views check, which then compared hold over all paths within 0.03 ns, where a port path differs on its reference register alone. The check now compares port paths and register paths apart (commit c19ba3d, run 98); the failure stays on record.
- Release 1.1 leaves out RTL clock gating of the bank datapath registers, estimated at about 7 mW a partition on the march (`runs/r21_clock_tree_power.rst`); it was not tried.
- Release 1.2's ECO (commit 4f2bcd9) proved a reused net equal only where the two cones had 20 inputs or fewer, and had no check for new wires beside frozen critical nets (`runs/r22_line_count_eco.rst`). Its scripts, patches, design file and sign-off configurations stay in the tree (`eco/`, `designs/surcoat_tdi_line_count.json`, `signoff/surcoat_tdi_line_count*.toml`) outside make and CI: they run at commit 4f2bcd9, where make includes `eco/eco.mk`. This commit's layouts are built from the RTL and need none of them.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the checks that CI runs (`.ci/run` calls it): sign-off's lock, design, bench, coverage and mutant checks at both levels, the mutant proofs, the tests of our own with their self-tests (`line-count-window`, `output-idle-proof`, `output-idle-contract`, `start-after-run`, `discard-march`, `tap-status-reset`), placement of both levels, sign-off's early constraint checks on the placed levels, the floorplan check, the four-state X check, the final-netlist MBIST bench on the synthesized netlists, and the self-tests of the chain flush, the TopMetal2 check and the antenna check |
| `make signoff` | every level from a clean checkout to GDS and the top's views, `signoff run` on `tdi_slice` beside the top's flow, then on `surcoat_tdi`, then the project's own checks of the final layouts, the final-netlist MBIST bench, the hand-off views with their check and the imaging power; every step runs whatever the one before gave |
| `make release` | the same, with sign-off's figures recorded in `runs/signoff.csv`, and both levels then signed off again at the release bars (`build/signoff/NAME.release`) |
| `make place-LEVEL`, `make cts-LEVEL`, `make route-LEVEL`, `make eco-LEVEL`, `make patch-surcoat_tdi`, `make final-eco-surcoat_tdi`, `make gds-LEVEL` | synthesis and the flow's stages, the top's last two repairing its extracted routed level; each stage saves its database under `build/flow/LEVEL/` and reruns only when its inputs' content changes |
| `make abstract-tdi_slice`, `make routed-abstract-tdi_slice`, `make views-surcoat_tdi` | LEF and Liberty views at the slow, typical and fast corners, one corner per session |
| `make timing-LEVEL`, `make paths-LEVEL`, `make image-LEVEL`, `make congestion-LEVEL` | placed timing in every mode at the slow corner, the worst setup path of every endpoint sorted by class, the layout picture, a trial global route |
| `make checks-LEVEL`, `make flat-timing`, `make checks-selftest` | the project's own checks of the final layouts: clock arrival, skew, clock-pin slew (150 ps), insertion delay and utilization at both corners, TopMetal2 spacing on the GDS, the antenna ratios on the GDS with the metal inside the macros (`make antenna-LEVEL`, a ratio over 220 fails and each over 200 is listed), the chain flush on the final netlist, flat timing across the hierarchy in every mode at the slow and fast corners, and the test of each check on a damaged input |
| `make scan` | the chain files (the partition's from its stitched database, the top's from its final one) and the chain flush |
| `make final-mbist`, `make final-mbist-selftest` | MBIST and the TAP simulated on the final netlists of both levels with no RTL, and the bench seen to fail on a wrong address and a wrong IDCODE (in CI on the synthesized netlists) |
| `make mutant-proofs` | the SBY proofs that the surviving mutants of sign-off's samples change no output: the queue and march lemmas of the partition and eight miters, one for each kind of survivor, each also run on a change that must fail it |
| `make line-count-window`, `make output-idle-proof`, `make output-idle-contract`, `make start-after-run`, `make discard-march`, `make tap-status-reset`, each with `-selftest` | LINE_COUNT read at every edge around the `out_last` handshake; the proof for top mutant 21 under its contract and the contract checked on the bench's runs; review case S1; a march accepted in the discard after a core reset with an ADC paused inside a row, then a new run checked word by word; MBIST_STATUS captured at each of the first TCK edges after a core reset falls and ends; each seen to fail on changed RTL |
| `make views`, `make views-check`, `make views-selftest` | the hand-off views of both levels with their manifest in `build/views/`, their timing against flat timing (setup, hold of port paths and hold of register paths, each with its tolerance) and the LEFs read back, and the check seen to fail on damaged views and on a damaged flat timing row |
| `make images` | layout and clock-tree pictures of both final levels |
| `make power-imaging`, `make power-table` | sign-off's power check of both final levels in the fullest imaging window (`signoff/LEVEL.imaging.toml`, each partition copy at its own imaging figure), and the march and imaging figures side by side; a step of `make signoff` |
| `make model` | the two protocol models (outside CI) |

`build/` may be a link to a cache folder; nothing in it is committed.

Tools the project needs: the `signoff` command (the project's sign-off: only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), OpenSTA, Verilator 5.046 or later, Icarus Verilog 12.0 or later, SBY with Yosys-ABC and Z3 for the mutant proofs, Python 3 with KLayout's module, `setarch` (util-linux), the IHP SG13G2 kit under `$PDK_ROOT`, and `rumur` (Debian package) for `make model`. `.ci/run` checks each tool that CI uses and installs what Debian serves.

Sign-off does not trace scan chains, time across the hierarchy, check TopMetal2 spacing between wide lines, or count antenna ratios with the metal and gates inside the SRAMs and partitions, so the project's own checks cover those; each is seen to fail on a damaged input (`make checks-selftest`). Sign-off's equivalence checks compare the top with `scan_en` and the partitions' `scan_in` pins held at 0, as the RTL ties them; the chain flush through all 24 chains of the final netlists, which checks every chain at its output and every listed register in chain order, covers the scan paths that this leaves out. The SDC sets no clock-path transition limit. Sign-off judges clock-pin slew at the typical corner, and the project's clock report holds it to 150 ps at the slow and fast corners too.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and the derivation of the main sizes and margins.
- `doc/interface.rst`: ports, registers and TAP data registers, with the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and a record of each run that decided something.
