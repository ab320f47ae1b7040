# SURCOAT-TDI

SURCOAT-TDI is the digital time-delay-integration engine of a four-band CMOS satellite imager, in IHP SG13G2 at 105 MHz. It adds the eight TDI stage samples of every ground line into 16-bit sums, delays the leading bands so that all four bands of a line leave together, shifts each band cross-track by its sub-pixel fraction and sends the co-registered lines to the serializer. Four copies of the hardened partition `tdi_slice` (four 1024x64 SRAMs each) sit under the top `surcoat_tdi` (three more SRAMs, the row sequencer, realignment, interpolation, output, the configuration ring node and the TAP).

![surcoat_tdi after routing, run 59](runs/images/surcoat_tdi_final.png)

Both levels are signed off, on layouts built by the committed flow from a clean checkout. `signoff run signoff/tdi_slice.toml` ends in `SIGNOFF PASS tdi_slice: 28 passed` on the partition of run 55, built from a clean checkout of commit 9b6d998 (run 58, commit dc0d42a). `signoff run signoff/surcoat_tdi.toml` ends in `SIGNOFF PASS surcoat_tdi: 30 passed` on the top of run 59 (run 60, commit 9d959f1). Run 59 takes the clean rebuild's top (run 57, commit 9f59dc7) up to its ECO stage and runs the patch, last ECO and final stages of commit 3ad71e3, whose patch gives a scan chain a new first register where the stitched one is clocked too far from the mean arrival. Setup and hold are met in every mode at every corner, and so are port-register skew, every slew, load and fanout limit, IR, DRC, LVS, equivalence, the testbench on RTL and gate-level simulation of both netlists. The project's own checks pass at both levels, except its clock report at the top, whose own 0.5 ns limit on register skew is not met (1.375 ns on `clk`, 0.567 ns on `tap_tck`, run 59; listed in `signoff/pending`). `make signoff` takes both levels from a clean checkout to GDS, then runs `signoff run` on both levels and the project's own checks. On this machine the partition's clock tree, global route and detailed route stages gave the same layout again from the same inputs (run 37's detailed route, from an earlier session, did not). The top's did not: its clock tree and global route came out the same but for the order of the cells on the supply nets, and its detailed route then differed, so a clean checkout builds a top close to, but not the same as, run 59, and such a rebuild would need its own sign-off run (run 62, `runs/r18_chain_heads_and_clean_signoff.rst`). `runs/signoff.csv` holds the figures of runs 58 and 60, written by `signoff run --record`.

The RTL is frozen at commit 09c5f53. Later RTL changes need a reason from a report, a review or a failing test, named in the commit message. One has been made since: commit 9a951bc gives each interpolator its own copy of the interpolator control, for the setup misses of run 29.

## Targets and results

Figures name the run of `runs/runs.rst` that made them. Run 55 is the partition's flow from a clean checkout of commit 9b6d998, and run 59 the top's, from the ECO stage of the clean rebuild (run 57, commit 9f59dc7) through the patch, the last ECO and the final stage at commit 3ad71e3 (`make gds-surcoat_tdi views-surcoat_tdi`); run 58 is `signoff run signoff/tdi_slice.toml` on run 55's layout at commit dc0d42a, and run 60 the same for the top on run 59's layout at commit 9d959f1; runs 5 and 6 are the placed levels at commit 8097bd5. Bench, coverage and mutant figures are from runs 58 and 60. Timing is on extracted wires at the slow corner (1.08 V, 125 C) for setup and at both corners for hold, with propagated clocks, 5% derates and the specification's uncertainty.

| target (specification) | measured | from |
|---|---|---|
| `clk` 105 MHz (9.523 ns), modes func, capture, mbist | tdi_slice: sign-off's slack check passes in every mode at every corner (84 of 84 items), worst setup slack +0.393 ns; surcoat_tdi: the same (84 of 84), worst setup slack +0.114 ns, and +0.114 ns across the hierarchy (`make flat-timing`) | runs 55, 58, 59, 60 |
| placed timing at the slow corner within about 5% of the period (ideal clocks) | tdi_slice +0.272 ns in func, capture and mbist, +16.43 ns in shift; surcoat_tdi +0.035 ns and +13.19 ns (`runs/r03_placed_timing.rst`) | runs 5, 6 |
| scan shift at 25 MHz (40 ns) | setup slack +12.37 ns at the top's sign-off (+15.67 ns in the partition) and +12.56 ns across the hierarchy (flat timing); hold in shift met at every corner (+0.067 ns at the top's fast corner) | runs 58, 60, `make flat-timing` |
| hold at slow and fast, 50 ps uncertainty | tdi_slice +0.029 ns at the fast corner, met in every mode; surcoat_tdi met in every mode at every corner, +0.067 ns at the fast corner, and +0.023 ns across the hierarchy | runs 58, 60 |
| clock trees: port registers within 0.5 ns of the mean arrival (1.2 ns in shift), clock-pin slew 150 ps | sign-off's clocks check passes at both levels; top port registers at most 0.254 ns from the mean in func, capture and mbist and 0.847 ns in shift, clock-pin slew 105 ps; partition 0.217 ns and 108 ps. The project's clock report reads 1.375 ns of register skew on `clk` at the top against its own 0.5 ns limit (0.433 ns in the partition) | runs 58, 59, 60 |
| one line of all bands per 2,560 cycles | 2,166 cycles (`FIGURE line_cycles`, workload run) | runs 58, 60 |
| every word back in its bank within 7 cycles | 7 cycles longest (LATENCY register after the workload), and the RTL assertion held in every run | runs 58, 60 |
| partition utilization 56% | 56.0% after detailed placement, 60.0% final with the clock tree, hold and repair cells (standard cells and macros over the core) | runs 5, 55 |
| partition outline | die 1,882.56 x 1,353.24 um, core 1,869.12 x 1,338.12 um (2.50 mm2) | run 55 |
| top outline about 4:1, channels of 30 um at most | die 7,659.84 x 1,992.06 um (3.85:1, see `runs/r11_top_route.rst`), channels 29.76 um; utilization 77.4% | run 59 |
| about 17,000 cells a partition, 13,500 at the top, 30,500 unique, 81,500 placed | 16,171 a partition and 26,289 at the top after routing (clock trees, scan, hold and repair cells in; antenna diodes and fill out), 42,460 unique, 90,973 placed | runs 55, 59 |
| staging-queue depth, planned 4, 2 to 8 accepted | 4, the depth nearest 17,000 cells a partition: 16,171 after routing, where depth 8 would add about 2,900 cells and depth 2 take about 1,200 away; no queue ever holds more than one word (`runs/r01_first_synthesis.rst`, `runs/r13_partition_closed.rst`) | runs 1, 55 |
| 24 scan chains within 2%, lockup latches at clock-tree changes | 24 chains of 836 or 837 scan registers (0.12%), 25 lockup latches; each chain's first register within 0.3 ns of the mean clock arrival; the chain flush passes on the final netlists, at the outputs and at every listed register in chain order (6 chains, 4,355 bits and 3,961 registers in the partition; 24 chains, 21,637 bits and 20,075 registers through the top) | runs 55, 59, `make checks-LEVEL` |
| MBIST March C- over 19 macros, 1 to 1,023 passes, through the TAP | two passes over all 19 macros with results read back through the TAP pass; an injected fault is reported with its macro and first address, in RTL and in gate-level simulation (gatesim 24 of 24 at both levels) | runs 58, 60 |
| mutants caught, 85% of 30 and 70% of 20 in control | tdi_slice 28 of 30 (93%) and 18 of 20 (90%); surcoat_tdi 27 of 30 (90%) and 20 of 20 (100%); seven survivors that no test at the ports can tell apart are listed with their reasons in `runs/r16_top_patch_and_clean_rebuild.rst` | runs 58, 60 |
| coverage, 90% of lines and branches | tdi_slice 100% and 100%, surcoat_tdi 100% and 99.8%, with the exclusions and reasons in `signoff/*.toml` | runs 58, 60 |
| static IR drop under 2% per rail at 1.25 times the heavier workload (1.2% at the top and 0.4% in the partition at 1.0 times) | MBIST is the heavier workload (`runs/r10_power_workload.rst`); the partition drops up to 0.077% at 64.69 mW, and the top 0.83% on VDD and 0.79% on VSS at 309 mW, each partition counted with its own run's power, fed at its six taps a rail (`runs/r15_top_control_copies_and_grid.rst`) | runs 58, 60 |
| routing, DRC, LVS, GDS, hand-off views | tdi_slice: every sign-off check passes, DRC (with the extra rules) and LVS among them; surcoat_tdi: every sign-off check passes, routing, grid, macros, parasitics, antenna, LVS and DRC among them (the kit's main rules; the extra rules are left out, as at a release of this size); views of both levels written (`doc/integration.rst`) | runs 58, 60 |

The top's port registers had been its last open sign-off item (run 54): the first register of five scan chains, which a scan input feeds in every mode, was clocked up to 0.78 ns after the core clock's mean arrival against 0.5 ns. The stitch chooses chain heads by placement, before the tree exists, so the first two rounds of the top's patch now read the routed tree and give such a chain another first register, one near the mean and close by (`flow/scripts/surcoat_tdi/port_clocks.tcl`, design specification, section Scan chains); the top's chain file is written from its final database, and the chain flush reads every listed register in chain order. The one item left open is the project's own clock report at the top (register skew 1.375 ns on `clk` and 0.567 ns on `tap_tck` against its own 0.5 ns limit): the realignment pins' gated branches sit about 0.5 ns either side of the mean, and a few leaves hang on long wires. The top's last two stages repair its extracted routed level and route only the nets they touch: the patch (`5_4_patch`, three rounds) and the last ECO (`5_5_final_eco`), which takes delay cells off setup-failing paths where hold allows and buffers the output ports that a partition pin drives (`runs/r16_top_patch_and_clean_rebuild.rst`, `runs/r17_last_eco_and_power_on.rst`, `runs/r18_chain_heads_and_clean_signoff.rst`).

## Using the repository

| command | what it does |
|---|---|
| `make test` | the checks that CI runs (`.ci/run` calls it): sign-off's lock, design, bench, coverage and mutant checks at both levels, placement of both levels, sign-off's early constraint checks on the placed levels, the floorplan check, the four-state X check, and the self-tests of the chain flush and the TopMetal2 check |
| `make signoff` | every level from a clean checkout to GDS and the top's views, then `signoff run` on `tdi_slice` and `surcoat_tdi`, then the project's own checks of the final layouts; every step runs whatever the one before gave |
| `make place-LEVEL`, `make cts-LEVEL`, `make route-LEVEL`, `make eco-LEVEL`, `make patch-surcoat_tdi`, `make final-eco-surcoat_tdi`, `make gds-LEVEL` | synthesis and the flow's stages, the top's last two repairing its extracted routed level; each stage saves its database under `build/flow/LEVEL/` and reruns only when its inputs' content changes |
| `make abstract-tdi_slice`, `make routed-abstract-tdi_slice`, `make views-surcoat_tdi` | LEF and Liberty views at the slow, typical and fast corners, one corner per session |
| `make timing-LEVEL`, `make image-LEVEL`, `make congestion-LEVEL` | placed timing in every mode at the slow corner, the layout picture, a trial global route |
| `make checks-LEVEL`, `make flat-timing`, `make checks-selftest` | the project's own checks of the final layouts: clock arrival, skew, insertion delay and utilization at both corners, TopMetal2 spacing on the GDS, the chain flush on the final netlist, flat timing across the hierarchy in every mode at the slow and fast corners, and the test of each check on a damaged input |
| `make scan` | the chain files (the partition's from its stitched database, the top's from its final one) and the chain flush |
| `make model` | the two protocol models (outside CI) |

`build/` may be a link to a cache folder; nothing in it is committed.

Tools the project needs: the `signoff` command (the project's sign-off: only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), OpenSTA, Verilator, Icarus Verilog, Python 3 with KLayout's module, the IHP SG13G2 kit under `$PDK_ROOT`, and `rumur` (Debian package) for `make model`.

Sign-off does not trace scan chains, time across the hierarchy, or check TopMetal2 spacing between wide lines, so the project's own checks cover those; each is seen to fail on a damaged input (`make checks-selftest`). Sign-off's equivalence checks compare the top with `scan_en` and the partitions' `scan_in` pins held at 0, as the RTL ties them; the chain flush through all 24 chains of the final netlists, which checks every chain at its output and every listed register in chain order, covers the scan paths that this leaves out. The SDC sets no clock-path transition limit, so no clock-slew check of our own is run; sign-off judges clock slew at the typical corner.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and the derivation of the main sizes and margins.
- `doc/interface.rst`: ports, registers and TAP data registers, with the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and a record of each run that decided something.
