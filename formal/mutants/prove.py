#!/usr/bin/env python3
"""Run one mutant proof with SBY, or its self-test on a change that must fail it."""

import argparse
import json
import pathlib
import subprocess
import sys
import time

import mutate

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
RTL = ROOT / "rtl"

SLICE = [ROOT / name for name in json.loads((ROOT / "designs" / "tdi_slice.json").read_text())["files"]]
QUEUE = [RTL / "clock_gate.sv", RTL / "bank_queue.sv"]
BANK = QUEUE + [RTL / "bank_datapath.sv"]
READERS = BANK + [RTL / "sram_1024x64.sv", RTL / "mbist_engine.sv", RTL / "line_drain.sv"]

# The slice lemmas run on the design itself; their self-test puts in faulty copies of modules
# under their own names. The queue lemmas hold whatever the slot table, the drain's gap request
# and the march engine answer, so those nets are cut free, which keeps PDR short. The miters
# compare a module with its mutated copy, and their self-test puts in a change that does reach
# an output.
PROOFS = {
    "queue_lemmas": {"harness": "slice_lemmas", "rtl": SLICE, "parameters": {"MARCH": 0}, "bad": ["phantom_write_back"],
                     "cut": ["dut.head_admissible", "dut.drain_low", "dut.mbist_busy"]},
    "march_lemmas": {"harness": "slice_lemmas", "rtl": SLICE, "parameters": {"MARCH": 1}, "bad": ["march_traffic", "short_quiet"]},
    "queue_entry_bit": {"harness": "queue_miter", "rtl": QUEUE, "mutant": "queue_entry_bit", "bad": "queue_head_bit"},
    "queue_ring_push": {"harness": "queue_miter", "rtl": QUEUE, "mutant": "queue_ring_push", "bad": "queue_head_bit"},
    "queue_count_step": {"harness": "queue_miter", "rtl": QUEUE, "mutant": "queue_count_step", "bad": "queue_head_bit"},
    "queue_entry_load": {"harness": "queue_miter", "rtl": QUEUE, "mutant": "queue_entry_load", "bad": "queue_head_bit"},
    "queue_read_wrap": {"harness": "queue_miter", "rtl": QUEUE, "mutant": "queue_read_wrap", "bad": "queue_head_bit"},
    "latency_bit": {"harness": "latency_miter", "rtl": BANK + [RTL / "slice_scheduler.sv"], "mutant": "latency_bit", "bad": "latency_bit_high"},
    "bank_functional": {"harness": "bank_miter", "rtl": BANK, "mutant": "bank_functional", "bad": "bank_stopped"},
    "bist_read_enable": {"harness": "readers_miter", "rtl": READERS, "mutant": "bist_read_enable", "bad": "bist_enable_held",
                         "tied": [("gate.g_mutant.u_sram0.u_macro.read_word", "gold.g_design.u_sram0.u_macro.read_word")]},
}

# PDR on the cone of the properties. A miter first merges the registers that its two copies
# share, by signal correspondence, so that PDR only sees the cone of the change. SBY calls PDR
# with its anytime schedule (-l), whose choices follow the clock: with it, the march lemmas took
# 90 s in one run and 163 s in another here, and ran out of 1500 s in a loaded CI run. The
# engine's own -l toggles the schedule off again, and two runs then took 51 and 52 s along the
# same frames, so that a proof takes the same steps on every run.
LEMMA_ENGINE = "abc scleanup; pdr -l"
MITER_ENGINE = "abc &get; &scl; &scorr; &put; pdr -l"

MODELS = [HERE / "clock_source.sv", HERE / "clock_gate_cell.sv", HERE / "sram_macro.sv"]
CLOCK = HERE / "clock_source.v"

# Exit codes of SBY
STATUS = {0: "PASS", 1: "ERROR", 2: "FAIL", 4: "UNKNOWN", 8: "TIMEOUT", 16: "ERROR"}


def configuration(proof, rtl, top, timeout):
    harness = HERE / f"{proof['harness']}.sv"
    files = MODELS + rtl + [harness]
    parameters = " ".join(f"-G {name}={value}" for name, value in proof.get("parameters", {}).items())
    script = [f"read_slang --top {top} {parameters} " + " ".join(path.name for path in files)]

    # the clock needs the global clock of Yosys's own reader
    script.append(f"read_verilog -formal -overwrite {CLOCK.name}")

    # the design's own assertions are not the subject here
    script.append(f"chformal -remove t:$check a:src={harness.name}* %d")

    # both copies of a macro read the same word
    if proof.get("tied"):
        script.append(f"cd {top}")
        script += [f"connect -set {copy} {original}" for copy, original in proof["tied"]]
        script.append("cd ..")
    script.append(f"hierarchy -top {top}")
    if proof.get("cut"):
        script.append("flatten")
        script.append("cutpoint " + " ".join(f"w:{net}" for net in proof["cut"]))
    script.append(f"prep -top {top}")

    # Both copies of a miter start from the same state: registers without a reset start at
    # zero, and registers alike in both copies are merged
    if "mutant" in proof:
        script.append("setundef -zero -init")
        script.append("opt_merge")

    return "\n".join([
        "[options]",
        "mode prove",
        "multiclock on",
        "aigsmt z3",
        f"timeout {timeout}",
        "",
        "[engines]",
        MITER_ENGINE if "mutant" in proof else LEMMA_ENGINE,
        "",
        "[script]",
        *script,
        "",
        "[files]",
        *[str(path) for path in files + [CLOCK]],
        "",
    ])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("proof", choices=sorted(PROOFS))
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder for the proof's files")
    parser.add_argument("--self-test", action="store_true", help="run on the faulty change, which must fail")
    parser.add_argument("--timeout", type=int, default=600, help="seconds before the proof counts as failed")
    arguments = parser.parse_args()

    proof = PROOFS[arguments.proof]
    name = arguments.proof + ("_self_test" if arguments.self_test else "")
    folder = arguments.out.resolve() / name
    folder.mkdir(parents=True, exist_ok=True)

    rtl = list(proof["rtl"])
    if "mutant" in proof:
        change = proof["bad"] if arguments.self_test else proof["mutant"]
        copy = folder / f"{change}.sv"
        copy.write_text(mutate.mutated_copy(change, same_name=False))
        rtl.append(copy)
    elif arguments.self_test:
        for change in proof["bad"]:
            copy = folder / f"{mutate.MUTANTS[change]['module']}.sv"
            copy.write_text(mutate.mutated_copy(change, same_name=True))
            rtl = [copy if path.name == copy.name else path for path in rtl]

    top = proof["harness"]
    config = folder / "proof.sby"
    config.write_text(configuration(proof, rtl, top, arguments.timeout))

    start = time.monotonic()
    result = subprocess.run(["sby", "-f", config.name], cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    seconds = time.monotonic() - start
    (folder / "sby.log").write_text(result.stdout)
    status = STATUS.get(result.returncode, f"exit {result.returncode}")

    expected = "FAIL" if arguments.self_test else "PASS"
    verdict = "ok" if status == expected else "WRONG"
    print(f"{name}: {status} in {seconds:.0f} s, expected {expected}: {verdict} ({folder / 'proof'})")
    sys.exit(0 if status == expected else 1)


if __name__ == "__main__":
    main()
