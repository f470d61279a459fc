#!/usr/bin/env python3
"""Write runs/correlation.rst from one run's RC check record and stage-margin report.

Inputs are the files that `make signoff` leaves: the record of `make check-rc`
(build/checks/rc/record.txt) and the log that holds the output of `make check-stage-margins`.
Every line of the stage-margin block and every table line of the record must be understood;
an unknown line fails the script, and so does a missing section.
"""
import argparse
import re
import sys


def fail(message):
    print(f"FAIL correlation record: {message}", file=sys.stderr)
    sys.exit(1)


def read_record(path):
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    record = {"layers": [], "vias": [], "correlation": [], "fails": [], "clock_fit": None,
              "clock_est": None, "slack": None, "head": None}
    section = None
    for line in lines:
        if not line.strip():
            continue
        if line.startswith("rc fit: written to") or line.startswith("correlation of "):
            section = "correlation" if line.startswith("correlation of ") else section
            continue
        if line.startswith("rc fit: "):
            record["head"] = line[len("rc fit: "):]
            continue
        if line.startswith("layer   share"):
            section = "layers"
            continue
        if line.startswith("layer     nets"):
            section = "correlation"
            continue
        if line.startswith("FAIL rc: "):
            record["fails"].append(line[len("FAIL rc: "):])
            continue
        if line.startswith("rc: pass") or line.startswith("PASS rc"):
            record["pass_line"] = line
            continue
        if line.startswith("clock fit: "):
            record["clock_fit"] = line[len("clock fit: "):]
            continue
        if line.startswith("nets between tree cells"):
            record["clock_est"] = line
            continue
        if line.startswith("slack: "):
            record["slack"] = line[len("slack: "):]
            continue
        match = re.match(r"(M\d)\s+([\d.]+)%\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)(.*)$", line)
        if section == "layers" and match:
            record["layers"].append(match.groups())
            continue
        match = re.match(r"(V\d)\s+(\d+) cuts, fitted ([\d.]+) kohm, rc.tcl ([\d.]+)(.*)$", line)
        if match:
            record["vias"].append(match.groups())
            continue
        match = re.match(r"(M\d)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([-+\d.]+%)$", line)
        if section == "correlation" and match:
            record["correlation"].append(match.groups())
            continue
        match = re.match(r"(M\d)\s+0\s+not judged, 0 nets$", line)
        if section == "correlation" and match:
            record["correlation"].append((match.group(1), "0", "", "", "not judged"))
            continue
        fail(f"{path}: not understood: {line}")
    for key in ("head", "clock_fit", "clock_est", "slack"):
        if record[key] is None:
            fail(f"{path}: no '{key}' line")
    if not record["layers"] or not record["correlation"] or not record["vias"]:
        fail(f"{path}: a table is missing")
    return record


def read_margins(path):
    with open(path, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    starts = [i for i, line in enumerate(lines) if line.startswith("stage margins: signed-off setup slack")]
    if not starts:
        fail(f"{path}: no stage-margin report")
    start = starts[-1]
    head = lines[start]
    if not lines[start + 1].startswith("stage        parasitics"):
        fail(f"{path}: stage-margin table header missing")
    rows, verdict = [], []
    for line in lines[start + 2:]:
        match = re.match(r"(\S+)\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$", line)
        if match:
            rows.append(match.groups())
            continue
        if line.startswith("FAIL stage margins: ") or line == "stage margins: pass":
            verdict.append(line)
            continue
        break
    if not rows or not verdict:
        fail(f"{path}: stage-margin table or verdict missing")
    return head, rows, verdict


def table(header, rows):
    out = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        out.extend(f"     - {cell}" for cell in row[1:])
    out.append("")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--margins-log", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    record = read_record(arguments.record)
    head, rows, verdict = read_margins(arguments.margins_log)

    out = [f"RC correlation and stage margins of run {arguments.run}",
           "=" * len(f"RC correlation and stage margins of run {arguments.run}"), "",
           f"Generated by ``flow/scripts/correlation_rst.py`` from the record of ``make check-rc``",
           f"and the report of ``make check-stage-margins`` in run ``{arguments.run}`` (one ``make signoff``",
           f"from a clean checkout of commit {arguments.commit}). Do not edit; run the script again.",
           "",
           "The extracted side is OpenRCX with the platform's rules on the final block, timed at SS in",
           "func mode. The estimated side is the flow's global-route estimate: the block is routed",
           "globally again on the same placement and ``estimate_parasitics -global_routing`` turns the",
           "routes into RC with the values of ``flow/tech/rc.tcl``. The analysis of the causes of the",
           "difference, made on run ``route_r6``, is kept in ``runs/correlation_r6.rst``.",
           "", "Wire RC fit", "-----------", "",
           f"The fit reads {record['head']}. Each layer's capacitance and resistance per micron and each",
           "cut layer's resistance are fitted by least squares; a layer or cut layer with too little",
           "wire keeps its value.", ""]
    out += table(["layer", "share of wire", "C fitted (fF/um)", "C in rc.tcl", "R fitted (kohm/um)",
                  "R in rc.tcl"],
                 [[layer, f"{share}%", c_fit, c_now, r_fit, r_now + (f" {note.strip()}" if note.strip() else "")]
                  for layer, share, c_fit, c_now, r_fit, r_now, note in record["layers"]])
    out += table(["cut layer", "cuts", "R fitted (kohm)", "R in rc.tcl"],
                 [[via, f"{int(cuts):,}", r_fit, r_now + (f" {note.strip()}" if note.strip() else "")]
                  for via, cuts, r_fit, r_now, note in record["vias"]])
    out += [f"Clock nets: {record['clock_fit']}.", "",
            "Capacitance by layer", "~~~~~~~~~~~~~~~~~~~~", "",
            "Nets that run mostly on one layer, estimated against extracted capacitance (limit 5%):", ""]
    out += table(["layer", "nets", "estimated (fF)", "extracted (fF)", "error"],
                 [[layer, f"{int(nets):,}", est, ext, err] for layer, nets, est, ext, err in record["correlation"]])
    out += [f"Clock: {record['clock_est']}.", "",
            "Endpoint slack", "--------------", "",
            "The 1,000 worst setup endpoints of the extracted block against the same endpoints on the",
            "estimate (limit: 90% within 15 ps, none beyond 40 ps):", "",
            f"``{record['slack']}``", ""]
    if record["fails"]:
        out += ["The check fails:", ""]
        out += [f"* {line}" for line in record["fails"]]
        out.append("")
    else:
        out += ["The check passes.", ""]
    out += ["Stage margins", "-------------", "",
            f"``{head}``", "",
            "Each stage's worst setup slack at SS less its margin from ``flow/tech/margins.tcl``, against",
            "the signed-off figure (limit: within 25 ps):", ""]
    out += table(["stage", "parasitics", "slack (ps)", "margin (ps)", "slack less margin", "difference"],
                 [list(row) for row in rows])
    out += [f"* {line}" for line in verdict]
    out.append("")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(out))


if __name__ == "__main__":
    main()
