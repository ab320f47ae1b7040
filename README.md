# SURCOAT-TDI

SURCOAT-TDI is the digital time-delay-integration engine of a four-band CMOS satellite imager, in IHP SG13G2 at 105 MHz. It adds the eight TDI stage samples of every ground line into 16-bit sums, delays the leading bands so that all four bands of a line leave together, shifts each band cross-track by its sub-pixel fraction and sends the co-registered lines to the serializer. Four copies of the hardened partition `tdi_slice` (four 1024x64 SRAMs each) sit under the top `surcoat_tdi` (three more SRAMs, the row sequencer, realignment, interpolation, output, the configuration ring node and the TAP).

![surcoat_tdi after routing, run 51](runs/images/surcoat_tdi_final.png)

The partition `tdi_slice` is signed off: `signoff run signoff/tdi_slice.toml` ends in `SIGNOFF PASS` on the layout of run 37, from a clean checkout of commit c2b10f1 (run 39), again with the testbench of commit 731b4f6 (run 46) and with that of commit 3317aff (run 52). The top `surcoat_tdi` is **not signed off**. On its routed layout after the last ECO stage (run 51) sign-off ends in `SIGNOFF OPEN` with 29 checks passed and one open (run 54): setup and hold are met in every mode at every corner, and so are every slew, load and fanout limit, IR, DRC, LVS, equivalence, the testbench on RTL and gate-level simulation of both netlists. The open check is clock skew at the port registers: five SRAM capture registers are clocked 0.78 ns after the port registers' mean against 0.5 ns, and seven configuration registers 1.57 ns after it in shift against 1.2 ns. The project's own clock report also fails at the top (register skew 2.10 ns on `clk`). Both levels go from a clean checkout to GDS with `make signoff`, which then runs `signoff run` on both levels and the project's own checks, but a clean checkout does not rebuild the layouts of runs 37 and 51 exactly, because the partition's clock tree stage gives a slightly different tree from the same input. The clean rebuild at commit 9f59dc7 met setup (+0.083 ns) and hold (+0.061 ns at the fast corner) at the top in the flow's own report, and was not signed off (runs 55 to 57). Open items stand in `signoff/pending`, with their figures and reasons, and `runs/signoff.csv` holds the figures of runs 46 and 54, written by `signoff run --record`.

The RTL is frozen at commit 09c5f53. Later RTL changes need a reason from a report, a review or a failing test, named in the commit message. One has been made since: commit 9a951bc gives each interpolator its own copy of the interpolator control, for the setup misses of run 29.

## Targets and results

Figures name the run of `runs/runs.rst` that made them. Run 37 is the partition's flow and run 38 the top's, from a clean checkout of commit c2b10f1 (`make signoff`); run 45 is the top's patch stage on run 38 at commit c8b90ac (see `runs/r16_top_patch_and_clean_rebuild.rst` for how its last round was taken), and run 51 the top's last ECO stage on run 45 at commit 9b6d998 (`make gds-surcoat_tdi`); run 52 is `signoff run signoff/tdi_slice.toml` on run 37's layout at commit 3317aff, and run 54 the same for the top on run 51's layout at commit a45124d; runs 5 and 6 are the placed levels at commit 8097bd5. Bench, coverage and mutant figures are from runs 52 and 54. Timing is on extracted wires at the slow corner (1.08 V, 125 C) for setup and at both corners for hold, with propagated clocks, 5% derates and the specification's uncertainty.

