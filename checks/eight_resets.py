import glob
import os
import re
import sys

FRAME_WORDS = 4096
RELEASE_POS = 54
START_POS = 65
START_READS = START_POS - RELEASE_POS
SPREAD_CYCLES = 1
RESET_WINDOW = 50000
LANE_SKEW = 12
NUMBER = r"-?\d+(?:\.\d+)?"

# registers that the probe follows, by their RTL names
PROBED = {
    "PROBE_RELEASED": ("u_receive.deskew.released", None),
    "PROBE_READ_VALID": ("u_receive.timing.d0_valid", None),
    "PROBE_READ_POS": ("u_receive.timing.d0_pos", 12),
}


def netlist_paths(netlist, header):
    """Write the probe's defines with the netlist's names for the probed flip-flops."""
    with open(netlist) as text:
        source = text.read()
    instances = {}
    for match in re.finditer(r"^\s*\w+\s+\\(\S+)\s+\((.*?)\);", source, re.M | re.S):
        instances[match.group(1)] = match.group(2)

    def output_of(name):
        found = [key for key in instances if re.fullmatch(re.escape(name) + r"\$\w+", key)]
        if len(found) != 1:
            sys.exit(f"FAIL {netlist}: {len(found)} flip-flops named {name}")
        if not re.search(r"\.Q\(", instances[found[0]]):
            sys.exit(f"FAIL {netlist}: flip-flop {found[0]} has no Q output")
        return f"nadir_demod_tb.dut.\\{found[0]} .Q"

    with open(header, "w") as out:
        for define, (name, width) in PROBED.items():
            if width is None:
                out.write(f"`define {define} {output_of(name)}\n")
            else:
                bits = ", ".join(output_of(f"{name}[{bit}]") for bit in reversed(range(width)))
                out.write(f"`define {define} {{{bits}}}\n")


header_re = re.compile(r"^\[eight_resets\] case (\w+), (\d+) words, M (\d+), D (\d+), reference lane (\d), "
                       r"skews (\d+) (\d+) (\d+) (\d+), \d+ expected lines$")
period_re = re.compile(rf"^\[eight_resets\] core period ({NUMBER}) ns, lane period ({NUMBER}) ns \(({NUMBER}) ppm\)")
asserted_re = re.compile(rf"^({NUMBER}) ns \[eight_resets\] core reset asserted$")
released_re = re.compile(rf"^({NUMBER}) ns \[eight_resets\] core reset released$")
release_re = re.compile(rf"^PROBE release of frame (\d+) at edge (\d+), read from ({NUMBER}) ns, "
                        rf"reference lane (\d) launched pos {RELEASE_POS} at ({NUMBER}) ns$")
read_re = re.compile(r"^PROBE read (\d+) after the release, of pos (\d+), at edge (\d+)$")
start_re = re.compile(rf"^{NUMBER} ns \[eight_resets\] frame (\d+) start at edge (\d+): K = (\d+) "
                      rf"\(K - P = -?\d+\), Lambda = ({NUMBER}) ns$")
window_re = re.compile(r"^\S+ ns \[eight_resets\] eight core resets within (\d+) core cycles"
                       r"(?:, (\d+) to the first output after the last)?$")
watched = ("PROBE", "start at edge", "eight core resets", "core reset", "core period", "] case ")


def read_run(log):
    run = {"log": log, "releases": {}, "reads": [], "starts": {}, "resets": [], "problems": []}
    with open(log, errors="replace") as text:
        lines = [line.rstrip("\n") for line in text]
    last_release = None
    run["errors"] = [line for line in lines if "ERROR [" in line]
    for line in lines:
        if "ERROR" in line:
            continue
        if match := header_re.match(line):
            run["m"], run["d"] = int(match.group(3)), int(match.group(4))
            skews = [int(match.group(i)) for i in range(6, 10)]
            run["skew"] = max(skews) - min(skews)
        elif match := period_re.match(line):
            run["core_ns"] = float(match.group(1))
            run["ppm"] = float(match.group(3))
        elif match := asserted_re.match(line):
            run["resets"].append({"asserted": float(match.group(1))})
        elif match := released_re.match(line):
            if run["resets"]:
                run["resets"][-1]["released"] = float(match.group(1))
        elif match := release_re.match(line):
            frame = int(match.group(1))
            last_release = frame
            run["releases"][frame] = {"edge": int(match.group(2)), "time": float(match.group(3)),
                                      "launch": float(match.group(5))}
        elif match := read_re.match(line):
            if last_release is None:
                run["problems"].append(f"read without a release: {line}")
            else:
                run["releases"][last_release].update(reads=int(match.group(1)), pos=int(match.group(2)),
                                                     read_edge=int(match.group(3)))
        elif match := start_re.match(line):
            frame = int(match.group(1))
            run["starts"].setdefault(frame, {"edge": int(match.group(2)), "k": int(match.group(3)),
                                             "lambda": float(match.group(4))})
        elif match := window_re.match(line):
            run["window"] = int(match.group(1))
            run["span"] = int(match.group(2)) if match.group(2) else None
        elif any(word in line for word in watched):
            run["problems"].append(f"unparsed line: {line}")
    if "BENCH PASS" not in lines:
        run["problems"].append(f"the testbench did not pass ({len(run['errors'])} errors)")
    exits = [line for line in lines if line.startswith("EXIT ")]
    if exits and exits[-1] != "EXIT 0":
        run["problems"].append(f"simulator {exits[-1].lower()}")
    for key in ("m", "core_ns", "window"):
        if key not in run:
            run["problems"].append(f"no {key} line")
    return run


