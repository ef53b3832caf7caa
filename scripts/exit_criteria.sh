#!/usr/bin/env bash
# Exit-criteria record of the clock trees and dividers
set -u
cd "$(dirname "$0")/.."

usage() {
  cat <<EOF
Usage: scripts/exit_criteria.sh [options]
  --work DIR      default build/exit_criteria
  --record FILE   default runs/exit_criteria.rst
  --threads N     threads of each sta session, default 2
  --jobs N        sta sessions at a time, default 1
Exit status: 0 when every criterion is met, 1 when the record was written
and some criterion is not met, 2 when an input is missing or a report line
can't be read (no record is written then).
EOF
}

work=build/exit_criteria
record=runs/exit_criteria.rst
threads=2
jobs=1
while [ $# -gt 0 ]; do
  case $1 in
    --work) work=$2; shift 2 ;;
    --record) record=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) echo "exit_criteria: unknown option $1"; usage; exit 2 ;;
  esac
done

stop() {
  echo "exit_criteria: ERROR $*"
  echo "exit_criteria: no record written"
  exit 2
}

# Check the inputs
# The SPEF are sign-off's own extractions, so each level's sign-off layout
# must be the current database byte for byte.
declare -A database=(
  [rsi_top]=build/rsi_top/results/asap7/rsi_top/base/6_final.odb
  [rsi_line_group]=build/rsi_line_group/results/asap7/rsi_line_group/base/6_final.odb
)
for level in rsi_top rsi_line_group; do
  for file in "${database[$level]}" build/signoff/$level/layout/final.odb build/signoff/$level/layout/final.v \
      build/signoff/$level/parasitics/SS.spef build/signoff/$level/parasitics/FF.spef; do
    [ -s "$file" ] || stop "missing input $file"
  done
  echo "exit_criteria: comparing build/signoff/$level/layout/final.odb with ${database[$level]}"
  cmp -s "${database[$level]}" build/signoff/$level/layout/final.odb ||
    stop "build/signoff/$level is not of the current database ${database[$level]}; run its sign-off again"
done
for file in scripts/clock_report.sh scripts/run_phase.sh tb/rsi_phase_tb.sv; do
  [ -f "$file" ] || stop "missing $file"
done

# Copy them, so that a rebuild while the sessions run can't mix two layouts
rm -rf "$work"
mkdir -p "$work/inputs"
work=$(realpath "$work")
for level in rsi_top rsi_line_group; do
  cp build/signoff/$level/layout/final.v "$work/inputs/$level.v"
  cp build/signoff/$level/parasitics/SS.spef "$work/inputs/$level.SS.spef"
  cp build/signoff/$level/parasitics/FF.spef "$work/inputs/$level.FF.spef"
  cmp -s "${database[$level]}" build/signoff/$level/layout/final.odb ||
    stop "build/signoff/$level changed while it was copied"
  sha256sum "${database[$level]}" "$work/inputs/$level.v" "$work/inputs/$level.SS.spef" \
    "$work/inputs/$level.FF.spef" >> "$work/inputs/sha256.txt"
done
echo "exit_criteria: inputs copied to $work/inputs"

# Measure the trees in func mode at SS and FF, with the specification's limits
unset CLOCK_CORE_INSERTION_PS CLOCK_DIVIDED_INSERTION_PS CLOCK_SKEW_PS CLOCK_CROSSING_SKEW_PS
echo "exit_criteria: running scripts/clock_report.sh, func mode, SS and FF"
scripts/clock_report.sh --modes func --corners "SS FF" --threads "$threads" --jobs "$jobs" --out "$work/clock" \
  --top-netlist "$work/inputs/rsi_top.v" --partition-netlist "$work/inputs/rsi_line_group.v" \
  --top-spef "$work/inputs/rsi_top.CORNER.spef" --partition-spef "$work/inputs/rsi_line_group.CORNER.spef" \
  > "$work/clock_report.log" 2>&1