| target (specification) | measured | from |
|---|---|---|
| `clk` 105 MHz (9.523 ns), modes func, capture, mbist | tdi_slice: sign-off's slack check passes in every mode at every corner (84 of 84 items), worst setup slack +0.453 ns; surcoat_tdi: the same (84 of 84), worst setup slack +0.188 ns, and +0.188 ns across the hierarchy (`make flat-timing`) | runs 37, 51, 52, 54 |
| placed timing at the slow corner within about 5% of the period (ideal clocks) | tdi_slice +0.272 ns in func, capture and mbist, +16.43 ns in shift; surcoat_tdi +0.035 ns and +13.19 ns (`runs/r03_placed_timing.rst`) | runs 5, 6 |
| scan shift at 25 MHz (40 ns) | setup slack +11.97 ns at sign-off and +11.96 ns across the hierarchy (flat timing); hold in shift met at every corner (+0.044 ns at the fast corner) | runs 52, 54, `make flat-timing` |
| hold at slow and fast, 50 ps uncertainty | tdi_slice +0.028 ns at the fast corner, met in every mode; surcoat_tdi met in every mode at every corner, +0.044 ns at the fast corner, and +0.021 ns across the hierarchy | runs 52, 54 |
| one line of all bands per 2,560 cycles | 2,166 cycles (`FIGURE line_cycles`, workload run) | runs 52, 54 |
| every word back in its bank within 7 cycles | 7 cycles longest (LATENCY register after the workload), and the RTL assertion held in every run | runs 52, 54 |
| partition utilization 56% | 56.0% after detailed placement, 60.0% final with the clock tree, hold and repair cells (standard cells and macros over the core) | runs 5, 37 |
| partition outline | die 1,882.56 x 1,353.24 um, core 1,869.12 x 1,338.12 um (2.50 mm2) | run 37 |
| top outline about 4:1, channels of 30 um at most | die 7,659.84 x 1,992.06 um (3.85:1, see `runs/r11_top_route.rst`), channels 29.76 um; utilization 77.4% | run 51 |
| about 17,000 cells a partition, 13,500 at the top, 30,500 unique, 81,500 placed | 16,171 a partition and 26,361 at the top after routing (clock trees, scan, hold and repair cells in; antenna diodes and fill out), 42,532 unique, 91,045 placed | runs 37, 51 |
| staging-queue depth, planned 4, 2 to 8 accepted | 4, the depth nearest 17,000 cells a partition: 16,171 after routing, where depth 8 would add about 2,900 cells and depth 2 take about 1,200 away; no queue ever holds more than one word (`runs/r01_first_synthesis.rst`, `runs/r13_partition_closed.rst`) | runs 1, 37 |
| 24 scan chains within 2%, lockup latches at clock-tree changes | 24 chains of 836 or 837 scan registers (0.12%), 25 lockup latches; the chain flush passes on the final netlists (6 chains and 4,355 bits in the partition, 24 chains and 21,637 bits through the top) | runs 37, 51, `make checks-LEVEL` |
| MBIST March C- over 19 macros, 1 to 1,023 passes, through the TAP | two passes over all 19 macros with results read back through the TAP pass; an injected fault is reported with its macro and first address, in RTL and in gate-level simulation (gatesim 24 of 24 at both levels) | runs 52, 54 |
| mutants caught, 85% of 30 and 70% of 20 in control | tdi_slice 28 of 30 (93%) and 18 of 20 (90%); surcoat_tdi 27 of 30 (90%) and 20 of 20 (100%); seven survivors that no test at the ports can tell apart are listed with their reasons in `runs/r16_top_patch_and_clean_rebuild.rst` | runs 52, 54 |
| coverage, 90% of lines and branches | tdi_slice 100% and 100%, surcoat_tdi 100% and 99.8%, with the exclusions and reasons in `signoff/*.toml` | runs 52, 54 |
| static IR drop under 2% per rail at 1.25 times the heavier workload (1.2% at the top and 0.4% in the partition at 1.0 times) | MBIST is the heavier workload (`runs/r10_power_workload.rst`); the partition drops up to 0.077% at 64.69 mW, and the top 0.83% on VDD and 0.79% on VSS at 309 mW, each partition counted with its own run's power, fed at its six taps a rail (`runs/r15_top_control_copies_and_grid.rst`) | runs 52, 54 |
| routing, DRC, LVS, GDS, hand-off views | tdi_slice: every sign-off check passes, DRC (with the extra rules) and LVS among them; surcoat_tdi: routing, grid, macros, parasitics, antenna, LVS and DRC pass (the kit's main rules; the extra rules are left out, as at a release of this size); views of both levels written (`doc/integration.rst`) | runs 52, 54 |

The top's one open sign-off item is the skew of its port registers, listed in `signoff/pending`. Its register tree comes from the clock tree stage with leaves east of 4.4 mm on long wires back from the tree's middle, and the project's own clock report reads 2.10 ns of register skew on `clk` and 0.64 ns on `tap_tck` at the slow corner against its 0.5 ns limit (run 51, `make checks-surcoat_tdi`). A trial that moved the late leaves onto earlier nets of the tree left two realignment pin registers over and missed hold by 8 ps, and was not adopted (run 53, `runs/r17_last_eco_and_power_on.rst`). The top's last two stages repair its extracted routed level and route only the nets they touch: the patch (`5_4_patch`, three rounds) brought setup from -0.813 to -0.192 ns and cleared every slew, load, fanout and clock-slew miss, and the last ECO (`5_5_final_eco`) took a hold delay cell off the worst path and buffered the ten `scan_out` ports that the stitch had joined straight to a partition's segment (+0.128 ns in the flow's report, +0.188 ns at sign-off). Gate-level simulation from one random start state failed until the bench held the design's assertions off until the first power-on reset had acted (commit 3317aff).

