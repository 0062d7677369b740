#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys

COPIED = ("rtl", "tb", "design.json")


def read_bytes(path):
    if not os.path.exists(path):
        return None
    with open(path, "rb") as handle:
        return handle.read()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patches", nargs="+", help="the ECO patches, each applied in full to the copy, in order")
    parser.add_argument("folder", help="folder of the patched copy")
    parser.add_argument("--list", default="rtl/files.f", help="RTL file list inside the copy")
    arguments = parser.parse_args()

    # FRESH COPY
    if os.path.exists(arguments.folder):
        shutil.rmtree(arguments.folder)
    os.makedirs(arguments.folder)
    for name in COPIED:
        if os.path.isdir(name):
            shutil.copytree(name, os.path.join(arguments.folder, name))
        else:
            shutil.copy2(name, os.path.join(arguments.folder, name))

    # PATCHES
    # git apply takes a patch whole or not at all, and never with fuzz. Inside a work tree it skips, with exit
    # 0, every file outside the current folder, so the search for a repository stops at the copy's parent.
    # Each patch must change the copy as the patches before it left it.
    environment = dict(os.environ, GIT_CEILING_DIRECTORIES=os.path.dirname(os.path.abspath(arguments.folder)))
    for name in arguments.patches:
        patch = os.path.abspath(name)
        with open(patch) as handle:
            patched = sorted({line[6:].strip() for line in handle if line.startswith("+++ b/")})
        before = {path: read_bytes(os.path.join(arguments.folder, path)) for path in patched}
        result = subprocess.run(["git", "apply", "--verbose", patch], cwd=arguments.folder, env=environment)
        if result.returncode != 0:
            print(f"sources: {name} does not apply to the copy in {arguments.folder}", file=sys.stderr)
            return 1
        unchanged = [path for path in patched if before[path] == read_bytes(os.path.join(arguments.folder, path))]
        if not patched or unchanged:
            print(f"sources: {name} leaves the copy in {arguments.folder} unchanged in "
                  f"{', '.join(unchanged) or 'every file'}", file=sys.stderr)
            return 1

    # FILE LIST OF THE COPY
    # Entries stay relative to the work tree, as synthesis runs from there
    source_list = os.path.join(arguments.folder, arguments.list)
    written = os.path.join(arguments.folder, "files.f")
    count = 0
    with open(source_list) as source, open(written, "w") as target:
        for line in source:
            entry = line.split("//")[0].split("#")[0].strip()
            if not entry:
                continue
            if entry.startswith("+incdir+"):
                folders = [os.path.join(arguments.folder, folder) for folder in entry[8:].strip("+").split("+")]
                target.write("+incdir+" + "+".join(folders) + "\n")
                continue
            path = os.path.join(arguments.folder, entry)
            if not os.path.exists(path):
                print(f"sources: {source_list} names {entry}, which the copy lacks", file=sys.stderr)
                return 1
            target.write(path + "\n")
            count += 1
    print(f"sources: {' then '.join(arguments.patches)} applied to {arguments.folder}, {count} RTL files listed "
          f"in {written}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
