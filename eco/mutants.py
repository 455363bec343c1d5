#!/usr/bin/env python3
"""Single-line mutants of the lines that the RTL patch adds, each built into the top-level bench of the patched
copy and run on the runs that reach the alert. A mutant is killed when one run fails; the rest are listed as
survivors. The first case leaves the RTL patch out, so the bench must fail on the release's RTL.

usage: mutants.py SOURCE OUT [RUN ...]   (SOURCE is the patched copy, build/eco/src; MUTANTS=3,17 picks mutants)"""
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

source, out = sys.argv[1:3]
runs = sys.argv[3:] or ["+test=alert", "+test=status", "+test=draws"]
root = os.getcwd()
threads = os.environ.get("THREADS", "4")
kit_cells = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
run_seconds = 600

# operators, each applied at one place at a time
SUBSTITUTIONS = [
    (r" & ", " | "),
    (r" \| ", " & "),
    (r" \| \w+\)", ")"),
    (r" && ", " || "),
    (r" \|\| ", " && "),
    (r"~", ""),
    (r">=", ">"),
    (r" == ", " != "),
    (r"1'b0", "1'b1"),
    (r"1'b1", "1'b0"),
    (r"12'hFFF", "12'hFFE"),
    (r"<= 4'd2;", "<= 4'd3;"),
    (r"4'd13", "4'd14"),
    (r"word\[16\]", "word[17]"),
    (r"word\[11:0\]", "word[12:1]"),
    (r"alert, alert_enable", "alert_enable, alert"),
    (r"KIND_ALERT, 28'd0", "KIND_READING, 28'd0"),
]


def added_lines(patch):
    """(file, line number in the patched file, text) for each added line of logic"""
    lines = []
    name = None
    number = 0
    for line in open(patch):
        if line.startswith("+++ "):
            name = line[4:].strip().split("/", 1)[1]
        elif line.startswith("@@"):
            number = int(re.search(r"\+(\d+)", line).group(1))
        elif line.startswith("+"):
            text = line[1:].rstrip("\n")
            if re.search(r"assign |<=|register_value =|localparam|if \(", text) and "//" not in text:
                lines.append((name, number, text))
            number += 1
        elif not line.startswith("-"):
            number += 1
    return lines


def mutants(lines):
    found = []
    for name, number, text in lines:
        for pattern, replacement in SUBSTITUTIONS:
            for match in re.finditer(pattern, text):
                mutated = text[:match.start()] + replacement + text[match.end():]
                found.append((name, number, text, mutated))
        assignment = re.match(r"^(\s*)(\w+) <= (.*);$", text)
        if assignment and "rst_n" not in text:
            found.append((name, number, text, f"{assignment.group(1)}{assignment.group(2)} <= {assignment.group(2)};"))
    return found


def file_list(design_path):
    design = json.load(open(design_path))
    config = tomllib.load(open("signoff/gsr_top.toml", "rb"))
    models = [model for macro in config.get("macro", []) for model in macro.get("model", [])]
    models.sort(key=lambda model: not model.endswith("_pkg.sv"))
    bench = design["bench"]["files"]
    return [f for f in models + design["files"] if f not in bench] + bench + [kit_cells]


def build_and_run(work, files):
    obj = work + "/obj"
    shutil.rmtree(obj, ignore_errors=True)
    # -O0: the bench runs slower, but builds in a minute instead of eight
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--build-jobs", threads, "--top-module", "gsr_tb", "--Mdir", obj, "-o", "gsr_tb",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + files
    with open(work + "/build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            return "build failed"
    for run in runs:
        log_path = f"{work}/{run.strip('+').replace('=', '_').replace(' +', '.')}.log"
        with open(log_path, "w") as log:
            try:
                status = subprocess.run([obj + "/gsr_tb"] + run.split() + ["+period_ns=1"], stdout=log,
                                        stderr=subprocess.STDOUT, timeout=run_seconds).returncode
            except subprocess.TimeoutExpired:
                return f"{run} timed out"
        text = open(log_path).read()
        if status != 0 or "BENCH PASS" not in text or "BENCH FAIL" in text:
            first = next((line for line in text.splitlines() if line.startswith("ERROR")), "no BENCH PASS")
            return f"{run}: {first[:110]}"
    return None


def main():
    os.makedirs(out, exist_ok=True)
    files = file_list(source + "/gsr_top.json")
    lines = added_lines("eco/sensor_alert_rtl.patch")
    cases = [("release RTL", None, None, None)] + mutants(lines)
    chosen = os.environ.get("MUTANTS")
    results = []
    for index, (name, number, text, mutated) in enumerate(cases):
        if chosen and str(index) not in chosen.split(","):
            continue
        work = f"{out}/m{index:02d}"
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        shutil.copytree(source + "/rtl", work + "/rtl")
        if name == "release RTL":
            shutil.rmtree(work + "/rtl")
            shutil.copytree("rtl", work + "/rtl")
            label = "RTL patch left out"
        else:
            path = f"{work}/rtl/{name.split('/', 1)[1]}"
            content = open(path).read().split("\n")
            if content[number - 1] != text:
                sys.exit(f"{name}:{number} is not the patched line: {content[number - 1]!r}")
            content[number - 1] = mutated
            open(path, "w").write("\n".join(content))
            label = f"{os.path.basename(name)}:{number}: {mutated.strip()}"
        mutant_files = [f.replace(source + "/rtl/", work + "/rtl/") for f in files]
        verdict = build_and_run(work, mutant_files)
        status = "killed" if verdict else "SURVIVED"
        results.append((index, status, label, verdict or ""))
        print(f"m{index:02d} {status:8} {label}\n              {verdict or ''}", flush=True)
        shutil.rmtree(work + "/obj", ignore_errors=True)
    release = [r for r in results if r[0] == 0]
    drawn = [r for r in results if r[0] != 0]
    survivors = [r for r in drawn if r[1] == "SURVIVED"]
    summary = f"{len(drawn)} mutants, {len(drawn) - len(survivors)} killed, {len(survivors)} survived"
    with open(out + "/summary.txt", "w") as handle:
        for index, status, label, verdict in results:
            handle.write(f"m{index:02d} {status:8} {label}\n")
        handle.write(summary + "\n")
    print(summary)
    if release and release[0][1] != "killed":
        print("the bench passes on the release RTL")
        return 1
    return 0


sys.exit(main())