def judge(run):
    """Rows of one run, one per release, and its problems against the targets."""
    problems = run["problems"]
    core_ns = run.get("core_ns", 0.0)
    rows = []
    resets = run["resets"]
    for index, frame in enumerate(sorted(run["releases"])):
        release = run["releases"][frame]
        start = run["starts"].get(frame)
        row = {"reset": str(index) if index else "start", "frame": frame, "release_ns": release["time"],
               "pin_to_release": release["time"] - release["launch"]}
        if index and index <= len(resets) and "released" in resets[index - 1]:
            row["after_reset"] = (release["time"] - resets[index - 1]["released"]) / core_ns
        if "read_edge" not in release or start is None:
            problems.append(f"frame {frame}: no read of pos {START_POS} + D or no frame start")
            rows.append(row)
            continue
        row["reads"] = release["reads"]
        row["fixed"] = start["edge"] - release["read_edge"]
        row["total"] = start["edge"] - release["edge"]
        expected_pos = (START_POS + run.get("d", 0)) % FRAME_WORDS
        if release["pos"] != expected_pos:
            problems.append(f"frame {frame}: read {release['reads']} after the release was of pos "
                            f"{release['pos']}, expected {expected_pos}")
        rows.append(row)

    if len(rows) != 9:
        problems.append(f"{len(rows)} releases, expected the start and eight resets")
    if run.get("m") != 1:
        problems.append(f"M = {run.get('m')}, not the shortest delay")
    if run.get("skew", 0) < LANE_SKEW:
        problems.append(f"lane skew {run.get('skew')} words, below {LANE_SKEW}")
    # the span runs to the first output after the last reset where the testbench gives it
    span = run.get("span") or run.get("window", RESET_WINDOW + 1)
    if span > RESET_WINDOW:
        problems.append(f"eight resets and their restarts take {span} core cycles, above {RESET_WINDOW}")
    latencies = [row["pin_to_release"] for row in rows]
    if latencies and max(latencies) - min(latencies) > SPREAD_CYCLES * core_ns:
        problems.append(f"lane-pin-to-release spread {max(latencies) - min(latencies):.3f} ns, "
                        f"above {SPREAD_CYCLES} core cycle")
    for key, label in (("reads", "valid cycles"), ("fixed", "core cycles after the read")):
        values = {row[key] for row in rows if key in row}
        if len(values) > 1:
            problems.append(f"release-to-pins latency not identical: {sorted(values)} {label}")
    return rows


def spread(values, digits):
    values = [value for value in values if value is not None]
    if not values:
        return "-"
    return f"{max(values) - min(values):.{digits}f}"


