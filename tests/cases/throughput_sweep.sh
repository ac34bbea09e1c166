#!/usr/bin/env bash
# usage: tests/cases/throughput_sweep.sh [OUT]   (DESIGN, RATES and SEEDS override the sweep, WINDOW=steady
# measures the workload's second window, 20,000 cycles after its rate is set)
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
design=${DESIGN:-sru}
out=${1:-build/$design/throughput}
rates=${RATES:-0 1 2 5 10}
seeds=${SEEDS:-1 2 3}
window=${WINDOW:-early}
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
rm -rf "$out"
mkdir -p "$out"

# workload runs through the simulator rule of the make include
run_rule='throughput-run: $(if $(IS_ECO),source) ; @mkdir -p $(BUILD)/bench; $(if $(BENCH_DEFINES),printf "\140define %s %s\n" $(subst =, ,$(DESIGN_DEFINES)) > $(BENCH_DEFINES);) $(call simulate,$(BENCH_FILES),$(BENCH_INCLUDES),$(BENCH_TOP),$(RUN_ARGS)) > $(RUN_LOG) 2>&1'
for rate in $rates; do
  for seed in $seeds; do
    log=$out/rate${rate}_seed${seed}.log
    rate_args="+synonym_pct=$rate"
    if [ "$window" = steady ]; then rate_args="+steady_synonym_pct=$rate +report_steady"; fi
    make --no-print-directory -s --eval="$run_rule" throughput-run DESIGN=$design \
        RUN_ARGS="+test=workload +seed=$seed $rate_args +period_ns=$period" RUN_LOG="$log"
    echo "$rate $seed $? $log" >> "$out/runs.txt"
  done
done

python3 - "$out/runs.txt" "$window" <<'PYTHON'
import re
import statistics
import sys

counts = ["window_cycles", "lookups", "fills", "probes", "evictions", "lookup_not_ready", "fill_not_ready",
          "probe_not_ready", "evict_not_ready", "fill_refusals", "probe_answers",
          "probe_synonyms", "conflict_stalls", "credit_waits", "installs_dropped", "sweeps_started",
          "sweep_places_held"]
figures = ["lookups_per_cycle", "reverse_ops_per_cycle"]
failures = []
runs = {}

for line in open(sys.argv[1]):
    rate, seed, status, log = line.split()
    name = f"rate {rate}% seed {seed}"
    text = open(log).read().splitlines()
    verdicts = [l for l in text if l.startswith("BENCH ")]
    if status != "0" or not verdicts or set(verdicts) != {"BENCH PASS"}:
        failures.append(f"{name}: run did not pass (exit {status}, {verdicts[-1] if verdicts else 'no verdict'})")
        continue
    run = {}
    for l in text:
        match = re.fullmatch(r"(COUNT|FIGURE) (\w+) (\S+)", l)
        if l.startswith(("COUNT", "FIGURE")) and not match:
            failures.append(f"{name}: unparsed line '{l}'")
        elif match:
            try:
                run[match.group(2)] = float(match.group(3))
            except ValueError:
                failures.append(f"{name}: unparsed line '{l}'")
    if sys.argv[2] == "steady":
        for figure in figures:
            if f"{figure}_syn{rate}" in run:
                run[figure] = run.pop(f"{figure}_syn{rate}")
            else:
                run.pop(figure, None)
    missing = [k for k in counts + figures if k not in run]
    if missing:
        failures.append(f"{name}: missing {', '.join(missing)}")
        continue
    # credit_waits is a difference of two counts taken a few cycles apart, and can be a little below 0
    negative = [k for k in ["installs_dropped", "sweeps_started", "sweep_places_held"] if run[k] < 0]
    if negative:
        failures.append(f"{name}: no counter reads for {', '.join(negative)}")
        continue

    # the counts must cover the window of the figures
    window = run["window_cycles"]
    operations = run["fills"] + run["probes"] + run["evictions"]
    if abs(run["lookups"] / window - run["lookups_per_cycle"]) > 0.0005 + 1e-9 or \
       abs(operations / window - run["reverse_ops_per_cycle"]) > 0.0005 + 1e-9:
        failures.append(f"{name}: counts disagree with the figures ({run['lookups']:.0f} lookups and "
                        f"{operations:.0f} operations in {window:.0f} cycles)")
        continue
    run["seed"] = int(seed)
    runs.setdefault(int(rate), []).append(run)

def spread(values, digits):
    return f"{statistics.mean(values):.{digits}f} ({min(values):.{digits}f}-{max(values):.{digits}f})"

def mean(rate_runs, key):
    return statistics.mean(run[key] for run in rate_runs)

# a port that is not ready has its head waiting for a bank or, counted apart, for a credit
columns = ["rate", "synonyms %", "lookups/cycle", "reverse ops/cycle", "evictions/cycle", "evict not ready",
           "l2 conflicts", "credit waits", "places held", "sweeps", "lookup not ready", "refusals", "dropped"]
print(" | ".join(columns))
for rate in sorted(runs):
    rate_runs = runs[rate]
    l2_not_ready = sum(mean(rate_runs, key) for key in ["fill_not_ready", "probe_not_ready", "evict_not_ready"])
    print(" | ".join([
        f"{rate}%",
        f"{100 * sum(r['probe_synonyms'] for r in rate_runs) / sum(r['probe_answers'] for r in rate_runs):.2f}",
        spread([r["lookups_per_cycle"] for r in rate_runs], 3),
        spread([r["reverse_ops_per_cycle"] for r in rate_runs], 3),
        f"{mean(rate_runs, 'evictions') / rate_runs[0]['window_cycles']:.3f}",
        f"{mean(rate_runs, 'evict_not_ready'):.0f}",
        f"{l2_not_ready - mean(rate_runs, 'credit_waits'):.0f}",
        f"{mean(rate_runs, 'credit_waits'):.0f}",
        f"{mean(rate_runs, 'sweep_places_held'):.2f}",
        f"{mean(rate_runs, 'sweeps_started'):.1f}",
        f"{mean(rate_runs, 'lookup_not_ready'):.0f}",
        f"{mean(rate_runs, 'fill_refusals'):.0f}",
        f"{max(r['installs_dropped'] for r in rate_runs):.0f}",
    ]) + f" ({len(rate_runs)} runs)")

# each run on its own, for the throughput model
columns = ["rate", "seed", "reverse ops/cycle", "fills", "probes", "probe answers", "probe synonyms", "evictions",
           "sweeps", "places held", "evict not ready", "credit waits", "conflict stalls", "lookups"]
print()
print(" | ".join(columns))
for rate in sorted(runs):
    for run in sorted(runs[rate], key=lambda r: r["seed"]):
        print(" | ".join([f"{rate}%", f"{run['seed']}", f"{run['reverse_ops_per_cycle']:.3f}"] +
                         [f"{run[key]:.0f}" for key in ["fills", "probes", "probe_answers", "probe_synonyms",
                                                         "evictions", "sweeps_started"]] +
                         [f"{run['sweep_places_held']:.2f}"] +
                         [f"{run[key]:.0f}" for key in ["evict_not_ready", "credit_waits", "conflict_stalls",
                                                         "lookups"]]))
print()
for failure in failures:
    print(f"FAIL {failure}")
print(f"throughput sweep: {sum(len(r) for r in runs.values())} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
PYTHON