echo "exit_criteria: clock report exit $?, $(tail -1 "$work/clock_report.log")"

# Run the divider phase simulation
echo "exit_criteria: running scripts/run_phase.sh"
scripts/run_phase.sh --out "$work/phase" > "$work/phase.log" 2>&1
echo "exit_criteria: phase exit $?, $(tail -1 "$work/phase.log")"

# Write the record from the scripts' own lines
python3 - "$work" "$record" <<'EOF'
import os
import re
import sys

work, record = sys.argv[1], sys.argv[2]
corners = ["SS", "FF"]
clocks = ["clk_core", "clk_div2", "clk_div4"]
levels = ["top", "u_group0", "u_group1", "u_group2", "u_group3", "all"]


class Unread(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise Unread(f"missing {path}")
    with open(path) as handle:
        return handle.read().splitlines()


number = r"-?\d+(?:\.\d+)?"


def clock_session(corner):
    """Every line of one clock report session, sorted into its tables."""
    folder = f"{work}/clock/clock_func_{corner}"
    results = read(f"{folder}/results.txt")
    summary = read(f"{folder}/summary.txt")
    if not results or results[-1] != "DONE":
        raise Unread(f"{folder}/results.txt does not end with DONE")
    session = {"results": {}, "result_lines": [], "insertion": {}, "insertion_lines": [],
               "nominal_lines": [], "path_skew": {}, "path_skew_lines": [], "crossing": [],
               "crossing_lines": [], "pair": {}, "pair_lines": [], "notes": []}
    for line in results[:-1]:
        found = re.fullmatch(rf"(PASS|FAIL) func {corner} (\S+) (.+?): (.*)", line)
        if not found:
            raise Unread(f"{folder}/results.txt: unread line '{line}'")
        verdict, subject, check, detail = found.groups()
        session["results"][(subject, check)] = (verdict, detail, line)
        session["result_lines"].append(line)
    table = None
    for line in summary:
        if line == "":
            continue
        if re.fullmatch(rf"rsi_top flat clock report, func mode, {corner} corner", line):
            continue
        if line.startswith("Netlists: ") or line.startswith("Parasitics: "):
            session["notes"].append(line)
            continue
        if line == f"Clock arrival at register clock pins from the clk_core pin, func {corner}, derated":
            table = "insertion"
            continue
        if line == f"Clock arrival at register clock pins from the clk_core pin, func {corner}, without derate":
            table = "nominal"
            continue
        if line.startswith("Min is the earliest early arrival"):
            continue
        if re.fullmatch(r"Clock\s+Level\s+Sinks\s+Min\s+Mean\s+Max\s+Spread\s+Max slew", line):
            session[f"{table}_lines"].append(line)
            continue
        found = re.fullmatch(rf"(\S+)\s+(\S+)\s+(\d+)\s+({number})\s+({number})\s+({number})\s+({number})\s+({number})", line)
        if found and table in ("insertion", "nominal"):
            clock, level = found.group(1), found.group(2)
            if table == "insertion":
                session["insertion"][(clock, level)] = [int(found.group(3))] + [float(x) for x in found.groups()[3:]]
            session[f"{table}_lines"].append(line)
            continue
        if re.fullmatch(r"(\S+)\s+(\S+)\s+0", line) and table in ("insertion", "nominal"):
            session[f"{table}_lines"].append(line)
            continue
        if line == "Skew within each clock, worst pair of sinks, less the common-path credit (ps)":
            table = "pair"
            continue
        if re.fullmatch(r"Clock\s+Level\s+Skew\s+Spread\s+Credit\s+Shared pin, late sink, early sink", line):
            session["pair_lines"].append(line)
            continue
        found = re.fullmatch(rf"(clk_\w+)\s+(\S+)\s+({number})\s+({number})\s+({number})\s+(\S+), (\S+), (\S+)", line)
        if found and table == "pair":
            session["pair"][(found.group(1), found.group(2))] = float(found.group(3))
            session["pair_lines"].append(line)
            continue
        if line == "Skew on real paths, report_clock_skew (ps)":
            table = "path_skew"
            continue
        if re.fullmatch(r"Clock\s+Setup\s+Hold", line):
            session["path_skew_lines"].append(line)
            continue
        found = re.fullmatch(rf"(clk_\w+)\s+({number})\s+({number})", line)
        if found and table == "path_skew":
            session["path_skew"][found.group(1)] = (float(found.group(2)), float(found.group(3)))
            session["path_skew_lines"].append(line)
            continue
        if line == "Launch-to-capture skew of register pairs between the core clocks (ps)":
            table = "crossing"
            continue
        if re.fullmatch(r"Launch\s+Capture\s+Check\s+Pairs\s+Endpoints\s+Outputs\s+Min\s+Max\s+Over", line):
            session["crossing_lines"].append(line)
            continue
        found = re.fullmatch(rf"(clk_\w+)\s+(clk_\w+)\s+(setup|hold)\s+(\d+)\s+(\d+)\s+(\d+)\s+({number}|-)\s+({number}|-)\s+(\d+)", line)
        if found and table == "crossing":
            session["crossing"].append(found.groups())
            session["crossing_lines"].append(line)
            continue
        if re.fullmatch(r"Common-path credit taken from the clock paths on every pair, and found equal to OpenSTA's on \d+ worst-slack paths\.", line):
            session["crossing_lines"].append(line)
            continue
        if re.fullmatch(r"Pairs over the limit with no timed path between their registers, not judged: \d+\.", line):
            session["crossing_lines"].append(line)
            continue
        if re.fullmatch(rf"Every core sink without derate: {number} to {number} ps, \d+ of \d+ outside the \S+ to \S+ ps window", line):
            session["nominal_lines"].append(line)
            continue
        raise Unread(f"{folder}/summary.txt: unread line '{line}'")

    # Check that every figure the record needs was read, against the right limit
    for (subject, check), (verdict, detail, line) in session["results"].items():
        limit = None
        if check == "insertion":
            limit = "600" if subject == "clk_core" else "700"
            expected = f", limit {limit} ps"
        elif check == "skew" or check.endswith(" skew"):
            limit = "100"
            expected = " over 100 ps" if "->" in subject else ", limit 100 ps"
        if limit and expected not in detail:
            raise Unread(f"{folder}/results.txt: '{line}' is not judged against {limit} ps")
    for clock in clocks:
        for level in levels:
            if (clock, level) not in session["insertion"]:
                raise Unread(f"{folder}/summary.txt: no arrival of {clock} at {level}")
        if (clock, "all") not in session["pair"]:
            raise Unread(f"{folder}/summary.txt: no worst pair of {clock} over all levels")
        for check in ("sinks", "insertion", "skew"):
            if (clock, check) not in session["results"]:
                raise Unread(f"{folder}/results.txt: no {clock} {check} line")
    for launch in clocks:
        for capture in clocks:
            if launch == capture:
                continue
            for check in ("setup", "hold"):
                if (f"{launch}->{capture}", f"{check} skew") not in session["results"]:
                    raise Unread(f"{folder}/results.txt: no {launch}->{capture} {check} skew line")
    if len(session["crossing"]) != 12:
        raise Unread(f"{folder}/summary.txt: {len(session['crossing'])} crossing rows, not 12")
    return session


def phase_runs():
    log = read(f"{work}/phase.log")
    lines = []
    tail = False
    for line in log:
        if re.fullmatch(r"phase: building rsi_phase_tb from \S+|seed \d+: phase scenarios: \d+ passed, \d+ failed, BENCH PASS", line):
            lines.append(line)
        elif re.fullmatch(r"seed \d+ failed, see \S+", line):
            lines.append(line)
            tail = True
        elif re.fullmatch(r"phase: \d+ passed, \d+ failed", line):
            lines.append(line)
        elif not tail:
            raise Unread(f"{work}/phase.log: unread line '{line}'")
    if not lines or not re.fullmatch(r"phase: \d+ passed, \d+ failed", lines[-1]):
        raise Unread(f"{work}/phase.log does not end with the phase count")
    seeds = {}
    for seed in range(1, 5):
        path = f"{work}/phase/seed{seed}.log"
        kept = []
        summary = None
        verdict = None
        for line in read(path):
            if re.fullmatch(r"\[[\d.]+ ns\] (PASS|FAIL|ERROR) .*", line):
                kept.append(line)
            elif re.fullmatch(r"\[[\d.]+ ns\] \d+ clk_core edges checked at all five levels, \d+ against the phase", line):
                kept.append(line)
            elif re.fullmatch(r"phase scenarios: \d+ passed, \d+ failed", line):
                summary = line
            elif line in ("BENCH PASS", "BENCH FAIL"):
                verdict = line
            elif re.fullmatch(r"- (S i m u l a t i o n   R e p o r t: .*|Verilator: .*|\S+: Verilog \$finish)", line):
                continue
            else:
                raise Unread(f"{path}: unread line '{line}'")
        if summary is None or verdict is None:
            raise Unread(f"{path}: no scenario count or bench verdict, the run did not finish")
        seeds[seed] = (kept, summary, verdict)
    return lines, seeds


try:
    sessions = {corner: clock_session(corner) for corner in corners}
    phase_lines, seeds = phase_runs()
    hashes = read(f"{work}/inputs/sha256.txt")
    if len(hashes) != 8:
        raise Unread(f"{work}/inputs/sha256.txt has {len(hashes)} lines, not 8")
except Unread as problem:
    print(f"exit_criteria: ERROR {problem}")
    sys.exit(2)

# Judge each criterion from the scripts' verdicts
rows = []
met = 0
unmet = 0


def judge(name, limit, verdict, figure):
    global met, unmet
    state = "met" if verdict == "PASS" else "not met"
    if verdict == "PASS":
        met += 1
    else:
        unmet += 1
    rows.append((name, limit, figure, state))


for corner in corners:
    session = sessions[corner]
    for clock in clocks:
        limit = 600 if clock == "clk_core" else 700
        reached = session["results"][(clock, "sinks")][0]
        verdict = session["results"][(clock, "insertion")][0]
        count, low, mean, high, spread, slew = session["insertion"][(clock, "all")]
        figure = f"latest {high:.1f} ps, mean {mean:.1f} ps, spread {spread:.1f} ps, {count} sinks"
        if reached != "PASS":
            figure += ", some without an arrival"
        judge(f"Insertion, {clock}, {corner}", f"{limit} ps", "PASS" if reached == verdict == "PASS" else "FAIL", figure)
for corner in corners:
    session = sessions[corner]
    for clock in clocks:
        verdict, detail, _ = session["results"][(clock, "skew")]
        judge(f"Skew, {clock}, {corner}", "100 ps", verdict, detail.replace(", limit 100 ps", ""))
for corner in corners:
    session = sessions[corner]
    for launch, capture, check, pairs, endpoints, outputs, low, high, over in session["crossing"]:
        verdict, detail, _ = session["results"][(f"{launch}->{capture}", f"{check} skew")]
        figure = f"{low} to {high} ps, {over} of {pairs} register pairs over" if int(pairs) else "no path"
        judge(f"{launch} to {capture}, {check}, {corner}", "100 ps", verdict, figure)
# Sort the phase scenarios of every seed by kind
kinds = {"block": {}, "chip": {}, "power-on": {}, "other": {}}
for seed, (kept, summary, verdict) in seeds.items():
    for line in kept:
        found = re.fullmatch(r"\[[\d.]+ ns\] (PASS|FAIL) (block|chip) reset at count (\d), pulse at count (\d): .*", line)
        if found:
            kinds[found.group(2)][(seed, found.group(3), found.group(4))] = found.group(1)
            continue
        found = re.fullmatch(r"\[[\d.]+ ns\] (PASS|FAIL) power-on chip reset, pulse at count (\d): .*", line)
        if found:
            kinds["power-on"][(seed, found.group(2))] = found.group(1)
            continue
        found = re.fullmatch(r"\[[\d.]+ ns\] (PASS|FAIL) (52 pulses without a reset|ring reset alone): .*", line)
        if found:
            kinds["other"][(seed, found.group(2))] = found.group(1)
            continue
        if not re.fullmatch(r"\[[\d.]+ ns\] (ERROR .*|\d+ clk_core edges checked .*)", line):
            print(f"exit_criteria: ERROR phase seed {seed}: unread scenario line '{line}'")
            sys.exit(2)

every_count = {(seed, str(reset), str(pulse)) for seed in seeds for reset in range(4) for pulse in range(4)}
for kind in ("block", "chip"):
    found = kinds[kind]
    passed = sum(1 for verdict in found.values() if verdict == "PASS")
    complete = set(found) == every_count
    figure = f"{passed} of {len(found)} scenarios passed, {len(seeds)} seeds"
    if not complete:
        figure += f", {len(every_count - set(found))} of the {len(every_count)} expected missing"
    name = "block reset alone" if kind == "block" else "chip reset"
    judge(f"Phase after a {name}", "every reset and pulse count", "PASS" if complete and passed == len(found) else "FAIL", figure)
found = kinds["power-on"]
counts = sorted({count for (_, count) in found})
passed = sum(1 for verdict in found.values() if verdict == "PASS")
judge("Phase after a power-on chip reset", "every pulse count",
      "PASS" if counts == ["0", "1", "2", "3"] and passed == len(found) else "FAIL",
      f"{passed} of {len(found)} passed, pulse at count {', '.join(counts)}")
found = kinds["other"]
passed = sum(1 for verdict in found.values() if verdict == "PASS")
judge("Phase through pulses alone and a ring reset", "every seed",
      "PASS" if len(found) == 2 * len(seeds) and passed == len(found) else "FAIL",
      f"{passed} of {len(found)} passed")
benches = all(seeds[seed][2] == "BENCH PASS" for seed in seeds) and re.fullmatch(r"phase: 4 passed, 0 failed", phase_lines[-1])
judge("Phase bench verdicts", "BENCH PASS", "PASS" if benches else "FAIL", phase_lines[-1])


def table(headers, body):
    widths = [max(len(headers[i]), *(len(row[i]) for row in body)) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in body]
    lines.append(rule)
    return lines


def literal(label, lines):
    return [label + "::", ""] + ["    " + line for line in lines] + [""]


out = []
title = "Exit criteria: clock trees and divider phase"
out += [title, "=" * len(title), ""]
out += [
    "Generated by ``scripts/exit_criteria.sh``, which must be run again rather",
    "than this file edited. Every figure below is read from the lines of",
    "``scripts/clock_report.sh`` and ``scripts/run_phase.sh`` that are quoted",
    "with it.",
    "",
    "The clock report times ``rsi_top`` flat in OpenSTA, with the four",
    "partition copies read as their own netlist and SPEF, in functional mode at",
    "SS and at FF, both with the constraints' 5% derates. Arrivals are measured",
    "from the ``clk_core`` pin to every register clock pin of both levels. The",
    "SPEF are sign-off's OpenRCX extractions, read from",
    "``build/signoff/<level>/parasitics``, and the sign-off layout of each",
    "level was checked to be the current ``6_final.odb`` byte for byte.",
    "",
    "Insertion is judged on the latest late arrival. The mean is that of the",
    "early and late arrivals of every sink, and the spread is the latest late",
    "arrival less the earliest early arrival, over the top and all four",
    "partitions. The skew within a clock is judged pair by pair: the late",
    "arrival at one sink less the early arrival at the other, less the",
    "common-path credit at the last pin that both clock paths pass, for the",
    "worst pair over both levels.",
    "",
    f"{met} criteria met, {unmet} not met.",
    "",
]
out += ["Results", "-------", ""]
out += table(["Criterion", "Limit", "Measured", "State"], rows)
out += [""]
out += ["Inputs", "------", ""]
out += ["SHA-256 of the current databases and of the copies that the sessions read",
        "(``work`` is the script's ``--work`` folder)::", ""]
for line in hashes:
    digest, path = line.split(maxsplit=1)
    out.append(f"    {digest[:16]}  {path.replace(work, 'work')}")
out += [""]
for corner in corners:
    session = sessions[corner]
    heading = f"Insertion and skew within each clock, {corner}"
    out += [heading, "-" * len(heading), ""]
    out += literal(f"Arrival at the register clock pins, func {corner}, with derate (ps)", session["insertion_lines"])
    if session["nominal_lines"]:
        out += literal(f"The same at {corner} without derate, beside the 450 to 500 ps window of the clock tree plan (ps)", session["nominal_lines"])
    out += literal("Worst pair of sinks within each clock, by level and over both levels, with the common-path credit (ps)", session["pair_lines"])
    out += literal("Verdicts of the clock report", [line for line in session["result_lines"] if re.search(r" clk_\w+ (sinks|insertion|skew):", line)])
    out += literal("Skew on real paths as ``report_clock_skew`` gives it, for information (ps)", session["path_skew_lines"])
for corner in corners:
    session = sessions[corner]
    heading = f"Skew of the ratio-crossing paths, {corner}"
    out += [heading, "-" * len(heading), ""]
    out += ["A pair's skew is its capture clock arrival less its launch clock arrival,",
            "late launch against early capture for setup and early launch against late",
            "capture for hold, with the common-path credit at the last pin that both",
            "clock paths pass. Every launch-clock register in the fan-in of each",
            "crossing endpoint is paired with that endpoint's register. A path into",
            "an output port is counted under Outputs and not judged.", ""]
    out += literal("Register pairs between the core clocks (ps)", session["crossing_lines"])
    out += literal("Verdicts of the clock report", [line for line in session["result_lines"] if "->" in line])
heading = "Divider phase"
out += [heading, "-" * len(heading), ""]
out += [
    "``rsi_phase_tb`` runs the RTL of ``rsi_top`` with every register at a",
    "random value, from four seeds. Each run begins with a chip reset from",
    "power-on. A block reset (``rst_core_n`` alone) and a chip reset (both",
    "resets) are then each begun in a cycle of every count, and each is",
    "followed by an alignment pulse at every count. The dividers of the top",
    "and of all four partitions must give identical edges from the end of",
    "every reset, follow count 0 from the sixth clk_core edge after the reset",
    "pin rises, and follow the pulse's count once it has settled.",
    "",
]
out += literal("Summary of the runs", phase_lines)
for seed in seeds:
    scenarios, summary, verdict = seeds[seed]
    out += literal(f"Seed {seed}", scenarios + [summary, verdict])
out += ["What is not covered", "-------------------", ""]
out += [
    "* The insertion, skew and crossing figures are those of functional mode.",
    "  scan_clk in shift mode and clk_ring are not judged here.",
    "* The sinks are the clock pins that OpenSTA's ``all_registers`` returns.",
    "  Clock gates are part of the trees and not counted as sinks.",
    "* The phase bench reads the division gates' outputs, not the trees below",
    "  them.",
    "* The SRAM views are typical only, so a path through an SRAM is an",
    "  estimate at both corners.",
    "* The phase runs are RTL simulation without delays.",
    "",
]

temporary = record + ".new"
with open(temporary, "w") as handle:
    handle.write("\n".join(out))
os.replace(temporary, record)
print(f"exit_criteria: wrote {record}")
print(f"exit_criteria: {met} met, {unmet} not met")
sys.exit(0 if unmet == 0 else 1)
EOF