def table(run, rows):
    core_ns = run.get("core_ns", 0.0)
    titles = ["reset", "frame", "release (ns)", "after reset", "pin to release (ns)", "valid cycles",
              "then core cycles", "core cycles"]
    body = []
    for row in rows:
        body.append([row["reset"], str(row["frame"]), f"{row['release_ns']:.3f}",
                     f"{row['after_reset']:.1f}" if "after_reset" in row else "-",
                     f"{row['pin_to_release']:.3f}", str(row.get("reads", "-")), str(row.get("fixed", "-")),
                     str(row.get("total", "-"))])
    latencies = [row["pin_to_release"] for row in rows]
    latency_spread = spread(latencies, 3)
    if latency_spread != "-":
        latency_spread += f" ({float(latency_spread) / core_ns:.2f} cycle)"
    body.append(["spread", "", "", "", latency_spread, spread([row.get("reads") for row in rows], 0),
                 spread([row.get("fixed") for row in rows], 0), spread([row.get("total") for row in rows], 0)])
    widths = [max(len(cells[i]) for cells in [titles] + body) for i in range(len(titles))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(titles, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip() for cells in body[:-1]]
    lines += [rule.replace("=", "-"), " ".join(cell.ljust(width) for cell, width in zip(body[-1], widths)).rstrip(),
              rule]
    return "\n".join(lines) + "\n"


def report(record, log_dir, run_name, status, netlist):
    logs = sorted(glob.glob(os.path.join(log_dir, "*.log")))
    if not logs:
        sys.exit(f"FAIL no run logs in {log_dir}")
    runs = {os.path.basename(log)[:-len(".log")]: read_run(log) for log in logs}
    sections = []
    failed = []
    for design in ("rtl", "netlist"):
        names = sorted((name for name in runs if name.startswith(design + ".")),
                       key=lambda name: runs[name].get("ppm", 0.0))
        if not names:
            continue
        title = "RTL" if design == "rtl" else f"Final netlist ({netlist})"
        text = [title, "-" * len(title), ""]
        for name in names:
            run = runs[name]
            rows = judge(run)
            verdict = "pass" if not run["problems"] else "FAIL"
            span = f", {run['span']} to the first output after the last" if run.get("span") else ""
            text.append(f"At {run.get('ppm', 0.0):+.0f} ppm, core period {run.get('core_ns', 0.0):.3f} ns, "
                        f"eight resets within {run.get('window', '-')} core cycles{span}: {verdict}.")
            text.append("")
            text.append(table(run, rows))
            if run["errors"]:
                text.append("The testbench reported:")
                text.append("")
                text.append(".. code-block:: text")
                text.append("")
                text.extend(f"   {line}" for line in run["errors"])
                text.append("")
            for problem in run["problems"]:
                text.append(f"- FAIL: {problem}")
                failed.append(f"{name}: {problem}")
            if run["problems"]:
                text.append("")
        sections.append("\n".join(text))
    ppms = {runs[name].get("ppm") for name in runs}
    for design in ("rtl", "netlist"):
        seen = {runs[name].get("ppm") for name in runs if name.startswith(design + ".")}
        if seen and not {-100.0, 100.0} <= seen:
            failed.append(f"{design}: runs at {sorted(seen)} ppm, need -100 and +100")
    if not any(name.startswith("netlist.") for name in runs):
        failed.append("no netlist run")

    run_text = f"run {run_name}" if run_name else "an unnamed run"
    head = f"""Eight resets
============

This file is generated from the RTL and the final netlist of {run_text} by this command::

    make check-resets LAYOUT_RUN={run_name}

{"It is a draft and will be generated again from the release layout." if status == "draft" else f"It is the record of the {status} layout."}

The testbench's ``eight_resets`` run (case ``stream_m1``, M = 1, the reference lane 12
words behind the earliest lane) starts the block and then asserts ``core_rst_n`` shortly
before each of eight markers of the reference lane, so that every restart releases on the
next frame and delivers it. It runs once at +100 and once at -100 ppm on the lane clocks.
A probe beside the testbench follows the release register and the read strobe of the
frame timing, and the testbench gives the frame starts at the pins.

For each release the table gives the time at which the release read starts, and its
distance in core cycles from the release of ``core_rst_n`` (after reset). The lane-pin-to-
release latency (pin to release) runs from the launch of pos 54 of the release frame at the
reference lane's pin to the start of the release read, and must stay within one core cycle
over all releases. The release-to-pins latency has two parts: the valid cycles from the
release read to the read of the word that comes D lane words after pos 65, then the core
cycles from that read to the cycle in which ``dec_frame_start`` is high. Both must be
identical after every reset. The last column counts all core cycles from the release read
to ``dec_frame_start``, which include the idle cycles among the valid ones and so may move
by one.

"""
    tail = "Result: " + ("pass." if not failed else "FAIL.") + "\n"
    with open(record, "w") as out:
        out.write(head + "\n".join(sections) + "\n" + tail)
    for problem in failed:
        print(f"FAIL {problem}")
    if failed:
        sys.exit(f"FAIL {len(failed)} problems, see {record}")
    print(f"PASS {len(runs)} runs, record {record}")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "probe":
        netlist_paths(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 7 and sys.argv[1] == "report":
        report(*sys.argv[2:])
    else:
        sys.exit("usage: eight_resets.py probe NETLIST HEADER | report RECORD LOG_DIR RUN STATUS NETLIST")
