#!/usr/bin/env python3
"""Write a copy of one RTL file with a named change, for the self-tests of the extra checks."""

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# Each edit names text that must stand exactly once in the file, so that a change to the RTL
# stops the self-test instead of leaving a copy that differs in nothing
CHANGES = {
    "count_read_early": {
        "file": "rtl/config_regs.sv",
        "about": "LINE_COUNT reads the count with line_done already added, one edge early",
        "edits": [
            ("ADDR_LINE_COUNT: read_value = line_count;",
             "ADDR_LINE_COUNT: read_value = line_count + 16'(line_done);"),
        ],
    },
    "done_early": {
        "file": "rtl/out_packer.sv",
        "about": "line_done taken straight from the out_last handshake, one edge early",
        "edits": [
            ("      line_done <= 1'b0;\n", ""),
            ("      line_done <= out_valid && out_ready && out_last;\n", ""),
            ("  assign empty = !out_valid && !skid_valid;\n",
             "  assign empty = !out_valid && !skid_valid;\n  assign line_done = out_valid && out_ready && out_last;\n"),
        ],
    },
    "count_late": {
        "file": "rtl/config_regs.sv",
        "about": "the counter counts a registered copy of line_done, one edge late",
        "edits": [
            ("  logic [15:0] line_count;\n",
             "  logic [15:0] line_count;\n  logic        done_seen;\n\n"
             "  always_ff @(posedge clk or negedge rst_n) begin\n"
             "    if (!rst_n) begin\n      done_seen <= 1'b0;\n    end else begin\n      done_seen <= line_done;\n    end\n  end\n"),
            ("end else if (line_done) begin", "end else if (done_seen) begin"),
        ],
    },
    "done_late": {
        "file": "rtl/out_packer.sv",
        "about": "line_done goes through one more register, one edge late",
        "edits": [
            ("  logic        output_free;\n", "  logic        output_free;\n  logic        done_early;\n"),
            ("      line_done <= 1'b0;\n", "      line_done <= 1'b0;\n      done_early <= 1'b0;\n"),
            ("      line_done <= out_valid && out_ready && out_last;\n",
             "      done_early <= out_valid && out_ready && out_last;\n      line_done <= done_early;\n"),
        ],
    },
    "short_rounds": {
        "file": "rtl/drain_control.sv",
        "about": "drain rounds of two words instead of 128, so that a round ends within a few dozen cycles",
        "edits": [
            ("word <= word + 7'd1;", "word <= (word == 7'd1) ? 7'd0 : word + 7'd1;"),
            ("if (word == 7'd127) begin", "if (word == 7'd1) begin"),
        ],
    },
    "slow_drain": {
        "file": "rtl/line_drain.sv",
        "about": "the partition's drain reads a group only once its buffer is empty and sends a word every other cycle",
        "edits": [
            ("assign alloc = want_group && count != 2'd3;", "assign alloc = want_group && count == 2'd0;"),
            ("functional && (!line_valid || line_ready);", "functional && !line_valid;"),
        ],
    },
    "quiet_without_ready": {
        "file": "rtl/adc_framing.sv",
        "about": "the quiet time also counts cycles with adc_ready low, as before the fix",
        "edits": [
            ("assign quiet_done = !settled && !valid_sample && ready_sample && quiet_count == 7'd127;",
             "assign quiet_done = !settled && !valid_sample && quiet_count == 7'd127;"),
            ("if (valid_sample || !ready_sample) begin", "if (valid_sample) begin"),
        ],
    },
    "status_without_core_reset": {
        "file": "rtl/tap_ctrl.sv",
        "about": "MBIST_STATUS captured without the TAP's copy of the core reset, as before the fix",
        "edits": [
            ("assign results_valid = core_running && done && !busy;", "assign results_valid = done && !busy;"),
            ("end else if (select_status && core_running) begin", "end else if (select_status) begin"),
        ],
    },
    "idle_without_drain": {
        "file": "rtl/tdi_slice.sv",
        "about": "the partition reports idle with its drain round still going",
        "edits": [
            ("assign datapath_idle = bank_idle == 4'hf && table_idle && drain_idle;",
             "assign datapath_idle = bank_idle == 4'hf && table_idle;"),
        ],
    },
}


def changed_text(name):
    change = CHANGES[name]
    text = (ROOT / change["file"]).read_text()
    for old, new in change["edits"]:
        count = text.count(old)
        if count != 1:
            sys.exit(f"changed_rtl: {change['file']} holds {old.strip()!r} {count} times, expected once")
        text = text.replace(old, new)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("change", choices=sorted(CHANGES))
    parser.add_argument("folder", type=pathlib.Path, help="where the changed file is written, under its own name")
    arguments = parser.parse_args()

    change = CHANGES[arguments.change]
    arguments.folder.mkdir(parents=True, exist_ok=True)
    copy = arguments.folder / pathlib.Path(change["file"]).name
    copy.write_text(changed_text(arguments.change))
    print(f"{arguments.change}: {change['about']} ({copy})")


if __name__ == "__main__":
    main()
