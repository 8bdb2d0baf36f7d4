#!/usr/bin/env python3
# ---------------------------------------------------------------
# gating_compare.py : gated and open traces of a run compared
# ---------------------------------------------------------------
"""Compare the port and SRAM write traces of one run made twice, with
the clock gates as built and forced open, or sum up the verdicts.

    gating_compare.py --run NAME [--drop-traces] GATED_LOG OPEN_LOG
    gating_compare.py --summary DIR RUN... [--seconds N] [--baseline DIR]

Each trace lies beside its log with the suffix .trace. A run is equal
when both logs end in BENCH PASS and every recorder gives the same
lines in the same order. The verdict keeps the first difference, so
--drop-traces deletes the traces once they are judged.
"""
import argparse
import sys
from collections import deque
from pathlib import Path

# port order of the recorders, first field in the top bits
TOP_PORTS = [("rst_n", 1), ("ring_rst_n", 1), ("ring_in", 1), ("ring_out", 1), ("adc_high", 384),
             ("adc_low", 384), ("adc_flag", 64), ("array_ctl", 24), ("clk_col_out", 4), ("lane_data", 256),
             ("clk_word_out", 4), ("test_mode", 1), ("scan_en", 1), ("scan_in", 16), ("scan_out", 16)]
PARTITION_PORTS = [("rst_n", 1), ("adc_high", 96), ("adc_low", 96), ("adc_flag", 16), ("seq_valid", 1),
                   ("seq_row_first", 1), ("seq_burst_first", 1), ("seq_swap", 1), ("row_ready", 1),
                   ("row_start", 1), ("row_valid", 1), ("row_data", 64), ("ped_req", 1), ("ped_column", 8),
                   ("ped_gain", 1), ("ped_data", 12), ("ped_ack", 1), ("ped_half", 1), ("cfg_ratio", 12),
                   ("test_mode", 1), ("scan_en", 1), ("scan_in", 4), ("scan_out", 4)]
