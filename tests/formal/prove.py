#!/usr/bin/env python3
# Mutant equivalence proofs

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.join(ROOT, "tests", "formal")

# eq_trellis survivor update, its first-update clear and destination writes
TRELLIS_CLEAR = """\
          if (token_first[8]) begin
            pointer[b] <= 3'd0;
            field[b] <= 16'd0;
          end
"""
TRELLIS_WRITES = """\
          for (int g = 0; g < GROUPS; g++) begin
            if (token_group[8][g] && token_dest[8][3 * g +: 3] == 3'(b)) begin
              pm_next[b] <= survivor_metric[g];
              valid_next[b] <= 1'b1;
              hist_next[b] <= {survivor_history[g], survivor[g]};
              pointer[b] <= survivor[g];
              field[b] <= acs_field[g];
            end
          end
"""

# Each proof builds a miter of an original unit and its mutant and asks ABC
# whether the miter's output can rise. A control is a change that does reach
# an output, so its proof must end with a counterexample.
PROOFS = [
    {
        "name": "tap_turn_index",
        "miter": "tap_turn_miter",
        "change": "tap-turn index counts while idle (running stuck at 1 as the condition of the index step)",
        "edits": {
            "eq_tap_turn.sv": [
                ("assign index_next = start ? 4'd0 : (running ? index + 4'd1 : index);",
                 "assign index_next = start ? 4'd0 : (1'b1 ? index + 4'd1 : index);"),
            ],
        },
        "expect": "proved",
    },
    {
        "name": "tap_turn_control",
        "miter": "tap_turn_miter",
        "change": "control: the stage valid flag ignores start",
        "edits": {
            "eq_tap_turn.sv": [
                ("stage_valid <= running && !start;", "stage_valid <= running;"),
            ],
        },
        "expect": "failed",
    },
    {
        "name": "solver_wr_addr",
        "miter": "fit_miter",
        "change": "solver write address without reset (any value during and after reset)",
        "edits": {
            "eq_solver.sv": [
                ("            wr_addr <= '0;\n", "            wr_addr <= wr_addr_noise;\n"),
                ("    logic [6:0]  pc;\n", "    logic [6:0]  pc;\n    logic [4:0]  wr_addr_noise;\n"),
            ],
        },
        "noise": ["u_mutant.u_solver.wr_addr_noise"],
        "expect": "proved",
    },
    {
        "name": "whiten_busy",
        "miter": "fit_miter",
        "change": "whitening stays busy after the last whitened tap",
        "edits": {
            "eq_whiten.sv": [
                ("                        taps_done <= 1'b1;\n                        busy <= 1'b0;\n",
                 "                        taps_done <= 1'b1;\n                        busy <= 1'b1;\n"),
            ],
        },
        "expect": "proved",
    },
    {
        "name": "fit_control",
        "miter": "fit_miter",
        "change": "control: covariance reads start one symbol late",
        "edits": {
            "eq_cov.sv": [
                ("buf_rd_addr <= 8'(int'(read_index) + FIRST_SYMBOL);",
                 "buf_rd_addr <= 8'(int'(read_index) + FIRST_SYMBOL + 1);"),
            ],
        },
        "expect": "failed",
    },
    {
        "name": "fit_gate_tail",
        "miter": "fit_miter",
        "change": "fit clock gate always enabled (fit_tail[1] stuck at 1) against the gated fit",
        "edits": {},
        "enable": "gate_enable",
        "expect": "proved",
    },
    {
        "name": "fit_gate_control",
        "miter": "fit_miter",
        "change": "control: the gate enable without start",
        "edits": {},
        "enable": "gate_enable_late",
        "expect": "failed",
    },
    {
        "name": "trellis_token_first",
        "miter": "trellis_miter",
        "change": "first-update token of the survivor stage stuck at 0 (token_first[8]), so pointers and fields of states a step leaves invalid keep old values",
        "edits": {
            "eq_trellis.sv": [
                ("        token_dest[8] <= '0;\n      end\n",
                 "        token_dest[8] <= '0;\n      end\n      token_first[8] <= 1'b0;\n"),
            ],
        },
        "expect": "proved",
    },
    {
        "name": "trellis_control",
        "miter": "trellis_miter",
        "change": "control: the first-update clear after the destination writes, so it overwrites the step's first pointer and field",
        "edits": {
            "eq_trellis.sv": [
                (TRELLIS_CLEAR + TRELLIS_WRITES, TRELLIS_WRITES + TRELLIS_CLEAR),
            ],
        },
        "expect": "failed",
    },
]

PARENTS = {"eq_cov.sv": "eq_fit.sv", "eq_solver.sv": "eq_fit.sv", "eq_whiten.sv": "eq_fit.sv"}

FLIP_FLOPS = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe"}


def log(message):
    print(f"[{time.strftime('%H:%M:%S')}] {message}", flush=True)


def module_name(file_name):
    return os.path.splitext(file_name)[0]


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        sys.exit(f"prove: {where}: expected one match of {old!r}, found {count}")
    return text.replace(old, new)


def write_mutant(proof, work):
    """Copy each edited unit and its parents under a _mutant name."""
    edits = dict(proof["edits"])
    files = set(edits)
    for name in list(files):
        if name in PARENTS:
            files.add(PARENTS[name])
    top = proof["miter"].replace("_miter", "")
    files.add(f"eq_{top}.sv")

    written = []
    for name in sorted(files):
        text = open(os.path.join(ROOT, "rtl", name)).read()
        module = module_name(name)
        text = replace_once(text, f"module {module} ", f"module {module}_mutant ", name)
        for child, parent in PARENTS.items():
            if parent == name and child in files:
                child_module = module_name(child)
                text = replace_once(text, f"    {child_module} u_", f"    {child_module}_mutant u_", name)
        for old, new in edits.get(name, []):
            text = replace_once(text, old, new, name)
        path = os.path.join(work, f"{module}_mutant.sv")
        open(path, "w").write(text)
        written.append(path)
    return written


