#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys

COPIED = ("rtl", "tb", "design.json")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch", help="the ECO patch, applied in full to the copy")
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

    # PATCH
    # git apply takes the patch whole or not at all, and never with fuzz. Inside a work tree it skips, with exit
    # 0, every file outside the current folder, so the search for a repository stops at the copy's parent.
    patch = os.path.abspath(arguments.patch)
    environment = dict(os.environ, GIT_CEILING_DIRECTORIES=os.path.dirname(os.path.abspath(arguments.folder)))
    result = subprocess.run(["git", "apply", "--verbose", patch], cwd=arguments.folder, env=environment)
    if result.returncode != 0:
        print(f"sources: {arguments.patch} does not apply to the copy in {arguments.folder}", file=sys.stderr)
        return 1
    with open(patch) as handle:
        patched = sorted({line[6:].strip() for line in handle if line.startswith("+++ b/")})
    unchanged = [name for name in patched
                 if open(name, "rb").read() == open(os.path.join(arguments.folder, name), "rb").read()]
    if not patched or unchanged:
        print(f"sources: the copy in {arguments.folder} is unchanged in {', '.join(unchanged) or 'every file'}",
              file=sys.stderr)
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
    print(f"sources: {arguments.patch} applied to {arguments.folder}, {count} RTL files listed in {written}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
