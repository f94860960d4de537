#!/usr/bin/env python3
# Content stamp for flow stages

import argparse
import hashlib
import os
import subprocess
import sys


def list_entries(path):
    entries = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith(("#", "//")):
                entries.append(line)
    return entries


def digest(paths, settings):
    total = hashlib.sha256()
    for setting in settings:
        total.update(("setting %s\n" % setting).encode())
    for path in paths:
        content = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                content.update(block)
        total.update(("%s %s\n" % (path, content.hexdigest())).encode())
    return total.hexdigest()


parser = argparse.ArgumentParser(description="Run a stage when the content of its inputs changed.")
parser.add_argument("stamp")
parser.add_argument("--inputs", nargs="*", default=[])
parser.add_argument("--lists", nargs="*", default=[], help="file lists whose entries are inputs too")
parser.add_argument("--settings", nargs="*", default=[], help="NAME=VALUE pairs that change the result")
parser.add_argument("--outputs", nargs="*", default=[])
parser.add_argument("--log")
parser.add_argument("--timeout", type=int, default=0)
arguments = sys.argv[1:]
if "--" not in arguments:
    sys.exit("stamp: give the stage command after --")
split = arguments.index("--")
options = parser.parse_args(arguments[:split])
options.command = arguments[split + 1:]

# Collect the inputs
inputs = list(options.inputs)
for file_list in options.lists:
    if not os.path.exists(file_list):
        sys.exit("stamp: file list %s is missing" % file_list)
    inputs.append(file_list)
    inputs.extend(list_entries(file_list))
missing = [path for path in inputs if not os.path.exists(path)]
if missing:
    sys.exit("stamp: missing inputs: %s" % " ".join(missing))
current = digest(inputs, options.settings)

# Skip the stage when nothing changed
name = os.path.basename(options.stamp)
previous = open(options.stamp).read().strip() if os.path.exists(options.stamp) else ""
if previous == current and all(os.path.exists(path) for path in options.outputs):
    print("stamp: %s is up to date" % name)
    sys.exit(0)

# Run the stage and record its stamp only on success
command = list(options.command)
if options.timeout:
    command = ["timeout", str(options.timeout)] + command
print("stamp: running %s" % " ".join(command), flush=True)
if os.path.exists(options.stamp):
    os.remove(options.stamp)
log = open(options.log, "w") if options.log else None
process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
for line in process.stdout:
    if log:
        log.write(line)
    if "STA-1212" not in line:
        sys.stdout.write(line)
status = process.wait()
if log:
    log.close()
if status != 0:
    sys.exit("stamp: %s failed with status %d" % (name, status))
for path in options.outputs:
    if not os.path.exists(path):
        sys.exit("stamp: %s did not write %s" % (name, path))
with open(options.stamp, "w") as handle:
    handle.write(current + "\n")
