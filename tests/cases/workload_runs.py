#!/usr/bin/env python3
# usage: tests/cases/workload_runs.py BENCH_BINARY OUT_DIR [RATES [SEEDS]]
import re
import statistics
import subprocess
import sys
from pathlib import Path

binary = sys.argv[1]
out = Path(sys.argv[2])
rates = [int(r) for r in (sys.argv[3] if len(sys.argv) > 3 else "0 1 2 5").split()]
seeds = [int(s) for s in (sys.argv[4] if len(sys.argv) > 4 else "1 2 3").split()]
out.mkdir(parents=True, exist_ok=True)

runs = {}
failed = []
for rate in rates:
    for seed in seeds:
        log = out / f"rate{rate}_seed{seed}.log"
        with open(log, "w") as handle:
            subprocess.run([binary, "+test=workload", f"+seed={seed}", f"+synonym_pct={rate}", "+period_ns=0.847"],
                           stdout=handle, stderr=subprocess.STDOUT)
        text = log.read_text().splitlines()
        verdicts = [line for line in text if line.startswith("BENCH ")]
        if set(verdicts) != {"BENCH PASS"}:
            failed.append(f"rate {rate} seed {seed}: {verdicts[-1] if verdicts else 'no verdict'}")
            continue
        values = {}
        for line in text:
            match = re.fullmatch(r"(?:COUNT|FIGURE) (\w+) (\S+)", line)
            if match:
                values[match.group(1)] = float(match.group(2))
        runs.setdefault(rate, []).append(values)


def spread(rows, key):
    values = [row[key] for row in rows]
    return f"{statistics.mean(values):.3f} ({min(values):.3f} to {max(values):.3f})"


def mean(rows, key):
    return statistics.mean(row[key] for row in rows)


# sweep place waits are the not-ready cycles that are not conflict stalls, as in the interface table
print("rate | synonym answers | lookups/cycle | reverse ops/cycle | latency | l2 conflict stalls | "
      "sweep place waits | places held | sweeps started")
for rate in sorted(runs):
    rows = runs[rate]
    l2_not_ready = mean(rows, "fill_not_ready") + mean(rows, "probe_not_ready") + mean(rows, "evict_not_ready")
    synonyms = 100 * sum(r["probe_synonyms"] for r in rows) / sum(r["probe_answers"] for r in rows)
    print(" | ".join([f"{rate}%", f"{synonyms:.1f}%", spread(rows, "lookups_per_cycle"),
                      spread(rows, "reverse_ops_per_cycle"), f"{max(r['lookup_latency_cycles'] for r in rows):.0f}",
                      f"{l2_not_ready - mean(rows, 'credit_waits'):.0f}", f"{mean(rows, 'credit_waits'):.0f}",
                      f"{mean(rows, 'sweep_places_held'):.1f}", f"{mean(rows, 'sweeps_started'):.1f}"]))
for failure in failed:
    print(f"FAIL {failure}")
sys.exit(1 if failed else 0)
