import argparse
import hashlib
import json
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("files", nargs="+", help="files that the run must have read, as its inputs name them")
    arguments = parser.parse_args()
    try:
        with open(arguments.report) as file:
            inputs = json.load(file)["inputs"]
    except (OSError, ValueError, KeyError) as error:
        print(f"{arguments.report}: no list of inputs ({error})")
        return 1
    stale = 0
    for path in arguments.files:
        if path not in inputs:
            print(f"{path}: not an input of the run in {arguments.report}")
            stale += 1
        elif not os.path.isfile(path):
            print(f"{path}: missing")
            stale += 1
        elif sha256(path) != inputs[path]:
            print(f"{path}: changed since the run in {arguments.report}")
            stale += 1
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
