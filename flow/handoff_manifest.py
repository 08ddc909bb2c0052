#!/usr/bin/env python3
"""Manifest of the hand-off: each file with its size and sha256, and apart from it the command that wrote each."""

import argparse
import hashlib
import os
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def write(path, lines):
    with open(path + ".part", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(path + ".part", path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--commands", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--command", required=True)
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--command-list", required=True)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    manifest = [
        "# Hand-off of harrisite_tap",
        f"commit  {arguments.commit}",
        f"built   {arguments.command}",
        "",
        f"{'file':34s} {'bytes':>11s}  sha256",
    ]
    commands = [f"# Command lines of the hand-off (commit {arguments.commit}, {arguments.command})"]
    for name in arguments.files:
        path = os.path.join(arguments.dir, name)
        record = os.path.join(arguments.commands, name)
        if not os.path.isfile(path) or not os.path.isfile(record):
            print(f"manifest: {name} or the record of its command is missing", file=sys.stderr)
            return 1
        manifest.append(f"{name:34s} {os.path.getsize(path):11d}  {digest(path)}")
        with open(record) as stream:
            commands.append(f"{name}: {' '.join(stream.read().split())}")

    write(arguments.command_list, commands)
    write(arguments.manifest, manifest)
    return 0


if __name__ == "__main__":
    sys.exit(main())
