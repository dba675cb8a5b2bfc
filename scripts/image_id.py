#!/usr/bin/env python3
# ============================================================================
# image_id.py  Build identifier of the image from the design sources in git
# ============================================================================
#
# The identifier is the first eight hex digits of the SHA-1 of the lines that
# `git ls-tree HEAD` prints for the design sources below, each of which names
# the object of one source directory or file. Every commit that holds the same
# design sources gives the same identifier and builds the same image, so a
# commit that changes only records, tests or documents keeps the identifier
# and the netlist. --commits lists the commits of the history that carry a
# given identifier.

import argparse
import hashlib
import os
import subprocess
import sys

# Files that change the netlist, the placement or the configuration. A change
# in any of them that is not committed gives identifier 0, because no commit
# would name the image. The committed seed (committed_seed.mk) is left out:
# the identifier is part of the netlist, so a seed among these sources would
# change the placement of the very seed that it names.
SOURCES = ["rtl", "constraints", "flow", "Makefile", "scripts/slot_marker.py"]


def git(*arguments):
    result = subprocess.run(["git", *arguments], stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
    if result.returncode:
        raise RuntimeError(f"git {' '.join(arguments)}: {result.stderr.strip() or 'failed'}")
    return result.stdout


def identifier_of(commit, strict=True):
    listing = git("ls-tree", "--full-tree", commit, "--", *SOURCES)
    named = {line.split("\t", 1)[1] for line in listing.splitlines() if "\t" in line}
    missing = [source for source in SOURCES if source not in named]
    if missing:
        if not strict:
            return None
        raise RuntimeError(f"commit {commit[:12]} lacks {', '.join(missing)}")
    return hashlib.sha1(listing.encode()).hexdigest()[:8]


def main():
    parser = argparse.ArgumentParser(description="Write the IMAGE_ID of this tree for synthesis")
    parser.add_argument("--output", help="file that receives the eight hex digits")
    parser.add_argument("--commits", metavar="ID", help="list the commits of HEAD's history that carry ID (those that lack a design source are passed over)")
    args = parser.parse_args()
    if bool(args.output) == bool(args.commits):
        parser.error("give one of --output and --commits")

    try:
        commit = git("rev-parse", "--verify", "HEAD").strip()
        if args.commits:
            wanted = args.commits.lower().removeprefix("0x")
            found = [line for line in git("rev-list", "HEAD").split() if identifier_of(line, strict=False) == wanted]
            for line in found:
                print(git("log", "-1", "--format=%h %s", line).strip()[:100])
            if not found:
                print(f"image_id: no commit of HEAD's history carries 0x{wanted}")
                return 1
            return 0
        identifier = identifier_of(commit)
        changed = git("status", "--porcelain", "--untracked-files=all", "--", *SOURCES).splitlines()
    except (OSError, RuntimeError) as error:
        print(f"image_id: FAIL ({error})")
        return 1

    if changed:
        identifier = "00000000"
    state = f"{len(changed)} uncommitted changes in {', '.join(SOURCES)}" if changed else "clean tree"
    print(f"image_id: 0x{identifier} (design sources of commit {commit[:12]}, {state})")

    # Rewritten only on a change, so an unchanged tree is not synthesized again
    text = identifier + "\n"
    if not os.path.exists(args.output) or open(args.output).read() != text:
        with open(args.output + ".tmp", "w") as handle:
            handle.write(text)
        os.replace(args.output + ".tmp", args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
