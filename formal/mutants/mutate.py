#!/usr/bin/env python3
"""Write the mutated RTL copies that the mutant proofs compare with the original."""

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SUFFIX = "_mutant"

# Each mutant is a copy of the changed module, named NAME_mutant, with edits. An edit names a
# line of the original file and the text that must stand exactly once on it. Sign-off puts the
# change into one instance; the miter instantiates the copy in that instance's place.
MUTANTS = {
    # sign-off's mutants
    "latency_bit": {
        "change": "rtl/bank_datapath.sv:179: wb_distance[1] inverted, in g_bank[3]",
        "module": "bank_datapath",
        "edits": [
            (179, "assign wb_distance = now + 5'd2 - stage3_stamp;",
             "assign wb_distance = (now + 5'd2 - stage3_stamp) ^ 5'b00010;"),
        ],
    },
    "queue_entry_bit": {
        "change": "rtl/bank_queue.sv:76: g_entry[0].stored[28] stuck at 1",
        "module": "bank_queue",
        "edits": [
            (80, "assign entry[e] = stored;", "assign entry[e] = (e == 0) ? (stored | (65'd1 << 28)) : stored;"),
        ],
    },
    "queue_ring_push": {
        "change": "rtl/bank_queue.sv:34: '!head_from_push' stuck at 0 in ring_push",
        "module": "bank_queue",
        "edits": [
            (34, "assign ring_push = push && !head_from_push;", "assign ring_push = push && 1'b0;"),
        ],
    },
    "queue_count_step": {
        "change": "rtl/bank_queue.sv:53: bit 0 of the constant in 'count - 4'd1' inverted",
        "module": "bank_queue",
        "edits": [
            (53, "count <= count - 4'd1;", "count <= count - 4'd0;"),
        ],
    },
    "queue_entry_load": {
        "change": "rtl/bank_queue.sv:67: 'write_ptr == 3'(e)' stuck at 1, in the logic of g_bank[0].u_datapath.u_queue.g_entry[2].load",
        "module": "bank_queue",
        "edits": [
            (67, "assign load = ring_push && (write_ptr == 3'(e));",
             "assign load = ring_push && ((e == 2) ? 1'b1 : (write_ptr == 3'(e)));"),
        ],
    },
    "queue_read_wrap": {
        "change": "rtl/bank_queue.sv:48: 'read_ptr == LAST' inverted, in the logic of u_slice0.g_bank[3].u_datapath.u_queue.read_ptr",
        "module": "bank_queue",
        "edits": [
            (48, "read_ptr <= (read_ptr == LAST) ? 3'd0 : read_ptr + 3'd1;",
             "read_ptr <= !(read_ptr == LAST) ? 3'd0 : read_ptr + 3'd1;"),
        ],
    },
    "bist_read_enable": {
        "change": "rtl/sram_1024x64.sv:22: A_BIST_REN of u_macro stuck at 1, in u_sram0",
        "module": "sram_1024x64",
        "edits": [
            (36, ".A_BIST_REN  (bist_ren),", ".A_BIST_REN  (1'b1),"),
        ],
    },
    # Sign-off's change sits in tdi_slice, where it drives bank 0's functional input high. The copy
    # of bank_datapath ignores that input instead, which is the same for bank 0.
    "bank_functional": {
        "change": "rtl/tdi_slice.sv:200: mbist_busy stuck at 0 in '!mbist_busy', for g_bank[0].u_datapath.functional",
        "module": "bank_datapath",
        "edits": [
            (108, "drain_req && functional &&", "drain_req && 1'b1 &&"),
            (158, "sram_men <= functional &&", "sram_men <= 1'b1 &&"),
        ],
    },

    # changes that do reach an output, for the self-test of the miters
    "latency_bit_high": {
        "change": "wb_distance[3] inverted",
        "module": "bank_datapath",
        "edits": [
            (179, "assign wb_distance = now + 5'd2 - stage3_stamp;",
             "assign wb_distance = (now + 5'd2 - stage3_stamp) ^ 5'b01000;"),
        ],
    },
    "queue_head_bit": {
        "change": "head_data[28] stuck at 1",
        "module": "bank_queue",
        "edits": [
            (105, "head_data <= head_from_ring ? ring_head : push_data;",
             "head_data <= (head_from_ring ? ring_head : push_data) | (65'd1 << 28);"),
        ],
    },
    "bist_enable_held": {
        "change": "A_BIST_EN of u_macro stuck at 1",
        "module": "sram_1024x64",
        "edits": [
            (33, ".A_BIST_EN   (bist_en),", ".A_BIST_EN   (1'b1),"),
        ],
    },
    "bank_stopped": {
        "change": "functional stuck at 0",
        "module": "bank_datapath",
        "edits": [
            (108, "drain_req && functional &&", "drain_req && 1'b0 &&"),
            (158, "sram_men <= functional &&", "sram_men <= 1'b0 &&"),
        ],
    },

    # faults of the design that the slice lemmas must catch, written with the original name
    "phantom_write_back": {
        "change": "a write-back in every cycle",
        "module": "bank_datapath",
        "edits": [
            (117, "stage1_valid <= pop;", "stage1_valid <= 1'b1;"),
        ],
    },
    "march_traffic": {
        "change": "adc_ready and desc_ready no longer held low during a march",
        "module": "slice_scheduler",
        "edits": [
            (173, "assign busy_next = mbist_start || mbist_busy;", "assign busy_next = mbist_start;"),
        ],
    },
    "short_quiet": {
        "change": "a quiet time of 4 cycles, which only shortens the way to a fault",
        "module": "adc_framing",
        "edits": [
            (45, "quiet_count == 7'd127", "quiet_count == 7'd3"),
        ],
    },
}


def mutated_copy(name, same_name):
    mutant = MUTANTS[name]
    module = mutant["module"]
    path = ROOT / "rtl" / f"{module}.sv"
    lines = path.read_text().split("\n")
    declaration = [i for i, line in enumerate(lines) if line.startswith(f"module {module} ")]
    if len(declaration) != 1:
        sys.exit(f"mutate.py: no single declaration of module {module} in {path}")
    for number, old, new in mutant["edits"]:
        line = lines[number - 1]
        if line.count(old) != 1:
            sys.exit(f"mutate.py: rtl/{module}.sv:{number} does not hold '{old}' exactly once: {line.strip()}")
        lines[number - 1] = line.replace(old, new)
    if not same_name:
        index = declaration[0]
        lines[index] = lines[index].replace(f"module {module} ", f"module {module}{SUFFIX} ", 1)
    header = f"// Generated by formal/mutants/mutate.py from rtl/{module}.sv ({name}: {mutant['change']})"
    return "\n".join([header] + lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("output", type=pathlib.Path, help="file that receives the mutated module")
    parser.add_argument("--same-name", action="store_true", help="keep the module name, to stand in for the original")
    arguments = parser.parse_args()

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(mutated_copy(arguments.mutant, arguments.same_name))


if __name__ == "__main__":
    main()
