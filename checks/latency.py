import glob
import os
import re
import sys

LATENCY_BOUND = 16
SPREAD_BOUND = 1
RESET_WINDOW = 50000
LANE_SKEW = 12
NUMBER = r"-?\d+(?:\.\d+)?"

log_dir, report_file = sys.argv[1:3]

header_re = re.compile(rf"^\[(\w+)\] case (\w+), (\d+) words, M (\d+), D (\d+), reference lane (\d), "
                       rf"skews (\d+) (\d+) (\d+) (\d+), (\d+) expected lines$")
period_re = re.compile(rf"^\[(\w+)\] core period ({NUMBER}) ns, lane period ({NUMBER}) ns \(({NUMBER}) ppm\), "
                       rf"lane phases .* ns$")
frame_re = re.compile(rf"^({NUMBER}) ns \[(\w+)\] frame (\d+) start at edge (\d+): K = (\d+) "
                      rf"\(K - P = (-?\d+)\), Lambda = ({NUMBER}) ns$")
# the span runs to the first output after the last reset when the testbench gives it
resets_re = re.compile(r"^\S+ ns \[(\w+)\] eight core resets within (\d+) core cycles"
                       r"(?:, (\d+) to the first output after the last)?$")
spread_re = re.compile(r"^FIGURE latency_spread_cycles (\d+)$")

# lines that carry a figure read here; any of them that the patterns above miss fails
watched = ("start at edge", "latency_spread_cycles", "eight core resets", "core period", "] case ")

logs = sorted(glob.glob(os.path.join(log_dir, "run.*.log")))
if not logs:
    sys.exit(f"FAIL no run logs in {log_dir}")

runs = []
problems = []
for log in logs:
    name = os.path.basename(log)[len("run."):-len(".log")]
    run = {"name": name, "frames": [], "passed": False, "ppm": None, "core_ns": None,
           "resets": None, "spread": None, "case": None}
    with open(log, errors="replace") as text:
        lines = [line.rstrip("\n") for line in text]
    for line in lines:
        if match := header_re.match(line):
            run["case"] = match.group(2)
            run["m"] = int(match.group(4))
            skews = [int(match.group(i)) for i in range(7, 11)]
            run["skew"] = max(skews) - min(skews)
        elif match := period_re.match(line):
            run["core_ns"] = float(match.group(2))
            run["ppm"] = float(match.group(4))
        elif match := frame_re.match(line):
            k = int(match.group(5))
            run["frames"].append({"k": k, "p": k - int(match.group(6)), "lambda": float(match.group(7))})
        elif match := resets_re.match(line):
            run["resets"] = int(match.group(3) or match.group(2))
        elif match := spread_re.match(line):
            run["spread"] = int(match.group(1))
        elif any(word in line for word in watched):
            problems.append(f"{name}: unparsed line: {line}")
    run["passed"] = "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
    runs.append(run)

rows = []
eight = []
for run in runs:
    name = run["name"]
    result = []
    if not run["passed"]:
        result.append("bench run did not pass")
    if run["core_ns"] is None or run["case"] is None:
        result.append("no case or period line")
    frames = run["frames"]
    if not frames:
        result.append("no frame start")
        rows.append([name, "-", "0", "-", "-", "-", "-", "-", "-", "; ".join(result)])
        problems.extend(f"{name}: {item}" for item in result)
        continue
    ks = [frame["k"] for frame in frames]
    lambdas = [frame["lambda"] for frame in frames]
    beyond = max(frame["k"] - frame["p"] for frame in frames)

    # K counts from the first core edge after the input register captures the word, and
    # the FIFO write comes one lane cycle later, so at least one of those edges lies ahead
    # of the P edges of the release decision
    fixed = beyond - 1
    k_spread = max(ks) - min(ks)
    lambda_spread = max(lambdas) - min(lambdas)
    if fixed > LATENCY_BOUND:
        result.append(f"fixed latency up to {fixed} core cycles")
    if k_spread > SPREAD_BOUND:
        result.append(f"K spread {k_spread} core cycles")
    if run["core_ns"] is not None and lambda_spread > SPREAD_BOUND * run["core_ns"]:
        result.append(f"Lambda spread {lambda_spread:.3f} ns")
    resets = "-"
    if name.startswith("test=eight_resets"):
        eight.append(run)
        resets = str(run["resets"]) if run["resets"] is not None else "none"
        if run["spread"] is None:
            result.append("no latency_spread_cycles figure")
        elif run["spread"] > SPREAD_BOUND or run["spread"] != k_spread:
            result.append(f"latency spread {run['spread']} core cycles")
        if run["resets"] is None or run["resets"] > RESET_WINDOW:
            result.append(f"eight resets within {resets} core cycles, above {RESET_WINDOW}")
        if run.get("m") != 1:
            result.append(f"M = {run.get('m')}, not the shortest delay")
        if run.get("skew", 0) < LANE_SKEW:
            result.append(f"lane skew {run.get('skew')} words, below {LANE_SKEW}")
    ppm = f"{run['ppm']:+.0f}" if run["ppm"] is not None else "-"
    rows.append([name, ppm, str(len(frames)), f"{min(ks)}-{max(ks)}", str(beyond), str(fixed),
                 f"{min(lambdas):.3f}-{max(lambdas):.3f}", f"{lambda_spread:.3f}", resets,
                 "pass" if not result else "FAIL: " + "; ".join(result)])
    problems.extend(f"{name}: {item}" for item in result)

ppms = sorted(run["ppm"] for run in eight if run["ppm"] is not None)
if not ppms or ppms[0] > -100 or ppms[-1] < 100:
    problems.append(f"eight-reset runs at {ppms} ppm, need -100 and +100")

titles = ["run", "ppm", "frames", "K", "K-P max", "L_FIX max", "Lambda (ns)", "spread (ns)",
          "reset window", "result"]
widths = [max(len(str(row[i])) for row in rows + [titles]) for i in range(len(titles))]
with open(report_file, "w") as report:
    report.write(f"Latency figures of the testbench runs in {log_dir}\n")
    report.write(f"fixed latency L_FIX at most {LATENCY_BOUND} core cycles, taken as (K - P) - 1\n")
    report.write(f"K and Lambda within {SPREAD_BOUND} core cycle over each run; eight resets within "
                 f"{RESET_WINDOW} core cycles at M = 1, {LANE_SKEW} words of lane skew, -100 and +100 ppm\n\n")
    for row in [titles] + rows:
        report.write("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
    for problem in problems:
        report.write(f"FAIL {problem}\n")

with open(report_file) as report:
    print(report.read(), end="")
if problems:
    sys.exit(f"FAIL {len(problems)} problems")
print(f"PASS {len(runs)} runs")
