#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys
import time

parser = argparse.ArgumentParser(description="Verdict of the testbench's latency run at every alignment depth.")
parser.add_argument("runs", type=pathlib.Path, help="folder with DEPTH.log and DEPTH.status of each run")
parser.add_argument("--first", type=int, default=16)
parser.add_argument("--last", type=int, default=128)
parser.add_argument("--out", type=pathlib.Path, required=True, help="summary file, one line per depth")
parser.add_argument("--error", action="append", default=[], help="pattern of the simulator's error lines")
parser.add_argument("--partitions", type=int, default=8)
parser.add_argument("--min-blocks", type=int, default=256, help="blocks each partition must check")
parser.add_argument("--started", type=float, help="start of the sweep, in seconds since the epoch")
parser.add_argument("--jobs", type=int, help="runs side by side")
parser.add_argument("--expect-fail", help="comma-separated depths that must fail, and no others")
parser.add_argument("--expect-message", help="text that a failure line of each expected failure must hold")
args = parser.parse_args()

# BENCH LINES
# The bench's own failure lines count beside the simulator's.
error_lines = [re.compile(pattern) for pattern in args.error]
error_lines += [re.compile(r"^MISMATCH "), re.compile(r"^BENCH FAIL")]
latency_line = re.compile(r"^latency D=(\d+) partition (\d+): (\d+) blocks at 11 edges")


def judge(depth):
    """Verdict, seconds, reasons, failure lines and the fewest blocks checked by a partition."""
    log_path = args.runs / f"{depth}.log"
    status_path = args.runs / f"{depth}.status"
    try:
        lines = log_path.read_text(errors="replace").splitlines()
        status_words = status_path.read_text().split()
        status = int(status_words[0])
        seconds = float(status_words[2]) - float(status_words[1])
    except (OSError, ValueError, IndexError) as error:
        return False, None, [f"run cannot be read ({error})"], [], None

    failures = []
    if status == 124:
        failures.append("did not finish within its time limit")
    elif status != 0:
        failures.append(f"exit status {status}")
    errors = [line for line in lines if any(pattern.search(line) for pattern in error_lines)]
    if errors:
        failures.append(errors[0])
    if len(errors) > 1:
        failures.append(f"{len(errors) - 1} more failure lines")

    text_lines = [line.strip() for line in lines if line.strip()]
    last = text_lines[-1] if text_lines else ""
    if last != "BENCH PASS" and not errors:
        failures.append(f"last line is {last!r}, not 'BENCH PASS'")

    # Every partition must report its latency at this depth, and must have
    # checked enough blocks for both pointers to pass the end of the ring twice.
    blocks = {}
    for line in lines:
        match = latency_line.match(line)
        if match and int(match.group(1)) == depth:
            blocks[int(match.group(2))] = int(match.group(3))
    fewest = min(blocks.values()) if blocks else None
    if not failures:
        if sorted(blocks) != list(range(args.partitions)):
            failures.append(f"latency reported by {len(blocks)} of {args.partitions} partitions")
        elif fewest < args.min_blocks:
            failures.append(f"a partition checked {fewest} blocks, fewer than {args.min_blocks}")
    return not failures, seconds, failures, errors, fewest


# RUNS
depths = list(range(args.first, args.last + 1))
results = {depth: judge(depth) for depth in depths}
failed = [depth for depth in depths if not results[depth][0]]

rows = []
for depth in depths:
    passed, seconds, failures, _, fewest = results[depth]
    timing = f"{seconds:6.2f} s" if seconds is not None else "     - s"
    if passed:
        rows.append(f"D={depth:<3d} pass {timing}  {fewest} blocks per partition at 11 edges")
    else:
        rows.append(f"D={depth:<3d} FAIL {timing}  {', '.join(failures)}")

total = f"depth sweep: {len(depths)} runs, {len(depths) - len(failed)} passed, {len(failed)} failed"
if failed:
    total += ": " + ", ".join(str(depth) for depth in failed)

# TIMES
timed = [(results[depth][1], depth) for depth in depths if results[depth][1] is not None]
times = []
if timed:
    shortest = min(timed)
    longest = max(timed)
    run_sum = sum(seconds for seconds, _ in timed)
    times.append(f"run time: {shortest[0]:.2f} s shortest (D={shortest[1]}), {longest[0]:.2f} s longest (D={longest[1]}), "
                 f"{run_sum / len(timed):.2f} s mean, {run_sum:.1f} s in all")
if args.started is not None:
    side_by_side = f" with {args.jobs} runs side by side" if args.jobs else ""
    times.append(f"sweep wall time: {time.time() - args.started:.1f} s{side_by_side}")

args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text("\n".join(rows + [total] + times) + "\n")
for row in rows:
    if " FAIL " in row:
        print(row)
print(total)
for line in times:
    print(line)

# VERDICT
# A sweep with expected failures passes only when exactly those depths fail,
# each of them with the expected message.
if args.expect_fail is None:
    sys.exit(1 if failed else 0)

expected = sorted(int(depth) for depth in args.expect_fail.split(","))
status = 0
if failed != expected:
    print(f"error: expected failures at {', '.join(map(str, expected))}, "
          f"but {', '.join(map(str, failed)) or 'none'} failed", file=sys.stderr)
    status = 1
if args.expect_message:
    for depth in expected:
        if not any(args.expect_message in line for line in results[depth][3]):
            print(f"error: D={depth} did not fail with '{args.expect_message}'", file=sys.stderr)
            status = 1
if status == 0:
    print(f"expected failures seen: {', '.join(map(str, expected))}")
sys.exit(status)
