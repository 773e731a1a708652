#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# build_driver.py -- a build of several make streams that keeps going
# ------------------------------------------------------------------------------
# build_driver.py --out DIR [--monitor] STEP [STEP ...]
#
# Each STEP is NAME=COMMAND, or several joined by " & ", which then run side
# by side. Steps run one after another, and a step runs whatever the steps
# before it gave: a failure is recorded and the build goes on. Every line of
# a stream goes to DIR/NAME.log and to standard output with the time and the
# stream's name in front. DIR/timeline.txt gets the start and end of each
# stream, of each own proof ("PASS NAME: ... in N s" or "FAIL NAME: exit ...")
# and of each sign-off run (from its command line to its verdict line). With
# --monitor, scripts/build_monitor.py samples memory into DIR/memory.csv and
# writes its peaks to DIR/memory.txt.
#
# At the end the driver prints every sign-off verdict, the failed targets
# that make named, each failed proof, each SIGNOFF FAIL and each SIGNOFF
# OPEN, then exits 1 if a stream, target or proof failed or a run gave
# SIGNOFF FAIL, else 0. SIGNOFF OPEN is listed but fails nothing: the sign-off
# command passes it, since its only open items are rows of signoff/pending.
import os
import re
import subprocess
import sys
import threading
import time

FAILED_TARGET = re.compile(r"^make(?:\[\d+\])?: \*\*\* \[(?:[^\]]*?:\d+: )?([^\]]+)\] (Error \d+|Killed|Terminated|Interrupt)")
NO_RULE = re.compile(r"^make(?:\[\d+\])?: \*\*\* No rule to make target '([^']+)'")
NOT_REMADE = re.compile(r"^make(?:\[\d+\])?: Target '([^']+)' not remade because of errors")
PROOF = re.compile(r"^(PASS|FAIL) (\S+(?: \[[^\]]*\])?): (.*?)(\d+) s(?:, expected .*)?$")
SIGNOFF_START = re.compile(r"^signoff run (\S+\.toml)(.*)$")
VERDICT = re.compile(r"^SIGNOFF (PASS|FAIL|OPEN) (\S+)(?: \([^)]*\))?: (.*)$")


def stamp():
    return time.strftime("%Y-%m-%dT%H:%M:%SZ", time.gmtime())


class Build:
    def __init__(self, out):
        self.out = out
        self.lock = threading.Lock()
        self.timeline = open(os.path.join(out, "timeline.txt"), "w")
        self.failed_targets = []
        self.failed_proofs = []
        self.verdicts = []
        self.failed_streams = []

    def event(self, text):
        with self.lock:
            self.timeline.write(f"{stamp()} {text}\n")
            self.timeline.flush()

    def note(self, stream, line):
        now = time.time()
        match = FAILED_TARGET.match(line) or NO_RULE.match(line)
        if match:
            with self.lock:
                self.failed_targets.append(f"{match.group(1)} ({stream})")
        match = PROOF.match(line)
        if match:
            verdict, name, _, seconds = match.groups()
            start = time.strftime("%Y-%m-%dT%H:%M:%SZ", time.gmtime(now - int(seconds)))
            self.event(f"proof {name} {verdict} {seconds} s (start {start}) [{stream}]")
            if verdict == "FAIL":
                with self.lock:
                    self.failed_proofs.append(f"{name} ({stream}): {line}")
        match = SIGNOFF_START.match(line)
        if match:
            config = os.path.basename(match.group(1))[:-5]
            release = "--release" in match.group(2)
            self.event(f"start signoff {'release-' if release else ''}{config} [{stream}]")
        match = VERDICT.match(line)
        if match:
            self.event(f"end signoff {match.group(2)} SIGNOFF {match.group(1)}: {match.group(3)} [{stream}]")
            with self.lock:
                self.verdicts.append(line)

    def stream(self, name, command, results):
        self.event(f"start stream {name}: {command}")
        log = open(os.path.join(self.out, name + ".log"), "w")
        process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, errors="replace", bufsize=1)
        for raw in process.stdout:
            line = raw.rstrip("\n")
            log.write(line + "\n")
            log.flush()
            self.note(name, line)
            with self.lock:
                sys.stdout.write(f"{time.strftime('%H:%M:%S', time.gmtime())} [{name}] {line}\n")
                sys.stdout.flush()
        code = process.wait()
        log.close()
        self.event(f"end stream {name}: exit {code}")
        results[name] = code
        if code != 0:
            with self.lock:
                self.failed_streams.append(f"{name} (exit {code})")


def main():
    args = sys.argv[1:]
    if len(args) < 3 or args[0] != "--out":
        sys.exit("usage: build_driver.py --out DIR [--monitor] STEP [STEP ...]")
    out = args[1]
    args = args[2:]
    monitor = None
    os.makedirs(out, exist_ok=True)
    if args and args[0] == "--monitor":
        args = args[1:]
        monitor = subprocess.Popen([sys.executable, os.path.join(os.path.dirname(__file__), "build_monitor.py"),
                                    os.path.join(out, "memory.csv")])
        time.sleep(2)
    build = Build(out)
    build.event("start build")
    results = {}
    try:
        for step in args:
            threads = []
            for part in step.split(" & "):
                name, _, command = part.partition("=")
                if not name or not command:
                    sys.exit(f"a step is not NAME=COMMAND: {part}")
                thread = threading.Thread(target=build.stream, args=(name.strip(), command.strip(), results))
                thread.start()
                threads.append(thread)
            for thread in threads:
                thread.join()
    finally:
        if monitor:
            monitor.terminate()
            monitor.wait()
        build.event("end build")

    summary = []
    summary.append("==== build summary (" + os.path.join(out, "timeline.txt") + ")")
    for line in build.verdicts:
        summary.append(line)
    failed = [v for v in build.verdicts if v.startswith("SIGNOFF FAIL")]
    opened = [v for v in build.verdicts if v.startswith("SIGNOFF OPEN")]
    for target in build.failed_targets:
        summary.append(f"failed target: {target}")
    for proof in build.failed_proofs:
        summary.append(f"failed proof: {proof}")
    for verdict in failed:
        summary.append(f"not signed off: {verdict}")
    for verdict in opened:
        summary.append(f"open, items listed in signoff/pending: {verdict}")
    if monitor and not os.path.isfile(os.path.join(out, "memory.txt")):
        summary.append("failed: the memory monitor wrote no memory.txt")
        build.failed_streams.append("memory monitor")
    for stream in build.failed_streams:
        summary.append(f"failed stream: {stream}")
    bad = bool(build.failed_streams or build.failed_targets or build.failed_proofs or failed)
    summary.append("build FAILED" if bad else "build passed")
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