## Using the repository

| command | what it does |
|---|---|
| `make test` | the checks that CI runs (`.ci/run` calls it): sign-off's lock, design, bench, coverage and mutant checks at both levels, placement of both levels, sign-off's early constraint checks on the placed levels, the floorplan check, the four-state X check, and the self-tests of the chain flush and the TopMetal2 check |
| `make signoff` | every level from a clean checkout to GDS and the top's views, then `signoff run` on `tdi_slice` and `surcoat_tdi`, then the project's own checks of the final layouts; every step runs whatever the one before gave |
| `make place-LEVEL`, `make cts-LEVEL`, `make route-LEVEL`, `make eco-LEVEL`, `make patch-surcoat_tdi`, `make final-eco-surcoat_tdi`, `make gds-LEVEL` | synthesis and the flow's stages, the top's last two repairing its extracted routed level; each stage saves its database under `build/flow/LEVEL/` and reruns only when its inputs' content changes |
| `make abstract-tdi_slice`, `make routed-abstract-tdi_slice`, `make views-surcoat_tdi` | LEF and Liberty views at the slow, typical and fast corners, one corner per session |
| `make timing-LEVEL`, `make image-LEVEL`, `make congestion-LEVEL` | placed timing in every mode at the slow corner, the layout picture, a trial global route |
| `make checks-LEVEL`, `make flat-timing`, `make checks-selftest` | the project's own checks of the final layouts: clock arrival, skew, insertion delay and utilization at both corners, TopMetal2 spacing on the GDS, the chain flush on the final netlist, flat timing across the hierarchy in every mode at the slow and fast corners, and the test of each check on a damaged input |
| `make scan` | the chain files from the stitched levels and the chain flush |
| `make model` | the two protocol models (outside CI) |

`build/` may be a link to a cache folder; nothing in it is committed.

Tools the project needs: the `signoff` command (the project's sign-off: only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), OpenSTA, Verilator, Icarus Verilog, Python 3 with KLayout's module, the IHP SG13G2 kit under `$PDK_ROOT`, and `rumur` (Debian package) for `make model`.

Sign-off does not trace scan chains, time across the hierarchy, or check TopMetal2 spacing between wide lines, so the project's own checks cover those; each is seen to fail on a damaged input (`make checks-selftest`). Sign-off's equivalence checks compare the top with `scan_en` and the partitions' `scan_in` pins held at 0, as the RTL ties them; the chain flush through all 24 chains of the final netlists covers the scan paths that this leaves out. The SDC sets no clock-path transition limit, so no clock-slew check of our own is run; sign-off judges clock slew at the typical corner.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and the derivation of the main sizes and margins.
- `doc/interface.rst`: ports, registers and TAP data registers, with the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and a record of each run that decided something.
