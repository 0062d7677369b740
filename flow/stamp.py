#!/usr/bin/env python3
import hashlib
import os
import subprocess
import sys


def list_entries(path):
    entries = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].split("#")[0].strip()
            if not line or line.startswith("+") or line.startswith("-"):
                continue
            entries.append(line)
    return entries


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main(argv):
    if "--" not in argv or len(argv) < 2:
        sys.exit("usage: stamp.py STAMP [--list FILELIST].. [--word TEXT].. --in FILE.. --out FILE.. -- COMMAND..")
    split = argv.index("--")
    stamp, options, command = argv[0], argv[1:split], " ".join(argv[split + 1:])
    inputs, outputs, words = [], [], []
    mode = None
    for option in options:
        if option in ("--list", "--word", "--in", "--out"):
            mode = option
        elif mode == "--list":
            inputs.append(option)
            inputs.extend(list_entries(option))
        elif mode == "--word":
            words.append(option)
        elif mode == "--in":
            inputs.append(option)
        elif mode == "--out":
            outputs.append(option)
        else:
            sys.exit(f"stamp: {option} follows no option")
    lines = [f"{file_digest(path)}  {path}" for path in inputs]
    lines += [f"word  {word}" for word in words]
    content = "\n".join(lines) + "\n"
    name = os.path.basename(stamp)
    if os.path.exists(stamp) and all(os.path.exists(path) for path in outputs):
        with open(stamp) as handle:
            if handle.read() == content:
                print(f"{name}: inputs unchanged, stage kept")
                return 0
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    result = subprocess.run(["bash", "-o", "pipefail", "-c", command])
    if result.returncode != 0:
        return result.returncode
    missing = [path for path in outputs if not os.path.exists(path)]
    if missing:
        print(f"{name}: the stage did not write {' '.join(missing)}", file=sys.stderr)
        return 1
    with open(stamp, "w") as handle:
        handle.write(content)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
