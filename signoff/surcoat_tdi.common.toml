# surcoat_tdi sign-off settings common to the march and imaging power runs
design = "designs/surcoat_tdi.json"

# Views of the routed partition; the placed top is judged early with those of the placed partition
[vars]
partition_views = "build/flow/tdi_slice/routed"

[files]
synth = "build/flow/surcoat_tdi/1_synth.v"
odb = "build/flow/surcoat_tdi/6_final.odb"
gds = "build/flow/surcoat_tdi/6_final.gds"

# Scan flops and chains are put in by the flow after synthesis; the RTL has the ports only. The
# RTL ties each partition's scan_in to 0, and the stitch joins it to the end of the top's share of
# the chain, which the partition reads only while scan_en is 1.
[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after synthesis, so the synthesised netlist has neither, and the partitions' scan inputs are rewired"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv"]

[[mode]]
name = "func"
sdc = ["sdc/surcoat_tdi/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/surcoat_tdi/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/surcoat_tdi/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/surcoat_tdi/mbist.sdc"]

# DRC runs the kit's main rules, as a release of this size does. The extra rules took 80 minutes
# on the partition's 2.5 mm2, and the top is six times that.
[decks]
extra_rules = false

[[macro]]
name = "tdi_slice"
lef = "$partition_views/tdi_slice.lef"
gds = "build/flow/tdi_slice/6_final.gds"
lib = { slow = "$partition_views/tdi_slice_slow.lib", typical = "$partition_views/tdi_slice_typ.lib", fast = "$partition_views/tdi_slice_fast.lib" }
report = "$partition_report"

# Power is fed at the six supply taps of each rail on TopMetal2, three on each long edge at the
# ends of the channel straps
[power]
sources.VDD = [["TopMetal2", 1923.04, 4.0], ["TopMetal2", 3835.36, 4.0], ["TopMetal2", 5747.68, 4.0],
               ["TopMetal2", 1923.04, 1988.06], ["TopMetal2", 3835.36, 1988.06], ["TopMetal2", 5747.68, 1988.06]]
sources.VSS = [["TopMetal2", 1908.16, 4.0], ["TopMetal2", 3820.48, 4.0], ["TopMetal2", 5732.8, 4.0],
               ["TopMetal2", 1908.16, 1988.06], ["TopMetal2", 3820.48, 1988.06], ["TopMetal2", 5732.8, 1988.06]]

[[coverage.exclude]]
module = "bank_queue"
text = ["if (ring_push) begin", "write_ptr <= (write_ptr == LAST)", "if (head_from_ring) begin", "read_ptr <= (read_ptr == LAST)", "if (ring_push && !head_from_ring) begin", "end else if (head_from_ring && !ring_push) begin", "always_ff @(posedge entry_clk) begin", "if (read_ptr == 3'(e)) begin"]
reason = "The ring behind the head register never receives a word. The head leaves in the first cycle of its pair's read parity, a bank gets a new word at most every second cycle, and where a band change gives one pair two beats in a row, the second word reaches the queue as the head leaves or is held back a cycle by the clash refusal. The queue lemma of make mutant-proofs proves this one-word bound for every input. In every bench run the write-back assertion of bank_datapath stands behind it, because a word that waited in the ring would be written back 8 cycles after its beat, and every imaging run reads LATENCY back at 7 at most."

[[coverage.exclude]]
module = "slice_scheduler"
text = ["end else if (longest[4]) begin"]
reason = "Every word is written back 6 or 7 cycles after its beat arrives, so the longest distance never reaches 16 and the saturation at 15 is never taken. The queue lemma of make mutant-proofs proves the distance for every input, and the write-back assertion of bank_datapath checks it in every bench run."

[[coverage.exclude]]
module = "ring_node"
text = ["default: ;"]
reason = "The pending flag is set at a header and cleared at the fourth byte or at a gap, so it is never high on byte 0 and neither case on the byte index reaches its default."

# Lockup latches that the scan stitch puts where a chain changes clock tree
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches on the scan chains, transparent while their clock is low, placed where a chain passes from one clock tree to another"

# Crossings between clk, ring_clk and tap_tck
[[crossing]]
scheme = "synchroniser"
from = ["u_config_regs.cfg_ack", "u_ring_node.cfg_req", "u_core_reset_sync.stage2", "u_tap_ctrl.mbist_req", "u_mbist_ctrl.mbist_accepted", "u_mbist_ctrl.mbist_busy", "u_mbist_ctrl.mbist_done", "u_mbist_ctrl.mbist_refused", "u_mbist_ctrl.tap_ack"]
reason = "request and acknowledge levels of the ring and TAP handshakes, and the core's reset state seen by the ring node, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2"]
to = ["u_tap_ctrl.u_core_reset_sync.stage1", "u_tap_ctrl.u_core_reset_sync.stage2"]
reason = "the core's synchronized reset clears the TAP's copy of the core reset at once, together with the MBIST results, and its release reaches tap_tck through that copy's own two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cfg_addr", "u_ring_node.cfg_write", "u_ring_node.cfg_wdata"]
to = ["u_config_regs.*"]
reason = "a ring access's address, write flag and data stand still from before the request rises until its acknowledge returns, and the configuration registers act on them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_regs.cfg_rdata"]
to = ["u_ring_node.result_data"]
reason = "read data stand still from before the acknowledge rises until the next request, and the ring node loads them only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_tap_ctrl.mbist_req_passes"]
reason = "the pass count stands still while the MBIST request is high, and the controller loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_engine.fail", "u_mbist_engine.fail_addr", "u_slice*.mbist_fail", "u_slice*.mbist_fail_addr"]
to = ["u_tap_ctrl.dr"]
reason = "MBIST results stand still from the end of a march until the next accepted request or a core reset, and the TAP captures them only after its synchronized done status has risen and while its own copy of the core's synchronized reset, a reset synchronizer on tap_tck that a core reset clears at once, shows the core running"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
to = ["u_slice*.scan_in"]
reason = "a scan path into a partition, which its scan multiplexers pass only while scan_en is high"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["ring_in_data", "ring_in_valid", "ring_rst_n", "u_ring_node.ring_out_data", "u_ring_node.ring_out_valid"]
reason = "in capture mode the test clock mux runs the ring node on clk, and the tester holds the ring pins steady around each capture pulse"
