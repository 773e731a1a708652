#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# build_monitor.py -- memory of a build over time, by sign-off run and by proof
# ------------------------------------------------------------------------------
# build_monitor.py OUT [--period S]
#
# Samples /proc every S seconds (default 10) until it gets SIGTERM or SIGINT,
# then writes OUT (a CSV of the samples) and OUT with .txt for .csv (the
# peaks). Each process is counted under its outermost ancestor that is a
# sign-off run ("signoff run CONFIG", by configuration and --release) or an
# own proof ("run_proof.sh NAME", by name and work folder); other processes
# count only in the machine's figure. A proof's work folder is made absolute
# from the runner's working folder, so that two clones' proofs do not share
# a label. Memory is resident set size, summed over a group's processes, so
# pages that processes share count more than once; the machine's figure is
# MemTotal less MemAvailable.
import os
import signal
import sys
import time


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError:
        return None


def processes():
    """pid -> (ppid, rss in kB, argv, working folder)"""
    table = {}
    for name in os.listdir("/proc"):
        if not name.isdigit():
            continue
        stat = read(f"/proc/{name}/stat")
        status = read(f"/proc/{name}/status")
        cmdline = read(f"/proc/{name}/cmdline")
        if stat is None or status is None or cmdline is None:
            continue
        ppid = int(stat.rsplit(")", 1)[1].split()[1])
        rss = 0
        for line in status.splitlines():
            if line.startswith("VmRSS:"):
                rss = int(line.split()[1])
        try:
            cwd = os.readlink(f"/proc/{name}/cwd")
        except OSError:
            cwd = ""
        table[int(name)] = (ppid, rss, cmdline.split("\0")[:-1] if cmdline else [], cwd)
    return table


def label(argv, cwd):
    """The group a process heads, or None"""
    words = [os.path.basename(argv[0])] + argv[1:] if argv else []
    if len(words) > 1 and words[0] in ("signoff", "python3", "python") and "run" in words:
        # signoff run CONFIG [options]
        rest = words[words.index("run") + 1:]
        configs = [word for word in rest if word.endswith(".toml")]
        if configs:
            name = os.path.basename(configs[0])[:-5]
            return ("release-" if "--release" in rest else "") + name
    for index, word in enumerate(words[:3]):
        if word.endswith("run_proof.sh") and len(words) > index + 3:
            return "proof " + words[index + 1] + " " + os.path.join(cwd, words[index + 3])
    return None


def machine_used_kb():
    info = {}
    for line in read("/proc/meminfo").splitlines():
        key, value = line.split(":", 1)
        info[key] = int(value.split()[0])
    return info["MemTotal"] - info["MemAvailable"], info["MemTotal"]


def main():
    out = sys.argv[1]
    period = float(sys.argv[sys.argv.index("--period") + 1]) if "--period" in sys.argv else 10.0
    stop = []
    signal.signal(signal.SIGTERM, lambda *_: stop.append(1))
    signal.signal(signal.SIGINT, lambda *_: stop.append(1))
    peaks = {}      # group -> [peak sum kB, largest process kB, its argv0, first seen, last seen]
    machine_peak = (0, "")
    total_kb = 0
    samples = open(out, "w")
    samples.write("time,used_mb,group,rss_mb,largest_mb\n")
    while not stop:
        now = time.strftime("%Y-%m-%dT%H:%M:%SZ", time.gmtime())
        table = processes()
        labels = {pid: label(argv, cwd) for pid, (_, _, argv, cwd) in table.items()}
        groups = {}
        for pid, (ppid, rss, argv, _) in table.items():
            group, walk, seen = None, pid, set()
            # The outermost labelled ancestor: a runner's subshells keep its
            # command line but not its working folder.
            while walk in table and walk not in seen:
                seen.add(walk)
                if labels.get(walk):
                    group = labels[walk]
                walk = table[walk][0]
            if group is None:
                continue
            entry = groups.setdefault(group, [0, 0, ""])
            entry[0] += rss
            if rss > entry[1]:
                entry[1], entry[2] = rss, os.path.basename(argv[0]) if argv else "?"
        used, total_kb = machine_used_kb()
        if used > machine_peak[0]:
            machine_peak = (used, now)
        samples.write(f"{now},{used // 1024},machine,,\n")
        for group, (rss, largest, name) in sorted(groups.items()):
            samples.write(f"{now},,{group},{rss // 1024},{largest // 1024}\n")
            peak = peaks.setdefault(group, [0, 0, "", now, now])
            peak[0] = max(peak[0], rss)
            if largest > peak[1]:
                peak[1], peak[2] = largest, name
            peak[4] = now
        samples.flush()
        for _ in range(int(period * 10)):
            if stop:
                break
            time.sleep(0.1)
    samples.close()
    with open(out[:-4] + ".txt" if out.endswith(".csv") else out + ".txt", "w") as report:
        report.write(f"machine: {total_kb / 1048576:.1f} GB, {os.cpu_count()} cores; "
                     f"peak in use {machine_peak[0] / 1048576:.1f} GB at {machine_peak[1]}\n")
        report.write(f"{'group':48s} {'peak GB':>8s} {'largest GB':>10s} {'process':12s} first seen / last seen\n")
        for group, (rss, largest, name, first, last) in sorted(peaks.items(), key=lambda item: item[1][3]):
            report.write(f"{group:48s} {rss / 1048576:8.2f} {largest / 1048576:10.2f} {name:12s} {first} / {last}\n")


if __name__ == "__main__":
    main()