def add_clock_enable(path, enable):
    """Give every flip-flop of the original copy the gate enable."""
    lines = open(path).read().split("\n")
    out = []
    block = []
    converted = 0

    def flush():
        nonlocal converted
        if not block:
            return
        head = block[0].split()
        clock = [line.split()[2] for line in block if line.strip().startswith("connect \\CLK ")]
        if head[1] in FLIP_FLOPS and clock and clock[0].startswith("\\u_original."):
            block[0] = block[0].replace(head[1], FLIP_FLOPS[head[1]], 1)
            indent = block[1][: len(block[1]) - len(block[1].lstrip())]
            block.insert(1, f"{indent}parameter \\EN_POLARITY 1")
            block.insert(len(block) - 1, f"{indent}connect \\EN {enable}")
            converted += 1
        out.extend(block)
        block.clear()

    for line in lines:
        if line.lstrip().startswith("cell "):
            block.append(line)
        elif block:
            block.append(line)
            if line.strip() == "end":
                flush()
        else:
            out.append(line)
    open(path, "w").write("\n".join(out))
    return converted


def yosys(script, work, log_name):
    path = os.path.join(work, log_name + ".ys")
    open(path, "w").write(script)
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, log_name + ".log"), path],
                            cwd=work, stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        sys.exit(f"prove: yosys failed, see {work}/{log_name}.log\n{result.stderr[-2000:]}")


def build_miter(proof, work):
    sources = sorted(glob.glob(os.path.join(ROOT, "rtl", "eq_*.sv")))
    sources += write_mutant(proof, work)
    sources.append(os.path.join(HERE, proof["miter"] + ".sv"))
    read = (f"plugin -i slang\nread_slang {' '.join(sources)} --top {proof['miter']}\n"
            f"hierarchy -top {proof['miter']}\nproc\nflatten\n")

    if "enable" in proof:
        yosys(read + "write_rtlil flat.il\n", work, "read")
        converted = add_clock_enable(os.path.join(work, "flat.il"), "\\" + proof["enable"])
        log(f"{proof['name']}: {converted} flip-flop groups of the original copy take {proof['enable']}")
        if converted == 0:
            sys.exit("prove: no flip-flop of the original copy found")
        read = "read_rtlil flat.il\n"

    # Slang drives an undriven variable with x, so turn its driver into a free input
    noise = "".join(f"setundef -anyseq w:{wire} %ci1\n" for wire in proof.get("noise", []))
    yosys(read + noise + "async2sync\nopt -fast\ntechmap\nopt -fast\ndffunmap\n"
          "setundef -zero -init\naigmap\nopt_clean\nstat\nwrite_aiger miter.aig\n", work, "miter")
    header = open(os.path.join(work, "miter.aig"), "rb").readline().decode().split()
    return int(header[2]), int(header[3])


def run_abc(work, limit):
    command = (f"read_aiger miter.aig; strash; scorr; print_stats; write_aiger reduced.aig; "
               f"pdr -T {limit}")
    with open(os.path.join(work, "abc.log"), "w") as out:
        subprocess.run(["yosys-abc", "-c", command], cwd=work, stdout=out, stderr=subprocess.STDOUT)
    text = open(os.path.join(work, "abc.log")).read()
    if "Property proved" in text:
        return "proved"
    match = re.search(r"was asserted in frame (\d+)", text)
    if match:
        return f"failed (counterexample at cycle {match.group(1)})"

    # Signal correspondence alone can tie the output to 0, and then PDR has nothing to do
    reduced = os.path.join(work, "reduced.aig")
    if os.path.exists(reduced):
        with open(reduced, "rb") as aig:
            header = aig.readline().split()
            latches, outputs = int(header[3]), int(header[4])
            if latches == 0 and outputs == 1 and aig.readline().strip() == b"0":
                return "proved (output constant after signal correspondence)"
    return "undecided"


def main():
    parser = argparse.ArgumentParser(description="Prove that mutants change no output of their unit.")
    parser.add_argument("names", nargs="*", help="proofs to run (default: all)")
    parser.add_argument("--limit", type=int, default=3600, help="seconds for each ABC run")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "formal"))
    args = parser.parse_args()

    chosen = [p for p in PROOFS if not args.names or p["name"] in args.names]
    unknown = set(args.names) - {p["name"] for p in PROOFS}
    if unknown:
        sys.exit(f"prove: unknown proof {', '.join(sorted(unknown))}")

    misses = 0
    for proof in chosen:
        work = os.path.join(os.path.abspath(args.out), proof["name"])
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        log(f"{proof['name']}: {proof['change']}")
        started = time.time()
        inputs, latches = build_miter(proof, work)
        log(f"{proof['name']}: miter with {inputs} inputs and {latches} latches")
        verdict = run_abc(work, args.limit)
        seconds = time.time() - started
        expected = verdict.startswith(proof["expect"])
        misses += not expected
        log(f"{proof['name']}: {verdict} in {seconds:.0f} s, expected {proof['expect']}: "
            f"{'PASS' if expected else 'FAIL'}")

    log(f"{len(chosen) - misses} of {len(chosen)} proofs as expected")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
