#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import subprocess
import sys
import threading
import time

# with TB_FAIL_FAST set, as in the checks of planted faults, runs not yet
# started after a failure are skipped, and the whole run still fails
fail_fast = bool(os.environ.get("TB_FAIL_FAST"))
stop = threading.Event()


def run(name, label, command, timeout, expect_fail, log_dir):
    if stop.is_set():
        return None, f"SKIP {label}, not run after an earlier failure\n"
    started = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
        output = result.stdout
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
            else (expired.stdout or "")
        output += f"\ntimed out after {timeout} s\n"
        code = None
    except OSError as error:
        output = f"cannot run {command[0]}: {error}\n"
        code = None
    seconds = time.time() - started

    # a pass needs the PASS line and a clean exit, anything else fails
    lines = [line for line in output.splitlines() if line.strip()]
    passed = code == 0 and bool(lines) and lines[-1].strip() == f"PASS {name}"
    text = output if output.endswith("\n") else output + "\n"
    if log_dir:
        with open(os.path.join(log_dir, label.replace(" ", "_") + ".txt"), "w") as log:
            log.write(output)
    if expect_fail:
        ok = not passed and code is not None and any(line.startswith("ERROR") for line in lines)
        return ok, text + f"{'PASS' if ok else 'FAIL'} {label} fails on a wrong expectation ({seconds:.0f} s)\n"
    if fail_fast and not passed:
        stop.set()
    return passed, text + f"{'PASS' if passed else 'FAIL'} {label} ({seconds:.0f} s)\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--tx")
    parser.add_argument("--ecp5")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--seed", action="append", default=[])
    parser.add_argument("--expect-fail", action="store_true")
    parser.add_argument("--bad-expectation", action="store_true")
    parser.add_argument("--ethernet")
    parser.add_argument("--on-ethernet", action="append", default=[])
    # simulator options such as +verilator+seed+{seed}, where {seed} is the run's seed
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--log-dir")
    # scenarios run side by side, each a process of its own
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("TB_JOBS", "3")))
    parser.add_argument("scenarios", nargs="*")
    args = parser.parse_args()

    extra = ["--bad-expectation"] if args.bad_expectation else []
    seeds = args.seed or ["1"]
    runs = []
    if args.ecp5:
        runs.append(("ecp5_models", [args.ecp5] + extra, ""))
    if args.tx:
        runs.append(("transmit_core", [args.tx] + extra, ""))
    for seed in seeds:
        tail = f" seed {seed}" if len(seeds) > 1 else ""
        plusargs = [plusarg.replace("{seed}", seed) for plusarg in args.plusarg]
        for name in args.scenarios:
            runs.append((name, [args.top, name, "--seed", seed] + plusargs + extra, tail.strip()))
        for name in args.on_ethernet:
            runs.append((name, [args.ethernet, name, "--seed", seed] + plusargs + extra, "ethernet" + tail))

    if args.log_dir:
        os.makedirs(args.log_dir, exist_ok=True)
    passed = 0
    failed = []
    skipped = 0
    labels = [f"{name} on {build}" if build.startswith("ethernet") else f"{name} {build}".strip()
              for name, _, build in runs]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = pool.map(lambda item: run(item[0][0], item[1], item[0][1], args.timeout, args.expect_fail,
                                            args.log_dir), zip(runs, labels))
        for label, (ok, text) in zip(labels, results):
            sys.stdout.write(f"== {label}\n" + text)
            sys.stdout.flush()
            if ok is None:
                skipped += 1
            elif ok:
                passed += 1
            else:
                failed.append(label.replace(" ", "_"))
    if failed:
        print("failed: " + " ".join(failed))
    if skipped:
        print(f"{skipped} not run after the first failure")
    print(f"{passed} passed, {len(failed)} failed")
    return 1 if failed or skipped else 0


if __name__ == "__main__":
    sys.exit(main())
