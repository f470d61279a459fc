#!/usr/bin/env python3
"""Sequential equivalence of rtl/planar_generator.sv with the generator of REFERENCE."""
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

REFERENCE = "d420166"
BMC_FRAMES = 31
BMC_TIMEOUT = 1200
PROOF_TIMEOUT = 600

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent

# gated stores as (gated clock, gate enable, store)
GATED_STORES = (
    ("row_clock", "top_row_write && select_row", "row_entries"),
    ("column_clock", "left_column_write && select_column", "column_entries"),
)


class Broken(Exception):
    pass


def fail(message, code):
    print(f"FAIL generator equivalence: {message}")
    sys.exit(code)


def run(command, cwd, log, timeout):
    start = time.monotonic()
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except FileNotFoundError:
        raise Broken(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise Broken(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise Broken(f"{command[0]} exited with {result.returncode}, see {log}")
    return Path(log).read_text(), time.monotonic() - start


def formal_copy(text, name):
    # The ICG stores become enabled flops on clk. The gate in rtl/clock_gate.sv
    # opens on en or rst, and scan_en is tied low in the miter.
    if text.count("module planar_generator (") != 1:
        raise Broken(f"module header not found for {name}")
    text = text.replace("module planar_generator (", f"module {name} (")
    for clock, enable, store in GATED_STORES:
        gated = f"    always_ff @(posedge {clock}) begin\n      {store} <="
        enabled = f"    always_ff @(posedge clk) begin\n      if (({enable}) || rst) {store} <="
        if text.count(gated) != 1:
            raise Broken(f"gated store {store} not found in {name}")
        text = text.replace(gated, enabled)
    if re.search(r"(posedge|negedge)\s+(?!clk\b)", text):
        raise Broken(f"flop on a clock other than clk left in {name}")
    return text


def bmc(build):
    log, seconds = run(["yosys-abc", "-c", f"read_aiger any_start.aig; fold; strash; print_stats; scorr; "
                        f"bmc3 -F {BMC_FRAMES}"], build, build / "bmc.log", BMC_TIMEOUT)
    if re.search(rf"^No output asserted in {BMC_FRAMES} frames\.", log, re.M):
        return None, seconds
    hit = re.search(r"^Output (\d+) of miter \S+ was asserted in frame (\d+)\.", log, re.M)
    if not hit:
        raise Broken(f"no verdict in {build / 'bmc.log'}")
    asserts = json.loads((build / "any_start.ywa").read_text())["asserts"]
    name = asserts[int(hit.group(1))][-1].lstrip("\\")
    return f"{name} differs in frame {hit.group(2)}", seconds


def proof(build):
    log, seconds = run(["yosys-abc", "-c", "read_aiger zero_start.aig; fold; strash; print_stats; dprove"],
                       build, build / "proof.log", PROOF_TIMEOUT)
    verdict = re.search(r"^Networks are (equivalent|NOT EQUIVALENT|UNDECIDED)", log, re.M)
    if not verdict:
        raise Broken(f"no verdict in {build / 'proof.log'}")
    if verdict.group(1) == "equivalent":
        return None, seconds
    return f"networks are {verdict.group(1).lower()}", seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", nargs="?", default="build/equivalence")
    parser.add_argument("--new", default="rtl/planar_generator.sv",
                        help="generator to compare with the reference")
    arguments = parser.parse_args()
    build = Path(arguments.build).resolve()
    new = Path(arguments.new).resolve()

    # formal copies
    for side in ("old", "new"):
        shutil.rmtree(build / side, ignore_errors=True)
        (build / side).mkdir(parents=True)
        shutil.copy(HERE / "stubs.sv", build / side)
        shutil.copy(HERE / "expose.ys", build / side)
    for name in ("miter.sv", "miter.ys", "aiger.ys"):
        shutil.copy(HERE / name, build)
    reference = subprocess.run(["git", "-C", str(ROOT), "show", f"{REFERENCE}:rtl/planar_generator.sv"],
                               capture_output=True, text=True)
    if reference.returncode != 0:
        raise Broken(f"git show {REFERENCE}: {reference.stderr.strip()}")
    (build / "old/generator.sv").write_text(formal_copy(reference.stdout, "planar_generator_old"))
    (build / "new/generator.sv").write_text(formal_copy(new.read_text(), "planar_generator_new"))

    # miter
    for side in ("old", "new"):
        run(["yosys", "-q", "expose.ys"], build / side, build / side / "expose.log", 600)
    run(["yosys", "miter.ys"], build, build / "miter.log", 600)
    expected = len(re.findall(r"^\s*\w+: assert \(", (HERE / "miter.sv").read_text(), re.M))
    for model in ("any_start", "zero_start"):
        found = len(json.loads((build / f"{model}.ywa").read_text())["asserts"])
        if found != expected:
            raise Broken(f"{model}.aig holds {found} of the {expected} assertions in miter.sv")

    # BMC from any state, then the proof from the zero state
    bmc_failure, bmc_seconds = bmc(build)
    if bmc_failure:
        print(f"bmc: {bmc_failure}, {bmc_seconds:.0f} s")
    else:
        print(f"bmc: no difference in {BMC_FRAMES} frames, {bmc_seconds:.0f} s")
    proof_failure, proof_seconds = proof(build)
    if proof_failure:
        print(f"proof: {proof_failure}, {proof_seconds:.0f} s")
    else:
        print(f"proof: equivalent from the zero state, {proof_seconds:.0f} s")

    if bmc_failure or proof_failure:
        fail(bmc_failure or proof_failure, 1)
    print(f"PASS generator equivalence: {new.name} matches {REFERENCE}")


if __name__ == "__main__":
    try:
        main()
    except (Broken, OSError) as error:
        fail(f"could not run: {error}", 2)
