#!/usr/bin/env python3
# ==============================================================================
# stamps.py  Content stamps that keep build results across checkouts
# ==============================================================================
"""Make judges stages by file dates, and a fresh checkout dates every file now.

'record' stores a hash of each tracked source after a build. 'restore' gives
every file whose content still matches its stored hash an old date, so that
make rebuilds only the stages whose inputs really changed.
"""

import argparse
import hashlib
import json
import os
import subprocess
import sys

OLD_DATE = 946684800


def tracked_files(root):
    listing = subprocess.run(["git", "ls-files", "-z"], cwd=root, capture_output=True, check=True)
    names = [name for name in listing.stdout.decode().split("\0") if name]
    return [name for name in names if os.path.isfile(os.path.join(root, name))]


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["record", "restore"])
    parser.add_argument("--root", default=".")
    parser.add_argument("--store", default="build/stamps.json")
    parser.add_argument("--only", nargs="*", default=None, help="record just these files")
    parser.add_argument("--exclude", nargs="*", default=[], help="record all but these files")
    args = parser.parse_args()

    store = os.path.join(args.root, args.store)
    files = tracked_files(args.root)

    if args.action == "record":
        # A stage records only the inputs that it has read, so that the hooks
        # of a later stage keep their new date until that stage has run.
        table = {}
        if os.path.exists(store):
            with open(store) as handle:
                table = json.load(handle)
        chosen = [name for name in files if name not in args.exclude]
        if args.only is not None:
            chosen = [name for name in files if name in args.only]
        for name in args.exclude:
            table.pop(name, None)
        table.update({name: digest(os.path.join(args.root, name)) for name in chosen})
        os.makedirs(os.path.dirname(store), exist_ok=True)
        with open(store, "w") as handle:
            json.dump(table, handle, indent=0, sort_keys=True)
        print(f"stamps: recorded {len(chosen)} files")
        return 0

    if not os.path.exists(store):
        print("stamps: no record, every stage is rebuilt")
        return 0
    with open(store) as handle:
        table = json.load(handle)
    kept = 0
    changed = []
    for name in files:
        path = os.path.join(args.root, name)
        if table.get(name) == digest(path):
            os.utime(path, (OLD_DATE, OLD_DATE))
            kept += 1
        else:
            changed.append(name)
    print(f"stamps: {kept} files unchanged, {len(changed)} changed")
    for name in changed[:20]:
        print(f"stamps: changed {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
