#!/usr/bin/env python3
"""Run a testbench script and pass only if every failed check is a listed known miss."""
import argparse
import re
import subprocess
import sys

RESULT = re.compile(r"^(\d+) passed, (\d+) failed$")
FAILED = re.compile(r"(?:^|: )FAIL:? (.+)$")


def listed(path, suite):
    misses = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("|")]
        if len(fields) != 3 or not all(fields):
            sys.exit(f"{path}:{number}: expected 'suite | check | reason'")
        if fields[0] == suite:
            misses.append((fields[1], fields[2]))
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--suite", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("no command")
    misses = listed(args.list, args.suite)

    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               errors="replace")
    lines = []
    for line in process.stdout:
        sys.stdout.write(line)
        lines.append(line.rstrip("\n"))
    status = process.wait()

    results = [RESULT.match(line) for line in lines]
    results = [match for match in results if match]
    if not results:
        print(f"{args.suite}: FAILED, no result line (exit status {status})")
        return 1
    failed_count = int(results[-1].group(2))

    failures = []
    for line in lines:
        match = FAILED.search(line)
        if match:
            failures.append(match.group(1))
    if len(failures) < failed_count:
        print(f"{args.suite}: FAILED, {failed_count} checks failed but only {len(failures)} are named")
        return 1

    unlisted = []
    seen = set()
    for failure in failures:
        hits = [check for check, _ in misses if failure.startswith(check)]
        if hits:
            seen.update(hits)
            print(f"{args.suite}: known miss: {failure}")
        else:
            unlisted.append(failure)
    for check, reason in misses:
        if check not in seen:
            print(f"{args.suite}: listed miss did not fail this time: {check} ({reason})")
    for failure in unlisted:
        print(f"{args.suite}: FAILED, not a listed miss: {failure}")
    if unlisted:
        return 1
    if status != 0 and not failures:
        print(f"{args.suite}: FAILED, exit status {status} with no failed check")
        return 1
    print(f"{args.suite}: passed, {len(failures)} known misses")
    return 0


if __name__ == "__main__":
    sys.exit(main())
