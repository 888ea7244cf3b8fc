# Stamp inputs against make's prerequisites

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

AUDIT_COMMAND = "stamp-audit"


def say(text):
    print(f"stamps: {text}", flush=True)


def fail(text):
    say(f"error: {text}")
    sys.exit(1)


# Read the makefile's own settings, without the calling make's flags and overrides
def run_make(makefile, arguments):
    command = ["make", "--no-print-directory", "-f", makefile, *arguments]
    environment = {name: value for name, value in os.environ.items() if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    result = subprocess.run(command, capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-4000:] + result.stderr[-4000:])
        fail(f"{' '.join(command[:6])} ... exited with {result.returncode}")
    return result.stdout


# Read the prerequisites, normal and order-only, of every file target in make's database
def read_rules(database):
    rules = {}
    section = False
    for line in database.splitlines():
        if line == "# Files":
            section = True
            continue
        if line.startswith("# files hash-table stats"):
            break
        if not section or not line or line.startswith(("#", "\t")):
            continue
        match = re.match(r"^([^:=\s][^:=]*?)::?(?![=])\s*(.*)$", line)
        if not match or re.match(r"^\s*[^|]*?[:+?!]?=", match.group(2)):
            continue
        names = match.group(1).split()
        prerequisites = match.group(2).replace("|", " ").split()
        for name in names:
            rules.setdefault(name, set()).update(prerequisites)
    return rules


def closure(rules, target):
    seen = set()
    pending = list(rules.get(target, ()))
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        pending.extend(rules.get(name, ()))
    return seen


# Read the stamp commands that make would run, with backslash continuations joined
def read_stamp_calls(dry_run):
    calls = {}
    text = dry_run.replace("\\\n", " ")
    for line in text.splitlines():
        words = line.strip().lstrip("@").strip()
        if not words.startswith(AUDIT_COMMAND + " "):
            continue
        try:
            arguments = shlex.split(words)[1:]
        except ValueError as error:
            fail(f"unparsed stamp command ({error}): {line.strip()[:200]}")
        stamp, files, index = None, [], 0
        while index < len(arguments):
            if arguments[index] == "--settings":
                index += 2
                continue
            if stamp is None:
                stamp = arguments[index]
            else:
                files.append(arguments[index])
            index += 1
        if stamp is None:
            fail(f"stamp command without a stamp: {line.strip()[:200]}")
        calls[stamp] = files
    return calls


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--makefile", default="Makefile")
    parser.add_argument("--stamp-pattern", default=r"/stamps/[^/]+\.stamp$")
    args = parser.parse_args()

    root = Path.cwd().resolve()
    tracked = subprocess.run(["git", "ls-files"], capture_output=True, text=True)
    if tracked.returncode != 0:
        fail("git ls-files failed, so the committed files are unknown")
    committed = set(tracked.stdout.split())

    # List the stamps from make's database
    say(f"reading make's database of {args.makefile}")
    rules = read_rules(run_make(args.makefile, ["-p", "-n", "FORCE"]))
    if not rules:
        fail("make's database lists no file targets")
    stamps = sorted(name for name in rules if re.search(args.stamp_pattern, name))
    if not stamps:
        fail("no stamp targets found")
    say(f"{len(stamps)} stamp targets")

    # Ask make for each stamp's command without running it
    calls = read_stamp_calls(run_make(args.makefile, ["-n", f"STAMP={AUDIT_COMMAND}", *stamps]))
    missing = [stamp for stamp in stamps if stamp not in calls]
    if missing:
        fail(f"no stamp command printed for {', '.join(missing)}")

    # A hashed file must be committed, outside the checkout, or built before the stamp
    faults = 0
    for stamp in stamps:
        built_first = closure(rules, stamp)
        for name in calls[stamp]:
            path = Path(name)
            if path.is_absolute():
                if not path.resolve().is_relative_to(root):
                    continue
                name = str(path.resolve().relative_to(root))
            if name in committed or name in built_first:
                continue
            say(f"FAIL {stamp} hashes {name}, which is neither committed nor among its prerequisites")
            faults += 1
        say(f"{stamp}: {len(calls[stamp])} inputs")
    if faults:
        say(f"{faults} stamp inputs that make would not build first")
        sys.exit(1)
    say(f"every input of {len(stamps)} stamps is committed or built first")


if __name__ == "__main__":
    main()