LAYOUTS = {(sum(width for _, width in ports) + 3) // 4: ports for ports in (TOP_PORTS, PARTITION_PORTS)}


class Stream:
    """Lines of one recorder, both runs."""

    def __init__(self):
        self.pending = {"gated": deque(), "open": deque()}
        self.last = None


def key_of(fields):
    if fields[0] in ("P", "E"):
        return (fields[1], fields[2])
    return (fields[1], "write")


def time_of(fields):
    if fields[0] == "P":
        return float(fields[4])
    if fields[0] == "W":
        return float(fields[2])
    return float("inf")


def port_changes(gated, opened):
    """Ports whose values differ, from two hex words of one layout."""
    ports = LAYOUTS.get(len(gated))
    if ports is None or "x" in gated + opened or "z" in gated + opened:
        return f"{gated} against {opened}"
    total = sum(w for _, w in ports)
    gated_value, open_value = int(gated, 16), int(opened, 16)
    changes = []
    position = total
    for name, bits in ports:
        position -= bits
        mask = (1 << bits) - 1
        left, right = (gated_value >> position) & mask, (open_value >> position) & mask
        if left != right:
            digits = (bits + 3) // 4
            changes.append(f"{name} {left:0{digits}x} gated, {right:0{digits}x} open")
    return "; ".join(changes) if changes else "no port differs"


def describe(key, stream, gated, opened):
    """Text of a difference between two lines of one recorder."""
    scope, clock = key
    if gated is None or opened is None:
        present, run = (gated, "gated") if gated is not None else (opened, "open")
        return time_of(present), f"{scope} {clock}: only the {run} run has `{' '.join(present)}`"
    if gated[0] == "P" and opened[0] == "P":
        edge_gated, edge_open = int(gated[3]), int(opened[3])
        if edge_gated == edge_open:
            text = port_changes(gated[5], opened[5])
            edge, when = edge_gated, float(gated[4])
        elif edge_gated < edge_open:
            text = port_changes(gated[5], stream.last[5] if stream.last else opened[5])
            edge, when = edge_gated, float(gated[4])
        else:
            text = port_changes(stream.last[5] if stream.last else gated[5], opened[5])
            edge, when = edge_open, float(opened[4])
        return when, f"{scope} at {clock} edge {edge} ({when:.3f} ns): {text}"
    when = min(time_of(gated), time_of(opened))
    return when, f"{scope} {clock}: gated `{' '.join(gated)}`, open `{' '.join(opened)}`"


def compare_traces(gated_path, open_path):
    """First difference as (time, text), or None."""
    streams = {}
    first = None
    files = {"gated": gated_path.open(), "open": open_path.open()}
    done = {"gated": False, "open": False}

    def settle(key):
        nonlocal first
        stream = streams[key]
        gated_lines, open_lines = stream.pending["gated"], stream.pending["open"]
        while gated_lines and open_lines:
            left, right = gated_lines.popleft(), open_lines.popleft()
            if left != right:
                found = describe(key, stream, left, right)
                if first is None or found[0] < first[0]:
                    first = found
                gated_lines.clear()
                open_lines.clear()
                stream.pending = None
                return
            stream.last = left

    while not all(done.values()):
        for run in ("gated", "open"):
            if done[run]:
                continue
            for _ in range(2000):
                line = files[run].readline()
                if not line:
                    done[run] = True
                    break
                fields = line.split()
                if not fields or fields[0] not in ("P", "W", "E"):
                    raise ValueError(f"{run} trace: unparsed line `{line.strip()}`")
                key = key_of(fields)
                stream = streams.setdefault(key, Stream())
                if stream.pending is None:
                    continue
                stream.pending[run].append(fields)
                settle(key)

    for key, stream in streams.items():
        if stream.pending is None:
            continue
        for run in ("gated", "open"):
            if stream.pending[run]:
                extra = stream.pending[run][0]
                pair = (extra, None) if run == "gated" else (None, extra)
                found = describe(key, stream, *pair)
                if first is None or found[0] < first[0]:
                    first = found
    for handle in files.values():
        handle.close()
    return first


def bench_result(log):
    if not log.is_file():
        return "no log"
    lines = log.read_text(errors="replace").splitlines()
    if "BENCH PASS" in lines:
        return None
    if "BENCH FAIL" in lines:
        errors = [line for line in lines if line.startswith("BENCH ERROR")]
        return "BENCH FAIL" + (f", first `{errors[0]}`" if errors else "")
    return "no BENCH verdict (crashed or stopped)"


def judge_run(name, gated_log, open_log, drop_traces):
    problems = []
    for run, log in (("gated", gated_log), ("open", open_log)):
        result = bench_result(log)
        if result:
            problems.append(f"bench {name}: {run} run: {result}")
    traces = {run: log.with_suffix(".trace") for run, log in (("gated", gated_log), ("open", open_log))}
    missing = [run for run, trace in traces.items() if not trace.is_file() or trace.stat().st_size == 0]
    if missing:
        problems.append(f"trace {name}: no trace or an empty one from the {' and '.join(missing)} run")
        return problems
    try:
        first = compare_traces(traces["gated"], traces["open"])
    except (ValueError, IndexError) as error:
        problems.append(f"trace {name}: unreadable, {error}")
        return problems
    if first is not None:
        problems.append(f"differs {name}: first difference {first[1]}")
    if drop_traces:
        for trace in traces.values():
            trace.unlink()
    return problems


def verdict_lines(folder, run):
    verdict = folder / f"{run}.verdict"
    return verdict.read_text().splitlines() if verdict.is_file() else []


def summary(folder, runs, seconds, baseline):
    differ, bench, other, equal = [], [], [], 0
    for run in runs:
        lines = verdict_lines(folder, run)
        if not lines:
            other.append(f"  {run}: no verdict")
            continue
        for line in lines:
            kind, _, text = line.partition(" ")
            if kind == "equal":
                equal += 1
            elif kind == "differs":
                differ.append(f"  {text}")
            elif kind == "bench":
                bench.append(f"  {text}")
            else:
                other.append(f"  {text}")
    for line in differ + bench + other:
        print(line)
    if baseline:
        changed = [run for run in runs if verdict_lines(folder, run) != verdict_lines(baseline, run)]
        print(f"gating-compare: {len(changed)} of {len(runs)} runs changed from the verdicts in {baseline}"
              + (f": {', '.join(changed)}" if changed else ""))
    timing = f", {seconds} s" if seconds is not None else ""
    if equal == len(runs) and not (differ or bench or other):
        print(f"gating-compare: {len(runs)} runs, every one equal gated and open{timing}")
        return 0
    print(f"gating-compare: FAIL, {len(differ)} of {len(runs)} runs differ, {len(bench)} bench failures, "
          f"{len(other)} runs without a trace or verdict{timing}")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--run")
    parser.add_argument("--drop-traces", action="store_true")
    parser.add_argument("--summary", type=Path)
    parser.add_argument("--seconds", type=int)
    parser.add_argument("--baseline", type=Path)
    parser.add_argument("paths", nargs="*")
    args = parser.parse_args()

    if args.summary:
        return summary(args.summary, args.paths, args.seconds, args.baseline)
    if not args.run or len(args.paths) != 2:
        parser.error("--run NAME GATED_LOG OPEN_LOG")
    problems = judge_run(args.run, Path(args.paths[0]), Path(args.paths[1]), args.drop_traces)
    for problem in problems:
        print(problem)
    if not problems:
        print(f"equal {args.run}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
