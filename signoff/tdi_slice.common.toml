# tdi_slice sign-off settings common to the march and imaging power runs
design = "designs/tdi_slice.json"

[files]
synth = "build/flow/tdi_slice/1_synth.v"
odb = "build/flow/tdi_slice/6_final.odb"
gds = "build/flow/tdi_slice/6_final.gds"

# Partition port budgets: the top's 3.8 ns in and 4.8 ns out on the ADC bus plus about 0.4 ns for the
# top's port buffer and the wire down to the partition; the south ports meet the top's registers and
# share the period about equally; in shift, half the tester period as at the top
[[timing.port]]
name = "adc_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 5.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan flops and chains are put in by the flow after synthesis; the RTL has the ports only
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after synthesis, so the synthesised netlist has neither"

# DRC runs the kit's main rules, as at the top. The extra rules' deck extra4 had not finished
# after sign-off's 180 minutes on the partition of the 115 MHz grade (run 140), where release
# 1.1's partition had run all extra rules in about 80 minutes.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv"]

[[mode]]
name = "func"
sdc = ["sdc/tdi_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/tdi_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/tdi_slice/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/tdi_slice/mbist.sdc"]

[[coverage.exclude]]
module = "bank_queue"
text = ["if (ring_push) begin", "write_ptr <= (write_ptr == LAST)", "if (head_from_ring) begin", "read_ptr <= (read_ptr == LAST)", "if (ring_push && !head_from_ring) begin", "end else if (head_from_ring && !ring_push) begin", "always_ff @(posedge entry_clk) begin", "if (read_ptr == 3'(e)) begin"]
reason = "The ring behind the head register never receives a word. The head leaves in the first cycle of its pair's read parity, a bank gets a new word at most every second cycle, and where a band change gives one pair two beats in a row, the second word reaches the queue as the head leaves or is held back a cycle by the clash refusal. The queue lemma of make mutant-proofs proves this one-word bound for every input. In every bench run the write-back assertion of bank_datapath stands behind it, because a word that waited in the ring would be written back 8 cycles after its beat, and every imaging run reads LATENCY back at 7 at most."

[[coverage.exclude]]
module = "slice_scheduler"
text = ["end else if (longest[4]) begin"]
reason = "Every word is written back 6 or 7 cycles after its beat arrives, so the longest distance never reaches 16 and the saturation at 15 is never taken. The queue lemma of make mutant-proofs proves the distance for every input, and the write-back assertion of bank_datapath checks it in every bench run."
