#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

GATE_MODULE = "jtf_clock_gate"
SIMULATOR_NOTE = re.compile(r"^\S+: (warning|note)\b")
HEADER = re.compile(r"^gate activity: (\d+) gates, window of (\d+) cycles from ([\d.]+) ns to ([\d.]+) ns$")
FIGURE = re.compile(r"^gate activity (\S+) (\d+) (\d+)$")
RUN_CYCLES = re.compile(r"^\[[\d.]+ ns\] workload done: .*RUN_CYCLES (\d+)$")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def rtl_gates(rtl_files, top, cell_libraries):
    with tempfile.TemporaryDirectory() as folder:
        listing = Path(folder) / "gates.txt"
        commands = [f"read_liberty -lib {library}" for library in cell_libraries]
        commands += [
            f"read_slang {' '.join(rtl_files)} --top {top} --blackboxed-module {GATE_MODULE}",
            f"hierarchy -top {top}",
            "flatten",
            f"select -write {listing} t:{GATE_MODULE}",
        ]
        run = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
        if run.returncode != 0 or not listing.exists():
            fail(f"elaboration of the RTL failed: {(run.stderr or run.stdout).strip()[-400:]}")
        names = [line.split("/", 1)[1] for line in listing.read_text().split() if "/" in line]
    if not names:
        fail(f"the RTL elaborates with no {GATE_MODULE} instance")
    return set(names)


def read_log(log, status, instance):
    lines = log.read_text(errors="replace").splitlines()
    if status != 0:
        fail(f"the simulation exited with status {status} (see {log})")
    bench_lines = [line for line in lines if line.strip() and not SIMULATOR_NOTE.match(line)]
    if not bench_lines or bench_lines[-1].strip() != "BENCH PASS":
        last = bench_lines[-1] if bench_lines else "nothing"
        fail(f"the bench's last line is '{last}', not BENCH PASS (see {log})")

    headers = [HEADER.match(line) for line in lines if line.startswith("gate activity:")]
    if len(headers) != 1 or headers[0] is None:
        fail(f"expected one window report in {log}, found {len(headers)}")
    header = headers[0]
    gate_count, window = int(header.group(1)), int(header.group(2))
    if window <= 0:
        fail("the activity window holds no cycle")

    # Probe paths carry the bench's path to the design and the probe's own instance name.
    figures = {}
    prefix = instance + "."
    for line in lines:
        if not line.startswith("gate activity ") or line.startswith("gate activity:"):
            continue
        match = FIGURE.match(line)
        if match is None:
            fail(f"unreadable activity line: {line}")
        path, pulsed, tested = match.group(1), int(match.group(2)), int(match.group(3))
        if not path.startswith(prefix) or "." not in path[len(prefix):]:
            fail(f"probe {path} lies outside {instance}")
        gate = path[len(prefix):].rsplit(".", 1)[0]
        if gate in figures:
            fail(f"gate {gate} reported twice")
        if pulsed > window:
            fail(f"gate {gate} pulsed in {pulsed} of {window} cycles")
        if tested:
            fail(f"gate {gate} saw its test enable in {tested} cycles of the window")
        figures[gate] = pulsed
    if len(figures) != gate_count:
        fail(f"the window report names {gate_count} gates but {len(figures)} figures follow")

    run_cycles = [int(match.group(1)) for match in map(RUN_CYCLES.match, lines) if match]
    if len(run_cycles) != 1:
        fail("the bench printed no RUN_CYCLES for the workload run")
    if abs(run_cycles[0] - window) > 1:
        fail(f"the window of {window} cycles differs from RUN_CYCLES {run_cycles[0]}")
    return figures, window, header, run_cycles[0]


def group_name(gate):
    return re.sub(r"\[\d+\]", "[*]", gate)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", type=Path, required=True)
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--top", default="jtf")
    parser.add_argument("--instance", default="jtf_tb.dut")
    parser.add_argument("--cell-libraries", nargs="*", default=[])
    parser.add_argument("--tsv", type=Path, required=True)
    arguments = parser.parse_args()

    if not arguments.log.exists():
        fail(f"no simulation log {arguments.log}")
    figures, window, header, run_cycles = read_log(arguments.log, arguments.status, arguments.instance)
    expected = rtl_gates(arguments.rtl, arguments.top, arguments.cell_libraries)

    missing = sorted(expected - set(figures))
    unknown = sorted(set(figures) - expected)
    for gate in missing:
        print(f"no figure for {gate}")
    for gate in unknown:
        print(f"figure for {gate}, which the RTL does not hold")
    if missing or unknown:
        fail(f"{len(missing)} of {len(expected)} gates of the RTL have no figure, {len(unknown)} figures match no gate")

    arguments.tsv.parent.mkdir(parents=True, exist_ok=True)
    with arguments.tsv.open("w") as table:
        table.write("gate\tcell\tpulsed_cycles\twindow_cycles\tduty\n")
        for gate in sorted(figures):
            table.write(f"{gate}\t{gate}.u_cell\t{figures[gate]}\t{window}\t{figures[gate] / window:.6f}\n")

    groups = {}
    for gate, pulsed in figures.items():
        groups.setdefault(group_name(gate), []).append(pulsed / window)
    print(f"clock gate duty over the workload run: {window} clk cycles from {header.group(3)} ns to "
          f"{header.group(4)} ns (RUN_CYCLES {run_cycles})")
    print(f"{'gates':<48} {'count':>5} {'min':>7} {'mean':>7} {'max':>7}")
    for name in sorted(groups):
        duties = groups[name]
        print(f"{name:<48} {len(duties):>5} {min(duties):7.3f} {sum(duties) / len(duties):7.3f} {max(duties):7.3f}")
    print(f"{len(figures)} of {len(expected)} gates of the RTL measured, written to {arguments.tsv}")


if __name__ == "__main__":
    main()
